// Vector testbench of the FMA, int48 conversion and rsqrt seed units
module fp_units_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import elorn_pkg::*;

  localparam int MAX_VECTORS = 1 << 18;
  localparam int HISTORY = 64;
  localparam int UNITS = 3;
  localparam int FMA = 0;
  localparam int CVT = 1;
  localparam int SEED = 2;
  localparam int CVT_LATENCY = 2;
  localparam int SEED_LATENCY = 1;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // units under test
  logic        fma_in_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic        fma_out_valid;
  logic [31:0] fma_y;
  logic        cvt_in_valid;
  logic [47:0] cvt_value;
  logic        cvt_out_valid;
  logic [31:0] cvt_y;
  logic        seed_in_valid;
  logic [31:0] seed_a;
  logic        seed_out_valid;
  logic [31:0] seed_y;

  elorn_fma fma_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fma_in_valid),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .out_valid (fma_out_valid),
    .y         (fma_y)
  );

  elorn_int48_to_fp32 cvt_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cvt_in_valid),
    .value     (cvt_value),
    .out_valid (cvt_out_valid),
    .y         (cvt_y)
  );

  elorn_rsqrt_seed seed_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (seed_in_valid),
    .a         (seed_a),
    .out_valid (seed_out_valid),
    .y         (seed_y)
  );

  // vectors
  logic [127:0] fma_vectors  [MAX_VECTORS];
  logic [79:0]  cvt_vectors  [MAX_VECTORS];
  logic [63:0]  seed_vectors [MAX_VECTORS];
  logic [31:0]  counts       [UNITS];
  logic         checked      [UNITS][MAX_VECTORS];

  int latency [UNITS];
  int total [UNITS];
  int next_index [UNITS];
  int done_count [UNITS];
  int issued [UNITS][HISTORY];
  bit reset_history [HISTORY];
  int errors = 0;
  int cycle = 0;
  int gap_percent = 10;
  int reset_pulses = 0;
  int reissued = 0;

  function automatic logic [31:0] expected_of(int unit, int index);
    case (unit)
      FMA: return fma_vectors[index][31:0];
      CVT: return cvt_vectors[index][31:0];
      default: return seed_vectors[index][31:0];
    endcase
  endfunction

  function automatic string operands_of(int unit, int index);
    case (unit)
      FMA: return $sformatf("fma a=%08h b=%08h c=%08h", fma_vectors[index][127:96], fma_vectors[index][95:64],
                            fma_vectors[index][63:32]);
      CVT: return $sformatf("cvt value=%012h", cvt_vectors[index][79:32]);
      default: return $sformatf("seed a=%08h", seed_vectors[index][63:32]);
    endcase
  endfunction

  // A vector issued in cycle n is due in cycle n + latency unless a reset was sampled in between.
  task automatic check_unit(int unit, logic out_valid, logic [31:0] y);
    int expected_index;
    expected_index = -1;
    if (cycle >= latency[unit]) begin
      expected_index = issued[unit][(cycle - latency[unit]) % HISTORY];
      for (int n = cycle - latency[unit]; n < cycle; n++) begin
        if (reset_history[n % HISTORY]) begin
          expected_index = -1;
        end
      end
    end
    if (out_valid !== (expected_index >= 0)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("MISMATCH unit %0d cycle %0d out_valid=%b expected %b", unit, cycle, out_valid, expected_index >= 0);
      end
    end else if (expected_index >= 0) begin
      if (checked[unit][expected_index]) begin
        errors++;
        $display("MISMATCH unit %0d vector %0d checked twice", unit, expected_index);
      end
      checked[unit][expected_index] = 1'b1;
      done_count[unit]++;
      if (y !== expected_of(unit, expected_index)) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("MISMATCH %s got %08h expected %08h", operands_of(unit, expected_index), y,
                   expected_of(unit, expected_index));
        end
      end
    end
  endtask

  // Vectors lost to a reset are issued again after it, so every vector is checked once.
  task automatic rewind_unit(int unit);
    for (int n = cycle - latency[unit] + 1; n <= cycle; n++) begin
      if (n >= 0 && issued[unit][n % HISTORY] >= 0 && issued[unit][n % HISTORY] < next_index[unit]) begin
        reissued += next_index[unit] - issued[unit][n % HISTORY];
        next_index[unit] = issued[unit][n % HISTORY];
      end
    end
  endtask

  function automatic bit take_slot();
    return $urandom_range(99) >= gap_percent;
  endfunction

  initial begin
    string directory;
    int seed;
    bit in_reset;
    int reset_left;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FP UNITS FAIL: no +vectors=DIRECTORY");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/fma.hex"}, fma_vectors, 0, counts[FMA] - 1);
    $readmemh({directory, "/cvt.hex"}, cvt_vectors, 0, counts[CVT] - 1);
    $readmemh({directory, "/seed.hex"}, seed_vectors, 0, counts[SEED] - 1);

    latency[FMA] = FMA_LATENCY;
    latency[CVT] = CVT_LATENCY;
    latency[SEED] = SEED_LATENCY;
    for (int unit = 0; unit < UNITS; unit++) begin
      total[unit] = int'(counts[unit]);
      if (total[unit] == 0 || total[unit] > MAX_VECTORS) begin
        $fatal(1, "FP UNITS FAIL: bad vector count %0d for unit %0d", total[unit], unit);
      end
      next_index[unit] = 0;
      done_count[unit] = 0;
      for (int n = 0; n < HISTORY; n++) begin
        issued[unit][n] = -1;
      end
      for (int i = 0; i < total[unit]; i++) begin
        checked[unit][i] = 1'b0;
      end
    end
    for (int n = 0; n < HISTORY; n++) begin
      reset_history[n] = 1'b0;
    end

    fma_in_valid = 1'b0;
    cvt_in_valid = 1'b0;
    seed_in_valid = 1'b0;
    in_reset = 1'b1;
    reset_left = 4;

    // Inputs change on the falling edge and outputs are checked there, before the next rising edge.
    forever begin
      @(negedge clk);

      check_unit(FMA, fma_out_valid, fma_y);
      check_unit(CVT, cvt_out_valid, cvt_y);
      check_unit(SEED, seed_out_valid, seed_y);

      if (done_count[FMA] == total[FMA] && done_count[CVT] == total[CVT] && done_count[SEED] == total[SEED]) begin
        break;
      end
      if (cycle > 4 * MAX_VECTORS) begin
        $fatal(1, "FP UNITS FAIL: watchdog at cycle %0d, %0d/%0d/%0d vectors done", cycle, done_count[FMA],
               done_count[CVT], done_count[SEED]);
      end

      // Reset pulses of one to three cycles in mid traffic, and bursts without gaps in between.
      if (!in_reset && cycle % 9973 == 5000) begin
        in_reset = 1'b1;
        reset_left = 1 + (cycle / 9973) % 3;
        reset_pulses++;
      end
      if (cycle % 20000 == 0) begin
        gap_percent = (gap_percent == 0) ? 10 : (cycle % 40000 == 0 ? 0 : 40);
      end

      // stimulus, with random words on idle cycles
      fma_in_valid = next_index[FMA] < total[FMA] && take_slot();
      cvt_in_valid = next_index[CVT] < total[CVT] && take_slot();
      seed_in_valid = next_index[SEED] < total[SEED] && take_slot();
      fma_a = $urandom();
      fma_b = $urandom();
      fma_c = $urandom();
      cvt_value = 48'({$urandom(), $urandom()});
      seed_a = $urandom();
      issued[FMA][cycle % HISTORY] = -1;
      issued[CVT][cycle % HISTORY] = -1;
      issued[SEED][cycle % HISTORY] = -1;
      if (fma_in_valid) begin
        {fma_a, fma_b, fma_c} = fma_vectors[next_index[FMA]][127:32];
        issued[FMA][cycle % HISTORY] = next_index[FMA];
        next_index[FMA]++;
      end
      if (cvt_in_valid) begin
        cvt_value = cvt_vectors[next_index[CVT]][79:32];
        issued[CVT][cycle % HISTORY] = next_index[CVT];
        next_index[CVT]++;
      end
      if (seed_in_valid) begin
        seed_a = seed_vectors[next_index[SEED]][63:32];
        issued[SEED][cycle % HISTORY] = next_index[SEED];
        next_index[SEED]++;
      end

      rst_n = !in_reset;
      reset_history[cycle % HISTORY] = in_reset;
      if (in_reset) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          rewind_unit(unit);
        end
        reset_left--;
        if (reset_left == 0) begin
          in_reset = 1'b0;
        end
      end

      cycle++;
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      for (int i = 0; i < total[unit]; i++) begin
        if (!checked[unit][i]) begin
          errors++;
          $display("MISMATCH unit %0d vector %0d never checked", unit, i);
          break;
        end
      end
    end

    $display("FP UNITS checked fma %0d, cvt %0d, seed %0d vectors in %0d cycles, %0d errors", done_count[FMA],
             done_count[CVT], done_count[SEED], cycle, errors);
    $display("FP UNITS %0d reset pulses in traffic, %0d vectors issued again after them", reset_pulses, reissued);
    if (errors != 0) begin
      $fatal(1, "FP UNITS FAIL");
    end
    $display("FP UNITS PASS");
    $finish;
  end

endmodule
