// FP32 recursive least-squares solver with its seven memories, on clk_half.
// It runs one of three operations at a time: initialization, release of the coefficient set, and
// a pass that folds all eight lanes' banks into P and c. While it is idle, the memory window reads
// or writes any word of the seven memories.
module elorn_solver
  import elorn_pkg::*;
  import elorn_solver_pkg::*;
(
  input  logic                     clk_half,
  input  logic                     rst_half_n,
  input  logic                     clk_qtr,
  input  logic                     rst_qtr_n,
  input  logic                     half_mid,

  input  logic                     init_start,
  input  logic                     release_start,
  input  logic                     release_slot,
  input  logic                     pass_start,
  input  logic                     pass_slot,
  input  logic [31:0]              cfg_forget_inv,
  input  logic [31:0]              cfg_p_init,
  input  logic [31:0]              cfg_leak,
  output logic                     busy,
  output logic                     done,

  output logic [BANK_SEL_W-1:0]    bank_sel,
  input  logic [LANES*BANK_W-1:0]  bank_data,

  output logic                     coef_valid_int,
  output logic [5:0]               coef_addr_int,
  output logic [63:0]              coef_data_int,

  input  logic                     win_req,
  input  logic                     win_write,
  input  logic [2:0]               win_mem,
  input  logic [7:0]               win_addr,
  input  logic [63:0]              win_wdata,
  output logic                     win_ack,
  output logic [63:0]              win_rdata
);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_FILL,
    MODE_STREAM,
    MODE_PASS
  } mode_t;

  localparam int HALF_N = N / 2;

  mode_t       mode;
  logic        stream_copy;
  logic        copy_slot;
  logic [31:0] forget;
  logic [31:0] leak;
  logic [31:0] p_init;

  // fill counters
  logic [9:0]  fill_word;
  logic [2:0]  fill_macro;
  logic [7:0]  fill_address;
  logic [5:0]  fill_row;
  logic [5:0]  fill_column;
  logic [5:0]  second_row;
  logic [5:0]  second_column;
  logic [5:0]  next_row;
  logic [5:0]  next_column;

  // coefficient stream
  logic [5:0]  coef_index;
  logic        coef_read;
  logic        coef_read_q;
  logic [5:0]  coef_index_q;

  // memories
  logic        p_enable [P_MACROS];
  logic        p_write [P_MACROS];
  logic [7:0]  p_address [P_MACROS];
  logic [63:0] p_wdata [P_MACROS];
  logic [63:0] p_rdata [P_MACROS];
  logic [2:0]  p_read_macro;
  logic [63:0] p_read_data;

  logic        gain_enable;
  logic        gain_write;
  logic [7:0]  gain_address;
  logic [63:0] gain_wdata;
  logic [63:0] gain_rdata;

  logic        work_read;
  logic [5:0]  work_raddr;
  logic [63:0] work_rdata;
  logic        work_write;
  logic [5:0]  work_waddr;
  logic [63:0] work_wdata;
  logic [63:0] work_wmask;

  // units
  op_t              op_issue;
  logic             exec_idle;
  logic             exec_settled;
  logic [K*32-1:0]  vector_b_values;
  logic             seed_start;
  logic [3:0]       seed_index;
  logic             bank_start;
  logic [2:0]       bank_lane;
  logic             bank_busy;
  logic             bank_valid;
  logic [5:0]       bank_index;
  logic [31:0]      bank_value;
  logic             stream_start;
  logic [4:0]       stream_count;
  logic [31:0]      stream_first;
  logic [31:0]      stream_second;
  logic [1:0]       stream_pop;
  logic             stream_written_all;
  logic             stream_p_enable;
  logic             stream_p_write;
  logic [2:0]       stream_p_macro;
  logic [7:0]       stream_p_addr;
  logic [63:0]      stream_p_wdata;
  logic             exec_work_we;
  logic [5:0]       exec_work_waddr;
  logic [63:0]      exec_work_wdata;
  logic [63:0]      exec_work_wmask;
  logic             exec_gain_we;
  logic [7:0]       exec_gain_waddr;
  logic [63:0]      exec_gain_wdata;
  logic             exec_p_we;
  logic [7:0]       exec_p_waddr;
  logic [63:0]      exec_p_wdata;
  logic             push_first;
  logic             push_second;
  logic [31:0]      push_data_first;
  logic [31:0]      push_data_second;
  logic             pass_finished;
  logic             pass_start_seq;
  logic             window_access;
  logic             ack_pending;
  logic [2:0]       window_mem_q;

  assign window_access = win_req && rst_half_n && mode == MODE_IDLE;
  assign pass_start_seq = pass_start && mode == MODE_IDLE && !init_start && !release_start;

  // operation control
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      mode <= MODE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      stream_copy <= 1'b0;
      copy_slot <= 1'b0;
    end else begin
      done <= 1'b0;
      case (mode)
        MODE_IDLE: begin
          if (init_start) begin
            mode <= MODE_FILL;
            busy <= 1'b1;
            stream_copy <= 1'b0;
          end else if (release_start) begin
            mode <= MODE_STREAM;
            busy <= 1'b1;
            stream_copy <= 1'b1;
            copy_slot <= release_slot;
          end else if (pass_start) begin
            mode <= MODE_PASS;
            busy <= 1'b1;
          end
        end
        MODE_FILL: begin
          if (fill_word == 10'(P_WORDS - 1)) begin
            mode <= MODE_STREAM;
          end
        end
        MODE_STREAM: begin
          if (coef_read_q && coef_index_q == 6'(HALF_N - 1)) begin
            mode <= MODE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        MODE_PASS: begin
          if (pass_finished) begin
            mode <= MODE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: mode <= MODE_IDLE;
      endcase
    end
  end

  // configuration, taken with the start pulses
  always_ff @(posedge clk_half) begin
    if (mode == MODE_IDLE && init_start) begin
      p_init <= cfg_p_init;
    end
    if (pass_start_seq) begin
      forget <= cfg_forget_inv;
      leak <= cfg_leak;
    end
  end

  // fill: P = p_init on the diagonal, c and both slots zero
  always_comb begin
    second_row = (fill_column == 6'(N - 1)) ? fill_row + 1'b1 : fill_row;
    second_column = (fill_column == 6'(N - 1)) ? fill_row + 1'b1 : fill_column + 1'b1;
    next_row = (second_column == 6'(N - 1)) ? second_row + 1'b1 : second_row;
    next_column = (second_column == 6'(N - 1)) ? second_row + 1'b1 : second_column + 1'b1;
  end

  always_ff @(posedge clk_half) begin
    if (mode != MODE_FILL) begin
      fill_word <= '0;
      fill_macro <= '0;
      fill_address <= '0;
      fill_row <= '0;
      fill_column <= '0;
    end else begin
      fill_word <= fill_word + 1'b1;
      fill_row <= next_row;
      fill_column <= next_column;
      if (fill_macro == 3'd4) begin
        fill_macro <= '0;
        fill_address <= fill_address + 1'b1;
      end else begin
        fill_macro <= fill_macro + 1'b1;
      end
    end
  end

  // coefficient stream, one work word a cycle
  assign coef_read = (mode == MODE_STREAM) && coef_index != 6'(HALF_N);

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      coef_index <= '0;
      coef_read_q <= 1'b0;
      coef_valid_int <= 1'b0;
    end else begin
      coef_read_q <= coef_read;
      coef_valid_int <= coef_read_q;
      if (mode != MODE_STREAM) begin
        coef_index <= '0;
      end else if (coef_read) begin
        coef_index <= coef_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    coef_index_q <= coef_index;
    if (coef_read_q) begin
      coef_addr_int <= coef_index_q;
      coef_data_int <= work_rdata;
    end
  end

  // P macros
  always_comb begin
    for (int macro = 0; macro < P_MACROS; macro++) begin
      p_enable[macro] = 1'b0;
      p_write[macro] = 1'b0;
      p_address[macro] = '0;
      p_wdata[macro] = '0;
      if (mode == MODE_FILL) begin
        p_enable[macro] = (fill_macro == 3'(macro));
        p_write[macro] = 1'b1;
        p_address[macro] = fill_address;
        p_wdata[macro][31:0] = (fill_row == fill_column) ? p_init : 32'd0;
        p_wdata[macro][63:32] = (second_row == second_column) ? p_init : 32'd0;
      end else if (window_access) begin
        p_enable[macro] = (win_mem == 3'(macro));
        p_write[macro] = win_write;
        p_address[macro] = win_addr;
        p_wdata[macro] = win_wdata;
      end else if (stream_p_enable) begin
        p_enable[macro] = (stream_p_macro == 3'(macro));
        p_write[macro] = stream_p_write;
        p_address[macro] = stream_p_addr;
        p_wdata[macro] = stream_p_wdata;
      end else if (exec_p_we) begin
        p_enable[macro] = (macro == 0);
        p_write[macro] = 1'b1;
        p_address[macro] = exec_p_waddr;
        p_wdata[macro] = exec_p_wdata;
      end else if (op_issue.p_ren) begin
        p_enable[macro] = (op_issue.p_macro == 3'(macro));
        p_address[macro] = op_issue.p_addr;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (stream_p_enable) begin
      p_read_macro <= stream_p_macro;
    end else if (op_issue.p_ren) begin
      p_read_macro <= op_issue.p_macro;
    end else if (window_access) begin
      p_read_macro <= win_mem;
    end
  end

  assign p_read_data = p_rdata[p_read_macro];

  for (genvar macro = 0; macro < P_MACROS; macro++) begin : g_p
    elorn_sram_256x64 u_p (
      .clk        (clk_half),
      .enable     (p_enable[macro]),
      .write      (p_write[macro]),
      .address    (p_address[macro]),
      .write_data (p_wdata[macro]),
      .read_data  (p_rdata[macro])
    );
  end

  // gain memory
  always_comb begin
    gain_enable = 1'b0;
    gain_write = 1'b0;
    gain_address = op_issue.gain_addr;
    gain_wdata = exec_gain_wdata;
    if (mode == MODE_FILL) begin
      gain_enable = fill_word < 10'(N);
      gain_write = 1'b1;
      gain_address = 8'(GAIN_SLOT_BASE) + 8'(fill_word);
      gain_wdata = '0;
    end else if (mode == MODE_STREAM) begin
      gain_enable = coef_read_q && stream_copy;
      gain_write = 1'b1;
      gain_address = 8'(GAIN_SLOT_BASE) + (copy_slot ? 8'(HALF_N) : 8'd0) + 8'(coef_index_q);
      gain_wdata = work_rdata;
    end else if (window_access) begin
      gain_enable = (win_mem == 3'd5);
      gain_write = win_write;
      gain_address = win_addr;
      gain_wdata = win_wdata;
    end else if (exec_gain_we) begin
      gain_enable = 1'b1;
      gain_write = 1'b1;
      gain_address = exec_gain_waddr;
    end else if (op_issue.gain_ren) begin
      gain_enable = 1'b1;
    end
  end

  elorn_sram_256x64 u_gain (
    .clk        (clk_half),
    .enable     (gain_enable),
    .write      (gain_write),
    .address    (gain_address),
    .write_data (gain_wdata),
    .read_data  (gain_rdata)
  );

  // work memory
  always_comb begin
    work_read = 1'b0;
    work_raddr = op_issue.work_addr;
    if (mode == MODE_STREAM) begin
      work_read = coef_read;
      work_raddr = coef_index;
    end else if (window_access) begin
      work_read = (win_mem == 3'd6) && !win_write;
      work_raddr = win_addr[5:0];
    end else if (op_issue.work_ren) begin
      work_read = 1'b1;
    end

    work_write = 1'b0;
    work_waddr = exec_work_waddr;
    work_wdata = exec_work_wdata;
    work_wmask = exec_work_wmask;
    if (mode == MODE_FILL) begin
      work_write = fill_word < 10'(WORK_COEF_WORDS);
      work_waddr = fill_word[5:0];
      work_wdata = '0;
      work_wmask = '1;
    end else if (window_access) begin
      work_write = (win_mem == 3'd6) && win_write;
      work_waddr = win_addr[5:0];
      work_wdata = win_wdata;
      work_wmask = '1;
    end else if (bank_valid) begin
      work_write = 1'b1;
      work_waddr = 6'(WORK_BANK_BASE) + bank_index[5:1];
      work_wdata = {bank_value, bank_value};
      work_wmask = bank_index[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
    end else if (exec_work_we) begin
      work_write = 1'b1;
    end
  end

  elorn_regfile_64x64 u_work (
    .clk           (clk_half),
    .read_enable   (work_read),
    .read_address  (work_raddr),
    .read_data     (work_rdata),
    .write_enable  (work_write),
    .write_address (work_waddr),
    .write_data    (work_wdata),
    .write_mask    (work_wmask)
  );

  // memory window
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      ack_pending <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      ack_pending <= window_access;
      win_ack <= ack_pending;
    end
  end

  always_ff @(posedge clk_half) begin
    if (window_access) begin
      window_mem_q <= win_mem;
    end
    if (ack_pending) begin
      case (window_mem_q)
        3'd5:    win_rdata <= gain_rdata;
        3'd6:    win_rdata <= work_rdata;
        default: win_rdata <= p_read_data;
      endcase
    end
  end

  // units
  elorn_bank_reader u_bank_reader (
    .clk_half   (clk_half),
    .rst_half_n (rst_half_n),
    .clk_qtr    (clk_qtr),
    .rst_qtr_n  (rst_qtr_n),
    .half_mid   (half_mid),
    .start      (bank_start),
    .lane       (bank_lane),
    .bank_data  (bank_data),
    .bank_sel   (bank_sel),
    .busy       (bank_busy),
    .out_valid  (bank_valid),
    .out_index  (bank_index),
    .out_value  (bank_value)
  );

  elorn_solver_seq u_seq (
    .clk                (clk_half),
    .rst_n              (rst_half_n),
    .start              (pass_start_seq),
    .slot_select        (pass_slot),
    .finished           (pass_finished),
    .op_issue           (op_issue),
    .exec_idle          (exec_idle),
    .exec_settled       (exec_settled),
    .vector_b_values          (vector_b_values),
    .seed_start         (seed_start),
    .seed_index         (seed_index),
    .bank_start         (bank_start),
    .bank_lane          (bank_lane),
    .bank_busy          (bank_busy),
    .stream_start       (stream_start),
    .stream_count       (stream_count),
    .stream_written_all (stream_written_all)
  );

  elorn_solver_exec u_exec (
    .clk                (clk_half),
    .rst_n              (rst_half_n),
    .op_issue           (op_issue),
    .work_rdata         (work_rdata),
    .gain_rdata         (gain_rdata),
    .p_rdata            (p_read_data),
    .stream_first       (stream_first),
    .stream_second      (stream_second),
    .stream_pop         (stream_pop),
    .forget             (forget),
    .leak               (leak),
    .seed_start         (seed_start),
    .seed_index         (seed_index),
    .vector_b_values          (vector_b_values),
    .idle               (exec_idle),
    .settled            (exec_settled),
    .work_we            (exec_work_we),
    .work_waddr         (exec_work_waddr),
    .work_wdata         (exec_work_wdata),
    .work_wmask         (exec_work_wmask),
    .gain_we            (exec_gain_we),
    .gain_waddr         (exec_gain_waddr),
    .gain_wdata         (exec_gain_wdata),
    .p_we               (exec_p_we),
    .p_waddr            (exec_p_waddr),
    .p_wdata            (exec_p_wdata),
    .stream_push_first  (push_first),
    .stream_push_second (push_second),
    .stream_data_first  (push_data_first),
    .stream_data_second (push_data_second)
  );

  elorn_solver_stream u_stream (
    .clk          (clk_half),
    .rst_n        (rst_half_n),
    .start        (stream_start),
    .p_enable     (stream_p_enable),
    .p_write      (stream_p_write),
    .p_macro      (stream_p_macro),
    .p_addr       (stream_p_addr),
    .p_wdata      (stream_p_wdata),
    .p_rdata      (p_read_data),
    .count        (stream_count),
    .head_first   (stream_first),
    .head_second  (stream_second),
    .pop          (stream_pop),
    .push_first   (push_first),
    .push_second  (push_second),
    .data_first   (push_data_first),
    .data_second  (push_data_second),
    .written_all  (stream_written_all)
  );

  // checks
  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      assert (!(win_req && busy));
      assert (!((init_start || release_start || pass_start) && busy));
      assert (!(exec_gain_we && op_issue.gain_ren));
      assert (!(exec_p_we && (op_issue.p_ren || stream_p_enable)));
      assert (!(bank_valid && exec_work_we));
    end
  end

endmodule
