// Four-sample partial sums and the hand-off registers
module elorn_lane_partial_sums
  import elorn_pkg::*;
(
  input  logic                             clk,
  input  logic                             handoff_clk,
  input  logic                             first,
  input  logic [NBANK-1:0][PRODUCT_W-1:0]  product,
  output logic [NBANK-1:0][PSUM_W-1:0]     handoff
);

  logic [NBANK-1:0][PSUM_W-1:0] partial_sum;

  // The first sample of a group replaces the sum, so the add and its select
  // stay within one clk_smp cycle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NBANK; b++) begin
      if (first) begin
        partial_sum[b] <= PSUM_W'($signed(product[b]));
      end else begin
        partial_sum[b] <= partial_sum[b] + PSUM_W'($signed(product[b]));
      end
    end
  end

  always_ff @(posedge handoff_clk) begin
    handoff <= partial_sum;
  end

endmodule
