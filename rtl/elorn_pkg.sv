// Elorn-CAL shared sizes
package elorn_pkg;

  // basis terms per sample, set from the first synthesis counts (5 to 7)
  localparam int K = 5;

  localparam int LANES = 8;
  localparam int N = LANES * K;
  localparam int NCOV = K * (K + 1) / 2;
  localparam int NBANK = NCOV + K;

  localparam int SAMPLE_W = 12;
  localparam int PRODUCT_W = 24;
  localparam int PSUM_W = 26;
  localparam int BANK_W = 48;
  localparam int BANK_SEL_W = 6;

  // clk_smp cycles from the lane input register to the hand-off load
  localparam int LANE_HANDOFF_DEPTH = 8;

  // FP32 fused multiply-add pipe depth in clk_half cycles
  localparam int FMA_LATENCY = 5;

  // P triangle over the five P macros, two FP32 per word
  localparam int P_ELEMS = N * (N + 1) / 2;
  localparam int P_WORDS = (P_ELEMS + 1) / 2;
  localparam int P_MACROS = 5;

  // gain memory: U pairs, then two applied coefficient slots
  localparam int GAIN_U_WORDS = N * K / 2;
  localparam int COEF_WORDS = N / 2;

endpackage
