// Lane banks and read-out on clk_qtr.
// The accumulating set adds every valid hand-off, and the first valid add of
// a block replaces the bank instead. At the edge that samples bank_swap the
// accumulating set is copied into the held set, and the hand-off taken at
// that edge opens the new block. The top reads the held set through bank_sel,
// and a held set that took no valid add reads as zero.
module elorn_lane_banks
  import elorn_pkg::*;
(
  input  logic                          clk_qtr,
  input  logic                          rst_qtr_n,
  input  logic                          bank_swap,
  input  logic [BANK_SEL_W-1:0]         bank_sel,
  input  logic [NBANK-1:0][PSUM_W-1:0]  handoff,
  input  logic                          handoff_valid,
  input  logic                          test_enable,
  output logic [BANK_W-1:0]             bank_data
);

  localparam int INDEX_W = $clog2(NBANK);

  logic                accumulate_clk;
  logic                held_clk;
  logic                accumulate_written;
  logic                held_written;
  logic                replace;
  logic [BANK_W-1:0]   held [NBANK];

  // bank clock gates, opened by reset as well
  elorn_clock_gate u_accumulate_gate (
    .clk         (clk_qtr),
    .enable      (handoff_valid | ~rst_qtr_n),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  elorn_clock_gate u_held_gate (
    .clk         (clk_qtr),
    .enable      (bank_swap | ~rst_qtr_n),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  // block state
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      accumulate_written <= 1'b0;
      held_written <= 1'b0;
    end else if (bank_swap) begin
      accumulate_written <= handoff_valid;
      held_written <= accumulate_written;
    end else if (handoff_valid) begin
      accumulate_written <= 1'b1;
    end
  end

  // accumulate
  // The hand-off is 26 bits wide, so above it the bank only steps up or down
  // by one, from the carry and the sign of the low add.
  assign replace = bank_swap | ~accumulate_written;

  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    logic [BANK_W-1:0]        accumulate;
    logic [BANK_W-1:0]        base;
    logic [PSUM_W:0]          low_sum;
    logic                     step_up;
    logic                     step_down;
    logic [BANK_W-PSUM_W-1:0] toggle;

    assign base = replace ? '0 : accumulate;
    assign low_sum = {1'b0, base[PSUM_W-1:0]} + {1'b0, handoff[b]};
    assign step_up = low_sum[PSUM_W] & ~handoff[b][PSUM_W-1];
    assign step_down = ~low_sum[PSUM_W] & handoff[b][PSUM_W-1];

    assign toggle[0] = step_up | step_down;

    for (genvar i = 1; i < BANK_W - PSUM_W; i++) begin : g_toggle
      assign toggle[i] = toggle[i-1] & (base[PSUM_W+i-1] ^ step_down);
    end

    always_ff @(posedge accumulate_clk) begin
      accumulate <= {base[BANK_W-1:PSUM_W] ^ toggle, low_sum[PSUM_W-1:0]};
    end

    always_ff @(posedge held_clk) begin
      held[b] <= accumulate;
    end
  end

  // read-out
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      bank_data <= '0;
    end else if (held_written && bank_sel < BANK_SEL_W'(NBANK)) begin
      bank_data <= held[bank_sel[INDEX_W-1:0]];
    end else begin
      bank_data <= '0;
    end
  end

endmodule
