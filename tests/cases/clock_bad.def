VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mizzen_prq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 14 ;
    - u_link/u_macro fakeram7_256x32 + FIXED ( 150000 50000 ) N ;
    - clock_root BUFx4_ASAP7_75t_L + PLACED ( 100000 2160 ) N ;
    - clock_far_1 BUFx2_ASAP7_75t_L + PLACED ( 70000 10000 ) N ;
    - clock_far_2 BUFx2_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - clock_far_3 BUFx2_ASAP7_75t_L + PLACED ( 10000 30000 ) N ;
    - clock_far_4 BUFx2_ASAP7_75t_L + PLACED ( 10000 60000 ) N ;
    - clock_far_5 BUFx2_ASAP7_75t_L + PLACED ( 100000 95000 ) N ;
    - clock_far_6 BUFx2_ASAP7_75t_L + PLACED ( 190000 95000 ) N ;
    - clock_near BUFx4_ASAP7_75t_L + PLACED ( 110000 4320 ) N ;
    - register_root BUFx2_ASAP7_75t_L + PLACED ( 120000 2160 ) N ;
    - u_core/state_far SDFHx1_ASAP7_75t_L + PLACED ( 192000 95000 ) N ;
    - u_core/state_near SDFHx1_ASAP7_75t_L + PLACED ( 112000 4320 ) N ;
    - u_fence/state SDFHx1_ASAP7_75t_L + PLACED ( 114000 4320 ) N ;
    - u_reg_bridge/state SDFHx1_ASAP7_75t_L + PLACED ( 122000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 100000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 120000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clock_root A ) ;
    - clock_trunk ( clock_root Y ) ( clock_far_1 A ) ( clock_near A ) ;
    - clock_far_net_1 ( clock_far_1 Y ) ( clock_far_2 A ) ;
    - clock_far_net_2 ( clock_far_2 Y ) ( clock_far_3 A ) ;
    - clock_far_net_3 ( clock_far_3 Y ) ( clock_far_4 A ) ;
    - clock_far_net_4 ( clock_far_4 Y ) ( clock_far_5 A ) ;
    - clock_far_net_5 ( clock_far_5 Y ) ( clock_far_6 A ) ;
    - clock_far_net_6 ( clock_far_6 Y ) ( u_core/state_far CLK ) ;
    - clock_near_net ( clock_near Y ) ( u_core/state_near CLK ) ( u_fence/state CLK ) ( u_link/u_macro clk ) ;
    - reg_clk ( PIN reg_clk ) ( register_root A ) ;
    - register_clock ( register_root Y ) ( u_reg_bridge/state CLK ) ;
END NETS
END DESIGN
