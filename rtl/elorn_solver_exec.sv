// Operand selection, the two FMA pipes and result write-back of the solver.
// An operation is issued in stage G by the sequencer, which also addresses the memories. In stage
// F the read data and registers are selected into operand flops, and the FMA takes them in stage
// X. The result comes back FMA_LATENCY cycles later and either feeds the chain's accumulator slot
// or, on the chain's last step, goes to its destination.
module elorn_solver_exec
  import elorn_pkg::*;
  import elorn_solver_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  op_t              op_issue,

  input  logic [63:0]      work_rdata,
  input  logic [63:0]      gain_rdata,
  input  logic [63:0]      p_rdata,
  input  logic [31:0]      stream_first,
  input  logic [31:0]      stream_second,
  output logic [1:0]       stream_pop,
  input  logic [31:0]      forget,
  input  logic [31:0]      leak,

  input  logic             seed_start,
  input  logic [3:0]       seed_index,
  output logic [K*32-1:0]  vector_b_values,
  output logic             idle,
  output logic             settled,

  output logic             work_we,
  output logic [5:0]       work_waddr,
  output logic [63:0]      work_wdata,
  output logic [63:0]      work_wmask,
  output logic             gain_we,
  output logic [7:0]       gain_waddr,
  output logic [63:0]      gain_wdata,
  output logic             p_we,
  output logic [7:0]       p_waddr,
  output logic [63:0]      p_wdata,
  output logic             stream_push_first,
  output logic             stream_push_second,
  output logic [31:0]      stream_data_first,
  output logic [31:0]      stream_data_second
);

  op_t         fetch_data;
  op_t         execute_data;
  op_t         back_data [FMA_LATENCY];
  logic [1:0]  fetch_valid;
  logic [1:0]  execute_valid;
  logic [1:0]  back_valid [FMA_LATENCY];
  op_t         op_fetch;
  op_t         op_execute;
  op_t         op_back;
  logic [31:0] move_pipe [FMA_LATENCY];

  logic [31:0] vector_a [K];
  logic [31:0] vector_b [K];
  logic [31:0] g_row_a [K];
  logic [31:0] g_row_b [K];
  logic [31:0] acc_a [ACC_SLOTS];
  logic [31:0] acc_b [ACC_SLOTS];
  logic [31:0] h_value;
  logic [31:0] y_value;
  logic [31:0] seed_value;
  logic [63:0] coef_pair;
  logic [31:0] gain_low_half;

  logic [31:0] operand_a_first;
  logic [31:0] operand_b_first;
  logic [31:0] operand_c_first;
  logic [31:0] operand_a_second;
  logic [31:0] operand_b_second;
  logic [31:0] operand_c_second;
  logic [31:0] fma_a_first;
  logic [31:0] fma_b_first;
  logic [31:0] fma_c_first;
  logic [31:0] fma_a_second;
  logic [31:0] fma_b_second;
  logic [31:0] fma_c_second;

  logic        fma_valid_first;
  logic        fma_valid_second;
  logic [31:0] y_first;
  logic [31:0] y_second;
  logic        out_valid_first;
  logic        out_valid_second;
  logic [31:0] back_first;
  logic [31:0] back_second;
  logic        acc_write_first;
  logic        acc_write_second;
  logic [31:0] acc_read_first;
  logic [31:0] acc_read_second;
  logic [31:0] y_read;

  logic [31:0] pivot;
  logic [31:0] g_row_value;
  logic [31:0] stream_for_second;
  logic        seed_go;
  logic        seed_valid;
  logic [31:0] seed_y;

  // stage registers, with resets only on the valid bits
  always_ff @(posedge clk) begin
    fetch_data <= op_issue;
    execute_data <= fetch_data;
    back_data[0] <= execute_data;
    for (int stage = 1; stage < FMA_LATENCY; stage++) begin
      back_data[stage] <= back_data[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      execute_valid <= '0;
      for (int stage = 0; stage < FMA_LATENCY; stage++) begin
        back_valid[stage] <= 2'b00;
      end
    end else begin
      fetch_valid <= {op_issue.valid_b, op_issue.valid_a};
      execute_valid <= fetch_data.load ? 2'b00 : fetch_valid;
      back_valid[0] <= execute_valid;
      for (int stage = 1; stage < FMA_LATENCY; stage++) begin
        back_valid[stage] <= back_valid[stage - 1];
      end
    end
  end

  always_comb begin
    op_fetch = fetch_data;
    op_fetch.valid_a = fetch_valid[0];
    op_fetch.valid_b = fetch_valid[1];
    op_execute = execute_data;
    op_execute.valid_a = execute_valid[0];
    op_execute.valid_b = execute_valid[1];
    op_back = back_data[FMA_LATENCY-1];
    op_back.valid_a = back_valid[FMA_LATENCY-1][0];
    op_back.valid_b = back_valid[FMA_LATENCY-1][1];
  end

  // accumulator read, with the result of this cycle passed straight through
  assign acc_write_first = op_back.valid_a && !op_back.last;
  assign acc_write_second = op_back.valid_b && !op_back.last;
  assign acc_read_first = (acc_write_first && op_back.slot == op_fetch.slot) ? back_first : acc_a[op_fetch.slot[2:0]];
  assign y_read = (op_back.valid_a && op_back.last && op_back.dst == DST_Y) ? back_first : y_value;
  assign acc_read_second = (acc_write_second && op_back.slot == op_fetch.slot) ? back_second : acc_b[op_fetch.slot[2:0]];

  // operand select, each position with only the sources the sequencer gives it
  function automatic logic [31:0] half_of(input logic [63:0] word, input logic high);
    return high ? word[63:32] : word[31:0];
  endfunction

  always_comb begin
    case (op_fetch.a_src)
      SRC_WORK:   operand_a_first = half_of(work_rdata, op_fetch.work_half);
      SRC_GAIN:   operand_a_first = half_of(gain_rdata, op_fetch.gain_half);
      SRC_P:      operand_a_first = half_of(p_rdata, op_fetch.p_half);
      SRC_STREAM: operand_a_first = stream_first;
      SRC_ACC:    operand_a_first = acc_read_first;
      SRC_H:      operand_a_first = h_value;
      SRC_SEED:   operand_a_first = seed_value;
      SRC_Y:      operand_a_first = y_read;
      SRC_LEAK:   operand_a_first = leak;
      SRC_HALF:   operand_a_first = FP_HALF;
      SRC_G_ROW:  operand_a_first = g_row_value;
      default:    operand_a_first = 32'd0;
    endcase
    operand_a_first[31] = operand_a_first[31] ^ op_fetch.a_neg;

    case (op_fetch.b_src)
      SRC_VECTOR_A:  operand_b_first = vector_a[op_fetch.b_idx[2:0]];
      SRC_VECTOR_B:  operand_b_first = vector_b[op_fetch.b_idx[2:0]];
      SRC_FORGET:    operand_b_first = forget;
      SRC_MINUS_ONE: operand_b_first = FP_MINUS_ONE;
      SRC_ONE:       operand_b_first = FP_ONE;
      SRC_SEED:      operand_b_first = seed_value;
      SRC_ACC:       operand_b_first = acc_read_first;
      SRC_Y:         operand_b_first = y_read;
      SRC_WORK:      operand_b_first = half_of(work_rdata, op_fetch.work_half);
      SRC_P:         operand_b_first = half_of(p_rdata, op_fetch.p_half);
      SRC_GAIN:      operand_b_first = half_of(gain_rdata, op_fetch.gain_half);
      default:       operand_b_first = 32'd0;
    endcase

    case (op_fetch.c_src)
      SRC_GAIN:         operand_c_first = half_of(gain_rdata, op_fetch.gain_half);
      SRC_VECTOR_B:     operand_c_first = vector_b[op_fetch.c_idx[2:0]];
      SRC_ACC:          operand_c_first = acc_read_first;
      SRC_WORK:         operand_c_first = half_of(work_rdata, op_fetch.work_half);
      SRC_THREE_HALVES: operand_c_first = FP_THREE_HALVES;
      SRC_ONE:          operand_c_first = FP_ONE;
      SRC_COEF_PAIR:    operand_c_first = coef_pair[31:0];
      SRC_STREAM:       operand_c_first = stream_first;
      default:          operand_c_first = 32'd0;
    endcase
  end

  // pipe B runs only the coefficient and sweep chains, on the high halves
  always_comb begin
    case (op_fetch.a_src)
      SRC_GAIN:   operand_a_second = gain_rdata[63:32];
      SRC_G_ROW:  operand_a_second = g_row_value;
      SRC_STREAM: operand_a_second = stream_for_second;
      default:    operand_a_second = 32'd0;
    endcase
    operand_a_second[31] = operand_a_second[31] ^ op_fetch.a_neg;

    case (op_fetch.b_src)
      SRC_WORK:   operand_b_second = half_of(work_rdata, op_fetch.work_half);
      SRC_FORGET: operand_b_second = forget;
      SRC_GAIN:   operand_b_second = gain_rdata[63:32];
      default:    operand_b_second = 32'd0;
    endcase

    case (op_fetch.c_src)
      SRC_ACC:       operand_c_second = acc_read_second;
      SRC_COEF_PAIR: operand_c_second = coef_pair[63:32];
      SRC_STREAM:    operand_c_second = stream_for_second;
      default:       operand_c_second = 32'd0;
    endcase
  end

  // both sweep pipes share the G row of their slot
  assign g_row_value = op_fetch.a_idx[3] ? g_row_b[op_fetch.a_idx[2:0]] : g_row_a[op_fetch.a_idx[2:0]];
  assign stream_for_second = op_fetch.valid_a ? stream_second : stream_first;

  assign stream_pop = (op_fetch.a_src == SRC_STREAM || op_fetch.c_src == SRC_STREAM)
                      ? 2'(op_fetch.valid_a) + 2'(op_fetch.valid_b) : 2'd0;

  always_ff @(posedge clk) begin
    fma_a_first <= operand_a_first;
    fma_b_first <= operand_b_first;
    fma_c_first <= operand_c_first;
    fma_a_second <= operand_a_second;
    fma_b_second <= operand_b_second;
    fma_c_second <= operand_c_second;
  end

  // pipes
  assign fma_valid_first = op_execute.valid_a && !op_execute.move;
  assign fma_valid_second = op_execute.valid_b;

  elorn_fma u_fma_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fma_valid_first),
    .a         (fma_a_first),
    .b         (fma_b_first),
    .c         (fma_c_first),
    .out_valid (out_valid_first),
    .y         (y_first)
  );

  elorn_fma u_fma_second (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fma_valid_second),
    .a         (fma_a_second),
    .b         (fma_b_second),
    .c         (fma_c_second),
    .out_valid (out_valid_second),
    .y         (y_second)
  );

  // moves bypass the FMA with the same depth
  always_ff @(posedge clk) begin
    move_pipe[0] <= fma_a_first;
    for (int stage = 1; stage < FMA_LATENCY; stage++) begin
      move_pipe[stage] <= move_pipe[stage - 1];
    end
  end

  // write-back
  always_comb begin
    back_first = op_back.move ? move_pipe[FMA_LATENCY-1] : y_first;
    back_second = y_second;
    if (op_back.zero) begin
      back_first = 32'd0;
      back_second = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_write_first) begin
      acc_a[op_back.slot[2:0]] <= back_first;
    end
    if (acc_write_second) begin
      acc_b[op_back.slot[2:0]] <= back_second;
    end
  end

  // registers written by loads in stage F and by last steps at write-back
  always_ff @(posedge clk) begin
    if (op_fetch.valid_a && op_fetch.load) begin
      case (op_fetch.dst)
        DST_VECTOR_A:  vector_a[op_fetch.dst_idx[2:0]] <= operand_a_first;
        DST_VECTOR_B:  vector_b[op_fetch.dst_idx[2:0]] <= operand_a_first;
        DST_COEF_PAIR: coef_pair <= work_rdata;
        default:       ;
      endcase
    end

    if (op_back.valid_a && op_back.last) begin
      case (op_back.dst)
        DST_VECTOR_A:  vector_a[op_back.dst_idx[2:0]] <= back_first;
        DST_VECTOR_B:  vector_b[op_back.dst_idx[2:0]] <= back_first;
        DST_H:         h_value <= back_first;
        DST_Y:         y_value <= back_first;
        DST_GAIN_PAIR: gain_low_half <= back_first;
        DST_G_ROW:     g_row_a[op_back.dst_idx[2:0]] <= back_first;
        default:       ;
      endcase
    end

    if (op_back.valid_b && op_back.last && op_back.dst == DST_G_ROW) begin
      g_row_b[op_back.dst_idx[2:0]] <= back_second;
    end

    if (seed_valid) begin
      seed_value <= seed_y;
    end
  end

  always_comb begin
    work_we = 1'b0;
    work_waddr = op_back.dst_addr[5:0];
    work_wdata = {back_first, back_first};
    work_wmask = op_back.dst_half ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
    gain_we = 1'b0;
    gain_waddr = op_back.dst_addr;
    gain_wdata = {32'd0, back_first};
    p_we = 1'b0;
    p_waddr = op_back.dst_addr;
    p_wdata = {32'd0, back_first};
    if ((op_back.valid_a || op_back.valid_b) && op_back.last) begin
      case (op_back.dst)
        DST_WORK: begin
          work_we = 1'b1;
        end
        DST_WORK_PAIR: begin
          work_we = 1'b1;
          work_wdata = {back_second, back_first};
          work_wmask = '1;
        end
        DST_PMEM: begin
          p_we = 1'b1;
        end
        DST_GAIN_PAIR: begin
          gain_we = op_back.dst_half;
          gain_wdata = {back_first, gain_low_half};
        end
        default: ;
      endcase
    end
  end

  assign stream_push_first = op_back.valid_a && op_back.last && op_back.dst == DST_SWEEP;
  assign stream_push_second = op_back.valid_b && op_back.last && op_back.dst == DST_SWEEP;
  assign stream_data_first = back_first;
  assign stream_data_second = back_second;

  // inverse square root seed of the pivot
  always_ff @(posedge clk) begin
    if (seed_start) begin
      pivot <= vector_b[seed_index[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_go <= 1'b0;
    end else begin
      seed_go <= seed_start;
    end
  end

  elorn_rsqrt_seed u_seed (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (seed_go),
    .a         (pivot),
    .out_valid (seed_valid),
    .y         (seed_y)
  );

  for (genvar index = 0; index < K; index++) begin : g_vector_b
    assign vector_b_values[32*index +: 32] = vector_b[index];
  end

  // settled: at most the write-back stage is busy, so a read issued next cycle sees every result
  always_comb begin
    settled = !(op_fetch.valid_a || op_fetch.valid_b || op_execute.valid_a || op_execute.valid_b || seed_go);
    for (int stage = 0; stage < FMA_LATENCY - 1; stage++) begin
      if (|back_valid[stage]) begin
        settled = 1'b0;
      end
    end
    idle = settled && !(|back_valid[FMA_LATENCY-1]);
  end

  // pipe results line up with the tags
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (out_valid_first == (op_back.valid_a && !op_back.move));
      assert (out_valid_second == op_back.valid_b);
    end
  end

endmodule
