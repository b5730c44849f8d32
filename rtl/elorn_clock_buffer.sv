// Clock buffer wrapper for a forwarded clock, kept as one cell by the flow
module elorn_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
