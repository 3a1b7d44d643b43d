VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mizzen_prq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 40500 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_complete/u_link/u_macro fakeram7_256x32 + FIXED ( 20000 3000 ) FS ;
    - u_sync/stage1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
    - u_core/state SDFHx1_ASAP7_75t_L + PLACED ( 12000 2160 ) FS ;
    - u_regs/state SDFHx1_ASAP7_75t_L + PLACED ( 14000 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 30000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 29000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + PLACED ( 30000 60000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 192 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_sync/stage1 CLK ) ( u_core/state CLK ) ;
    - reg_clk ( PIN reg_clk ) ( u_regs/state CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core/state SI ) ;
    - chain_1 ( u_core/state QN ) ( u_regs/state SI ) ;
    - chain_2 ( u_regs/state QN ) ( u_sync/stage1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync/stage1 QN ) ;
END NETS
END DESIGN
