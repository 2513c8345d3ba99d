VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111024 68040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2016 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
