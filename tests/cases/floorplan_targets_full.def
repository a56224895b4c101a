# =============================================================================
# floorplan_targets_full.def : partition filled past its utilization band
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aln_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4320 ) ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 100 BY 10 STEP 54 270 ;
COMPONENTS 30 ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 810 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 810 ) N ;
    - reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
    - reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) FS ;
    - reg_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1080 ) FS ;
    - reg_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - reg_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
    - reg_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - reg_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - reg_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1620 ) FS ;
    - reg_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1620 ) FS ;
    - reg_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1620 ) FS ;
    - reg_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1620 ) FS ;
    - reg_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
    - reg_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1890 ) N ;
    - reg_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1890 ) N ;
    - reg_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1890 ) N ;
    - reg_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2160 ) FS ;
    - reg_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 2160 ) FS ;
    - reg_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) FS ;
    - reg_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2160 ) FS ;
    - reg_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
    - reg_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 2430 ) N ;
    - reg_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - reg_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - reg_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2700 ) FS ;
    - reg_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 2700 ) FS ;
END COMPONENTS
END DESIGN
