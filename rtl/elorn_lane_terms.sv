// Basis terms of one sample.
// The terms are formed from the sample, its two neighbours and the products
// x^2, x^3, d*x and x^4, each rounded half up and clamped to 12 bits, and all
// leave on the fourth clock after their inputs, lined up with x^3. The
// residual is delayed to match. The offset term is constant and is left to
// the products.
module elorn_lane_terms
  import elorn_pkg::*;
(
  input  logic                         clk,
  input  logic [SAMPLE_W-1:0]          sample,
  input  logic [SAMPLE_W-1:0]          sample_prev,
  input  logic [SAMPLE_W-1:0]          sample_next,
  input  logic [SAMPLE_W-1:0]          residual,
  output logic [K-1:1][SAMPLE_W-1:0]   term,
  output logic [SAMPLE_W-1:0]          residual_term
);

  localparam logic [SAMPLE_W-1:0] MOST_POSITIVE = 12'h7ff;
  localparam logic [SAMPLE_W-1:0] MOST_NEGATIVE = 12'h800;

  logic [SAMPLE_W-1:0] sample_delay [4];
  logic [SAMPLE_W-1:0] residual_delay [4];
  logic [1:0]          square_clamp;
  logic [SAMPLE_W-1:0] square;
  logic [SAMPLE_W-1:0] square_delay [2];
  logic [SAMPLE_W:0]   difference;
  logic [SAMPLE_W-1:0] derivative [3];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] square_product;
  logic [23:0] cube_product;
  /* verilator lint_on UNUSEDSIGNAL */

  // sample and residual delays
  always_ff @(posedge clk) begin
    sample_delay[0] <= sample;
    residual_delay[0] <= residual;
    for (int i = 1; i < 4; i++) begin
      sample_delay[i] <= sample_delay[i-1];
      residual_delay[i] <= residual_delay[i-1];
    end
  end

  // x^2
  elorn_lane_multiplier u_square (
    .clk          (clk),
    .multiplicand (sample),
    .multiplier   (sample),
    .round        (1'b1),
    .product      (square_product)
  );

  // Only x = -2048 rounds to 2^11, so the clamp is decided from x itself and
  // kept off the end of the carry chain.
  always_ff @(posedge clk) begin
    square_clamp[0] <= sample == MOST_NEGATIVE;
    square_clamp[1] <= square_clamp[0];
  end

  assign square = square_clamp[1] ? MOST_POSITIVE : square_product[22:11];

  always_ff @(posedge clk) begin
    square_delay[0] <= square;
    square_delay[1] <= square_delay[0];
  end

  // skew derivative
  // Halving with the dropped bit added back rounds half up. Only a
  // difference of 4095 reaches 2048, and it is clamped.
  always_ff @(posedge clk) begin
    difference <= {sample_next[SAMPLE_W-1], sample_next} - {sample_prev[SAMPLE_W-1], sample_prev};
    if (difference == 13'h0fff) begin
      derivative[0] <= MOST_POSITIVE;
    end else begin
      derivative[0] <= difference[SAMPLE_W:1] + SAMPLE_W'(difference[0]);
    end
    derivative[1] <= derivative[0];
    derivative[2] <= derivative[1];
  end

  // x^3
  // The square is at most 2047, so x^3 stays inside 12 bits after rounding
  // and needs no clamp. The same holds for d*x and x^4.
  elorn_lane_multiplier u_cube (
    .clk          (clk),
    .multiplicand (square),
    .multiplier   (sample_delay[1]),
    .round        (1'b1),
    .product      (cube_product)
  );

  assign term[1] = sample_delay[3];
  assign term[2] = square_delay[1];
  assign term[3] = cube_product[22:11];
  assign term[4] = derivative[2];
  assign residual_term = residual_delay[3];

  // d*x
  if (K >= 6) begin : g_derivative_product
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] derivative_product;
    /* verilator lint_on UNUSEDSIGNAL */

    elorn_lane_multiplier u_derivative_product (
      .clk          (clk),
      .multiplicand (derivative[0]),
      .multiplier   (sample_delay[1]),
      .round        (1'b1),
      .product      (derivative_product)
    );

    assign term[5] = derivative_product[22:11];
  end

  // x^4
  if (K >= 7) begin : g_fourth_power
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] fourth_product;
    /* verilator lint_on UNUSEDSIGNAL */

    elorn_lane_multiplier u_fourth (
      .clk          (clk),
      .multiplicand (square),
      .multiplier   (square),
      .round        (1'b1),
      .product      (fourth_product)
    );

    assign term[6] = fourth_product[22:11];
  end

endmodule
