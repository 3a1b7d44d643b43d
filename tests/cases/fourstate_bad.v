// Group row state kept only in an SRAM
module mizzen_prq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         rx_valid,
  output wire         rx_ready,
  input  wire [255:0] rx_data,
  output reg          tx_valid,
  output reg          walk_req_valid,
  output reg          walk_rsp_credit,
  output reg          cmd_ready,
  output reg          cmd_done_valid,
  output reg          mem_wr_valid,
  input  wire         reg_req,
  output reg          reg_ack,
  input  wire         scan_en
);

  wire rst;
  wire reg_rst;

  prq_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  prq_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst)
  );

  // Read the row of each page request's group
  wire        page_request = rx_valid & rx_ready & (rx_data[3:0] == 4'd2);
  wire [33:0] row;
  reg         row_read;
  reg         row_open;

  prq_sram_256x34 u_rows (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (page_request),
    .we      (1'b0),
    .addr    (rx_data[123:116]),
    .wdata   (34'd0),
    .rdata   (row)
  );

  always @(posedge clk) begin
    if (rst) begin
      row_read <= 1'b0;
      row_open <= 1'b0;
    end else begin
      row_read <= page_request;
      if (row_read)
        row_open <= row[0];
    end
  end

  assign rx_ready = ~row_open & ~rst;

  always @(posedge clk) begin
    tx_valid <= 1'b0;
    walk_req_valid <= 1'b0;
    walk_rsp_credit <= 1'b0;
    cmd_ready <= ~rst;
    cmd_done_valid <= 1'b0;
    mem_wr_valid <= 1'b0;
  end

  always @(posedge reg_clk) begin
    if (reg_rst)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;
  end

endmodule
