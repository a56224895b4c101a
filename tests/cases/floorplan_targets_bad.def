# =============================================================================
# floorplan_targets_bad.def : top floorplan over SLVT, sparse, wide channel
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN langur_aln ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177390 283230 ) ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 3260 BY 1043 STEP 54 270 ;
COMPONENTS 8 ;
    - u_band_0 aln_band + FIXED ( 1566 66960 ) N ;
    - u_band_1 aln_band + FIXED ( 1566 116640 ) N ;
    - u_band_2 aln_band + FIXED ( 1566 183330 ) N ;
    - u_band_3 aln_band + FIXED ( 1566 233010 ) N ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 810 ) FS ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
END COMPONENTS
END DESIGN
