// Solver operation format and memory map
package elorn_solver_pkg;

  import elorn_pkg::*;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_HALF = 32'h3F00_0000;
  localparam logic [31:0] FP_THREE_HALVES = 32'h3FC0_0000;

  // chain timing: a step may follow its predecessor one FMA depth plus one cycle later
  localparam int MIN_PERIOD = FMA_LATENCY + 1;
  localparam int SWEEP_SLOTS = MIN_PERIOD;
  localparam int ACC_SLOTS = (K + 1 > SWEEP_SLOTS) ? K + 1 : SWEEP_SLOTS;

  // work memory
  localparam int WORK_COEF_WORDS = 4 * K;
  localparam int WORK_BANK_BASE = WORK_COEF_WORDS;
  localparam int WORK_INNER_BASE = WORK_BANK_BASE + (NBANK + 1) / 2;

  // gain memory
  localparam int GAIN_SLOT_BASE = N * K / 2;

  // inverse of T, one value per word in P macro 0 above the triangle
  localparam int P_TI_BASE = (P_WORDS + P_MACROS - 1) / P_MACROS;

  typedef enum logic [4:0] {
    SRC_ZERO,
    SRC_ONE,
    SRC_MINUS_ONE,
    SRC_HALF,
    SRC_THREE_HALVES,
    SRC_WORK,
    SRC_GAIN,
    SRC_P,
    SRC_VECTOR_A,
    SRC_VECTOR_B,
    SRC_ACC,
    SRC_FORGET,
    SRC_LEAK,
    SRC_H,
    SRC_Y,
    SRC_SEED,
    SRC_G_ROW,
    SRC_STREAM,
    SRC_COEF_PAIR
  } source_t;

  typedef enum logic [3:0] {
    DST_NONE,
    DST_VECTOR_A,
    DST_VECTOR_B,
    DST_WORK,
    DST_WORK_PAIR,
    DST_PMEM,
    DST_GAIN_PAIR,
    DST_SWEEP,
    DST_G_ROW,
    DST_H,
    DST_Y,
    DST_COEF_PAIR
  } dest_t;

  // One issue slot. Pipe B, when valid, takes the same selects with the high half of gain and
  // coefficient words, its own accumulator and the second stream element.
  typedef struct packed {
    logic valid_a;
    logic valid_b;
    logic load;
    logic move;
    source_t a_src;
    logic a_neg;
    logic [3:0] a_idx;
    source_t b_src;
    logic [3:0] b_idx;
    source_t c_src;
    logic [3:0] c_idx;
    logic work_ren;
    logic [5:0] work_addr;
    logic work_half;
    logic gain_ren;
    logic [7:0] gain_addr;
    logic gain_half;
    logic p_ren;
    logic [2:0] p_macro;
    logic [7:0] p_addr;
    logic p_half;
    logic [3:0] slot;
    logic last;
    dest_t dst;
    logic [3:0] dst_idx;
    logic [7:0] dst_addr;
    logic dst_half;
    logic zero;
  } op_t;

  // upper-triangle index of a symmetric K x K matrix, either order
  function automatic logic [5:0] tri_index(input logic [3:0] row, input logic [3:0] column);
    logic [5:0] low;
    logic [5:0] high;
    low = (row < column) ? 6'(row) : 6'(column);
    high = (row < column) ? 6'(column) : 6'(row);
    return 6'(low * 6'(K) - (low * (low - 6'd1)) / 6'd2 + (high - low));
  endfunction

  // P element of (row, column) over the N x N upper triangle, either order
  function automatic logic [10:0] p_element(input logic [5:0] row, input logic [5:0] column);
    logic [12:0] low;
    logic [12:0] high;
    low = (row < column) ? 13'(row) : 13'(column);
    high = (row < column) ? 13'(column) : 13'(row);
    return 11'(low * 13'(N) - (low * (low - 13'd1)) / 13'd2 + (high - low));
  endfunction

  // word / 5 for words below 1024
  function automatic logic [7:0] p_word_address(input logic [9:0] word);
    logic [17:0] product;
    product = 18'(word) * 18'd205;
    return product[17:10];
  endfunction

  function automatic logic [2:0] p_word_macro(input logic [9:0] word);
    logic [9:0] rest;
    rest = word - 10'(p_word_address(word)) * 10'd5;
    return rest[2:0];
  endfunction

endpackage
