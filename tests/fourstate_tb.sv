// Four-state reset testbench
`timescale 1ns/1ps

module fourstate_tb;

  // Ports of the block
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [255:0] rx_data = '0;
  logic [3:0]   rx_guest = '0;
  wire          tx_valid;
  logic         tx_ready = 1'b1;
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
  logic         mem_wr_ready = 1'b1;
  wire  [63:5]  mem_wr_addr;
  wire  [255:0] mem_wr_data;
  wire  [31:0]  mem_wr_strb;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:2]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  mizzen_prq dut (.*);

  // Clocks: 900 MHz core, 250 MHz register port
  always #0.5555 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  // Cycles that a reset is held before the outputs of its domain are judged
  localparam int RESET_CYCLES = 8;

  int cycle = 0;
  bit core_armed = 0;
  bit reg_armed = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int unknown = 0;

  // Check the control outputs of each domain once its reset has acted
  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 20)
        $display("fourstate: %s is %b in core cycle %0d", name, value, cycle);
      unknown++;
    end
  endtask

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (core_armed) begin
      judge("rx_ready", rx_ready);
      judge("tx_valid", tx_valid);
      judge("walk_req_valid", walk_req_valid);
      judge("walk_rsp_credit", walk_rsp_credit);
      judge("cmd_ready", cmd_ready);
      judge("cmd_done_valid", cmd_done_valid);
      judge("mem_wr_valid", mem_wr_valid);
      core_checks++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      judge("reg_ack", reg_ack);
      reg_checks++;
    end
  end

  // Count the traffic that the outputs carry
  int tx_beats = 0;
  int walk_requests = 0;
  int memory_writes = 0;
  int commands_done = 0;

  always @(posedge clk) begin
    if (core_armed) begin
      tx_beats += (tx_valid === 1'b1 && tx_ready === 1'b1);
      walk_requests += (walk_req_valid === 1'b1);
      memory_writes += (mem_wr_valid === 1'b1 && mem_wr_ready === 1'b1);
      commands_done += (cmd_done_valid === 1'b1);
    end
  end

  // Walker: return each request credit and answer each walk a few cycles later
  int walks[$];
  int response_credits = 4;

  always @(posedge clk) begin
    walk_req_credit <= 1'b0;
    walk_rsp_valid <= 1'b0;
    if (!rst_n) begin
      walks.delete();
      response_credits <= 4;
    end else begin
      if (walk_req_valid === 1'b1) begin
        walks.push_back(int'(walk_req_data[5:0]));
        walk_req_credit <= 1'b1;
      end
      if (walk_rsp_credit === 1'b1)
        response_credits <= response_credits + 1;
      if (walks.size() > 0 && response_credits > 0 && ($urandom % 4) == 0) begin
        walk_rsp_data <= '0;
        walk_rsp_data[5:0] <= 6'(walks.pop_front());
        walk_rsp_data[59:8] <= 52'h12345;
        walk_rsp_data[65:60] <= 6'd12;
        walk_rsp_data[66] <= 1'b1;
        walk_rsp_data[67] <= 1'b1;
        walk_rsp_valid <= 1'b1;
        response_credits <= response_credits - 1 + (walk_rsp_credit === 1'b1);
      end
    end
  end

  // RX beats
  function automatic logic [255:0] translation(int requester, int tag, int pasid, longint page);
    logic [255:0] beat = '0;
    beat[3:0] = 4'd1;
    beat[23:8] = 16'(requester);
    beat[33:24] = 10'(tag);
    beat[37] = 1'b1;
    beat[57:38] = 20'(pasid);
    beat[115:64] = 52'(page);
    return beat;
  endfunction

  function automatic logic [255:0] page_request(int requester, int pasid, longint page, int group,
                                                bit last);
    logic [255:0] beat = '0;
    beat[3:0] = 4'd2;
    beat[23:8] = 16'(requester);
    beat[37] = 1'b1;
    beat[57:38] = 20'(pasid);
    beat[115:64] = 52'(page);
    beat[124:116] = 9'(group);
    beat[125] = last;
    beat[126] = 1'b1;
    return beat;
  endfunction

  function automatic logic [255:0] invalidation_done(int requester, int itag);
    logic [255:0] beat = '0;
    beat[3:0] = 4'd3;
    beat[23:8] = 16'(requester);
    beat[128 + itag] = 1'b1;
    return beat;
  endfunction

  // Send one RX beat and wait for its transfer, giving up after a while
  task automatic send_rx(logic [255:0] beat, logic [3:0] guest);
    int wait_cycles = 0;
    @(posedge clk);
    #0.1;
    rx_data = beat;
    rx_guest = guest;
    rx_valid = 1'b1;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (rx_ready !== 1'b1 && wait_cycles < 200);
    #0.1;
    rx_valid = 1'b0;
    rx_data = '0;
    if (wait_cycles >= 200)
      $display("fourstate: RX beat of kind %0d not taken", beat[3:0]);
  endtask

  // Commands
  task automatic send_cmd(logic [127:0] command);
    int wait_cycles = 0;
    @(posedge clk);
    #0.1;
    cmd_data = command;
    cmd_valid = 1'b1;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (cmd_ready !== 1'b1 && wait_cycles < 200);
    #0.1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (wait_cycles >= 200)
      $display("fourstate: command of kind %0d not taken", command[3:0]);
  endtask

  function automatic logic [127:0] group_response(int guest, int requester, int group);
    logic [127:0] command = '0;
    command[3:0] = 4'd1;
    command[15:12] = 4'(guest);
    command[31:16] = 16'(requester);
    command[40:32] = 9'(group);
    return command;
  endfunction

  function automatic logic [127:0] invalidation(int tag, int guest, int requester, int pasid,
                                                longint page);
    logic [127:0] command = '0;
    command[3:0] = 4'd2;
    command[11:4] = 8'(tag);
    command[15:12] = 4'(guest);
    command[31:16] = 16'(requester);
    command[45] = 1'b1;
    command[65:46] = 20'(pasid);
    command[117:66] = 52'(page);
    command[123:118] = 6'd12;
    return command;
  endfunction

  // Register access by the four-phase handshake
  task automatic register_access(bit write, int byte_address, logic [31:0] data);
    int wait_cycles = 0;
    @(posedge reg_clk);
    #0.1;
    reg_write = write;
    reg_addr = 10'(byte_address >> 2);
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 100);
    #0.1;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 200);
    if (wait_cycles >= 200)
      $display("fourstate: register access to 0x%03h not finished", byte_address);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A short mix of every kind of traffic
  task automatic traffic(int round);
    $display("fourstate: traffic round %0d", round);
    fork
      begin
        for (int i = 0; i < 12; i++)
          send_rx(translation(16'h0100 + i % 3, round * 16 + i, 7, 64'h4000 + i % 5), 4'd1);
        send_rx(page_request(16'h0200, 9, 64'h9000, 21, 1'b1), 4'd2);
      end
      begin
        core_cycles(10);
        send_cmd(group_response(1, 16'h0200, 5));
        send_cmd(invalidation(round, 1, 16'h0100, 7, 64'h4000));
        core_cycles(20);
        send_rx(invalidation_done(16'h0100, 0), 4'd1);
        send_cmd(group_response(2, 16'h0200, 21));
      end
      begin
        for (int queue = 1; queue <= 2; queue++) begin
          register_access(1, 'h400 + 'h40 * queue, 32'h1000 * queue);
          register_access(1, 'h408 + 'h40 * queue, 32'h4);
          register_access(1, 'h41c + 'h40 * queue, 32'h2000);
          register_access(1, 'h414 + 'h40 * queue, 32'h3);
        end
        register_access(0, 'h000, '0);
        register_access(0, 'h008, '0);
      end
    join
    core_cycles(100);
  endtask

  // Judge the core outputs once the core reset has been held for its cycles
  task automatic core_reset();
    rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_armed = 1;
    core_cycles(RESET_CYCLES);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    reg_armed = 1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
  endtask

  // Page requests of one group, the first one right after reset
  task automatic first_page_requests();
    send_rx(page_request(16'h0200, 9, 64'h8000, 5, 1'b0), 4'd1);
    send_rx(page_request(16'h0200, 9, 64'h8001, 5, 1'b1), 4'd1);
  endtask

  initial begin
    $display("fourstate: both resets from power-up, SRAM contents unknown");
    fork
      core_reset();
      register_reset();
    join
    first_page_requests();
    traffic(1);

    $display("fourstate: core reset alone in mid-traffic");
    for (int i = 0; i < 3; i++)
      send_rx(translation(16'h0300, i, 7, 64'h5000 + i), 4'd1);
    core_reset();
    first_page_requests();
    traffic(2);

    $display("fourstate: register reset alone during an access");
    fork
      begin
        @(posedge reg_clk);
        #0.1;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_req = 1'b1;
        repeat (2) @(posedge reg_clk);
        register_reset();
        #0.1;
        reg_req = 1'b0;
      end
      send_rx(page_request(16'h0200, 9, 64'h8100, 7, 1'b1), 4'd3);
    join
    register_access(0, 'h000, '0);
    traffic(3);

    $display("fourstate: %0d TX beats, %0d walk requests, %0d memory writes, %0d invalidations done",
             tx_beats, walk_requests, memory_writes, commands_done);
    if (core_checks == 0 || reg_checks == 0)
      $fatal(1, "fourstate: FAIL no output was judged");
    if (unknown > 0)
      $fatal(1, "fourstate: FAIL %0d unknown control outputs in %0d core and %0d register cycles",
             unknown, core_checks, reg_checks);
    $display("fourstate: PASS no unknown control output in %0d core and %0d register cycles",
             core_checks, reg_checks);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $fatal(1, "fourstate: FAIL the run did not finish");
  end

endmodule
