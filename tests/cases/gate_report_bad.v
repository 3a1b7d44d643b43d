// Netlist with a clock gate and no flop behind it
module mizzen_prq (clk, scan_en, rx_valid, rx_ready);
  input clk;
  input scan_en;
  input rx_valid;
  output rx_ready;
  wire gated_clk;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (rx_valid),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  INVx1_ASAP7_75t_L u_ready (
    .A (rx_valid),
    .Y (rx_ready)
  );
endmodule
