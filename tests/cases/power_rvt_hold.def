VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mizzen_prq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - u_core/state_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_core/state_b SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - u_regs/state_c SDFHx1_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
    - u_regs/state_d SDFHx1_ASAP7_75t_L + PLACED ( 6000 4320 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - scan_out_0_buffer BUFx2_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - scan_out_1_buffer BUFx2_ASAP7_75t_L + PLACED ( 12000 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 14000 4320 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 4000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 5000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 6000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 192 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 192 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 192 )
        + PLACED ( 9000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 192 )
        + PLACED ( 10000 0 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( u_core/state_a CLK ) ( u_core/state_b CLK ) ;
    - reg_clk ( PIN reg_clk ) ( u_regs/state_c CLK ) ( u_regs/state_d CLK ) ;
    - scan_en ( PIN scan_en ) ( u_core/state_a SE ) ( u_core/state_b SE ) ( u_regs/state_c SE ) ;
    - held_low ( tie_low L ) ( u_regs/state_d SE ) ;
    - held_high ( tie_high H ) ( u_core/state_a D ) ( u_core/state_b D ) ( u_regs/state_c D ) ( u_regs/state_d D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core/state_a SI ) ;
    - chain_0_a ( u_core/state_a QN ) ( u_core/state_b SI ) ;
    - chain_0_b ( u_core/state_b QN ) ( scan_out_0_buffer A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_0_buffer Y ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold1 A ) ;
    - scan_in_1_held ( hold1 Y ) ( u_regs/state_c SI ) ;
    - chain_1_c ( u_regs/state_c QN ) ( u_regs/state_d SI ) ;
    - chain_1_d ( u_regs/state_d QN ) ( scan_out_1_buffer A ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_1_buffer Y ) ;
END NETS
END DESIGN
