VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mizzen_prq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 290 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_core/state SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_core/fast_a INVx2_ASAP7_75t_SL + PLACED ( 6000 2160 ) FS ;
    - u_core/fast_b NAND2x1_ASAP7_75t_SL + PLACED ( 8000 2160 ) FS ;
    - hold1 BUFx4_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 12000 2430 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
