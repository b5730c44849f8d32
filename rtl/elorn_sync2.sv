// Two-flop synchronizer for one level signal
module elorn_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // No reset on purpose. Clearing a toggle's synchronizer would show the far
  // side a toggle edge when the reset ends.
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
