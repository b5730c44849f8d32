// Directed test of the mode changes func, shift, func at the elorn_cal ports
`timescale 1ns/1ps

module elorn_cal_mode_tb;

  localparam real PERIOD_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real TCLK_NS = 10.0;
  localparam real APB_DRIVE_NS = 4.0;
  localparam int WORDS = 20;
  localparam int BURST_LIMIT = 4000;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 12;
  localparam int EDGES = 65536;

  // A pulse shorter than this counts as a runt. It is one clk_smp period less 0.1 ns, so that the spread of rise
  // and fall delays in a back-annotated run is not taken for a runt.
  localparam real RUNT_NS = 0.9;

  // A divided clock's rising edge belongs to the last clk_smp rising edge before it at the port, and its lag behind
  // that edge may differ from the lag measured at the power-on edge 0 by this much.
  localparam real LAG_LIMIT_NS = 0.95;
  localparam real LAG_TOLERANCE_NS = 0.1;
  localparam real TCLK_LAG_LIMIT_NS = 3.0;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] ENABLE = 32'h2;

  // case settings
  string case_name = "ones";
  string pattern = "ones";
  string reset_plan = "high";
  int shift_cycles = 4800;
  real release_offset_ns = 0.25;

  // clocks
  logic clk_smp = 1'b0;
  logic pclk = 1'b0;
  logic tclk = 1'b0;
  bit smp_running = 1'b1;
  bit smp_idle = 1'b0;
  bit tclk_running = 1'b0;
  bit tclk_idle = 1'b1;

  initial begin
    forever begin
      if (!smp_running) begin
        smp_idle = 1'b1;
        @(posedge smp_running);
        smp_idle = 1'b0;
      end
      #(PERIOD_NS / 2.0);
      clk_smp = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_smp = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #(PCLK_NS / 2.0) pclk = !pclk;
  end

  initial begin
    forever begin
      if (!tclk_running) begin
        tclk_idle = 1'b1;
        @(posedge tclk_running);
        tclk_idle = 1'b0;
      end
      #(TCLK_NS / 2.0);
      tclk = 1'b1;
      #(TCLK_NS / 2.0);
      tclk = 1'b0;
    end
  end

  // design ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] tap_sample = '0;
  logic [95:0] tap_residual = '0;
  wire clk_half_out;
  wire coef_valid;
  wire [5:0] coef_addr;
  wire [63:0] coef_data;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  elorn_cal dut (
    .clk_smp(clk_smp),
    .rst_n(rst_n),
    .tap_sample(tap_sample),
    .tap_residual(tap_residual),
    .clk_half_out(clk_half_out),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tclk(tclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // internal clocks and divider registers
  // The netlist keeps the names clk_half and clk_qtr for the outputs of the shift-mode clock muxes, and the
  // divider registers drive the nets at the muxes' functional inputs.
  wire clk_half_mux = dut.clk_half;
  wire clk_qtr_mux = dut.clk_qtr;
`ifdef GATE_LEVEL
  wire half_divider = dut.\u_clocks.half_divided ;
  wire qtr_divider = dut.\u_clocks.qtr_divided ;
`else
  wire half_divider = dut.u_clocks.half_divided;
  wire qtr_divider = dut.u_clocks.qtr_divided;
`endif

  // SDF annotation
  // With SDF_CALLS the run's own list of $sdf_annotate calls, one for each lane, is included.
`ifdef SDF_CALLS
  initial begin
`include "sdf_calls.vh"
  end
`else
  string sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
  end
`endif

  // tallies
  int faults = 0;
  int checks = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) $display("MODE FAIL %s at %0.3f ns: %s", case_name, $realtime, text);
    $fflush;
  endfunction

  function automatic void expect_true(bit condition, string text);
    checks++;
    if (!condition) fault(text);
  endfunction

  // clk_smp and tclk edges at the ports
  realtime smp_time [EDGES];
  int smp_count = 0;
  realtime tclk_time = -1.0e9;
  int tclk_rises = 0;

  always @(posedge clk_smp) begin
    smp_count++;
    smp_time[smp_count % EDGES] = $realtime;
  end

  always @(posedge tclk) begin
    tclk_rises++;
    tclk_time = $realtime;
  end

  // reset state seen at the ports
  // Held is set by rst_n low or scan_mode high. The restart begins when the later of the two ends, and edge 0 is
  // the third clk_smp rising edge after it.
  bit monitoring = 1'b0;
  bit held = 1'b1;
  int hold_index = 0;
  int zero_index = 0;
  realtime release_time = 0;
  realtime mode_fall_time = -1.0;

  // per clock: 0 clk_half_out, 1 clk_half, 2 clk_qtr
  string clock_name [3] = '{"clk_half_out", "clk_half", "clk_qtr"};
  int clock_step [3] = '{2, 2, 4};
  logic last_value [3] = '{1'bx, 1'bx, 1'bx};
  realtime last_change [3] = '{0.0, 0.0, 0.0};
  realtime reference_lag [3] = '{-1.0, -1.0, -1.0};
  bit expect_zero [3] = '{1'b0, 1'b0, 1'b0};
  int last_index [3] = '{0, 0, 0};
  int zero_seen [3] = '{-1, -1, -1};
  int shift_rises [3] = '{0, 0, 0};
  realtime stray_time [3] = '{-1.0, -1.0, -1.0};
  int stray_edges = 0;

  task automatic hold_clocks();
    if (!held) hold_index = smp_count;
    held = 1'b1;
    for (int id = 0; id < 3; id++) expect_zero[id] = 1'b0;
  endtask

  task automatic release_clocks(string cause);
    held = 1'b0;
    release_time = $realtime;
    zero_index = smp_count + 3;
    for (int id = 0; id < 3; id++) begin
      expect_zero[id] = 1'b1;
      zero_seen[id] = -1;
    end
    $display("MODE %s: %s at %0.3f ns after clk_smp edge %0d, edge 0 due on clk_smp edge %0d",
             case_name, cause, $realtime, smp_count, zero_index);
  endtask

  always @(negedge rst_n) if (monitoring && scan_mode === 1'b0) hold_clocks();
  always @(posedge scan_mode) if (monitoring) hold_clocks();
  always @(posedge rst_n) if (monitoring && scan_mode === 1'b0) release_clocks("rst_n rises");
  always @(negedge scan_mode) begin
    mode_fall_time = $realtime;
    if (monitoring) begin
      $display("MODE %s: scan_mode falls at %0.3f ns with half_divided %b, qtr_divided %b, rst_n %b, scan_en %b, clk_smp %b, tclk %b",
               case_name, $realtime, half_divider, qtr_divider, rst_n, scan_en, clk_smp, tclk);
      if (rst_n === 1'b1) release_clocks("scan_mode falls");
    end
  end

  // divided clock edges
  task automatic clock_change(input int id, input logic value);
    realtime now;
    realtime width;
    realtime lag;
    int index;
    now = $realtime;
    width = now - last_change[id];

    if (monitoring) begin
      if (value !== 1'b0 && value !== 1'b1) begin
        fault($sformatf("%s is %b", clock_name[id], value));
      end else if (last_value[id] === 1'b0 || last_value[id] === 1'b1) begin
        checks++;
        if (width < RUNT_NS)
          fault($sformatf("%s runt: %s for %0.3f ns", clock_name[id], value ? "low" : "high", width));
      end
    end

    if (monitoring && value === 1'b1 && last_value[id] === 1'b0) begin
      checks++;
      if (scan_mode === 1'b1) begin
        // shift mode carries tclk
        shift_rises[id]++;
        if (now - tclk_time > TCLK_LAG_LIMIT_NS)
          fault($sformatf("%s rose in shift mode %0.3f ns after the last tclk edge", clock_name[id], now - tclk_time));
      end else begin
        index = smp_count;
        lag = index > 0 ? now - smp_time[index % EDGES] : 1.0e9;
        if (lag > LAG_LIMIT_NS || (reference_lag[id] >= 0.0 && (lag - reference_lag[id] > LAG_TOLERANCE_NS ||
                                                                 reference_lag[id] - lag > LAG_TOLERANCE_NS))) begin
          stray_edges++;
          stray_time[id] = now;
          fault($sformatf("%s stray rising edge, %0.3f ns after clk_smp edge %0d (lag at power-on %0.3f ns), scan_mode fell at %0.3f ns, half_divided %b, qtr_divided %b, rst_n %b, scan_en %b",
                          clock_name[id], lag, index, reference_lag[id], mode_fall_time, half_divider, qtr_divider,
                          rst_n, scan_en));
        end else if (held && index > hold_index) begin
          fault($sformatf("%s rose on clk_smp edge %0d while held in reset since edge %0d", clock_name[id], index,
                          hold_index));
        end else if (expect_zero[id]) begin
          expect_zero[id] = 1'b0;
          zero_seen[id] = index;
          if (reference_lag[id] < 0.0) reference_lag[id] = lag;
          if (index != zero_index)
            fault($sformatf("%s edge 0 on clk_smp edge %0d, due on edge %0d (third after the release at %0.3f ns)",
                            clock_name[id], index, zero_index, release_time));
          last_index[id] = index;
        end else if (!held) begin
          if (index - last_index[id] != clock_step[id])
            fault($sformatf("%s rose on clk_smp edge %0d, %0d edges after its last rise, not %0d", clock_name[id],
                            index, index - last_index[id], clock_step[id]));
          last_index[id] = index;
        end
      end
    end

    if (monitoring && value === 1'b0 && stray_time[id] >= 0.0) begin
      $display("MODE %s: %s falls at %0.3f ns, %0.3f ns after its stray rising edge, after clk_smp edge %0d",
               case_name, clock_name[id], now, now - stray_time[id], smp_count);
      stray_time[id] = -1.0;
    end

    last_value[id] = value;
    last_change[id] = now;
  endtask

  always @(clk_half_out) clock_change(0, clk_half_out);
  always @(clk_half_mux) clock_change(1, clk_half_mux);
  always @(clk_qtr_mux) clock_change(2, clk_qtr_mux);

  // coef_valid
  // It may be high only in the functional phase before shift mode, in a burst. From 1 ns after scan_mode rises to
  // the end of the run it must stay low, because leaving shift mode resets CTRL and no burst can start without RUN.
  bit valid_allowed = 1'b0;
  bit valid_watch = 1'b0;
  int burst_words = 0;
  int forbidden_words = 0;
  realtime valid_stray_time = -1.0;

  always @(coef_valid) begin
    if (valid_watch) begin
      if (valid_allowed && coef_valid !== 1'b0 && coef_valid !== 1'b1)
        fault($sformatf("coef_valid is %b", coef_valid));
      if (!valid_allowed && coef_valid !== 1'b0) begin
        if (valid_stray_time < 0.0) valid_stray_time = $realtime;
        fault($sformatf("coef_valid %b outside a burst, scan_mode %b, scan_mode fell at %0.3f ns, rst_n %b",
                        coef_valid, scan_mode, mode_fall_time, rst_n));
      end
      if (!valid_allowed && coef_valid === 1'b0 && valid_stray_time >= 0.0) begin
        $display("MODE %s: coef_valid low again at %0.3f ns, %0.3f ns after it rose, after clk_smp edge %0d",
                 case_name, $realtime, $realtime - valid_stray_time, smp_count);
        valid_stray_time = -1.0;
      end
    end
  end

  always @(posedge clk_half_out) begin
    if (valid_watch && valid_allowed && coef_valid === 1'b1) burst_words++;
    if (valid_watch && !valid_allowed && coef_valid !== 1'b0) begin
      forbidden_words++;
      fault($sformatf("clk_half_out rises with coef_valid %b, so the neighbour loads word %h at address %0d",
                      coef_valid, coef_data, coef_addr));
    end
  end

  // APB master, inputs driven 4 ns after the pclk edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_NS - APB_DRIVE_NS - 0.2);
      if (pready === 1'b1 || waits > 40) break;
      waits++;
      #(0.2 + APB_DRIVE_NS);
    end
    read_data = prdata;
    error = pslverr !== 1'b0 || pready !== 1'b1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // The APB side refuses accesses for a few pclk cycles after its reset, so a write is tried again until taken.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int tries;
    error = 1'b1;
    tries = 0;
    while (error && tries < 10) begin
      apb(1'b1, address, data, read_data, error);
      tries++;
    end
    expect_true(!error, $sformatf("write of %h to %h not taken in %0d tries", data, address, tries));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
    expect_true(!error, $sformatf("read of %h ended with PSLVERR", address));
  endtask

  // clock control
  task automatic stop_smp();
    smp_running = 1'b0;
    wait (smp_idle);
  endtask

  task automatic start_smp();
    smp_running = 1'b1;
    wait (!smp_idle);
  endtask

  // rst_n changes while clk_smp runs are placed a fixed time after a rising edge at the port. The short wait lets the
  // reset monitors above take the change before the caller looks at their state.
  task automatic set_rst_n(input logic value);
    @(posedge clk_smp);
    #(release_offset_ns);
    rst_n = value;
    #0.001;
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // scan_in value for a tclk cycle
  function automatic logic [17:0] scan_word(input int cycle);
    if (pattern == "ones") return '1;
    if (pattern == "zeros") return '0;
    return (cycle % 2) ? '1 : '0;
  endfunction

`ifndef GATE_LEVEL
  // RTL chain load
  // The RTL has no chains, so the chain registers that decide the restart and the port are loaded with the
  // pattern here, as the shift would leave them. The divider registers and port_open are cleared by scan_mode and
  // sit on no chain, so they are left as the clear holds them.
  logic one;
  logic other;

  task load_registers();
    one = pattern != "zeros";
    other = pattern == "ones";
    force dut.u_clocks.phase = {other, one};
    force dut.u_clocks.start_count = {3{other, one}};
    force dut.u_clocks.slow_n = one;
    force dut.u_clocks.func_alive = one;
    force dut.u_clocks.rst_smp_n = other;
    force dut.u_clocks.lane_rst_smp_n = {4{other, one}};
    force dut.u_clocks.lane_group_start = {4{one, other}};
    force dut.u_clocks.rst_half_n = one;
    force dut.u_clocks.rst_qtr_n = other;
    force dut.u_clocks.half_mid = one;
    force dut.u_coef_port.valid_q = other;
    force dut.u_coef_port.skid_valid = one;
    force dut.u_coef_port.delay = other;
    force dut.u_coef_port.addr_q = {3{other, one}};
    force dut.u_coef_port.data_q = {32{other, one}};
    #0.001;
    release dut.u_clocks.phase;
    release dut.u_clocks.start_count;
    release dut.u_clocks.slow_n;
    release dut.u_clocks.func_alive;
    release dut.u_clocks.rst_smp_n;
    release dut.u_clocks.lane_rst_smp_n;
    release dut.u_clocks.lane_group_start;
    release dut.u_clocks.rst_half_n;
    release dut.u_clocks.rst_qtr_n;
    release dut.u_clocks.half_mid;
    release dut.u_coef_port.valid_q;
    release dut.u_coef_port.skid_valid;
    release dut.u_coef_port.delay;
    release dut.u_coef_port.addr_q;
    release dut.u_coef_port.data_q;
  endtask
`endif

  // power-on and functional phase
  task automatic functional_phase();
    int waited;

    smp_cycles(20);
    monitoring = 1'b1;
    presetn = 1'b1;
    set_rst_n(1'b1);
    smp_cycles(8);
    for (int id = 0; id < 3; id++) begin
      expect_true(zero_seen[id] >= 0, $sformatf("%s did not start after power-on", clock_name[id]));
    end
    $display("MODE %s: power-on lag behind clk_smp %0.3f ns (clk_half_out), %0.3f ns (clk_half), %0.3f ns (clk_qtr)",
             case_name, reference_lag[0], reference_lag[1], reference_lag[2]);
    valid_watch = 1'b1;
    if (coef_valid !== 1'b0) fault($sformatf("coef_valid %b after power-on", coef_valid));

    // RUN starts an initialization, whose zero set is cut by the shift below
    valid_allowed = 1'b1;
    write_register(CTRL, RUN | ENABLE);
    waited = 0;
    while (coef_valid !== 1'b1 && waited < BURST_LIMIT) begin
      @(posedge clk_smp);
      waited++;
    end
    expect_true(coef_valid === 1'b1, $sformatf("no zero-set burst within %0d clk_smp cycles of RUN", BURST_LIMIT));
    repeat (WORDS / 2) @(posedge clk_half_out);
    $display("MODE %s: zero-set burst under way, %0d words seen at %0.3f ns", case_name, burst_words, $realtime);
    $fflush;
  endtask

  // shift mode
  // Clocks stop low around every scan_mode change. scan_en rises after scan_mode and falls before it, so that it is
  // high only while the trees carry tclk.
  task automatic shift_phase();
    @(negedge clk_smp);
    stop_smp();
    #3.0;
    scan_mode = 1'b1;
    valid_allowed = 1'b0;
    #1.0;
    expect_true(coef_valid === 1'b0, $sformatf("coef_valid %b 1 ns after scan_mode rose", coef_valid));
    #1.0;
    scan_en = 1'b1;
    #4.0;

    for (int id = 0; id < 3; id++) shift_rises[id] = 0;
    tclk_rises = 0;
    tclk_running = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = scan_word(cycle);
      @(posedge tclk);
      if (cycle == shift_cycles - 1) tclk_running = 1'b0;
      @(negedge tclk);
    end
    wait (tclk_idle);
    scan_in = '0;
    #10.0;
    for (int id = 0; id < 3; id++) begin
      expect_true(shift_rises[id] == tclk_rises,
                  $sformatf("%s rose %0d times in shift mode for %0d tclk edges", clock_name[id], shift_rises[id],
                            tclk_rises));
    end
    $display("MODE %s: %0d tclk cycles shifted with pattern %s", case_name, tclk_rises, pattern);
    $fflush;
`ifndef GATE_LEVEL
    load_registers();
`endif
  endtask

  // leaving shift mode, with rst_n as the case plans it
  task automatic exit_phase();
    if (reset_plan == "before" || reset_plan == "low") begin
      #2.0;
      rst_n = 1'b0;
    end
    if (reset_plan == "before") begin
      #6.0;
      rst_n = 1'b1;
    end
    #2.0;
    scan_en = 1'b0;
    if (reset_plan == "across") begin
      #2.0;
      rst_n = 1'b0;
      #3.0;
    end else begin
      #5.0;
    end
    scan_mode = 1'b0;
    #5.3;
    start_smp();

    if (reset_plan == "across") begin
      smp_cycles(4);
      set_rst_n(1'b1);
    end else if (reset_plan == "after") begin
      smp_cycles(1);
      set_rst_n(1'b0);
      smp_cycles(2);
      set_rst_n(1'b1);
    end else if (reset_plan == "low") begin
      smp_cycles(6);
      set_rst_n(1'b1);
    end
  endtask

  // after the restart
  task automatic restart_phase();
    logic [31:0] data;

    while (smp_count < zero_index + RUN_CYCLES) @(posedge clk_smp);
    for (int id = 0; id < 3; id++) begin
      expect_true(zero_seen[id] == zero_index,
                  $sformatf("%s edge 0 after the restart on clk_smp edge %0d, due on %0d", clock_name[id],
                            zero_seen[id], zero_index));
      expect_true(smp_count - last_index[id] <= clock_step[id],
                  $sformatf("%s stopped after clk_smp edge %0d", clock_name[id], last_index[id]));
    end
    if (zero_seen[1] == zero_index && zero_seen[2] == zero_index)
      $display("MODE %s: clk_half and clk_qtr rise together on clk_smp edge %0d, the third after the release",
               case_name, zero_index);

    // leaving shift mode reset the APB side and the functional side
    read_register(CTRL, data);
    expect_true(data == 32'd0, $sformatf("CTRL %h after leaving shift mode", data));
    read_register(STATUS, data);
    expect_true(data[3] && data[2:0] == 3'd0, $sformatf("STATUS %h after leaving shift mode", data));
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("reset=%s", reset_plan));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("release_offset_ns=%f", release_offset_ns));
    if ((pattern != "ones" && pattern != "zeros" && pattern != "alternate") ||
        (reset_plan != "high" && reset_plan != "before" && reset_plan != "across" && reset_plan != "after" &&
         reset_plan != "low")) begin
      $display("MODE FAIL %s: unknown pattern %s or reset plan %s", case_name, pattern, reset_plan);
      $finish;
    end
    $display("MODE %s: pattern %s, rst_n %s, %0d shift cycles", case_name, pattern, reset_plan, shift_cycles);

    functional_phase();
    shift_phase();
    exit_phase();
    restart_phase();

    $display("MODE %s: %0d checks, %0d faults, %0d stray edges, %0d words loaded outside a burst", case_name, checks,
             faults, stray_edges, forbidden_words);
    if (faults == 0) $display("MODE CASE %s PASS", case_name);
    else $display("MODE CASE %s FAIL", case_name);
    $finish;
  end

endmodule
