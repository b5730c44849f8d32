// Synthesis view of elorn_clock_buffer: one named buffer that drives clk_half_out
module elorn_clock_buffer (
  input  clk_in,
  output clk_out
);

  BUFx4_ASAP7_75t_R buffer (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
