// Block control.
// Blocks are counted in clk_qtr cycles by stepping on the half_mid edges of
// clk_half. At a block end the controller either swaps the lane bank sets at
// once and starts a pass, or first releases the last pass result through the
// coefficient port and swaps COEF_LATENCY clk_qtr cycles after the last word.
// Window accesses are granted only while the solver and the sequence are idle.
module elorn_block_ctrl
  import elorn_pkg::*;
(
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        half_mid,

  input  logic        cfg_run,
  input  logic [19:0] cfg_block_len,
  input  logic [7:0]  cfg_coef_latency,

  output logic        init_start,
  output logic        release_start,
  output logic        release_slot,
  output logic        pass_start,
  output logic        pass_slot,
  input  logic        solver_done,

  input  logic        coef_last,
  output logic        bank_swap,

  input  logic        win_request,
  output logic        win_grant,
  input  logic        win_ack,
  output logic        win_done,
  output logic        win_error,

  output logic        pass_running,
  output logic        run_active,
  output logic        release_active,
  output logic [31:0] pass_count,
  output logic [31:0] defer_count,
  output logic [31:0] block_count
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_DEFER,
    SEQ_INIT_REQ,
    SEQ_RELEASE_REQ,
    SEQ_STREAM,
    SEQ_LATENCY
  } seq_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_INIT,
    OP_RELEASE,
    OP_PASS
  } op_t;

  seq_t        seq;
  op_t         op;
  logic        stream_is_init;
  logic        block_open;
  logic [19:0] block_length;
  logic [19:0] block_cycles;
  logic [7:0]  latency;
  logic [7:0]  latency_cycles;
  logic        swap_req;
  logic        pass_waiting;
  logic        next_pass_slot;
  logic        applied_slot;
  logic        result_pending;
  logic        last_seen;
  logic        win_busy;

  logic op_busy;
  logic expiry;
  logic stream_end;
  logic latency_end;
  logic end_decide;
  logic swap_now;
  logic swap_after_stream;
  logic init_now;
  logic release_now;
  logic pass_now;
  logic leave_idle;
  logic window_open;

  assign op_busy = (op != OP_NONE);

  // step decisions, taken on half_mid edges only
  assign expiry = half_mid && cfg_run && run_active && (seq == SEQ_IDLE) && block_open
                  && (block_cycles >= block_length);
  assign end_decide = (expiry || (half_mid && cfg_run && (seq == SEQ_DEFER)))
                      && !op_busy && !pass_waiting;
  assign stream_end = half_mid && cfg_run && (seq == SEQ_STREAM) && (last_seen || coef_last);
  assign latency_end = half_mid && cfg_run && (seq == SEQ_LATENCY) && (latency_cycles == latency);
  assign swap_after_stream = (stream_end && (cfg_coef_latency == 8'd0)) || latency_end;
  assign swap_now = (end_decide && !result_pending) || swap_after_stream;

  assign init_now = half_mid && cfg_run && (seq == SEQ_INIT_REQ) && !op_busy && !win_busy;
  assign release_now = half_mid && cfg_run && (seq == SEQ_RELEASE_REQ) && !op_busy && !win_busy;
  assign pass_now = half_mid && cfg_run && pass_waiting && !swap_req && !op_busy && !win_busy;

  // a window access is refused on any edge at which the sequence moves on
  assign leave_idle = half_mid && (expiry || (cfg_run && !run_active) || (!cfg_run && run_active));
  assign window_open = (seq == SEQ_IDLE) && !op_busy && !pass_waiting && !leave_idle && !win_busy;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      seq <= SEQ_IDLE;
      op <= OP_NONE;
      stream_is_init <= 1'b0;
      block_open <= 1'b0;
      block_length <= 20'd0;
      block_cycles <= 20'd0;
      latency <= 8'd0;
      latency_cycles <= 8'd0;
      swap_req <= 1'b0;
      pass_waiting <= 1'b0;
      next_pass_slot <= 1'b0;
      applied_slot <= 1'b0;
      result_pending <= 1'b0;
      last_seen <= 1'b0;
      run_active <= 1'b0;
      init_start <= 1'b0;
      release_start <= 1'b0;
      release_slot <= 1'b0;
      pass_start <= 1'b0;
      pass_slot <= 1'b0;
      pass_count <= 32'd0;
      defer_count <= 32'd0;
      block_count <= 32'd0;
    end else begin
      init_start <= 1'b0;
      release_start <= 1'b0;
      pass_start <= 1'b0;

      // solver operations
      if (solver_done) begin
        op <= OP_NONE;
        if (op == OP_PASS) begin
          result_pending <= 1'b1;
          pass_count <= pass_count + 32'd1;
        end
      end

      // last coefficient word as loaded at the port
      if (coef_last) begin
        last_seen <= 1'b1;
      end

      if (half_mid) begin
        swap_req <= 1'b0;
        if (block_open) begin
          block_cycles <= block_cycles + 20'd1;
        end
      end

      if (half_mid && !cfg_run) begin
        // stop: the solver finishes what it has started, nothing follows
        seq <= SEQ_IDLE;
        run_active <= 1'b0;
        block_open <= 1'b0;
        pass_waiting <= 1'b0;
        result_pending <= 1'b0;
      end else begin
        if (half_mid && cfg_run && !run_active && (seq == SEQ_IDLE)) begin
          seq <= SEQ_INIT_REQ;
        end

        if (expiry) begin
          block_open <= 1'b0;
          if (op_busy || pass_waiting) begin
            seq <= SEQ_DEFER;
            defer_count <= defer_count + 32'd1;
          end
        end

        if (end_decide && result_pending) begin
          seq <= SEQ_RELEASE_REQ;
        end

        if (init_now) begin
          init_start <= 1'b1;
          op <= OP_INIT;
          stream_is_init <= 1'b1;
          result_pending <= 1'b0;
          applied_slot <= 1'b0;
          last_seen <= 1'b0;
          seq <= SEQ_STREAM;
        end

        if (release_now) begin
          release_start <= 1'b1;
          release_slot <= ~applied_slot;
          op <= OP_RELEASE;
          stream_is_init <= 1'b0;
          result_pending <= 1'b0;
          last_seen <= 1'b0;
          seq <= SEQ_STREAM;
        end

        if (stream_end) begin
          latency <= cfg_coef_latency;
          latency_cycles <= 8'd1;
          seq <= SEQ_LATENCY;
        end

        if (seq == SEQ_LATENCY && half_mid && cfg_run) begin
          latency_cycles <= latency_cycles + 8'd1;
        end

        // bank swap, which opens the next block
        if (swap_now) begin
          seq <= SEQ_IDLE;
          swap_req <= 1'b1;
          block_open <= 1'b1;
          block_cycles <= 20'd1;
          block_length <= cfg_block_len;
          block_count <= block_count + 32'd1;
          if (swap_after_stream && stream_is_init) begin
            run_active <= 1'b1;
          end else begin
            pass_waiting <= 1'b1;
            next_pass_slot <= applied_slot;
            if (swap_after_stream) begin
              applied_slot <= ~applied_slot;
            end
          end
        end

        if (pass_now) begin
          pass_start <= 1'b1;
          pass_slot <= next_pass_slot;
          op <= OP_PASS;
          pass_waiting <= 1'b0;
        end
      end
    end
  end

  // memory window
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      win_busy <= 1'b0;
      win_grant <= 1'b0;
      win_done <= 1'b0;
      win_error <= 1'b0;
    end else begin
      win_grant <= 1'b0;
      win_done <= 1'b0;
      if (win_request && window_open) begin
        win_busy <= 1'b1;
        win_grant <= 1'b1;
      end else if (win_request) begin
        win_done <= 1'b1;
        win_error <= 1'b1;
      end
      if (win_ack) begin
        win_busy <= 1'b0;
        win_done <= 1'b1;
        win_error <= 1'b0;
      end
    end
  end

  // the lanes take bank_swap on the clk_qtr edge between two half_mid edges
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      bank_swap <= 1'b0;
    end else begin
      bank_swap <= swap_req;
    end
  end

  assign pass_running = (op == OP_PASS);
  assign release_active = (seq == SEQ_INIT_REQ) || (seq == SEQ_RELEASE_REQ) || (seq == SEQ_STREAM)
                          || (seq == SEQ_LATENCY) || (op == OP_INIT) || (op == OP_RELEASE);

  // swap requests change only on half_mid edges, so each is taken by exactly one clk_qtr edge
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    $past(half_mid) || (swap_req == $past(swap_req)));
  assert property (@(posedge clk_half) disable iff (!rst_half_n) !(win_request && win_busy));

endmodule
