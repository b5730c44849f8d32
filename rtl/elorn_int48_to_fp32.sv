// Signed 48-bit bank value to FP32, rounded to nearest even.
// The first stage takes the magnitude and counts its leading zeros, and the second stage normalizes,
// rounds and packs. Every 48-bit value is in range, so there is no overflow case.
module elorn_int48_to_fp32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] value,
  output logic        out_valid,
  output logic [31:0] y
);

  // valid pipe
  logic [1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
    end
  end

  assign out_valid = valid_pipe[1];

  // stage 1
  // -2^47 gives 2^47, which still fits the unsigned magnitude
  logic        sign;
  logic [47:0] magnitude;

  assign sign = value[47];
  assign magnitude = sign ? -value : value;

  // leading zero count over 64 bits, most significant group first
  logic [63:0] count_input;
  logic        group_zero  [7][64];
  logic [5:0]  group_count [7][64];

  assign count_input = {magnitude, 16'd0};

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      group_zero[0][j] = !count_input[63-j];
      group_count[0][j] = 6'd0;
    end
    for (int k = 1; k < 7; k++) begin
      for (int j = 0; j < 64; j++) begin
        if (j < (64 >> k)) begin
          group_zero[k][j] = group_zero[k-1][2*j] && group_zero[k-1][2*j+1];
          if (group_zero[k-1][2*j]) begin
            group_count[k][j] = group_count[k-1][2*j+1] | 6'(1 << (k - 1));
          end else begin
            group_count[k][j] = group_count[k-1][2*j];
          end
        end else begin
          group_zero[k][j] = 1'b0;
          group_count[k][j] = 6'd0;
        end
      end
    end
  end

  logic        s1_sign;
  logic        s1_zero;
  logic [47:0] s1_magnitude;
  logic [5:0]  s1_leading_zeros;

  always_ff @(posedge clk) begin
    s1_sign <= sign;
    s1_zero <= group_zero[6][0];
    s1_magnitude <= magnitude;
    s1_leading_zeros <= group_count[6][0];
  end

  // stage 2
  // normalize and round to nearest even
  logic [47:0] normalized;
  logic [23:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign normalized = s1_magnitude << s1_leading_zeros;
  assign kept = normalized[47:24];
  assign round_bit = normalized[23];
  assign sticky = |normalized[22:0];
  assign rounded = {1'b0, kept} + 25'(round_bit && (sticky || kept[0]));
  assign exponent = 8'd174 - 8'(s1_leading_zeros) + 8'(rounded[24]);

  always_ff @(posedge clk) begin
    if (s1_zero) begin
      y <= 32'd0;
    end else begin
      y <= {s1_sign, exponent, rounded[22:0]};
    end
  end

endmodule
