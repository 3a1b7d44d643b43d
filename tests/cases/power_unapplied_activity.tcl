# Activity of the small scan layout, cut short before its values are applied to the pins
set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(reg_clk)" {5e+08 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(u_core.state_a.CLK)" {1.8e+09 0.5}
set "::so::activity(u_core.state_a.QN)" {2e+07 0.5}
set "::so::activity(u_core.state_b.CLK)" {1.8e+09 0.5}
set "::so::activity(u_core.state_b.QN)" {2e+07 0.5}
set "::so::activity(u_regs.state_c.CLK)" {5e+08 0.5}
set "::so::activity(u_regs.state_d.CLK)" {5e+08 0.5}
