// Stop and restart of the divided clocks at rst_n, swept over the clk_smp period, at the elorn_cal ports
`timescale 1ns/1ps

module elorn_cal_reset_tb;

  localparam real PERIOD_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real APB_DRIVE_NS = 4.0;
  localparam int EDGES = 65536;
  localparam int WINDOW = 64;
  localparam int BURST_LIMIT = 4000;
  localparam int SETTLE_EDGES = 8;
  localparam int RESTART_EDGES = 12;

  // A divided clock's edge belongs to the last clk_smp rising edge before it at the port. Its lag behind that edge
  // may differ from the lag at power-on by LAG_TOLERANCE_NS, and a pulse shorter than RUNT_NS counts as a runt.
  localparam real LAG_LIMIT_NS = 0.95;
  localparam real LAG_TOLERANCE_NS = 0.1;
  localparam real RUNT_NS = 0.9;
  localparam real WIDTH_TOLERANCE_NS = 0.1;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [31:0] RUN = 32'h1;

  // check flags
  localparam int STOP = 1;
  localparam int LAST = 2;
  localparam int WIDTH = 4;
  localparam int LOW = 8;
  localparam int EDGE0 = 16;
  localparam int TOGETHER = 32;
  localparam int RESTART = 64;
  localparam int RUNT = 128;
  localparam int SAME = 256;
  localparam int VALID = 512;
  localparam int BURST = 1024;
  localparam int CHECKS = 11;
  string check_name [CHECKS] = '{"stop", "last", "width", "low", "edge0", "together", "restart", "runt", "same",
                                 "valid", "burst"};

  // last pulses by C - B, from the interface specification's table
  int table_half_rise [4] = '{0, -1, 0, -1};
  int table_half_fall [4] = '{1, 0, 1, 0};
  int table_qtr_rise [4] = '{0, -1, -2, -3};
  int table_qtr_fall [4] = '{2, 1, 0, -1};
  int table_low [4] = '{2, 1, 1, 0};

  // run settings
  string groups = "sweep,pulse,burst";
  int sweep_step_ps = 25;
  int burst_cases = 8;
  real release_offset_ns = 0.81;
`ifdef SDF_CALLS
  // With real delays a change less than 0.3 ns after an edge at the pins may be taken on that edge. The rise of rst_n
  // goes through the same synchronizer, so edge 0 may then come on the fourth edge after it.
  real take_window_ns = 0.3;
  bit annotated = 1'b1;
`else
  real take_window_ns = 0.0;
  bit annotated = 1'b0;
`endif
  real valid_allowance_ns = -1.0;

  // clocks
  logic clk_smp = 1'b0;
  logic pclk = 1'b0;
  int smp_count = 0;
  realtime smp_time [EDGES];

  // The edge count is raised before clk_smp rises, so every process woken by the edge sees its index.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      smp_count++;
      smp_time[smp_count % EDGES] = $realtime;
      clk_smp = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_smp = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #(PCLK_NS / 2.0) pclk = !pclk;
  end

  function automatic realtime edge_time(input int index);
    return smp_time[index % EDGES];
  endfunction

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
  logic tclk = 1'b0;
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

  // The netlist keeps the names clk_half and clk_qtr for the outputs of the shift-mode clock muxes.
  wire clk_half = dut.clk_half;
  wire clk_qtr = dut.clk_qtr;

  // SDF annotation, one call for each lane
`ifdef SDF_CALLS
  initial begin
`include "sdf_calls.vh"
  end
`endif

  // clk_smp edge of the last edge 0
  int zero_edge = 0;

  // divided clock events
  // per clock: 0 clk_half_out, 1 clk_half, 2 clk_qtr
  string clock_name [3] = '{"clk_half_out", "clk_half", "clk_qtr"};
  int clock_step [3] = '{2, 2, 4};
  int clock_width [3] = '{1, 1, 2};
  logic last_value [3] = '{1'bx, 1'bx, 1'bx};
  realtime last_change [3] = '{0.0, 0.0, 0.0};
  realtime rise_lag [3] = '{-1.0, -1.0, -1.0};
  realtime fall_lag [3] = '{-1.0, -1.0, -1.0};
  bit logging = 1'b0;

  int event_clock [$];
  int event_index [$];
  int event_value [$];
  realtime event_time [$];
  bit event_fault [$];
  string event_text [$];

  task automatic clock_change(input int id, input logic value);
    realtime now;
    realtime lag;
    int index;
    bit bad;
    string text;
    now = $realtime;
    index = smp_count;
    lag = now - edge_time(index);
    bad = 1'b0;
    text = "";
    if (logging) begin
      if (value !== 1'b0 && value !== 1'b1) begin
        bad = 1'b1;
        text = $sformatf("%s is %b", clock_name[id], value);
      end else if (last_value[id] === 1'b0 || last_value[id] === 1'b1) begin
        if (now - last_change[id] < RUNT_NS) begin
          bad = 1'b1;
          text = $sformatf("%s runt, %s for %0.3f ns", clock_name[id], value ? "low" : "high", now - last_change[id]);
        end
      end
      // lags taken at the power-on edge 0 and the fall after it
      if (value === 1'b1 && rise_lag[id] < 0.0 && index >= zero_edge) rise_lag[id] = lag;
      if (value === 1'b0 && fall_lag[id] < 0.0 && rise_lag[id] >= 0.0) fall_lag[id] = lag;
      if (!bad && (value === 1'b0 || value === 1'b1)) begin
        realtime reference;
        reference = value ? rise_lag[id] : fall_lag[id];
        if (lag > LAG_LIMIT_NS || (reference >= 0.0 && (lag - reference > LAG_TOLERANCE_NS ||
                                                         reference - lag > LAG_TOLERANCE_NS))) begin
          bad = 1'b1;
          text = $sformatf("%s %s %0.3f ns after clk_smp edge %0d, %0.3f ns at power-on", clock_name[id],
                           value ? "rises" : "falls", lag, index, reference);
        end
      end
      event_clock.push_back(id);
      event_index.push_back(index);
      event_value.push_back(value === 1'b1 ? 1 : value === 1'b0 ? 0 : 2);
      event_time.push_back(now);
      event_fault.push_back(bad);
      event_text.push_back(text);
    end
    last_value[id] = value;
    last_change[id] = now;
  endtask

  always @(clk_half_out) clock_change(0, clk_half_out);
  always @(clk_half) clock_change(1, clk_half);
  always @(clk_qtr) clock_change(2, clk_qtr);

  // coef_valid changes
  realtime valid_time [$];
  int valid_value [$];

  always @(coef_valid) begin
    valid_time.push_back($realtime);
    valid_value.push_back(coef_valid === 1'b1 ? 1 : coef_valid === 1'b0 ? 0 : 2);
  end

  function automatic int valid_at(input realtime moment);
    int value;
    value = 2;
    for (int i = 0; i < valid_time.size(); i++) begin
      if (valid_time[i] > moment) break;
      value = valid_value[i];
    end
    return value;
  endfunction

  // APB master, inputs driven 4 ns after the pclk edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic error);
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
    error = pslverr !== 1'b0 || pready !== 1'b1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // The APB side refuses accesses for a few pclk cycles after its reset, so a write is tried again until taken.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit taken);
    logic error;
    int tries;
    error = 1'b1;
    tries = 0;
    while (error && tries < 10) begin
      apb(1'b1, address, data, error);
      tries++;
    end
    taken = !error;
  endtask

  task automatic wait_edge(input int index);
    while (smp_count < index) @(posedge clk_smp);
  endtask

  // case plan
  string plan_group [$];
  int plan_offset_ps [$];
  int plan_width_ps [$];
  int plan_phase [$];
  int plan_hold [$];

  task automatic plan_case(input string group, input int offset_ps, input int width_ps, input int phase, input int hold);
    plan_group.push_back(group);
    plan_offset_ps.push_back(offset_ps);
    plan_width_ps.push_back(width_ps);
    plan_phase.push_back(phase);
    plan_hold.push_back(hold);
  endtask

  function automatic bit wanted(input string name);
    string list;
    list = {",", groups, ","};
    for (int i = 0; i + name.len() + 2 <= list.len(); i++) begin
      if (list.substr(i, i + name.len() + 1) == {",", name, ","}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Pulse rises never land on a clk_smp edge, where the restart edge would be a race. A burst case with a width is
  // a pulse, and one without is held for its hold in edges. The 30 ps burst pulse comes late in the list, because the
  // gate delays of a back-annotated run can swallow it, and the next burst case would then find no burst.
  int sweep_holds [4] = '{1, 2, 3, 6};
  int pulse_widths [4] = '{30, 100, 300, 700};
  int pulse_offsets [5] = '{10, 200, 450, 690, 950};
  int burst_offsets [8] = '{100, 950, 650, 250, 10, 975, 450, 0};
  int burst_widths [8] = '{0, 100, 0, 300, 700, 0, 30, 0};
  int burst_holds [8] = '{2, 0, 1, 0, 0, 3, 0, 6};

  task automatic make_plan();
    int count;

    // fall swept over one clk_smp period, each offset at all four divider phases
    if (wanted("sweep")) begin
      count = 0;
      for (int offset = 0; offset < 1000; offset += sweep_step_ps) begin
        for (int phase = 0; phase < 4; phase++) begin
          plan_case("sweep", offset, 0, phase, sweep_holds[(phase + count) % 4]);
        end
        count++;
      end
    end

    // pulses shorter than a period
    if (wanted("pulse")) begin
      foreach (pulse_widths[w]) begin
        foreach (pulse_offsets[o]) begin
          for (int phase = 0; phase < 4; phase++) plan_case("pulse", pulse_offsets[o], pulse_widths[w], phase, 0);
        end
      end
    end

    // resets in the zero-set burst, so that coef_valid is high at the fall
    if (wanted("burst")) begin
      for (int i = 0; i < burst_cases && i < 8; i++) begin
        plan_case("burst", burst_offsets[i], burst_widths[i], i % 4, burst_holds[i]);
      end
    end
  endtask

  // results
  int passed = 0;
  int failed = 0;

  function automatic string relative(input int index, input int base);
    int step;
    if (index < 0) return "none";
    step = index - base;
    if (step >= 0) return $sformatf("C+%0d", step);
    return $sformatf("C-%0d", -step);
  endfunction

  function automatic string level_name(input int value);
    if (value == 1) return "high";
    if (value == 0) return "low";
    return "unknown";
  endfunction

  function automatic string failures(input int flags);
    string text;
    text = "";
    for (int i = 0; i < CHECKS; i++) begin
      if (flags & (1 << i)) text = {text, text == "" ? "" : " ", check_name[i]};
    end
    return text;
  endfunction

  // observations of one case, per clock and clk_smp edge from first_edge
  int first_edge;
  int last_edge;
  int rises [3][WINDOW];
  int falls [3][WINDOW];
  realtime rise_at [3][WINDOW];
  realtime fall_at [3][WINDOW];
  int case_faults;
  string fault_text;

  task automatic collect();
    for (int id = 0; id < 3; id++) begin
      for (int e = 0; e < WINDOW; e++) begin
        rises[id][e] = 0;
        falls[id][e] = 0;
      end
    end
    case_faults = 0;
    fault_text = "";
    for (int i = 0; i < event_clock.size(); i++) begin
      int id;
      int slot;
      id = event_clock[i];
      if (event_index[i] < first_edge || event_index[i] > last_edge) continue;
      slot = event_index[i] - first_edge;
      if (event_fault[i]) begin
        case_faults++;
        if (fault_text == "") fault_text = event_text[i];
      end
      if (event_value[i] == 1) begin
        rises[id][slot]++;
        rise_at[id][slot] = event_time[i];
      end else if (event_value[i] == 0) begin
        falls[id][slot]++;
        fall_at[id][slot] = event_time[i];
      end
    end
  endtask

  function automatic int observed(input int id, input bit rising, input int index);
    if (index < first_edge || index > last_edge) return 0;
    return rising ? rises[id][index - first_edge] : falls[id][index - first_edge];
  endfunction

  function automatic bit scheduled_rise(input int id, input int index, input int take, input int zero);
    if (index >= zero_edge && index <= take && (index - zero_edge) % clock_step[id] == 0) return 1'b1;
    if (index >= zero && (index - zero) % clock_step[id] == 0) return 1'b1;
    return 1'b0;
  endfunction

  // The restart is the first clk_half rise after a gap, because clk_qtr can restart on its own regular edge.
  function automatic int restart_rise();
    int last;
    last = -1;
    for (int e = first_edge; e <= last_edge; e++) begin
      if (observed(1, 1'b1, e) > 0) begin
        if (last >= 0 && e - last > clock_step[1]) return e;
        last = e;
      end
    end
    return last_edge + 1;
  endfunction

  function automatic int stop_rise(input int id);
    int last;
    int restart;
    last = -1;
    restart = restart_rise();
    for (int e = first_edge; e < restart; e++) begin
      if (observed(id, 1'b1, e) > 0) last = e;
    end
    return last;
  endfunction

  function automatic int rise_after(input int id, input int index);
    for (int e = index + 1; e <= last_edge; e++) begin
      if (observed(id, 1'b1, e) > 0) return e;
    end
    return -1;
  endfunction

  function automatic int fall_after(input int id, input int index);
    for (int e = index; e <= last_edge; e++) begin
      if (observed(id, 1'b0, e) > 0) return e;
    end
    return -1;
  endfunction

  // checks of the divided clocks against a take edge C and an edge 0
  function automatic int judge_clocks(input int take, input int zero);
    int flags;
    int phase;
    int rise_offset [3];
    int fall_offset [3];
    int low_from;
    flags = 0;
    phase = (take - zero_edge) % 4;
    for (int id = 0; id < 2; id++) begin
      rise_offset[id] = table_half_rise[phase];
      fall_offset[id] = table_half_fall[phase];
    end
    rise_offset[2] = table_qtr_rise[phase];
    fall_offset[2] = table_qtr_fall[phase];
    low_from = -1;

    for (int id = 0; id < 3; id++) begin
      int last_rise;
      int last_fall;

      // no rising edge from C + 1 until edge 0
      for (int e = take + 1; e < zero; e++) begin
        if (observed(id, 1'b1, e) > 0) flags |= STOP;
      end

      // regular edges up to C, the last one as the table gives
      last_rise = -1;
      for (int e = first_edge; e <= take; e++) begin
        if (observed(id, 1'b1, e) != int'(scheduled_rise(id, e, take, zero))) flags |= LAST;
        if (observed(id, 1'b1, e) > 0) last_rise = e;
      end
      if (last_rise != take + rise_offset[id]) flags |= LAST;

      // full-width last pulse
      for (int e = first_edge; e < zero; e++) begin
        if (observed(id, 1'b0, e) != int'(scheduled_rise(id, e - clock_width[id], take, zero))) flags |= WIDTH;
      end
      last_fall = last_rise >= 0 ? fall_after(id, last_rise) : -1;
      if (last_fall != take + fall_offset[id]) flags |= WIDTH;
      if (last_rise >= first_edge && last_fall > last_rise) begin
        realtime width;
        width = fall_at[id][last_fall - first_edge] - rise_at[id][last_rise - first_edge];
        if (width < clock_width[id] * PERIOD_NS - WIDTH_TOLERANCE_NS ||
            width > clock_width[id] * PERIOD_NS + WIDTH_TOLERANCE_NS) flags |= WIDTH;
      end
      if (id > 0 && last_fall > low_from) low_from = last_fall;

      // edge 0 and the regular edges after it
      if (rise_after(id, take) != zero) flags |= EDGE0;
      for (int e = zero; e <= last_edge; e++) begin
        if (observed(id, 1'b1, e) != int'(scheduled_rise(id, e, take, zero)) ||
            observed(id, 1'b0, e) != int'(scheduled_rise(id, e - clock_width[id], take, zero))) flags |= RESTART;
      end
    end

    if (low_from != take + table_low[phase]) flags |= LOW;
    if (rise_after(1, take) != rise_after(2, take) || rise_after(0, take) != rise_after(1, take)) flags |= TOGETHER;
    return flags;
  endfunction

  // one reset case
  task automatic run_case(input int number);
    string group;
    int offset_ps;
    int width_ps;
    int phase;
    int hold;
    int fall_edge;
    int rise_edge;
    realtime fall_time;
    realtime rise_time;
    realtime rise_offset;
    int takes [$];
    int zeros [$];
    int take;
    int zero;
    int flags;
    int clock_flags;
    int fits;
    int later_take;
    int valid_flags;
    int valid_at_fall;
    realtime valid_low_time;
    realtime deadline;
    int half_stop;
    int qtr_stop;
    string valid_text;
    string take_text;
    string line;

    group = plan_group[number];
    offset_ps = plan_offset_ps[number];
    width_ps = plan_width_ps[number];
    phase = plan_phase[number];
    hold = plan_hold[number];
    flags = 0;

    // fall edge E with the divided clocks at the planned phase on E + 1
    if (group == "burst") begin
      int waited;
      waited = 0;
      while (coef_valid !== 1'b1 && waited < BURST_LIMIT) begin
        @(posedge clk_smp);
        waited++;
      end
      if (coef_valid !== 1'b1) flags |= BURST;
      fall_edge = smp_count + 16;
    end else begin
      fall_edge = smp_count + SETTLE_EDGES + 2;
    end
    while ((fall_edge + 1 - zero_edge) % 4 != phase) fall_edge++;
    first_edge = fall_edge - SETTLE_EDGES;

    // events from the window start only
    wait_edge(first_edge - 1);
    event_clock.delete();
    event_index.delete();
    event_value.delete();
    event_time.delete();
    event_fault.delete();
    event_text.delete();

    wait_edge(fall_edge);
    #(offset_ps * 0.001);
    rst_n = 1'b0;
    fall_time = $realtime;
    valid_at_fall = coef_valid === 1'b1 ? 1 : coef_valid === 1'b0 ? 0 : 2;
    if (width_ps > 0) begin
      #(width_ps * 0.001);
    end else begin
      wait_edge(fall_edge + hold);
      #(release_offset_ns);
    end
    rst_n = 1'b1;
    rise_time = $realtime;
    rise_edge = smp_count;
    rise_offset = rise_time - edge_time(rise_edge);

    // C, the clk_smp edge that takes the fall, and edge 0, the fifth edge after the rise
    takes.push_back(fall_edge + 1);
    if (offset_ps == 0 || offset_ps * 0.001 < take_window_ns) takes.push_back(fall_edge);
    zeros.push_back(rise_edge + 5);
    if (rise_offset == 0.0 || rise_offset < take_window_ns) zeros.push_back(rise_edge + 4);

    last_edge = rise_edge + 5 + RESTART_EDGES;
    wait_edge(last_edge + 2);
    collect();

    // first C and edge 0 that explain every clock edge, else the nominal pair
    take = takes[0];
    zero = zeros[0];
    clock_flags = judge_clocks(take, zero);
    fits = 0;
    later_take = -1;
    foreach (takes[t]) begin
      foreach (zeros[z]) begin
        if (judge_clocks(takes[t], zeros[z]) == 0) begin
          if (fits == 0) begin
            take = takes[t];
            zero = zeros[z];
            clock_flags = 0;
          end
          if (takes[t] != later_take) fits++;
          if (takes[t] > later_take) later_take = takes[t];
        end
      end
    end
    if (later_take < 0) later_take = take;
    flags |= clock_flags;
    if (case_faults > 0) flags |= RUNT;

    // both dividers stop on one edge
    half_stop = stop_rise(1);
    qtr_stop = stop_rise(2);
    if (half_stop < 0 || qtr_stop < 0 || half_stop + 1 < qtr_stop || qtr_stop + 3 < half_stop) flags |= SAME;

    // coef_valid low from C + 2, or from the latest C that explains the clocks
    if (valid_allowance_ns < 0.0) valid_allowance_ns = annotated ? rise_lag[0] + 2.0 * PERIOD_NS - 0.9 : 0.0;
    deadline = edge_time(later_take + 2) + valid_allowance_ns;
    valid_flags = 0;
    if (valid_at(deadline) != 0) valid_flags = VALID;
    valid_low_time = -1.0;
    for (int i = 0; i < valid_time.size(); i++) begin
      if (valid_time[i] > deadline && valid_time[i] <= edge_time(last_edge) && valid_value[i] != 0) valid_flags = VALID;
      if (valid_time[i] >= fall_time && valid_time[i] <= edge_time(last_edge) && valid_value[i] == 0 &&
          valid_low_time < 0.0) valid_low_time = valid_time[i];
    end
    flags |= valid_flags;
    if (group == "burst" && valid_at_fall != 1) flags |= BURST;
    if (valid_at_fall == 0 && valid_low_time < 0.0) begin
      valid_text = "coef_valid low throughout";
    end else if (valid_low_time >= 0.0) begin
      int index;
      index = fall_edge;
      while (index < last_edge && edge_time(index + 1) <= valid_low_time) index++;
      valid_text = $sformatf("coef_valid %s at the fall, low from %s +%0.3f ns (due %s)", level_name(valid_at_fall),
                             relative(index, take),
                             valid_low_time - edge_time(index), relative(later_take + 2, take));
    end else begin
      valid_text = "coef_valid never low after the fall";
    end

    // measured edges
    take_text = fits > 1 ? ", E fits too" : "";
    line = $sformatf("%s fall %0.3f ns after E, ", group, offset_ps * 0.001);
    if (width_ps > 0) line = {line, $sformatf("%0d ps pulse", width_ps)};
    else line = {line, $sformatf("rise %0.3f ns after E+%0d", release_offset_ns, hold)};
    line = {line, $sformatf(": C = E+%0d%s, C-B %0d", take - fall_edge, take_text, (take - zero_edge) % 4)};
    for (int id = 0; id < 3; id++) begin
      int rise;
      rise = stop_rise(id);
      line = {line, $sformatf(", %s %s..%s", clock_name[id], relative(rise, take),
                              relative(rise < 0 ? -1 : fall_after(id, rise), take))};
    end
    line = {line, $sformatf(", both low from %s (table %s)",
                            relative(fall_after(1, half_stop) > fall_after(2, qtr_stop) ?
                                     fall_after(1, half_stop) : fall_after(2, qtr_stop), take),
                            relative(take + table_low[(take - zero_edge) % 4], take))};
    line = {line, ", ", valid_text};
    line = {line, $sformatf(", rise %0.3f ns after %s, edge 0 on %s %s %s (due %s)", rise_offset,
                            relative(rise_edge, take), relative(rise_after(0, take), take),
                            relative(rise_after(1, take), take), relative(rise_after(2, take), take),
                            relative(zero, take))};
    if (restart_rise() > last_edge) begin
      if (half_stop >= last_edge - clock_step[1]) line = {line, ", the clocks never stopped"};
      else line = {line, ", the clocks never restarted"};
    end
    if (flags & RUNT) line = {line, ", ", fault_text};

    if (flags == 0) begin
      passed++;
      $display("RESET PASS case %0d %s", number, line);
    end else begin
      failed++;
      $display("RESET FAIL case %0d [%s] %s", number, failures(flags), line);
    end
    $fflush;
    if (rise_after(2, take) >= 0) zero_edge = rise_after(2, take);
    else zero_edge = zero;
  endtask

  // power-on release
  task automatic power_on();
    int flags;
    int release_edge;
    string line;

    wait_edge(20);
    presetn = 1'b1;
    logging = 1'b1;
    #(release_offset_ns);
    rst_n = 1'b1;
    release_edge = smp_count;
    zero_edge = release_edge + 5;
    first_edge = release_edge;
    last_edge = zero_edge + RESTART_EDGES;
    wait_edge(last_edge + 2);
    collect();

    flags = 0;
    for (int id = 0; id < 3; id++) begin
      if (rise_after(id, release_edge) != zero_edge) flags |= EDGE0;
      for (int e = first_edge; e <= last_edge; e++) begin
        if (observed(id, 1'b1, e) != int'(scheduled_rise(id, e, -1, zero_edge)) ||
            observed(id, 1'b0, e) != int'(scheduled_rise(id, e - clock_width[id], -1, zero_edge))) flags |= RESTART;
      end
    end
    if (rise_after(1, release_edge) != rise_after(2, release_edge)) flags |= TOGETHER;
    if (case_faults > 0) flags |= RUNT;
    if (coef_valid !== 1'b0) flags |= VALID;

    line = $sformatf("case power-on: edge 0 on release+%0d %0d %0d (due release+5), lag behind clk_smp %0.3f %0.3f %0.3f ns (clk_half_out, clk_half, clk_qtr)",
                     rise_after(0, release_edge) - release_edge, rise_after(1, release_edge) - release_edge,
                     rise_after(2, release_edge) - release_edge, rise_lag[0], rise_lag[1], rise_lag[2]);
    if (flags == 0) begin
      passed++;
      $display("RESET PASS %s", line);
    end else begin
      failed++;
      $display("RESET FAIL [%s] %s", failures(flags), line);
    end
    if (case_faults > 0) $display("RESET power-on: %s", fault_text);
    $fflush;
    if (rise_after(2, release_edge) >= 0) zero_edge = rise_after(2, release_edge);
  endtask

  initial begin
    int bursts_started;
    bit taken;

    void'($value$plusargs("groups=%s", groups));
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
    void'($value$plusargs("bursts=%d", burst_cases));
    void'($value$plusargs("release_offset_ns=%f", release_offset_ns));
    void'($value$plusargs("valid_allowance_ns=%f", valid_allowance_ns));
    if (sweep_step_ps < 1 || sweep_step_ps > 50) begin
      $display("RESET FAIL sweep step %0d ps is outside 1 to 50 ps", sweep_step_ps);
      $display("RESET RESULT FAIL");
      $finish;
    end
    make_plan();
    $display("RESET PLAN %0d cases (%s), fall taken within %0.3f ns after an edge, release %0.3f ns after an edge",
             plan_group.size() + 1, groups, take_window_ns, release_offset_ns);
    $fflush;

    power_on();

    bursts_started = 0;
    for (int number = 0; number < plan_group.size(); number++) begin
      if (plan_group[number] == "burst" && bursts_started == 0) begin
        write_register(CTRL, RUN, taken);
        if (!taken) $display("RESET write of RUN to CTRL not taken");
        bursts_started = 1;
      end
      run_case(number);
    end

    $display("RESET SUMMARY %0d cases: %0d passed, %0d failed", plan_group.size() + 1, passed, failed);
    if (failed == 0 && passed == plan_group.size() + 1) $display("RESET RESULT PASS");
    else $display("RESET RESULT FAIL");
    $finish;
  end

endmodule
