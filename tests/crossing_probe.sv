// Random probe of the register crossing alone (prq_reg_bridge), at one clk period against reg_clk at
// 4.0 ns. A four-phase master reads and writes eight words of a register file that answers one cycle
// after each request. Both resets start high. Register resets of two to six reg_clk cycles, and core resets of two to five clk
// cycles, come at random. A write that a register reset cuts may or may not be applied; every
// acknowledged read must return a value that its word may hold, and reg_ack may rise only for a raised
// request. Each access carries its number in address bits 9:3, and the core side may perform an access only
// once, in the order raised, with the address and data raised; once more only after a core reset. The probe prints one line, "crossing probe:
// PASS" or "crossing probe: FAIL", with its counts.
`timescale 1ns/1ps
module crossing_probe;
  real tc = 3.0;
  real tr = 4.0;
  int  seed = 1;
  int  cycles = 20000;
  int  reset_chance = 30;   // per mille of reg_clk cycles
  int  core_chance = 0;     // per mille of clk cycles

  reg        clk = 1'b0;
  reg        reg_clk = 1'b0;
  reg        rst = 1'b1;
  reg        reg_rst = 1'b1;
  reg        reg_req = 1'b0;
  reg        reg_write = 1'b0;
  reg [9:0]  reg_addr = '0;
  reg [31:0] reg_wdata = '0;
  wire       reg_ack;
  wire [31:0] reg_rdata;
  wire       creg_req;
  wire       creg_write;
  wire [9:0] creg_addr;
  wire [31:0] creg_wdata;
  reg        creg_ack = 1'b0;
  reg [31:0] creg_rdata = '0;
  reg [31:0] words [0:7];
  // The values that a read of each word may return
  logic [31:0] may [8][$];

  prq_reg_bridge dut (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst        (rst),
    .creg_req   (creg_req),
    .creg_write (creg_write),
    .creg_addr  (creg_addr),
    .creg_wdata (creg_wdata),
    .creg_ack   (creg_ack),
    .creg_rdata (creg_rdata),
    .scan_en    (1'b0)
  );

  initial begin
    void'($value$plusargs("tc=%f", tc));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_chance=%d", reset_chance));
    void'($value$plusargs("core_chance=%d", core_chance));
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) begin
      words[i] = 32'h1000_0000 + 32'(i);
      may[i].push_back(words[i]);
    end
    // clk starts at a random phase against reg_clk
    #(real'($urandom % 1000) / 1000.0 * tc);
    forever #(tc / 2.0) clk = ~clk;
  end

  initial forever #(tr / 2.0) reg_clk = ~reg_clk;

  // Accesses raised by the master, by number, and the last one performed
  int          raised = 0;
  int          performed = 0;
  int          repeats = 0;
  bit          core_reset_since = 0;
  bit          raised_write [int];
  logic [31:0] raised_wdata [int];
  logic [2:0]  raised_word [int];

  // Register file
  always @(posedge clk) begin
    if (creg_req) begin : performed_check
      int number;
      // The first access after the last performed one whose number has these low bits
      number = performed + 1;
      while (number <= raised && 7'(number) != creg_addr[9:3])
        number++;
      // A core reset since the last one lets that one be performed again, once, after the reset
      if (number > raised && core_reset_since && performed > 0 && 7'(performed) == creg_addr[9:3])
        number = performed;
      if (number > raised) begin
        repeats++;
        fail($sformatf("the core side performed access %0d (mod 128) again or out of order; the last performed is %0d of %0d raised",
                       creg_addr[9:3], performed, raised));
      end else begin
        if (creg_write !== raised_write[number] || creg_addr[2:0] !== raised_word[number] ||
            (creg_write && creg_wdata !== raised_wdata[number]))
          fail($sformatf("access %0d reached the core side as %0s of word %0d with %h, raised as %0s of word %0d with %h",
                         number, creg_write ? "a write" : "a read", creg_addr[2:0], creg_wdata,
                         raised_write[number] ? "a write" : "a read", raised_word[number], raised_wdata[number]));
        performed = number;
      end
      core_reset_since = 0;
    end
    if (rst)
      core_reset_since = 1;
    creg_ack <= rst ? 1'b0 : creg_req;
    if (creg_req) begin
      creg_rdata <= words[creg_addr[2:0]];
      if (creg_write)
        words[creg_addr[2:0]] <= creg_wdata;
    end
  end

  // Core resets
  // Power-up: both resets
  int core_left = 4;
  int core_resets = 0;
  always @(posedge clk) begin
    if (core_left > 0) begin
      core_left--;
      rst <= (core_left > 0);
    end else if (core_chance > 0 && ($urandom % 1000) < core_chance) begin
      core_left = 2 + $urandom % 4;
      core_resets++;
      rst <= 1'b1;
    end
  end

  // Master and register resets
  int n = 0;
  int acked = 0;
  int errors = 0;
  int cut = 0;
  int resets = 0;
  int reset_left = 3;
  int state = 0;  // 0 idle, 1 waiting for reg_ack, 2 waiting for reg_ack to fall
  bit ok;

  function automatic void fail(string what);
    errors++;
    if (errors <= 5)
      $display("crossing probe: at %0.3f ns %s", $realtime, what);
  endfunction

  // A write in flight when a register reset starts may or may not be applied
  function automatic void cut_access();
    if (state == 1 && reg_write) begin
      may[reg_addr[2:0]].push_back(reg_wdata);
      cut++;
    end
    state = 0;
  endfunction

  always @(posedge reg_clk) begin
    n++;
    if (!reg_rst && reg_ack && state == 0)
      fail("reg_ack high with no request");
    if (reset_left > 0) begin
      reset_left--;
      reg_rst <= (reset_left > 0);
      cut_access();
      reg_req <= 1'b0;
    end else if (($urandom % 1000) < reset_chance) begin
      reset_left = 2 + $urandom % 5;
      resets++;
      reg_rst <= 1'b1;
      cut_access();
      reg_req <= 1'b0;
    end else begin
      case (state)
        0: if (!reg_ack) begin : raise
          bit          write;
          logic [2:0]  word;
          logic [31:0] wdata;
          write = 1'($urandom % 2);
          word = 3'($urandom % 8);
          wdata = {8'hA0 + 8'(n % 64), 24'($urandom)};
          raised++;
          raised_write[raised] = write;
          raised_word[raised] = word;
          raised_wdata[raised] = wdata;
          reg_req <= 1'b1;
          reg_write <= write;
          reg_addr <= {7'(raised), word};
          reg_wdata <= wdata;
          state = 1;
        end
        1: if (reg_ack) begin
          acked++;
          if (!reg_write) begin
            ok = 0;
            foreach (may[reg_addr[2:0]][i])
              if (may[reg_addr[2:0]][i] == reg_rdata)
                ok = 1;
            if (!ok)
              fail($sformatf("a read of word %0d returned %h, which it may not hold (%p)", reg_addr[2:0], reg_rdata,
                             may[reg_addr[2:0]]));
            may[reg_addr[2:0]].delete();
            may[reg_addr[2:0]].push_back(reg_rdata);
          end else begin
            may[reg_addr[2:0]].delete();
            may[reg_addr[2:0]].push_back(reg_wdata);
          end
          reg_req <= 1'b0;
          state = 2;
        end
        2: if (!reg_ack)
          state = 0;
        default: state = 0;
      endcase
    end
    if (n == cycles) begin
      $display("crossing probe: %0s clk %0.3f ns, seed %0d: %0d accesses acknowledged, %0d register resets, %0d core resets, %0d writes cut, %0d performed again, %0d errors",
               (errors == 0 && acked > 0) ? "PASS" : "FAIL", tc, seed, acked, resets, core_resets, cut, repeats,
               errors);
      $finish;
    end
  end
endmodule
