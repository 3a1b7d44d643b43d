# Clocks of the bad clock tree case
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
