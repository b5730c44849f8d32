// Covariance and correlation products of the lane.
// Every pair of terms i <= j and every term with the residual is multiplied
// in a two-stage multiplier, and the product goes to its bank index. The
// offset term is 2^10, so its row is a shift of the delayed term, and its
// own square is the constant 2^20.
module elorn_lane_products
  import elorn_pkg::*;
(
  input  logic                          clk,
  input  logic [K-1:1][SAMPLE_W-1:0]    term,
  input  logic [SAMPLE_W-1:0]           residual,
  output logic [NBANK-1:0][PRODUCT_W-1:0] product
);

  // covariance, upper triangle row by row
  for (genvar i = 0; i < K; i++) begin : g_row
    for (genvar j = i; j < K; j++) begin : g_column
      localparam int INDEX = i * K - i * (i - 1) / 2 + (j - i);

      if (i == 0 && j == 0) begin : g_constant
        assign product[INDEX] = 24'h100000;
      end else if (i == 0) begin : g_shift
        logic [SAMPLE_W-1:0] term_delay [2];

        always_ff @(posedge clk) begin
          term_delay[0] <= term[j];
          term_delay[1] <= term_delay[0];
        end

        assign product[INDEX] = {{2{term_delay[1][SAMPLE_W-1]}}, term_delay[1], 10'b0};
      end else begin : g_multiply
        elorn_lane_multiplier u_multiplier (
          .clk          (clk),
          .multiplicand (term[i]),
          .multiplier   (term[j]),
          .round        (1'b0),
          .product      (product[INDEX])
        );
      end
    end
  end

  // correlation with the residual
  for (genvar i = 0; i < K; i++) begin : g_correlation
    localparam int INDEX = NCOV + i;

    if (i == 0) begin : g_shift
      logic [SAMPLE_W-1:0] residual_delay [2];

      always_ff @(posedge clk) begin
        residual_delay[0] <= residual;
        residual_delay[1] <= residual_delay[0];
      end

      assign product[INDEX] = {{2{residual_delay[1][SAMPLE_W-1]}}, residual_delay[1], 10'b0};
    end else begin : g_multiply
      elorn_lane_multiplier u_multiplier (
        .clk          (clk),
        .multiplicand (term[i]),
        .multiplier   (residual),
        .round        (1'b0),
        .product      (product[INDEX])
      );
    end
  end

endmodule
