// FP32 fused multiply-add of the solver, y = a*b + c with one rounding to nearest even.
// The 24x24 significand product is reduced to carry-save form by radix-4 Booth rows and a 3:2 tree, and
// added in the second stage while the addend is shifted into a 76-bit window beside it. The third stage
// forms the sum or both differences, the fourth picks the magnitude, counts its leading zeros and shifts
// by multiples of 16, and the fifth does the fine shift, rounds and applies the special cases.
module elorn_fma
  import elorn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] y
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Window layout: the product sits at bits 48:1 and the unshifted addend at bits 74:51. An addend more
  // than 50 places above the product is held at bits 74:51, where the product only acts as a sticky bit.
  localparam int WINDOW_W = 76;
  localparam int STICKY_W = 24;
  localparam int ALIGN_LIMIT = 50;
  localparam int SHIFT_MAX = 75;

  // valid pipe
  logic [FMA_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[FMA_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[FMA_LATENCY-1];

  // stage 1
  // unpack, subnormal inputs read as zero
  logic       sign_a;
  logic       sign_b;
  logic       sign_c;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic       zero_a;
  logic       zero_b;
  logic       zero_c;
  logic       inf_a;
  logic       inf_b;
  logic       inf_c;
  logic       nan_a;
  logic       nan_b;
  logic       nan_c;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [23:0] sig_c;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = exp_a == 8'hFF && a[22:0] == '0;
  assign inf_b = exp_b == 8'hFF && b[22:0] == '0;
  assign inf_c = exp_c == 8'hFF && c[22:0] == '0;
  assign nan_a = exp_a == 8'hFF && a[22:0] != '0;
  assign nan_b = exp_b == 8'hFF && b[22:0] != '0;
  assign nan_c = exp_c == 8'hFF && c[22:0] != '0;

  // A zero product is cleared after the carry-propagate add, to keep the zero test off the Booth inputs.
  assign sig_a = {1'b1, a[22:0]};
  assign sig_b = {1'b1, b[22:0]};
  assign sig_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // special results
  logic sign_product;
  logic product_inf;
  logic product_zero;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign sign_product = sign_a ^ sign_b;
  assign product_inf = inf_a || inf_b;
  assign product_zero = zero_a || zero_b;
  assign special_nan = nan_a || nan_b || nan_c || (inf_a && zero_b) || (inf_b && zero_a)
                       || (product_inf && inf_c && (sign_product != sign_c));
  assign special_inf = product_inf || inf_c;
  assign special_sign = product_inf ? sign_product : sign_c;

  // Booth digits over b, two zero bits above it
  logic [26:0] multiplier;
  logic [12:0] booth_one;
  logic [12:0] booth_two;
  logic [12:0] booth_neg;

  assign multiplier = {2'b00, sig_b, 1'b0};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic [2:0] group;
      group = multiplier[2*i +: 3];
      booth_one[i] = group[1] ^ group[0];
      booth_two[i] = (group == 3'b011) || (group == 3'b100);
      booth_neg[i] = group[2];
    end
  end

  // Partial product rows, sign extension folded into constant ones. A negative row is inverted here and
  // its +1 rides in the two free low bits of the next row.
  logic [47:0] rows [13];

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic [24:0] select;
      logic [27:0] row;
      select = ({25{booth_one[i]}} & {1'b0, sig_a}) | ({25{booth_two[i]}} & {sig_a, 1'b0});
      select = select ^ {25{booth_neg[i]}};
      if (i == 0) begin
        row = {~booth_neg[i], booth_neg[i], booth_neg[i], select};
      end else begin
        row = {1'b0, 1'b1, ~booth_neg[i], select};
      end
      rows[i] = 48'(row) << (2 * i);
      if (i > 0) begin
        rows[i] = rows[i] | (48'(booth_neg[i-1]) << (2 * i - 2));
      end
    end
  end

  // 3:2 tree, 13 rows to 2 in five levels
  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second, input logic [47:0] third);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];

    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {product_carry, product_sum} = compress(level4[0], level4[1], level4[2]);
  end

  // Addend alignment. distance is how far the addend LSB sits above the product LSB. exponent_base is the
  // biased result exponent when the sum's leading one lands on window bit 75.
  logic signed [10:0] distance;
  logic signed [10:0] shift_wide;
  logic               addend_ref;
  logic [6:0]         align_shift;
  logic signed [10:0] exponent_base;

  assign distance = 11'(exp_c) - 11'(exp_a) - 11'(exp_b) + 11'sd150;
  assign shift_wide = 11'(ALIGN_LIMIT) - distance;
  assign addend_ref = product_zero || (!zero_c && distance > 11'(ALIGN_LIMIT));

  always_comb begin
    if (addend_ref || shift_wide < 0) begin
      align_shift = 7'd0;
    end else if (shift_wide > 11'(SHIFT_MAX)) begin
      align_shift = 7'(SHIFT_MAX);
    end else begin
      align_shift = shift_wide[6:0];
    end
  end

  assign exponent_base = addend_ref ? 11'(exp_c) + 11'sd1 : 11'(exp_a) + 11'(exp_b) - 11'sd99;

  logic [47:0]        s1_product_sum;
  logic [47:0]        s1_product_carry;
  logic [23:0]        s1_sig_c;
  logic [6:0]         s1_align_shift;
  logic signed [10:0] s1_exponent_base;
  logic               s1_product_zero;
  logic               s1_sign_product;
  logic               s1_subtract;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_product_sum <= product_sum;
    s1_product_carry <= product_carry;
    s1_sig_c <= sig_c;
    s1_align_shift <= align_shift;
    s1_exponent_base <= exponent_base;
    s1_product_zero <= product_zero;
    s1_sign_product <= sign_product;
    s1_subtract <= sign_product ^ sign_c;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= special_sign;
  end

  // stage 2
  // product carry-propagate add
  logic [47:0] product;

  assign product = (s1_product_sum + s1_product_carry) & {48{!s1_product_zero}};

  // addend right shift, lost bits jammed into bit 0
  logic [WINDOW_W+STICKY_W-1:0] addend_shifted;
  logic [WINDOW_W-1:0]          addend_window;

  assign addend_shifted = {1'b0, s1_sig_c, 51'd0, 24'd0} >> s1_align_shift;
  assign addend_window = {addend_shifted[WINDOW_W+STICKY_W-1:STICKY_W+1],
                          addend_shifted[STICKY_W] | (|addend_shifted[STICKY_W-1:0])};

  logic [47:0]         s2_product;
  logic [WINDOW_W-1:0] s2_addend;
  logic signed [10:0]  s2_exponent_base;
  logic                s2_sign_product;
  logic                s2_subtract;
  logic                s2_nan;
  logic                s2_inf;
  logic                s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_addend <= addend_window;
    s2_exponent_base <= s1_exponent_base;
    s2_sign_product <= s1_sign_product;
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // stage 3
  // The sum and the product minus addend share one adder, its carry-in entering through an extra low bit.
  // The reverse difference is formed beside it and the choice is left to the next stage, which keeps the
  // late carry-out off a 76-bit select here.
  logic [WINDOW_W-1:0] product_window;
  logic [WINDOW_W-1:0] addend_operand;
  logic [WINDOW_W+1:0] combined;
  logic [WINDOW_W-1:0] addend_minus_product;

  assign product_window = {27'd0, s2_product, 1'b0};
  assign addend_operand = s2_addend ^ {WINDOW_W{s2_subtract}};
  assign combined = {1'b0, product_window, 1'b1} + {s2_subtract, addend_operand, s2_subtract};
  assign addend_minus_product = s2_addend - product_window;

  logic [WINDOW_W-1:0] s3_combined;
  logic [WINDOW_W-1:0] s3_reverse;
  logic                s3_addend_larger;
  logic signed [10:0]  s3_exponent_base;
  logic                s3_sign_product;
  logic                s3_nan;
  logic                s3_inf;
  logic                s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_combined <= combined[WINDOW_W:1];
    s3_reverse <= addend_minus_product;
    s3_addend_larger <= s2_subtract && combined[WINDOW_W+1];
    s3_exponent_base <= s2_exponent_base;
    s3_sign_product <= s2_sign_product;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // stage 4
  // magnitude and sign
  logic [WINDOW_W-1:0] magnitude;
  logic                sign_result;

  assign magnitude = s3_addend_larger ? s3_reverse : s3_combined;
  assign sign_result = s3_sign_product ^ s3_addend_larger;

  // Leading zero count as a tree over 128 bits, most significant group first. The count is only used
  // when the magnitude is not zero, so the padding below bit 0 never shows.
  logic [127:0] count_input;
  logic         group_zero  [8][128];
  logic [6:0]   group_count [8][128];
  logic [6:0]   leading_zeros;
  logic         magnitude_zero;

  assign count_input = {magnitude, 52'd0};

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      group_zero[0][j] = !count_input[127-j];
      group_count[0][j] = 7'd0;
    end
    for (int k = 1; k < 8; k++) begin
      for (int j = 0; j < 128; j++) begin
        if (j < (128 >> k)) begin
          group_zero[k][j] = group_zero[k-1][2*j] && group_zero[k-1][2*j+1];
          if (group_zero[k-1][2*j]) begin
            group_count[k][j] = group_count[k-1][2*j+1] | 7'(1 << (k - 1));
          end else begin
            group_count[k][j] = group_count[k-1][2*j];
          end
        end else begin
          group_zero[k][j] = 1'b0;
          group_count[k][j] = 7'd0;
        end
      end
    end
  end

  assign leading_zeros = group_count[7][0];
  assign magnitude_zero = group_zero[7][0];

  // coarse normalize by multiples of 16
  logic [WINDOW_W-1:0] coarse;

  assign coarse = magnitude << {leading_zeros[6:4], 4'd0};

  logic [WINDOW_W-1:0] s4_coarse;
  logic [3:0]          s4_fine_shift;
  logic signed [10:0]  s4_exponent;
  logic                s4_zero;
  logic                s4_sign;
  logic                s4_nan;
  logic                s4_inf;
  logic                s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_coarse <= coarse;
    s4_fine_shift <= leading_zeros[3:0];
    s4_exponent <= s3_exponent_base - 11'(leading_zeros);
    s4_zero <= magnitude_zero;
    s4_sign <= sign_result;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // stage 5
  // fine normalize and round to nearest even
  logic [WINDOW_W-1:0] normalized;
  logic [23:0]         kept;
  logic                round_bit;
  logic                sticky;
  logic [24:0]         rounded;
  logic signed [10:0]  exponent_final;

  assign normalized = s4_coarse << s4_fine_shift;
  assign kept = normalized[WINDOW_W-1 -: 24];
  assign round_bit = normalized[WINDOW_W-25];
  assign sticky = |normalized[WINDOW_W-26:0];
  assign rounded = {1'b0, kept} + 25'(round_bit && (sticky || kept[0]));
  assign exponent_final = s4_exponent + 11'(rounded[24]);

  // Underflow is judged on the rounded value, so a result that rounds up to 2^-126 is kept.
  logic [31:0] result;

  always_comb begin
    if (s4_nan) begin
      result = CANONICAL_NAN;
    end else if (s4_inf) begin
      result = {s4_inf_sign, 8'hFF, 23'd0};
    end else if (s4_zero || exponent_final <= 0) begin
      result = 32'd0;
    end else if (exponent_final >= 11'sd255) begin
      result = {s4_sign, 8'hFF, 23'd0};
    end else begin
      result = {s4_sign, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
