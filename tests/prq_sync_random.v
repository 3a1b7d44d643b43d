// Simulation model of the two-flop synchronizer (prq_sync) that passes each change of its input after two
// or three clk edges, at random, as a real synchronizer does: the first stage can catch a change one edge
// late when the change falls close to the edge. A change that is undone before it is caught may be missed.
// Compiled in place of rtl/prq_sync.v by the crossing probe and by the bench's late-synchronizer runs.
module prq_sync (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;
  reg late;

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      late <= 1'b0;
    end else begin
      if (d !== stage1 && !late && ($urandom % 2) == 1) begin
        late <= 1'b1;
      end else begin
        stage1 <= d;
        late <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
