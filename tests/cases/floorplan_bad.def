# =============================================================================
# floorplan_bad.def : partition floorplan that misses every check
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aln_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 4 ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_sync.sync_q1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 21576 5400 ) N ;
    - aln_valid + NET aln_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 5400 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 -24 ) ( 12 24 ) + PLACED ( 1000 24 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 3000 24 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 5000 24 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M4 ( -500 -48 ) ( 500 48 ) + FIXED ( 10800 10752 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - adc_clk ( PIN adc_clk ) ( flop_a CLK ) ( flop_b CLK ) ( u_sync.sync_q1 CLK ) ;
    - aln_valid ( PIN aln_valid ) ( flop_a QN ) ;
    - scan_in_0 ( PIN scan_in[0] ) ;
    - scan_out_0 ( PIN scan_out[0] ) ( tie_low L ) ;
    - scan_out_1 ( PIN scan_out[1] ) ( u_sync.sync_q1 QN ) ;
END NETS
END DESIGN
