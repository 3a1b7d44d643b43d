// Walk table fill monitor

module walk_fill_monitor #(
  parameter ENTRIES = 16
) (
  input wire               clk,
  input wire               rst,
  input wire               walk_req_valid,
  input wire               walk_rsp_valid,
  input wire [ENTRIES-1:0] entry_valid
);

  bit reset_seen;
  int occupied_most;
  int walks;
  int walks_most;

  // Count from the first reset on, and start the walks again at every core reset, which discards them
  always @(posedge clk) begin : count
    int occupied;
    int walks_next;

    occupied = $countones(entry_valid);
    walks_next = walks + int'(walk_req_valid) - int'(walk_rsp_valid);
    if (rst) begin
      reset_seen <= 1'b1;
      walks <= 0;
    end else if (reset_seen) begin
      walks <= walks_next;
      if (occupied > occupied_most)
        occupied_most <= occupied;
      if (walks_next > walks_most)
        walks_most <= walks_next;
    end
  end

  // Report the most seen
  final begin
    $display("walk fill: most %0d of %0d entries, %0d walks at the walker", occupied_most, ENTRIES, walks_most);
  end

endmodule

// The walker takes a request in the cycle of walk_req_valid, and the block takes a response in the cycle of
// walk_rsp_valid, so their difference is the walks that the walker holds. An entry stays valid from the
// miss that allocates it until its last waiter is popped, so it also counts walks still queued for a credit
// and walks answered but not yet completed.
bind mizzen_prq walk_fill_monitor #(
  .ENTRIES (WALK_ENTRIES)
) u_walk_fill_monitor (
  .clk            (clk),
  .rst            (rst),
  .walk_req_valid (walk_req_valid),
  .walk_rsp_valid (walk_rsp_valid),
  .entry_valid    (u_walk_match.entry_valid)
);
