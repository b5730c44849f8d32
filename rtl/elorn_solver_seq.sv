// Sequencer of one solver pass. It folds the eight lanes in turn and breaks each fold into groups
// of independent FMA chains. A group runs step by step, and within a step it issues one operation
// per chain (slot) in turn, padded to at least MIN_PERIOD cycles so that every step finds the
// previous result of its chain. Most groups are followed by a drain, since the next one reads
// their results from memory or registers. Sweep groups follow each other without one.
module elorn_solver_seq
  import elorn_pkg::*;
  import elorn_solver_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             slot_select,
  output logic             finished,

  output op_t              op_issue,
  input  logic             exec_idle,
  input  logic             exec_settled,
  input  logic [K*32-1:0]  vector_b_values,
  output logic             seed_start,
  output logic [3:0]       seed_index,

  output logic             bank_start,
  output logic [2:0]       bank_lane,
  input  logic             bank_busy,

  output logic             stream_start,
  input  logic [4:0]       stream_count,
  input  logic             stream_written_all
);

  typedef enum logic [4:0] {
    PH_IDLE,
    PH_BANK_START,
    PH_BANK_WAIT,
    PH_U_COPY,
    PH_D,
    PH_LOAD_R,
    PH_V,
    PH_LEAK,
    PH_CHOL_LOAD,
    PH_CHOL_CHAINS,
    PH_PIVOT,
    PH_SEED,
    PH_RSQRT,
    PH_CHOL_COLUMN,
    PH_W,
    PH_T,
    PH_Z_LOAD,
    PH_Z,
    PH_TI_LOAD,
    PH_TI,
    PH_Y,
    PH_M,
    PH_LOAD_V,
    PH_UQ_V,
    PH_H_W,
    PH_LOAD_C,
    PH_G_ROWS,
    PH_SWEEP,
    PH_LANE_END
  } phase_t;

  localparam int HALF_N = N / 2;

  phase_t      phase;
  logic [2:0]  lane;
  logic [5:0]  outer;
  logic        inner;
  logic [6:0]  sweep_base;
  logic        draining;
  logic [6:0]  slot;
  logic [3:0]  step;
  logic        pivot_ok;
  logic        pass_slot;

  logic        group_phase;
  logic [6:0]  slots;
  logic [3:0]  steps;
  logic [6:0]  period;
  logic        stall;
  logic        group_end;
  logic        lane_zero;
  logic [5:0]  lane_base;
  logic [5:0]  work_region;
  logic [31:0] pivot_value;
  logic        advance;
  logic        no_drain;
  logic        pivot_positive;
  phase_t      next_phase;
  logic [5:0]  next_outer;
  logic        next_inner;
  logic [6:0]  next_sweep_base;
  logic [6:0]  sweep_length;

  assign lane_zero = (lane == 3'd0);
  assign no_drain = (phase == PH_LOAD_C || phase == PH_G_ROWS || phase == PH_SWEEP);
  assign sweep_length = 7'(HALF_N) - 7'(outer);
  assign lane_base = 6'(lane * K);
  assign work_region = inner ? 6'(WORK_INNER_BASE) : 6'(WORK_BANK_BASE);
  assign pivot_value = vector_b_values[32*outer[2:0] +: 32];
  assign pivot_positive = !pivot_value[31] && pivot_value[30:23] != 8'd0 && pivot_value[30:23] != 8'hFF;

  // group shape
  always_comb begin
    group_phase = 1'b1;
    slots = 7'd0;
    steps = 4'd1;
    case (phase)
      PH_U_COPY: slots = 7'(N);
      PH_D: slots = 7'(K);
      PH_LOAD_R: slots = 7'(K);
      PH_V: begin
        slots = 7'(K);
        steps = 4'(K);
      end
      PH_LEAK: slots = 7'(K);
      PH_CHOL_LOAD: slots = 7'(K);
      PH_CHOL_CHAINS: begin
        slots = 7'(K) - 7'(outer);
        steps = 4'(outer);
      end
      PH_RSQRT: begin
        slots = 7'd2;
        steps = 4'd6;
      end
      PH_CHOL_COLUMN: slots = 7'(K) - 7'(outer);
      PH_W: begin
        slots = 7'(K);
        steps = 4'(K) - 4'(outer);
      end
      PH_T: begin
        slots = 7'(outer) + 7'd1;
        steps = 4'(K);
      end
      PH_Z_LOAD: slots = 7'(outer) + 7'd1;
      PH_Z: begin
        slots = 7'(outer);
        steps = 4'(outer) + 4'd1;
      end
      PH_TI_LOAD: slots = 7'(K) - 7'(outer);
      PH_TI: begin
        slots = 7'(outer) + 7'd1;
        steps = 4'(K) - 4'(outer);
      end
      PH_Y: begin
        slots = 7'(K);
        steps = 4'(outer) + 4'd1;
      end
      PH_M: begin
        slots = 7'(outer) + 7'd1;
        steps = 4'(outer) + 4'd1;
      end
      PH_LOAD_V: slots = 7'(K);
      PH_UQ_V: begin
        slots = 7'(K);
        steps = 4'(K);
      end
      PH_H_W: begin
        slots = 7'(K);
        steps = 4'(K + 1);
      end
      PH_LOAD_C: slots = 7'd1;
      PH_G_ROWS: begin
        slots = 7'(K + 1);
        steps = 4'(K);
      end
      PH_SWEEP: begin
        slots = (7'(2) * sweep_length - sweep_base < 7'(SWEEP_SLOTS)) ? 7'(2) * sweep_length - sweep_base : 7'(SWEEP_SLOTS);
        steps = 4'(K) + 4'(lane_zero);
      end
      default: group_phase = 1'b0;
    endcase

    // the sweep follows the G rows without a drain and reads G(k) in its step k, so the G rows
    // need one cycle more than the chain period for every column to land in time
    if (phase == PH_G_ROWS && slots < 7'(FMA_LATENCY + 2)) begin
      period = 7'(FMA_LATENCY + 2);
    end else if (steps > 4'd1 && slots < 7'(MIN_PERIOD)) begin
      period = 7'(MIN_PERIOD);
    end else begin
      period = slots;
    end
  end

  // a sweep group starts once its P elements are queued
  always_comb begin
    stall = 1'b0;
    if (phase == PH_SWEEP && slot == 7'd0 && step == 4'd0) begin
      stall = 5'(2 * slots) - 5'(sweep_length >= sweep_base && sweep_length < sweep_base + slots) > stream_count;
    end
  end

  assign group_end = group_phase && !draining && !stall && (slot == period - 7'd1) && (step == steps - 4'd1);

  // operation of the current slot and step
  always_comb begin
    logic [5:0]  s;
    logic [3:0]  t;
    logic [5:0]  v;
    logic [5:0]  column;
    logic [10:0] element;
    logic [9:0]  word;
    logic [5:0]  pair;
    logic [6:0]  position;
    logic        second_row;

    s = slot[5:0];
    t = step;
    v = '0;
    column = '0;
    element = '0;
    word = '0;
    pair = '0;
    position = '0;
    second_row = 1'b0;

    op_issue = '0;
    op_issue.a_src = SRC_ZERO;
    op_issue.b_src = SRC_ZERO;
    op_issue.c_src = SRC_ZERO;
    op_issue.dst = DST_NONE;
    op_issue.slot = slot[3:0];
    op_issue.last = (step == steps - 4'd1);

    if (group_phase && !draining && !stall && slot < slots) begin
      op_issue.valid_a = 1'b1;
      case (phase)
        // U columns of the lane
        PH_U_COPY: begin
          column = lane_base + 6'(outer);
          element = p_element(s, column);
          word = element[10:1];
          op_issue.p_ren = 1'b1;
          op_issue.p_macro = p_word_macro(word);
          op_issue.p_addr = p_word_address(word);
          op_issue.p_half = element[0];
          op_issue.a_src = SRC_P;
          op_issue.b_src = SRC_FORGET;
          op_issue.move = !lane_zero;
          op_issue.dst = DST_GAIN_PAIR;
          op_issue.dst_addr = 8'(outer * HALF_N) + 8'(s[5:1]);
          op_issue.dst_half = s[0];
        end

        // innovation and leak
        PH_D: begin
          column = lane_base + s;
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(column[5:1]);
          op_issue.work_half = column[0];
          op_issue.gain_ren = 1'b1;
          op_issue.gain_addr = 8'(GAIN_SLOT_BASE) + (pass_slot ? 8'(HALF_N) : 8'd0) + 8'(column[5:1]);
          op_issue.gain_half = column[0];
          op_issue.a_src = SRC_WORK;
          op_issue.b_src = SRC_MINUS_ONE;
          op_issue.c_src = SRC_GAIN;
          op_issue.dst = DST_VECTOR_A;
          op_issue.dst_idx = s[3:0];
        end

        PH_LOAD_R, PH_LOAD_V: begin
          v = 6'(NCOV) + s;
          op_issue.load = 1'b1;
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.dst = DST_VECTOR_B;
          op_issue.dst_idx = s[3:0];
        end

        PH_V: begin
          v = tri_index(s[3:0], t);
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.b_src = SRC_VECTOR_A;
          op_issue.b_idx = t;
          if (t == 4'd0) begin
            op_issue.c_src = SRC_VECTOR_B;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          op_issue.c_idx = s[3:0];
          v = 6'(NCOV) + s;
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(WORK_BANK_BASE) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        PH_LEAK: begin
          v = tri_index(s[3:0], s[3:0]);
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_LEAK;
          op_issue.b_src = SRC_ONE;
          op_issue.c_src = SRC_WORK;
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(WORK_BANK_BASE) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        // Cholesky of R, then of T, one column j = outer at a time
        PH_CHOL_LOAD: begin
          v = tri_index(s[3:0], outer[3:0]);
          op_issue.load = 1'b1;
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = work_region + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          if (s < outer) begin
            op_issue.dst = DST_VECTOR_A;
          end else begin
            op_issue.dst = DST_VECTOR_B;
          end
          op_issue.dst_idx = s[3:0];
        end

        PH_CHOL_CHAINS: begin
          column = outer + s;
          v = tri_index(t, column[3:0]);
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = work_region + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.a_neg = 1'b1;
          op_issue.b_src = SRC_VECTOR_A;
          op_issue.b_idx = t;
          if (t == 4'd0) begin
            op_issue.c_src = SRC_VECTOR_B;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          op_issue.c_idx = column[3:0];
          op_issue.dst = DST_VECTOR_B;
          op_issue.dst_idx = column[3:0];
        end

        // h = pivot/2 in slot 0 beside the first square of the seed in slot 1
        PH_RSQRT: begin
          op_issue.valid_a = (s == 6'd1) || (t == 4'd0);
          op_issue.last = 1'b0;
          op_issue.slot = 4'd1;
          case (t)
            4'd0: begin
              if (s == 6'd0) begin
                op_issue.a_src = SRC_HALF;
                op_issue.b_src = SRC_VECTOR_B;
                op_issue.b_idx = outer[3:0];
                op_issue.slot = 4'd0;
                op_issue.last = 1'b1;
                op_issue.dst = DST_H;
              end else begin
                op_issue.a_src = SRC_SEED;
                op_issue.b_src = SRC_SEED;
              end
            end
            4'd1, 4'd4: begin
              op_issue.a_src = SRC_H;
              op_issue.a_neg = 1'b1;
              op_issue.b_src = SRC_ACC;
              op_issue.c_src = SRC_THREE_HALVES;
            end
            4'd2: begin
              op_issue.a_src = SRC_SEED;
              op_issue.b_src = SRC_ACC;
              op_issue.last = 1'b1;
              op_issue.dst = DST_Y;
            end
            4'd3: begin
              op_issue.a_src = SRC_Y;
              op_issue.b_src = SRC_Y;
            end
            default: begin
              op_issue.a_src = SRC_Y;
              op_issue.b_src = SRC_ACC;
              op_issue.last = 1'b1;
              op_issue.dst = DST_Y;
            end
          endcase
        end

        PH_CHOL_COLUMN: begin
          column = outer + s;
          v = tri_index(outer[3:0], column[3:0]);
          op_issue.a_src = SRC_Y;
          op_issue.b_src = SRC_VECTOR_B;
          op_issue.b_idx = column[3:0];
          op_issue.zero = !pivot_ok;
          // T's diagonal takes z(j) in place of C(j,j), which nothing reads, since Z and Ti find z there
          op_issue.move = inner && s == 6'd0;
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(work_region) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        // W and T by columns
        PH_W: begin
          column = lane_base + s;
          v = tri_index(outer[3:0], outer[3:0] + t);
          op_issue.gain_ren = 1'b1;
          op_issue.gain_addr = 8'(32'(outer + 6'(t)) * HALF_N) + 8'(column[5:1]);
          op_issue.gain_half = column[0];
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_GAIN;
          op_issue.b_src = SRC_WORK;
          if (t == 4'd0) begin
            op_issue.c_src = SRC_ZERO;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          op_issue.dst = DST_VECTOR_A;
          op_issue.dst_idx = s[3:0];
        end

        PH_T: begin
          op_issue.valid_a = (t >= s[3:0]);
          v = tri_index(s[3:0], t);
          op_issue.work_ren = op_issue.valid_a;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.b_src = SRC_VECTOR_A;
          op_issue.b_idx = t;
          if (t == s[3:0]) begin
            if (s == outer) begin
              op_issue.c_src = SRC_ONE;
            end else begin
              op_issue.c_src = SRC_ZERO;
            end
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          v = tri_index(s[3:0], outer[3:0]);
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(WORK_INNER_BASE) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        // Z = C^-1 by rows
        PH_Z_LOAD: begin
          v = tri_index(s[3:0], outer[3:0]);
          op_issue.load = 1'b1;
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_INNER_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.dst = DST_VECTOR_A;
          op_issue.dst_idx = s[3:0];
        end

        PH_Z: begin
          op_issue.valid_a = (6'(t) <= outer - s);
          op_issue.last = (6'(t) == outer - s);
          op_issue.work_ren = op_issue.valid_a;
          if (t == 4'd0) begin
            v = tri_index(s[3:0], s[3:0]);
            op_issue.a_src = SRC_WORK;
            op_issue.b_src = SRC_VECTOR_A;
            op_issue.b_idx = s[3:0];
          end else if (op_issue.last) begin
            op_issue.a_src = SRC_ACC;
            op_issue.a_neg = 1'b1;
            op_issue.b_src = SRC_VECTOR_A;
            op_issue.b_idx = outer[3:0];
            op_issue.work_ren = 1'b0;
          end else begin
            v = tri_index(s[3:0], s[3:0] + t);
            op_issue.a_src = SRC_WORK;
            op_issue.b_src = SRC_VECTOR_A;
            op_issue.b_idx = s[3:0] + t;
            op_issue.c_src = SRC_ACC;
          end
          op_issue.work_addr = 6'(WORK_INNER_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          v = tri_index(s[3:0], outer[3:0]);
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(WORK_INNER_BASE) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        // Ti by columns, into P macro 0
        PH_TI_LOAD: begin
          column = outer + s;
          v = tri_index(outer[3:0], column[3:0]);
          op_issue.load = 1'b1;
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_INNER_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.dst = DST_VECTOR_A;
          op_issue.dst_idx = column[3:0];
        end

        PH_TI: begin
          column = outer + 6'(t);
          v = tri_index(s[3:0], column[3:0]);
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_INNER_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.b_src = SRC_VECTOR_A;
          op_issue.b_idx = column[3:0];
          if (t == 4'd0) begin
            op_issue.c_src = SRC_ZERO;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          op_issue.dst = DST_PMEM;
          op_issue.dst_addr = 8'(P_TI_BASE) + 8'(tri_index(s[3:0], outer[3:0]));
        end

        // Y and M by rows
        PH_Y: begin
          v = tri_index(t, outer[3:0]);
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.p_ren = 1'b1;
          op_issue.p_addr = 8'(P_TI_BASE) + 8'(tri_index(t, s[3:0]));
          op_issue.a_src = SRC_WORK;
          op_issue.b_src = SRC_P;
          if (t == 4'd0) begin
            op_issue.c_src = SRC_ZERO;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          op_issue.dst = DST_VECTOR_A;
          op_issue.dst_idx = s[3:0];
        end

        PH_M: begin
          op_issue.valid_a = (6'(t) <= s);
          op_issue.last = (6'(t) == s);
          v = tri_index(t, s[3:0]);
          op_issue.work_ren = op_issue.valid_a;
          op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
          op_issue.work_half = v[0];
          op_issue.a_src = SRC_WORK;
          op_issue.b_src = SRC_VECTOR_A;
          op_issue.b_idx = t;
          if (t == 4'd0) begin
            op_issue.c_src = SRC_ZERO;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          v = tri_index(s[3:0], outer[3:0]);
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(WORK_INNER_BASE) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        // g, h and w
        PH_UQ_V: begin
          column = lane_base + s;
          op_issue.gain_ren = 1'b1;
          op_issue.gain_addr = 8'(t * HALF_N) + 8'(column[5:1]);
          op_issue.gain_half = column[0];
          op_issue.a_src = SRC_GAIN;
          op_issue.b_src = SRC_VECTOR_B;
          op_issue.b_idx = t;
          if (t == 4'd0) begin
            op_issue.c_src = SRC_ZERO;
          end else begin
            op_issue.c_src = SRC_ACC;
          end
          op_issue.dst = DST_VECTOR_A;
          op_issue.dst_idx = s[3:0];
        end

        PH_H_W: begin
          if (t == 4'(K)) begin
            op_issue.a_src = SRC_ACC;
            op_issue.b_src = SRC_MINUS_ONE;
            op_issue.c_src = SRC_VECTOR_B;
            op_issue.c_idx = s[3:0];
          end else begin
            v = tri_index(s[3:0], t);
            op_issue.work_ren = 1'b1;
            op_issue.work_addr = 6'(WORK_INNER_BASE) + 6'(v[5:1]);
            op_issue.work_half = v[0];
            op_issue.a_src = SRC_WORK;
            op_issue.b_src = SRC_VECTOR_A;
            op_issue.b_idx = t;
            if (t == 4'd0) begin
              op_issue.c_src = SRC_ZERO;
            end else begin
              op_issue.c_src = SRC_ACC;
            end
          end
          v = 6'(NCOV) + s;
          op_issue.dst = DST_WORK;
          op_issue.dst_addr = 8'(WORK_BANK_BASE) + 8'(v[5:1]);
          op_issue.dst_half = v[0];
        end

        // G rows and c for a pair of rows, then the sweep of both rows
        PH_LOAD_C: begin
          op_issue.load = 1'b1;
          op_issue.work_ren = 1'b1;
          op_issue.work_addr = outer;
          op_issue.dst = DST_COEF_PAIR;
        end

        PH_G_ROWS: begin
          op_issue.valid_b = 1'b1;
          op_issue.gain_ren = 1'b1;
          op_issue.gain_addr = 8'(t * HALF_N) + 8'(outer);
          op_issue.a_src = SRC_GAIN;
          op_issue.b_src = SRC_WORK;
          op_issue.work_ren = 1'b1;
          if (s == 6'(K)) begin
            v = 6'(NCOV) + 6'(t);
            op_issue.work_addr = 6'(WORK_BANK_BASE) + 6'(v[5:1]);
            if (t == 4'd0) begin
              op_issue.c_src = SRC_COEF_PAIR;
            end else begin
              op_issue.c_src = SRC_ACC;
            end
            op_issue.dst = DST_WORK_PAIR;
            op_issue.dst_addr = 8'(outer);
          end else begin
            v = tri_index(t, s[3:0]);
            op_issue.work_addr = 6'(WORK_INNER_BASE) + 6'(v[5:1]);
            if (t == 4'd0) begin
              op_issue.c_src = SRC_ZERO;
            end else begin
              op_issue.c_src = SRC_ACC;
            end
            op_issue.dst = DST_G_ROW;
            op_issue.dst_idx = s[3:0];
          end
          op_issue.work_half = v[0];
        end

        PH_SWEEP: begin
          position = sweep_base + 7'(s);
          second_row = (position >= sweep_length);
          pair = outer + 6'(second_row ? position - sweep_length : position);
          op_issue.valid_a = !(second_row && pair == outer);
          op_issue.valid_b = 1'b1;
          op_issue.dst = DST_SWEEP;
          if (lane_zero && t == 4'd0) begin
            op_issue.a_src = SRC_STREAM;
            op_issue.b_src = SRC_FORGET;
          end else begin
            column = 6'(t) - 6'(lane_zero);
            op_issue.a_src = SRC_G_ROW;
            op_issue.a_idx = {second_row, column[2:0]};
            op_issue.a_neg = 1'b1;
            op_issue.gain_ren = 1'b1;
            op_issue.gain_addr = 8'(column * HALF_N) + 8'(pair);
            op_issue.b_src = SRC_GAIN;
            if (t == 4'd0) begin
              op_issue.c_src = SRC_STREAM;
            end else begin
              op_issue.c_src = SRC_ACC;
            end
          end
        end

        default: op_issue.valid_a = 1'b0;
      endcase
    end
  end

  // group progress, with no drain where the next group reads nothing this one writes
  assign advance = group_phase && ((!draining && !stall && (slots == 7'd0 || steps == 4'd0))
                                   || (group_end && no_drain)
                                   || (draining && exec_settled));

  // phase and loop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      lane <= '0;
      outer <= '0;
      inner <= 1'b0;
      sweep_base <= '0;
      draining <= 1'b0;
      slot <= '0;
      step <= '0;
      pivot_ok <= 1'b0;
      pass_slot <= 1'b0;
    end else if (advance) begin
      phase <= next_phase;
      outer <= next_outer;
      inner <= next_inner;
      sweep_base <= next_sweep_base;
      draining <= 1'b0;
      slot <= '0;
      step <= '0;
    end else if (group_phase) begin
      if (group_end) begin
        slot <= '0;
        step <= '0;
        draining <= 1'b1;
      end else if (!draining && !stall && slot == period - 7'd1) begin
        slot <= '0;
        step <= step + 1'b1;
      end else if (!draining && !stall) begin
        slot <= slot + 1'b1;
      end
    end else begin
      case (phase)
        PH_IDLE: begin
          if (start) begin
            lane <= '0;
            pass_slot <= slot_select;
            phase <= PH_BANK_START;
          end
        end
        PH_BANK_START: begin
          phase <= PH_U_COPY;
          outer <= '0;
        end
        PH_BANK_WAIT: begin
          if (!bank_busy) begin
            phase <= PH_D;
          end
        end
        PH_PIVOT: begin
          pivot_ok <= pivot_positive;
          if (pivot_positive) begin
            phase <= PH_SEED;
          end else begin
            phase <= PH_CHOL_COLUMN;
          end
        end
        PH_SEED: phase <= PH_RSQRT;
        PH_LANE_END: begin
          if (exec_idle && stream_written_all) begin
            if (lane == 3'(LANES - 1)) begin
              phase <= PH_IDLE;
            end else begin
              lane <= lane + 1'b1;
              phase <= PH_BANK_START;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // next group of the lane
  always_comb begin
    next_phase = phase;
    next_outer = outer;
    next_inner = inner;
    next_sweep_base = sweep_base;
    case (phase)
      PH_U_COPY: begin
        if (outer == 6'(K - 1)) begin
          next_phase = PH_BANK_WAIT;
        end else begin
          next_outer = outer + 1'b1;
        end
      end
      PH_D: next_phase = PH_LOAD_R;
      PH_LOAD_R: next_phase = PH_V;
      PH_V: next_phase = PH_LEAK;
      PH_LEAK: begin
        next_phase = PH_CHOL_LOAD;
        next_outer = '0;
        next_inner = 1'b0;
      end
      PH_CHOL_LOAD: next_phase = PH_CHOL_CHAINS;
      PH_CHOL_CHAINS: next_phase = PH_PIVOT;
      PH_RSQRT: next_phase = PH_CHOL_COLUMN;
      PH_CHOL_COLUMN: begin
        if (outer != 6'(K - 1)) begin
          next_phase = PH_CHOL_LOAD;
          next_outer = outer + 1'b1;
        end else if (!inner) begin
          next_phase = PH_W;
          next_outer = '0;
        end else begin
          next_phase = PH_Z_LOAD;
          next_outer = 6'd1;
        end
      end
      PH_W: next_phase = PH_T;
      PH_T: begin
        if (outer != 6'(K - 1)) begin
          next_phase = PH_W;
          next_outer = outer + 1'b1;
        end else begin
          next_phase = PH_CHOL_LOAD;
          next_outer = '0;
          next_inner = 1'b1;
        end
      end
      PH_Z_LOAD: next_phase = PH_Z;
      PH_Z: begin
        if (outer != 6'(K - 1)) begin
          next_phase = PH_Z_LOAD;
          next_outer = outer + 1'b1;
        end else begin
          next_phase = PH_TI_LOAD;
          next_outer = '0;
        end
      end
      PH_TI_LOAD: next_phase = PH_TI;
      PH_TI: begin
        if (outer != 6'(K - 1)) begin
          next_phase = PH_TI_LOAD;
          next_outer = outer + 1'b1;
        end else begin
          next_phase = PH_Y;
          next_outer = '0;
        end
      end
      PH_Y: next_phase = PH_M;
      PH_M: begin
        if (outer != 6'(K - 1)) begin
          next_phase = PH_Y;
          next_outer = outer + 1'b1;
        end else begin
          next_phase = PH_LOAD_V;
        end
      end
      PH_LOAD_V: next_phase = PH_UQ_V;
      PH_UQ_V: next_phase = PH_H_W;
      PH_H_W: begin
        next_phase = PH_LOAD_C;
        next_outer = '0;
      end
      PH_LOAD_C: next_phase = PH_G_ROWS;
      PH_G_ROWS: begin
        next_phase = PH_SWEEP;
        next_sweep_base = '0;
      end
      PH_SWEEP: begin
        if (sweep_base + 7'(SWEEP_SLOTS) < 7'(2) * sweep_length) begin
          next_sweep_base = sweep_base + 7'(SWEEP_SLOTS);
        end else if (outer != 6'(HALF_N - 1)) begin
          next_phase = PH_LOAD_C;
          next_outer = outer + 1'b1;
        end else begin
          next_phase = PH_LANE_END;
        end
      end
      default: ;
    endcase
  end

  assign finished = (phase == PH_LANE_END) && exec_idle && stream_written_all && (lane == 3'(LANES - 1));
  assign seed_start = (phase == PH_SEED);
  assign seed_index = outer[3:0];
  assign bank_start = (phase == PH_BANK_START);
  assign bank_lane = lane;
  assign stream_start = (phase == PH_H_W) && advance;

endmodule
