// Synthesis view of elorn_clock_mux: ASAP7 has no two-input mux, so an AO22 with an inverted select stands in
module elorn_clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_func;

  INVx2_ASAP7_75t_R select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R mux (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
