// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int MAX_CHAINS = 16;
  localparam int PATTERN = 256;

  // Ports of the block
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [255:0] rx_data = '0;
  logic [3:0]   rx_guest = '0;
  wire          tx_valid;
  logic         tx_ready = 1'b0;
  wire  [255:0] tx_data;
  wire          walk_req_valid;
  wire  [127:0] walk_req_data;
  logic         walk_req_credit = 1'b0;
  logic         walk_rsp_valid = 1'b0;
  logic [127:0] walk_rsp_data = '0;
  wire          walk_rsp_credit;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [127:0] cmd_data = '0;
  wire          cmd_done_valid;
  wire  [7:0]   cmd_done_tag;
  wire          mem_wr_valid;
  logic         mem_wr_ready = 1'b0;
  wire  [63:5]  mem_wr_addr;
  wire  [255:0] mem_wr_data;
  wire  [31:0]  mem_wr_strb;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:2]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  mizzen_prq dut (.*);

  // Shift clocks at 100 MHz, both from the tester
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int chains;
  int length [MAX_CHAINS];
  int spares [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  int errors [MAX_CHAINS];
  bit [MAX_CHAINS-1:0] shifted [];

  initial begin
    int longest;
    int cycles;

    // Read the chain lengths and inversions found in the layout
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "scan: no chain count given");
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan: chain %0d has no length", chain);
      // Spare flops are counted only in a layout that carries them
      if (!$value$plusargs($sformatf("spares%0d=%%d", chain), spares[chain]))
        spares[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
    end
    cycles = longest + PATTERN;
    shifted = new[cycles];
    $display("scan: shifting %0d random bits through %0d chains, the longest of %0d flops", PATTERN,
             chains, longest);

    // Drive a new bit into every chain at each falling edge, and compare what comes out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < PATTERN) begin
          if (scan_out[chain] !== (shifted[sent][chain] ^ invert[chain])) begin
            if (errors[chain] < 4)
              $display("scan: chain %0d bit %0d came out as %b, expected %b", chain, sent, scan_out[chain],
                       shifted[sent][chain] ^ invert[chain]);
            errors[chain]++;
          end
        end
      end
      shifted[cycle] = MAX_CHAINS'($urandom());
      scan_in = shifted[cycle];
      if (cycle % 500 == 0)
        $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain, then the verdict
    begin
      int failed;
      int flops;
      int spare_flops;
      string spare_note;
      failed = 0;
      flops = 0;
      spare_flops = 0;
      for (int chain = 0; chain < chains; chain++) begin
        spare_note = spares[chain] > 0 ? $sformatf(" (%0d spare)", spares[chain]) : "";
        $display("scan: chain %0d, %0d flops%s, %s, %0d of %0d bits wrong", chain, length[chain], spare_note,
                 invert[chain] ? "inverting" : "not inverting", errors[chain], PATTERN);
        flops += length[chain];
        spare_flops += spares[chain];
        if (errors[chain] > 0)
          failed++;
      end
      spare_note = spare_flops > 0 ? $sformatf(" (%0d spare)", spare_flops) : "";
      if (failed > 0)
        $fatal(1, "scan shift: FAIL %0d of %0d chains wrong, %0d flops%s", failed, chains, flops, spare_note);
      $display("scan shift: PASS %0d chains, %0d flops%s, %0d bits each", chains, flops, spare_note, PATTERN);
      $finish;
    end
  end

endmodule
