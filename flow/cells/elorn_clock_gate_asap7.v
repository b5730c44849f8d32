// Synthesis view of elorn_clock_gate: the kit's integrated clock gate in place of the RTL's latch and AND
module elorn_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
