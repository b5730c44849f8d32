// Clocks and resets of the top.
// A two-bit counter on clk_smp sets the phase, and two divider registers
// loaded from it drive clk_half and clk_qtr. Both rise on the first clk_smp
// edge after the reset synchronizer releases, so the divided clocks start
// together, and shift mode puts tclk on every tree. The divided domains stay
// in reset for several of their own edges after the divider starts, because
// their registers saw no edge while rst_n was low.
module elorn_clocks
  import elorn_pkg::*;
(
  input  logic             clk_smp,
  input  logic             pclk,
  input  logic             tclk,
  input  logic             scan_mode,
  input  logic             rst_n,
  input  logic             presetn,

  output logic             clk_smp_tree,
  output logic             clk_half,
  output logic             clk_qtr,
  output logic             pclk_tree,

  output logic             rst_smp_n,
  output logic             rst_half_n,
  output logic             rst_qtr_n,
  output logic             rst_pclk_n,

  output logic [LANES-1:0] lane_rst_smp_n,
  output logic [LANES-1:0] lane_group_start,

  output logic             half_mid,
  output logic             port_open,
  output logic             func_alive
);

  // group_start travels with the first sample of a group, timed so that the
  // lane's hand-off load falls two clk_smp cycles before a clk_qtr edge
  localparam logic [1:0] GROUP_PHASE = 2'((1 - LANE_HANDOFF_DEPTH) & 3);

  // clk_smp edges after the divider starts at which the slow domains leave
  // reset and the APB side may see the functional side again. func_alive is
  // held low this long so that a plain synchronizer on pclk catches even a
  // short rst_n pulse.
  localparam logic [5:0] SLOW_RELEASE = 6'd9;
  localparam logic [5:0] ALIVE_RELEASE = 6'd63;

  logic       smp_sync_n;
  logic       pclk_sync_n;
  logic [1:0] phase;
  logic       half_divided;
  logic       qtr_divided;
  logic [5:0] start_count;
  logic       slow_n;
  logic       test_clear_n;

  assign test_clear_n = !scan_mode;

  // shift-mode clock muxes
  elorn_clock_mux u_mux_smp (
    .clk_func(clk_smp),
    .clk_test(tclk),
    .select_test(scan_mode),
    .clk_out(clk_smp_tree)
  );

  elorn_clock_mux u_mux_half (
    .clk_func(half_divided),
    .clk_test(tclk),
    .select_test(scan_mode),
    .clk_out(clk_half)
  );

  elorn_clock_mux u_mux_qtr (
    .clk_func(qtr_divided),
    .clk_test(tclk),
    .select_test(scan_mode),
    .clk_out(clk_qtr)
  );

  elorn_clock_mux u_mux_pclk (
    .clk_func(pclk),
    .clk_test(tclk),
    .select_test(scan_mode),
    .clk_out(pclk_tree)
  );

  // reset synchronizers, held by scan_mode so that leaving shift restarts
  elorn_reset_sync u_sync_rst (
    .clk(clk_smp_tree),
    .arst_n(rst_n & ~scan_mode),
    .rst_n(smp_sync_n)
  );

  elorn_reset_sync u_sync_preset (
    .clk(pclk_tree),
    .arst_n(presetn & ~scan_mode),
    .rst_n(pclk_sync_n)
  );

  // phase counter
  (* keep *)
  always_ff @(posedge clk_smp_tree) begin
    if (!smp_sync_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // divider registers
  // These drive their clock muxes and nothing else, since the divided clocks
  // are defined on their outputs. keep stops synthesis from merging
  // half_divided with phase[0] and handing the clock to the logic. scan_mode
  // clears them, so they stay off the chains and hold 0 when the muxes switch
  // back at the fall of scan_mode, which would otherwise give the divided
  // clocks a stray rising edge after a shift that left a 1 in them.
  (* keep *)
  always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
    if (!test_clear_n) begin
      half_divided <= 1'b0;
      qtr_divided <= 1'b0;
    end else if (!smp_sync_n) begin
      half_divided <= 1'b0;
      qtr_divided <= 1'b0;
    end else begin
      half_divided <= ~phase[0];
      qtr_divided <= ~phase[1];
    end
  end

  // clk_smp domain controls
  // rst_smp_n is kept so that it does not merge into a lane's reset copy.
  (* keep *)
  always_ff @(posedge clk_smp_tree) begin
    if (!smp_sync_n) begin
      rst_smp_n <= 1'b0;
      start_count <= 6'd0;
      slow_n <= 1'b0;
      func_alive <= 1'b0;
    end else begin
      rst_smp_n <= 1'b1;
      if (start_count != ALIVE_RELEASE) begin
        start_count <= start_count + 6'd1;
      end
      if (start_count == SLOW_RELEASE) begin
        slow_n <= 1'b1;
      end
      if (start_count == ALIVE_RELEASE) begin
        func_alive <= 1'b1;
      end
    end
  end

  // coefficient port enable
  // Cleared by scan_mode like the dividers, so that coef_valid is low from
  // the rise of scan_mode until the port opens again after the restart.
  always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
    if (!test_clear_n) begin
      port_open <= 1'b0;
    end else if (!smp_sync_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= slow_n;
    end
  end

  // lane reset and group_start, one register per lane
  // Each copy is placed beside its lane's pins. Synthesis merges equal
  // registers, loses keep on a variable and merges equal bits of one register
  // even with keep, so every copy gets its own always block carrying keep.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk_smp_tree) begin
      if (!smp_sync_n) begin
        lane_rst_smp_n[lane] <= 1'b0;
        lane_group_start[lane] <= 1'b0;
      end else begin
        lane_rst_smp_n[lane] <= 1'b1;
        lane_group_start[lane] <= (phase == GROUP_PHASE);
      end
    end
  end

  // divided domain resets
  always_ff @(posedge clk_half) begin
    rst_half_n <= slow_n;
  end

  always_ff @(posedge clk_qtr) begin
    rst_qtr_n <= slow_n;
  end

  // read-out phase flag
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      half_mid <= 1'b0;
    end else begin
      half_mid <= ~half_mid;
    end
  end

  // APB domain reset
  always_ff @(posedge pclk_tree) begin
    rst_pclk_n <= pclk_sync_n;
  end

  // half_mid is high exactly on the clk_half edges between clk_qtr edges.
  // slow_n disables the checks across a restart, when the divided domains
  // still see their reset values from before rst_n fell.
  half_mid_phase: assert property (@(posedge clk_qtr) disable iff (!slow_n || scan_mode) !half_mid);
  half_mid_alternates: assert property (@(posedge clk_half) disable iff (!slow_n || scan_mode)
    !($past(rst_half_n) && rst_half_n) || (half_mid != $past(half_mid)));

  // port_open rises only with the clk_half register, which the coefficient
  // port's two-cycle multicycle to clk_half_out relies on
  port_open_phase: assert property (@(posedge clk_smp_tree) disable iff (!smp_sync_n || scan_mode)
    !$rose(port_open) || (half_divided && !$past(half_divided)));

  // the divided clocks rise together on every fourth clk_smp edge
  divided_edges_together: assert property (@(posedge clk_smp_tree) disable iff (!smp_sync_n || scan_mode)
    !$past(smp_sync_n && (phase == 2'd0)) || (half_divided && qtr_divided));

endmodule
