VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 NAND2x1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u3 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - f0 FILLER_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
