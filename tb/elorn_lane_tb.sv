// Self-checking testbench of one lane partition
`timescale 1ns/1ps

module elorn_lane_tb;
  import elorn_pkg::*;

  localparam int RING = 256;
  localparam int GROUP_PHASE = ((2 - LANE_HANDOFF_DEPTH) % 4 + 4) % 4;
  localparam int ADD_DELAY = 4 + LANE_HANDOFF_DEPTH + 2;
  localparam int REPORT_LIMIT = 12;

  // clocks
  real period_ns = 1.0;
  logic clk_smp = 1'b0;
  logic clk_qtr = 1'b0;
  int unsigned edge_index = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk_smp = 1'b1;
      #(period_ns / 2.0) clk_smp = 1'b0;
    end
  end

  // clk_qtr comes from a register on clk_smp, as in the top's divider, so both rise in one time step.
  // The divider can be stopped and restarted at another phase, as the top's does through a functional reset.
  bit qtr_running = 1'b1;
  int qtr_phase = 0;
  int unsigned qtr_rise_edge = 0;

  always @(posedge clk_smp) begin
    bit rise;
    bit high;
    rise = qtr_running && ((edge_index + 5 - qtr_phase) % 4 == 0);
    high = qtr_running && clk_qtr && ((edge_index + 5 - qtr_phase) % 4 == 1);
    clk_qtr <= rise || high;
    if (rise) qtr_rise_edge <= edge_index + 1;
    edge_index <= edge_index + 1;
  end

  // lane ports
  logic rst_smp_n = 1'b0;
  logic rst_qtr_n = 1'b0;
  logic enable = 1'b0;
  logic group_start = 1'b0;
  logic [11:0] sample = '0;
  logic [11:0] residual = '0;
  logic [11:0] sample_prev = '0;
  logic [11:0] sample_next = '0;
  logic wrap_prev = 1'b0;
  logic wrap_next = 1'b0;
  logic bank_swap = 1'b0;
  logic [5:0] bank_sel = '0;
  wire [47:0] bank_data;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  elorn_lane dut (
    .clk_smp(clk_smp),
    .clk_qtr(clk_qtr),
    .rst_smp_n(rst_smp_n),
    .enable(enable),
    .group_start(group_start),
    .sample(sample),
    .residual(residual),
    .sample_prev(sample_prev),
    .sample_next(sample_next),
    .wrap_prev(wrap_prev),
    .wrap_next(wrap_next),
    .rst_qtr_n(rst_qtr_n),
    .bank_swap(bank_swap),
    .bank_sel(bank_sel),
    .bank_data(bank_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_code();
    return below(4096) - 2048;
  endfunction

  // reference arithmetic
  function automatic longint saturate12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic void basis_terms(input longint x, input longint x_prev, input longint x_next, output longint phi [K]);
    longint square;
    longint derivative;
    square = saturate12(round_shift(x * x, 11));
    derivative = saturate12(round_shift(x_next - x_prev, 1));
    phi[0] = 1024;
    phi[1] = x;
    phi[2] = square;
    phi[3] = saturate12(round_shift(square * x, 11));
    phi[4] = derivative;
    if (K > 5) phi[5] = saturate12(round_shift(derivative * x, 11));
    if (K > 6) phi[6] = saturate12(round_shift(square * square, 11));
  endfunction

  function automatic int bank_index(int i, int j);
    return i * K - i * (i - 1) / 2 + (j - i);
  endfunction

  // port history by capture edge
  longint x_at [RING];
  longint e_at [RING];
  longint prev_at [RING];
  longint next_at [RING];
  bit start_at [RING];
  bit enable_at [RING];
  bit rst_smp_at [RING];
  bit wrap_prev_at [RING];
  bit wrap_next_at [RING];

  // expected bank sets
  longint active_sum [NBANK];
  longint idle_sum [NBANK];
  bit active_empty = 1'b1;
  bit idle_known = 1'b0;
  int block_number = 0;
  int added_groups = 0;
  int dropped_groups = 0;

  // clk_qtr inputs
  bit swap_pending = 1'b0;
  bit rst_qtr_pending = 1'b0;
  int sel_pending = 0;
  bit swap_schedule_on = 1'b0;

  // check tallies
  int errors = 0;
  int checks = 0;
  int checks_per_bank [NBANK];
  int blocks_checked = 0;

  // test controls
  string test_name = "random";
  localparam int RANDOM_CODES = 0;
  localparam int CORNER_CODES = 1;
  localparam int ROWS_ARMED = 2;
  localparam int ROWS = 3;
  int pattern = RANDOM_CODES;
  bit enable_toggling = 1'b0;
  int enable_hold = 0;
  int swap_countdown = 0;
  int block_min = 40;
  int block_max = 120;
  bit swaps_on = 1'b0;
  bit want_rst_smp_n = 1'b0;
  bit want_rst_qtr_n = 1'b0;
  bit want_enable = 1'b0;
  bit want_wrap_prev = 1'b0;
  bit want_wrap_next = 1'b0;
  int sweep_position = 0;
  int fullscale_count = 0;
  int restarts = 0;

  // model cases
  localparam int CASE_ROWS = 4096;
  localparam int CASE_BLOCKS = 8;
  logic [31:0] case_config [16];
  logic [49:0] case_rows [CASE_ROWS];
  logic [47:0] case_banks [CASE_BLOCKS * NBANK];
  int case_row_count = 0;
  int case_row = 0;
  int case_blocks = 0;
  int case_swaps [CASE_BLOCKS + 1];
  int case_compared = 0;
  bit case_done = 1'b0;

  localparam int CORNERS = 9;
  localparam longint CORNER_CODE [CORNERS] = '{-2048, -2047, -1025, -1, 0, 1, 1024, 2046, 2047};

  function automatic bit group_valid(int first);
    for (int offset = 0; offset < 4; offset++) begin
      if (!enable_at[(first + offset) % RING]) return 1'b0;
    end
    for (int offset = 0; offset < ADD_DELAY; offset++) begin
      if (!rst_smp_at[(first + offset) % RING]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void group_sum(input int first, output longint sum [NBANK]);
    for (int b = 0; b < NBANK; b++) sum[b] = 0;
    for (int offset = 0; offset < 4; offset++) begin
      int slot;
      longint x_prev;
      longint x_next;
      longint phi [K];
      slot = (first + offset) % RING;
      x_prev = wrap_prev_at[slot] ? prev_at[(slot + RING - 1) % RING] : prev_at[slot];
      x_next = wrap_next_at[slot] ? next_at[(slot + 1) % RING] : next_at[slot];
      basis_terms(x_at[slot], x_prev, x_next, phi);
      for (int i = 0; i < K; i++) begin
        for (int j = i; j < K; j++) sum[bank_index(i, j)] += phi[i] * phi[j];
        sum[NCOV + i] += phi[i] * e_at[slot];
      end
    end
  endfunction

  function automatic longint wrap48(longint value);
    return (value <<< 16) >>> 16;
  endfunction

  // The bench's own sums are held against the model's, and the model's then become the expected held set.
  task automatic compare_case_block(int k);
    for (int i = 1; i <= case_blocks; i++) begin
      if (case_swaps[i] == k) begin
        for (int b = 0; b < NBANK; b++) begin
          longint from_model;
          from_model = longint'($signed(case_banks[(i - 1) * NBANK + b]));
          if (wrap48(idle_sum[b]) != from_model) begin
            errors++;
            if (errors <= REPORT_LIMIT)
              $display("bench and model disagree: case block %0d bank %0d bench %h model %h", i - 1, b, idle_sum[b], from_model);
          end
          idle_sum[b] = from_model;
        end
        case_compared++;
      end
    end
  endtask

  // after each clk_qtr edge
  task automatic after_qtr_edge(int unsigned k);
    longint expected;
    bit known;

    // read-out loaded at this edge
    known = 1'b1;
    expected = 0;
    if (rst_qtr_pending && sel_pending < NBANK) begin
      known = idle_known;
      expected = wrap48(idle_sum[sel_pending]);
    end
    if (known) begin
      checks++;
      if (sel_pending < NBANK) checks_per_bank[sel_pending]++;
      if (bank_data !== expected[47:0]) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("mismatch at %0.1f ns: block %0d bank_sel %0d expected %h read %h", $realtime, block_number, sel_pending,
                   expected[47:0], bank_data);
      end
    end

    if (!rst_qtr_pending) begin
      for (int b = 0; b < NBANK; b++) idle_sum[b] = 0;
      idle_known = 1'b1;
      active_empty = 1'b1;
    end else begin
      int first;
      if (swap_pending) begin
        for (int b = 0; b < NBANK; b++) idle_sum[b] = active_empty ? 0 : active_sum[b];
        if (swap_schedule_on) compare_case_block(int'(k));
        idle_known = 1'b1;
        active_empty = 1'b1;
        block_number++;
        blocks_checked++;
      end

      // The add at a swap edge is the first add of the new block.
      first = int'(k) - ADD_DELAY;
      if (first > 0 && start_at[first % RING]) begin
        if (group_valid(first)) begin
          longint sum [NBANK];
          group_sum(first, sum);
          for (int b = 0; b < NBANK; b++) active_sum[b] = active_empty ? sum[b] : active_sum[b] + sum[b];
          active_empty = 1'b0;
          added_groups++;
        end else begin
          dropped_groups++;
        end
      end
    end

    // next clk_qtr inputs
    rst_qtr_pending = want_rst_qtr_n;
    rst_qtr_n = want_rst_qtr_n;
    swap_pending = 1'b0;
    if (swap_schedule_on) begin
      for (int i = 0; i <= case_blocks; i++) if (case_swaps[i] == int'(k) + 4) swap_pending = 1'b1;
      if (int'(k) > case_swaps[case_blocks] + 8 * (NBANK + 2)) begin
        swap_schedule_on = 1'b0;
        case_done = 1'b1;
        swap_countdown = block_min;
      end
    end else if (swaps_on && want_rst_qtr_n) begin
      if (swap_countdown == 0) begin
        swap_pending = 1'b1;
        swap_countdown = block_min + below(block_max - block_min + 1);
        sweep_position = below(NBANK);
      end else begin
        swap_countdown--;
      end
    end
    bank_swap = swap_pending;
    sel_pending = sweep_position % NBANK;
    sweep_position++;
    if (below(16) == 0) sel_pending = NBANK + below(64 - NBANK);
    bank_sel = 6'(sel_pending);
  endtask

  function automatic bit starts_group(int unsigned m);
    return (m + 4 - qtr_phase) % 4 == GROUP_PHASE;
  endfunction

  task automatic drive_sample(int unsigned m);
    int slot;
    longint x;
    longint x_prev;
    longint x_next;
    longint e;
    slot = m % RING;

    case (pattern)
      CORNER_CODES: begin
        x = CORNER_CODE[fullscale_count % CORNERS];
        x_prev = CORNER_CODE[(fullscale_count / CORNERS) % CORNERS];
        x_next = CORNER_CODE[(fullscale_count / (CORNERS * CORNERS)) % CORNERS];
        e = below(3) == 0 ? longint'(random_code()) : (below(2) == 0 ? -2048 : 2047);
        fullscale_count++;
        if (below(8) == 0) x = random_code();
      end
      ROWS_ARMED, ROWS: begin
        if (pattern == ROWS_ARMED && starts_group(m)) begin
          pattern = ROWS;
          case_row = 0;
          for (int i = 0; i <= case_blocks; i++) begin
            int start;
            start = int'(case_config[2]);
            for (int b = 0; b < i; b++) start += int'(case_config[4 + b]);
            case_swaps[i] = int'(m) + 4 * start + ADD_DELAY;
          end
          swap_schedule_on = 1'b1;
        end
        if (pattern == ROWS) begin
          logic [49:0] row;
          row = case_rows[case_row];
          x = longint'($signed(row[47:36]));
          e = longint'($signed(row[35:24]));
          x_prev = longint'($signed(row[23:12]));
          x_next = longint'($signed(row[11:0]));
          want_enable = row[49];
          if (row[48] != starts_group(m)) begin
            errors++;
            $display("case row %0d has group_start %0d off the lane's group phase", case_row, row[48]);
          end
          case_row++;
          if (case_row == case_row_count) pattern = RANDOM_CODES;
        end else begin
          x = random_code();
          x_prev = random_code();
          x_next = random_code();
          e = random_code();
        end
      end
      default: begin
        x = random_code();
        x_prev = random_code();
        x_next = random_code();
        e = random_code();
      end
    endcase

    if (enable_toggling) begin
      if (enable_hold == 0) begin
        want_enable = !want_enable;
        enable_hold = want_enable ? 1 + below(below(4) == 0 ? 6 : 60) : 1 + below(below(2) == 0 ? 3 : 14);
      end
      enable_hold--;
    end

    rst_smp_n = want_rst_smp_n;
    enable = want_enable;
    wrap_prev = want_wrap_prev;
    wrap_next = want_wrap_next;
    sample = 12'(x);
    sample_prev = 12'(x_prev);
    sample_next = 12'(x_next);
    residual = 12'(e);
    group_start = starts_group(m);

    x_at[slot] = x;
    prev_at[slot] = x_prev;
    next_at[slot] = x_next;
    e_at[slot] = e;
    start_at[slot] = group_start;
    enable_at[slot] = enable;
    rst_smp_at[slot] = rst_smp_n;
    wrap_prev_at[slot] = wrap_prev;
    wrap_next_at[slot] = wrap_next;
  endtask

  // one clk_smp cycle
  task automatic step();
    int unsigned k;
    @(posedge clk_smp);
    #(period_ns * 0.25);
    k = edge_index;
    if (qtr_rise_edge == k) after_qtr_edge(k);
    drive_sample(k + 1);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // both lane resets
  task automatic lane_reset(bit new_wrap_prev, bit new_wrap_next);
    want_rst_smp_n = 1'b0;
    want_rst_qtr_n = 1'b0;
    swaps_on = 1'b0;
    cycles(12);
    want_wrap_prev = new_wrap_prev;
    want_wrap_next = new_wrap_next;
    cycles(28);
    want_rst_smp_n = 1'b1;
    cycles(5);
    want_rst_qtr_n = 1'b1;
    swap_countdown = block_min + below(block_max - block_min + 1);
    swaps_on = 1'b1;
  endtask

  // both lane resets with the divider restarted
  // The old group phase runs on through a short rst_smp_n, so any phase marker
  // the lane kept from before the reset is still in its pipeline at release.
  task automatic lane_restart(int shift);
    want_rst_smp_n = 1'b0;
    want_rst_qtr_n = 1'b0;
    rst_qtr_n = 1'b0;
    rst_qtr_pending = 1'b0;
    swaps_on = 1'b0;
    qtr_running = 1'b0;
    cycles(3 + below(4));
    qtr_phase = (qtr_phase + shift) % 4;
    qtr_running = 1'b1;
    want_rst_smp_n = 1'b1;
    cycles(12);
    want_rst_qtr_n = 1'b1;
    swap_countdown = block_min + below(block_max - block_min + 1);
    swaps_on = 1'b1;
    restarts++;
  endtask

  task automatic blocks(int count);
    int target;
    target = block_number + count;
    while (block_number < target) step();
  endtask

  // watchdog
  initial begin
    #(400000.0 * period_ns);
    $display("watchdog: run %s still going after 400000 clk_smp cycles", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    for (int b = 0; b < NBANK; b++) begin
      active_sum[b] = 0;
      idle_sum[b] = 0;
      checks_per_bank[b] = 0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      x_at[slot] = 0;
      e_at[slot] = 0;
      prev_at[slot] = 0;
      next_at[slot] = 0;
      start_at[slot] = 1'b0;
      enable_at[slot] = 1'b0;
      rst_smp_at[slot] = 1'b0;
      wrap_prev_at[slot] = 1'b0;
      wrap_next_at[slot] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    $display("lane bench: run %s, K = %0d, %0d banks, group start on edge phase %0d", test_name, K, NBANK, GROUP_PHASE);

    case (test_name)
      // random codes
      "random": begin
        want_enable = 1'b1;
        lane_reset(1'b0, 1'b0);
        blocks(14);
        block_min = 28;
        block_max = 32;
        blocks(6);
        block_min = 1;
        block_max = 8;
        blocks(16);
        block_min = 40;
        block_max = 80;
        blocks(2);
        cycles(150);
        lane_reset(1'b0, 1'b0);
        block_min = 40;
        block_max = 200;
        blocks(12);

        // restarts in mid-block, one for each new group phase
        block_min = 20;
        block_max = 60;
        for (int shift = 1; shift < 4; shift++) begin
          cycles(1 + below(160));
          lane_restart(shift);
          blocks(4);
        end
      end

      // full-scale codes
      "fullscale": begin
        pattern = CORNER_CODES;
        want_enable = 1'b1;
        block_min = 300;
        block_max = 900;
        lane_reset(1'b0, 1'b0);
        blocks(8);
        lane_reset(1'b1, 1'b1);
        blocks(6);

        // A block of 24000 groups carries the offset bank into bit 37, and a short one follows to read it.
        block_min = 24000;
        block_max = 24000;
        blocks(1);
        block_min = 40;
        block_max = 40;
        blocks(2);
      end

      // enable toggled in mid-block
      "enable": begin
        want_enable = 1'b0;
        lane_reset(1'b0, 1'b0);
        cycles(30);
        want_enable = 1'b1;
        blocks(4);
        enable_toggling = 1'b1;
        block_min = 60;
        block_max = 240;
        blocks(24);
        enable_toggling = 1'b0;
        want_enable = 1'b0;
        lane_reset(1'b0, 1'b0);
        enable_toggling = 1'b1;
        blocks(8);
        cycles(1 + below(160));
        lane_restart(1 + below(3));
        blocks(6);
      end

      // wrap straps
      "wrap": begin
        want_enable = 1'b1;
        lane_reset(1'b1, 1'b0);
        blocks(8);
        lane_reset(1'b0, 1'b1);
        blocks(8);
        lane_reset(1'b1, 1'b1);
        blocks(8);
        enable_toggling = 1'b1;
        block_min = 60;
        block_max = 240;
        blocks(12);
      end

      // model rows and banks
      "cases": begin
        $readmemh("tests/cases/lane_config.hex", case_config);
        $readmemh("tests/cases/lane_rows.hex", case_rows);
        case_row_count = int'(case_config[1]);
        case_blocks = int'(case_config[3]);
        if (case_config[0] != K || case_row_count > CASE_ROWS || case_blocks > CASE_BLOCKS || case_blocks == 0) begin
          $display("lane cases are for K = %0d with %0d rows and %0d blocks, which this bench cannot run", case_config[0],
                   case_row_count, case_blocks);
          errors++;
        end else begin
          for (int setting = 0; setting < 3; setting++) begin
            case (setting)
              0: $readmemh("tests/cases/lane_banks_mid.hex", case_banks);
              1: $readmemh("tests/cases/lane_banks_wrap_next.hex", case_banks);
              default: $readmemh("tests/cases/lane_banks_wrap_prev.hex", case_banks);
            endcase
            want_enable = 1'b1;
            block_min = 40;
            block_max = 60;
            lane_reset(setting == 2, setting == 1);
            swaps_on = 1'b0;
            cycles(20);
            case_done = 1'b0;
            pattern = ROWS_ARMED;
            while (!case_done) step();
            want_enable = 1'b1;
            swaps_on = 1'b1;
            blocks(2);
          end
          if (case_compared != 3 * case_blocks) begin
            $display("only %0d of %0d model blocks were compared", case_compared, 3 * case_blocks);
            errors++;
          end
        end
      end

      default: begin
        $display("unknown run %s", test_name);
        errors++;
      end
    endcase

    cycles(8);
    $display("lane bench: %0d blocks checked, %0d bank reads compared, %0d groups added, %0d groups dropped, %0d restarts",
             blocks_checked, checks, added_groups, dropped_groups, restarts);
    for (int b = 0; b < NBANK; b++) begin
      if (checks_per_bank[b] == 0) begin
        $display("bank %0d was never compared", b);
        errors++;
      end
    end
    if (blocks_checked < 6 || added_groups == 0) begin
      $display("too few blocks were compared to judge the run");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
