// Two-stage 12 x 12 signed multiplier for the lane.
// The first stage forms six radix-4 Booth partial products and reduces them,
// with the sign constants, to a sum and a carry word in a carry-save tree.
// The second stage adds the two words. With round set, 2^10 joins the tree so
// that bits 22:11 of the product are the term rounded half up.
module elorn_lane_multiplier (
  input  logic        clk,
  input  logic [11:0] multiplicand,
  input  logic [11:0] multiplier,
  input  logic        round,
  output logic [23:0] product
);

  function automatic logic [23:0] compress_sum(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] compress_carry(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [12:0] extended;
  logic [12:0] doubled;
  logic [12:0] multiplier_bits;
  logic [5:0]  negative;
  logic [23:0] row [8];
  logic [23:0] level1 [6];
  logic [23:0] level2 [4];
  logic [23:0] level3 [3];
  logic [23:0] sum_word;
  logic [23:0] carry_word;

  assign extended = {multiplicand[11], multiplicand};
  assign doubled = {multiplicand, 1'b0};
  assign multiplier_bits = {multiplier, 1'b0};

  // Booth partial products
  // Each row holds its partial product in ones' complement with the inverted
  // sign on top. The +1 of a negative row goes into the free bit of the next
  // row, and the sign constants sum to 0x556000 modulo 2^24.
  for (genvar j = 0; j < 6; j++) begin : g_row
    logic        one;
    logic        two;
    logic [12:0] selected;
    logic [12:0] partial;

    assign one = multiplier_bits[2*j+1] ^ multiplier_bits[2*j];
    assign two = (multiplier_bits[2*j+2] & ~multiplier_bits[2*j+1] & ~multiplier_bits[2*j]) | (~multiplier_bits[2*j+2] & multiplier_bits[2*j+1] & multiplier_bits[2*j]);
    assign negative[j] = multiplier_bits[2*j+2];
    assign selected = ({13{one}} & extended) | ({13{two}} & doubled);
    assign partial = selected ^ {13{negative[j]}};

    if (j == 0) begin : g_first
      assign row[j] = 24'({~partial[12], partial});
    end else begin : g_next
      assign row[j] = (24'({~partial[12], partial}) << (2*j)) | (24'(negative[j-1]) << (2*j-2));
    end
  end

  assign row[6] = 24'h556000 | (24'(round) << 10);
  assign row[7] = 24'(negative[5]) << 10;

  // 8 rows to 6
  for (genvar i = 0; i < 2; i++) begin : g_level1
    assign level1[2*i] = compress_sum(row[3*i], row[3*i+1], row[3*i+2]);
    assign level1[2*i+1] = compress_carry(row[3*i], row[3*i+1], row[3*i+2]);
  end
  assign level1[4] = row[6];
  assign level1[5] = row[7];

  // 6 rows to 4
  for (genvar i = 0; i < 2; i++) begin : g_level2
    assign level2[2*i] = compress_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
    assign level2[2*i+1] = compress_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
  end

  // 4 rows to 2
  assign level3[0] = compress_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = compress_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  always_ff @(posedge clk) begin
    sum_word <= compress_sum(level3[0], level3[1], level3[2]);
    carry_word <= compress_carry(level3[0], level3[1], level3[2]);
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    product <= sum_word + carry_word;
  end

endmodule
