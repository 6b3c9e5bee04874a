// Two-flop synchronizer for one level signal.
module fpe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
