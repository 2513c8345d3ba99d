VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 985152 164192 ) ;
ROW ROW_0 asap7sc7p5t 1080 80000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_lane0 smu_lane + PLACED ( 6480 5400 ) N ;
    - u_lane1 smu_lane + PLACED ( 129504 5400 ) N ;
    - u_lane2 smu_lane + PLACED ( 252528 5400 ) N ;
    - u_lane3 smu_lane + PLACED ( 375552 5400 ) N ;
    - u_lane4 smu_lane + PLACED ( 498576 5400 ) FN ;
    - u_lane5 smu_lane + PLACED ( 621600 5400 ) FN ;
    - u_lane6 smu_lane + PLACED ( 744624 5400 ) FN ;
    - u_lane7 smu_lane + PLACED ( 867648 5400 ) FN ;
    - u_top_a INVx1_ASAP7_75t_R + PLACED ( 7000 80000 ) N ;
    - u_top_b INVx1_ASAP7_75t_R + PLACED ( 8000 80000 ) N ;
    - u_top_c TAPCELL_ASAP7_75t_R + FIXED ( 9000 80000 ) N ;
END COMPONENTS
END DESIGN
