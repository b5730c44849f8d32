diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 18:24:03.123727342 +0000
+++ b/design.json	2026-12-24 18:45:30.377347033 +0000
@@ -88,7 +88,8 @@
       "+test=review +seed=8",
       "+test=lanes +seed=9",
       "+test=special +seed=10",
-      "+test=limits +seed=11"
+      "+test=limits +seed=11",
+      "+test=reset_write +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/elorn_apb.sv b/rtl/elorn_apb.sv
--- a/rtl/elorn_apb.sv	2026-12-24 18:24:03.120923975 +0000
+++ b/rtl/elorn_apb.sv	2026-12-25 07:20:13.220571684 +0000
@@ -20,6 +20,7 @@
 
   input  logic         func_alive,
   output logic         apb_alive,
+  output logic         ready_seen,
 
   output logic         cfg_toggle,
   output logic [125:0] cfg_word,
@@ -119,6 +120,8 @@
     .q(func_alive_sync)
   );
 
+  assign ready_seen = func_alive_sync;
+
   elorn_sync2 u_sync_cfg_ack (
     .clk(pclk),
     .d(cfg_ack),
diff -ruN a/rtl/elorn_apb_bridge.sv b/rtl/elorn_apb_bridge.sv
--- a/rtl/elorn_apb_bridge.sv	2026-12-24 18:24:03.121177942 +0000
+++ b/rtl/elorn_apb_bridge.sv	2026-12-25 07:20:04.699010190 +0000
@@ -1,13 +1,18 @@
 // Functional side of the APB handshakes.
-// Toggles from pclk are taken only while both sides are out of reset. During
-// either reset the last seen toggle follows the synchronizer, so the edge a
-// reset leaves behind is never read as a transfer.
+// Toggles from pclk are taken only while both sides are out of reset, and
+// during either reset the last seen toggle follows the synchronizer, so the
+// edge a reset leaves behind is never read as a transfer. The answers sent
+// back to pclk change only with a transfer or inside handshake_clear while
+// READY is low on the APB side, because the APB side takes them for 2 to 3
+// pclk cycles after a functional reset begins.
 module elorn_apb_bridge (
   input  logic         clk_half,
   input  logic         rst_half_n,
 
   input  logic         apb_alive,
   input  logic         func_alive,
+  input  logic         handshake_clear,
+  input  logic         ready_seen,
 
   input  logic         cfg_toggle,
   input  logic [125:0] cfg_word,
@@ -39,6 +44,9 @@
   logic cfg_toggle_sync;
   logic win_toggle_sync;
   logic snap_ack_sync;
+  logic ready_seen_sync;
+  logic answer_clear;
+  logic cfg_seen;
   logic win_seen;
   logic snap_busy;
   logic taking;
@@ -67,12 +75,20 @@
     .q(snap_ack_sync)
   );
 
+  elorn_sync2 u_sync_ready (
+    .clk(clk_half),
+    .d(ready_seen),
+    .q(ready_seen_sync)
+  );
+
+  assign answer_clear = handshake_clear && !ready_seen_sync;
+
   assign taking = rst_half_n && apb_alive_sync;
 
   // configuration copy
   always_ff @(posedge clk_half) begin
     if (!rst_half_n) begin
-      cfg_ack <= cfg_toggle_sync;
+      cfg_seen <= cfg_toggle_sync;
       cfg_run <= 1'b0;
       cfg_enable <= 1'b0;
       cfg_block_len <= 20'd4096;
@@ -81,10 +97,22 @@
       cfg_leak <= 32'd0;
       cfg_coef_latency <= 8'd4;
     end else if (!apb_alive_sync) begin
+      cfg_seen <= cfg_toggle_sync;
+    end else if (cfg_toggle_sync != cfg_seen) begin
+      cfg_seen <= cfg_toggle_sync;
+      {cfg_run, cfg_enable, cfg_block_len, cfg_forget_inv, cfg_p_init, cfg_leak, cfg_coef_latency} <= cfg_word;
+    end
+  end
+
+  // configuration acknowledge
+  // A word dropped by the functional reset is never acknowledged. The APB
+  // side then gives up when READY falls and sends the whole configuration
+  // again when it rises.
+  always_ff @(posedge clk_half) begin
+    if (answer_clear || !apb_alive_sync) begin
       cfg_ack <= cfg_toggle_sync;
-    end else if (cfg_toggle_sync != cfg_ack) begin
+    end else if (rst_half_n && (cfg_toggle_sync != cfg_seen)) begin
       cfg_ack <= cfg_toggle_sync;
-      {cfg_run, cfg_enable, cfg_block_len, cfg_forget_inv, cfg_p_init, cfg_leak, cfg_coef_latency} <= cfg_word;
     end
   end
 
@@ -96,11 +124,11 @@
   end
 
   always_ff @(posedge clk_half) begin
-    if (!rst_half_n) begin
+    if (answer_clear) begin
       win_response <= 1'b0;
       win_response_error <= 1'b0;
       win_response_rdata <= 64'd0;
-    end else if (win_done) begin
+    end else if (rst_half_n && win_done) begin
       win_response <= ~win_response;
       win_response_error <= win_error;
       win_response_rdata <= win_rdata;
@@ -108,13 +136,15 @@
   end
 
   // status and counter snapshots
-  // The first snapshot waits for func_alive. Until then the pclk side may not
-  // yet have seen snap_toggle's reset value, so its acknowledge means nothing.
+  // The first snapshot after a reset waits for func_alive, so that the APB
+  // side has followed the cleared toggle before it acknowledges again.
   always_ff @(posedge clk_half) begin
-    if (!rst_half_n || !func_alive) begin
+    if (answer_clear) begin
       snap_toggle <= 1'b0;
       snap_word <= '0;
       snap_busy <= 1'b0;
+    end else if (!rst_half_n || !func_alive) begin
+      snap_busy <= 1'b0;
     end else if (!snap_busy) begin
       snap_toggle <= ~snap_toggle;
       snap_word <= snap_source;
diff -ruN a/rtl/elorn_cal.sv b/rtl/elorn_cal.sv
--- a/rtl/elorn_cal.sv	2026-12-24 18:24:03.121411299 +0000
+++ b/rtl/elorn_cal.sv	2026-12-25 07:20:18.073008605 +0000
@@ -40,10 +40,12 @@
   logic rst_smp_n;
   logic rst_half_n;
   logic rst_qtr_n;
+  logic lane_rst_qtr_n;
   logic rst_pclk_n;
   logic half_mid;
   logic port_open;
   logic func_alive;
+  logic handshake_clear;
 
   logic [LANES-1:0]                lane_rst_smp_n;
   logic [LANES-1:0]                lane_group_start;
@@ -95,6 +97,7 @@
   logic [63:0] win_response_rdata;
 
   logic         apb_alive;
+  logic         ready_seen;
   logic         cfg_toggle;
   logic [125:0] cfg_word;
   logic         cfg_ack;
@@ -128,12 +131,14 @@
     .rst_smp_n(rst_smp_n),
     .rst_half_n(rst_half_n),
     .rst_qtr_n(rst_qtr_n),
+    .lane_rst_qtr_n(lane_rst_qtr_n),
     .rst_pclk_n(rst_pclk_n),
     .lane_rst_smp_n(lane_rst_smp_n),
     .lane_group_start(lane_group_start),
     .half_mid(half_mid),
     .port_open(port_open),
-    .func_alive(func_alive)
+    .func_alive(func_alive),
+    .handshake_clear(handshake_clear)
   );
 
   elorn_taps u_taps (
@@ -166,7 +171,7 @@
       .sample_next(sample_next[lane]),
       .wrap_prev(WRAP_PREV),
       .wrap_next(WRAP_NEXT),
-      .rst_qtr_n(rst_qtr_n),
+      .rst_qtr_n(lane_rst_qtr_n),
       .bank_swap(bank_swap),
       .bank_sel(bank_sel),
       .bank_data(bank_data[BANK_W*lane +: BANK_W]),
@@ -264,6 +269,7 @@
     .pslverr(pslverr),
     .func_alive(func_alive),
     .apb_alive(apb_alive),
+    .ready_seen(ready_seen),
     .cfg_toggle(cfg_toggle),
     .cfg_word(cfg_word),
     .cfg_ack(cfg_ack),
@@ -285,6 +291,8 @@
     .rst_half_n(rst_half_n),
     .apb_alive(apb_alive),
     .func_alive(func_alive),
+    .handshake_clear(handshake_clear),
+    .ready_seen(ready_seen),
     .cfg_toggle(cfg_toggle),
     .cfg_word(cfg_word),
     .cfg_ack(cfg_ack),
diff -ruN a/rtl/elorn_clocks.sv b/rtl/elorn_clocks.sv
--- a/rtl/elorn_clocks.sv	2026-12-24 18:24:03.121730888 +0000
+++ b/rtl/elorn_clocks.sv	2026-12-25 07:19:55.588617238 +0000
@@ -1,10 +1,13 @@
 // Clocks and resets of the top.
 // A two-bit counter on clk_smp sets the phase, and two divider registers
-// loaded from it drive clk_half and clk_qtr. Both rise on the first clk_smp
-// edge after the reset synchronizer releases, so the divided clocks start
-// together, and shift mode puts tclk on every tree. The divided domains stay
-// in reset for several of their own edges after the divider starts, because
-// their registers saw no edge while rst_n was low.
+// loaded from it drive clk_half and clk_qtr. The reset synchronizer's output
+// falls asynchronously, so two more registers retime it onto clk_smp, and only
+// the second reaches the counter, the dividers and the clk_smp control
+// registers. At a reset the dividers finish a high clk_qtr pulse and then hold
+// both clocks low, and they restart with both rising on one edge. Shift mode
+// puts tclk on every tree. The divided domains see no edge while the clocks
+// are stopped, so their resets are held low through the stop by a clk_smp
+// register and act on the first edge of the restart.
 module elorn_clocks
   import elorn_pkg::*;
 (
@@ -23,6 +26,7 @@
   output logic             rst_smp_n,
   output logic             rst_half_n,
   output logic             rst_qtr_n,
+  output logic             lane_rst_qtr_n,
   output logic             rst_pclk_n,
 
   output logic [LANES-1:0] lane_rst_smp_n,
@@ -30,7 +34,8 @@
 
   output logic             half_mid,
   output logic             port_open,
-  output logic             func_alive
+  output logic             func_alive,
+  output logic             handshake_clear
 );
 
   // group_start travels with the first sample of a group, timed so that the
@@ -44,13 +49,28 @@
   localparam logic [5:0] SLOW_RELEASE = 6'd9;
   localparam logic [5:0] ALIVE_RELEASE = 6'd63;
 
+  // Window in which the functional side may clear its answers to the APB
+  // side. It opens 40 clk_smp cycles into the restart, when a READY rise
+  // that was still in pclk's synchronizer at the reset has long fallen again,
+  // and it shuts 15 cycles before func_alive rises, so that a cleared toggle
+  // reaches pclk ahead of READY.
+  localparam logic [5:0] CLEAR_OPEN = 6'd40;
+  localparam logic [5:0] CLEAR_SHUT = 6'd48;
+
   logic       smp_sync_n;
+  logic       retime_first_n;
+  logic       smp_run_n;
+  logic       smp_run_prev_n;
+  logic       divider_tail;
+  logic       divider_stop;
   logic       pclk_sync_n;
   logic [1:0] phase;
   logic       half_divided;
   logic       qtr_divided;
   logic [5:0] start_count;
   logic       slow_n;
+  logic       half_reset_n;
+  logic       divided_open;
   logic       test_clear_n;
 
   assign test_clear_n = !scan_mode;
@@ -97,10 +117,43 @@
     .rst_n(pclk_sync_n)
   );
 
+  // reset retiming
+  // The synchronizer's output falls as soon as rst_n does, so these two
+  // registers take it onto clk_smp before anything else in the domain sees
+  // it. The first may go metastable at that edge and has a whole cycle to
+  // settle, since only the second reads it. scan_mode clears both, like the
+  // dividers, which keeps them off the chains and holds the restart until the
+  // synchronizer releases.
+  always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
+    if (!test_clear_n) begin
+      retime_first_n <= 1'b0;
+      smp_run_n <= 1'b0;
+    end else begin
+      retime_first_n <= smp_sync_n;
+      smp_run_n <= retime_first_n;
+    end
+  end
+
+  // divider stop
+  // smp_run_n is low for at least two edges for any rst_n pulse. When it
+  // first goes low just after both clocks rose, the counter runs once more,
+  // so clk_qtr finishes its high pulse and the stop comes on the next edge
+  // with every last pulse at full width.
+  always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
+    if (!test_clear_n) begin
+      smp_run_prev_n <= 1'b0;
+    end else begin
+      smp_run_prev_n <= smp_run_n;
+    end
+  end
+
+  assign divider_tail = smp_run_prev_n && (phase == 2'd1);
+  assign divider_stop = !smp_run_n && !divider_tail;
+
   // phase counter
   (* keep *)
   always_ff @(posedge clk_smp_tree) begin
-    if (!smp_sync_n) begin
+    if (divider_stop) begin
       phase <= 2'd0;
     end else begin
       phase <= phase + 2'd1;
@@ -119,7 +172,7 @@
     if (!test_clear_n) begin
       half_divided <= 1'b0;
       qtr_divided <= 1'b0;
-    end else if (!smp_sync_n) begin
+    end else if (divider_stop) begin
       half_divided <= 1'b0;
       qtr_divided <= 1'b0;
     end else begin
@@ -132,12 +185,14 @@
   // rst_smp_n is kept so that it does not merge into a lane's reset copy.
   (* keep *)
   always_ff @(posedge clk_smp_tree) begin
-    if (!smp_sync_n) begin
+    if (!smp_run_n) begin
       rst_smp_n <= 1'b0;
       start_count <= 6'd0;
       slow_n <= 1'b0;
       func_alive <= 1'b0;
+      handshake_clear <= 1'b0;
     end else begin
+      handshake_clear <= (start_count >= CLEAR_OPEN) && (start_count < CLEAR_SHUT);
       rst_smp_n <= 1'b1;
       if (start_count != ALIVE_RELEASE) begin
         start_count <= start_count + 6'd1;
@@ -154,16 +209,33 @@
   // coefficient port enable
   // Cleared by scan_mode like the dividers, so that coef_valid is low from
   // the rise of scan_mode until the port opens again after the restart.
+  (* keep *)
   always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
     if (!test_clear_n) begin
       port_open <= 1'b0;
-    end else if (!smp_sync_n) begin
+    end else if (!smp_run_n) begin
       port_open <= 1'b0;
     end else begin
       port_open <= slow_n;
     end
   end
 
+  // divided domain enable
+  // The same register as port_open, kept apart because port_open sits at the
+  // coefficient pins and this one gates every divided reset. Like port_open it
+  // changes only on a clk_half edge or during the stop, so its paths into
+  // clk_half and clk_qtr have two clk_smp cycles.
+  (* keep *)
+  always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
+    if (!test_clear_n) begin
+      divided_open <= 1'b0;
+    end else if (!smp_run_n) begin
+      divided_open <= 1'b0;
+    end else begin
+      divided_open <= slow_n;
+    end
+  end
+
   // lane reset and group_start, one register per lane
   // Each copy is placed beside its lane's pins. Synthesis merges equal
   // registers, loses keep on a variable and merges equal bits of one register
@@ -171,7 +243,7 @@
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     (* keep *)
     always_ff @(posedge clk_smp_tree) begin
-      if (!smp_sync_n) begin
+      if (!smp_run_n) begin
         lane_rst_smp_n[lane] <= 1'b0;
         lane_group_start[lane] <= 1'b0;
       end else begin
@@ -182,14 +254,22 @@
   end
 
   // divided domain resets
+  // The divided clocks stop before slow_n falls, so the registers below see
+  // no edge during the stop. divided_open holds the resets low until they do,
+  // to avoid a divided register acting on the first edge of the restart from
+  // its state before the reset. The lanes take the registered copy, since
+  // their own state is rebuilt at the next clk_qtr edge.
   always_ff @(posedge clk_half) begin
-    rst_half_n <= slow_n;
+    half_reset_n <= slow_n;
   end
 
   always_ff @(posedge clk_qtr) begin
-    rst_qtr_n <= slow_n;
+    lane_rst_qtr_n <= slow_n;
   end
 
+  assign rst_half_n = half_reset_n && divided_open;
+  assign rst_qtr_n = lane_rst_qtr_n && divided_open;
+
   // read-out phase flag
   always_ff @(posedge clk_half) begin
     if (!rst_half_n) begin
@@ -213,11 +293,23 @@
 
   // port_open rises only with the clk_half register, which the coefficient
   // port's two-cycle multicycle to clk_half_out relies on
-  port_open_phase: assert property (@(posedge clk_smp_tree) disable iff (!smp_sync_n || scan_mode)
+  port_open_phase: assert property (@(posedge clk_smp_tree) disable iff (!smp_run_n || scan_mode)
     !$rose(port_open) || (half_divided && !$past(half_divided)));
 
+  // divided_open rises only with the clk_half register and falls only once
+  // the divided clocks have stopped, which its two-cycle multicycles into
+  // clk_half and clk_qtr rely on
+  divided_open_phase: assert property (@(posedge clk_smp_tree) disable iff (!smp_run_n || scan_mode)
+    !$rose(divided_open) || (half_divided && !$past(half_divided)));
+  divided_open_stop: assert property (@(posedge clk_smp_tree) disable iff (scan_mode)
+    !$fell(divided_open) || !half_divided);
+
   // the divided clocks rise together on every fourth clk_smp edge
-  divided_edges_together: assert property (@(posedge clk_smp_tree) disable iff (!smp_sync_n || scan_mode)
-    !$past(smp_sync_n && (phase == 2'd0)) || (half_divided && qtr_divided));
+  divided_edges_together: assert property (@(posedge clk_smp_tree) disable iff (!smp_run_n || scan_mode)
+    !$past(!divider_stop && (phase == 2'd0)) || (half_divided && qtr_divided));
+
+  // a stop never cuts a clk_qtr pulse that began on the edge before
+  divider_stop_full_width: assert property (@(posedge clk_smp_tree) disable iff (scan_mode)
+    !(divider_stop && qtr_divided && !$past(qtr_divided)));
 
 endmodule
diff -ruN a/rtl/elorn_coef_port.sv b/rtl/elorn_coef_port.sv
--- a/rtl/elorn_coef_port.sv	2026-12-24 18:24:03.121780481 +0000
+++ b/rtl/elorn_coef_port.sv	2026-12-24 18:24:03.131865502 +0000
@@ -39,6 +39,8 @@
   assign use_skid = burst_start ? !half_mid : delay;
 
   // skid stage and output registers
+  // coef_last is a register of its own beside block control, loaded with the
+  // output registers, so those drive their pins and nothing else.
   always_ff @(posedge clk_half) begin
     if (!rst_half_n) begin
       skid_valid <= 1'b0;
@@ -48,6 +50,7 @@
       valid_q <= 1'b0;
       addr_q <= 6'd0;
       data_q <= 64'd0;
+      coef_last <= 1'b0;
     end else begin
       skid_valid <= coef_valid_int;
       skid_addr <= coef_addr_int;
@@ -59,10 +62,12 @@
         valid_q <= skid_valid;
         addr_q <= skid_addr;
         data_q <= skid_data;
+        coef_last <= skid_valid && (skid_addr == LAST_ADDR);
       end else begin
         valid_q <= coef_valid_int;
         addr_q <= coef_addr_int;
         data_q <= coef_data_int;
+        coef_last <= coef_valid_int && (coef_addr_int == LAST_ADDR);
       end
     end
   end
@@ -74,7 +79,6 @@
   assign coef_valid = valid_q & port_open;
   assign coef_addr = addr_q;
   assign coef_data = data_q;
-  assign coef_last = valid_q && (addr_q == LAST_ADDR);
 
   elorn_clock_buffer u_clock_out (
     .clk_in(clk_half),
@@ -90,5 +94,7 @@
     !(skid_valid && !coef_valid_int) || (skid_addr == LAST_ADDR));
   assert property (@(posedge clk_half) disable iff (!rst_half_n)
     !coef_last || half_mid);
+  assert property (@(posedge clk_half) disable iff (!rst_half_n)
+    coef_last == (valid_q && (addr_q == LAST_ADDR)));
 
 endmodule
diff -ruN a/rtl/elorn_solver.sv b/rtl/elorn_solver.sv
--- a/rtl/elorn_solver.sv	2026-12-24 18:24:03.122569010 +0000
+++ b/rtl/elorn_solver.sv	2026-12-24 18:24:34.502583817 +0000
@@ -305,10 +305,13 @@
 
   assign p_read_data = p_rdata[p_read_macro];
 
+  // Every memory enable below is also gated by rst_half_n. A memory samples
+  // its inputs on the first clk_half edge of a restart, when the registers that
+  // drive them still hold their state from before the reset.
   for (genvar macro = 0; macro < P_MACROS; macro++) begin : g_p
     elorn_sram_256x64 u_p (
       .clk        (clk_half),
-      .enable     (p_enable[macro]),
+      .enable     (p_enable[macro] && rst_half_n),
       .write      (p_write[macro]),
       .address    (p_address[macro]),
       .write_data (p_wdata[macro]),
@@ -348,7 +351,7 @@
 
   elorn_sram_256x64 u_gain (
     .clk        (clk_half),
-    .enable     (gain_enable),
+    .enable     (gain_enable && rst_half_n),
     .write      (gain_write),
     .address    (gain_address),
     .write_data (gain_wdata),
@@ -395,10 +398,10 @@
 
   elorn_regfile_64x64 u_work (
     .clk           (clk_half),
-    .read_enable   (work_read),
+    .read_enable   (work_read && rst_half_n),
     .read_address  (work_raddr),
     .read_data     (work_rdata),
-    .write_enable  (work_write),
+    .write_enable  (work_write && rst_half_n),
     .write_address (work_waddr),
     .write_data    (work_wdata),
     .write_mask    (work_wmask)
diff -ruN a/tb/elorn_cal_mode_tb.sv b/tb/elorn_cal_mode_tb.sv
--- a/tb/elorn_cal_mode_tb.sv	2026-12-24 18:24:03.123151472 +0000
+++ b/tb/elorn_cal_mode_tb.sv	2026-12-24 19:18:21.577736406 +0000
@@ -184,7 +184,7 @@
 
   // reset state seen at the ports
   // Held is set by rst_n low or scan_mode high. The restart begins when the later of the two ends, and edge 0 is
-  // the third clk_smp rising edge after it.
+  // the fifth clk_smp rising edge after it.
   bit monitoring = 1'b0;
   bit held = 1'b1;
   int hold_index = 0;
@@ -205,8 +205,10 @@
   realtime stray_time [3] = '{-1.0, -1.0, -1.0};
   int stray_edges = 0;
 
-  task automatic hold_clocks();
-    if (!held) hold_index = smp_count;
+  // A fall of rst_n is taken on the first clk_smp edge after it (C), and the divided clocks may still rise on C and
+  // C + 1.
+  task automatic hold_clocks(input int grace);
+    if (!held) hold_index = smp_count + grace;
     held = 1'b1;
     for (int id = 0; id < 3; id++) expect_zero[id] = 1'b0;
   endtask
@@ -214,7 +216,7 @@
   task automatic release_clocks(string cause);
     held = 1'b0;
     release_time = $realtime;
-    zero_index = smp_count + 3;
+    zero_index = smp_count + 5;
     for (int id = 0; id < 3; id++) begin
       expect_zero[id] = 1'b1;
       zero_seen[id] = -1;
@@ -223,8 +225,8 @@
              case_name, cause, $realtime, smp_count, zero_index);
   endtask
 
-  always @(negedge rst_n) if (monitoring && scan_mode === 1'b0) hold_clocks();
-  always @(posedge scan_mode) if (monitoring) hold_clocks();
+  always @(negedge rst_n) if (monitoring && scan_mode === 1'b0) hold_clocks(2);
+  always @(posedge scan_mode) if (monitoring) hold_clocks(0);
   always @(posedge rst_n) if (monitoring && scan_mode === 1'b0) release_clocks("rst_n rises");
   always @(negedge scan_mode) begin
     mode_fall_time = $realtime;
@@ -274,12 +276,12 @@
         end else if (held && index > hold_index) begin
           fault($sformatf("%s rose on clk_smp edge %0d while held in reset since edge %0d", clock_name[id], index,
                           hold_index));
-        end else if (expect_zero[id]) begin
+        end else if (expect_zero[id] && index > hold_index) begin
           expect_zero[id] = 1'b0;
           zero_seen[id] = index;
           if (reference_lag[id] < 0.0) reference_lag[id] = lag;
           if (index != zero_index)
-            fault($sformatf("%s edge 0 on clk_smp edge %0d, due on edge %0d (third after the release at %0.3f ns)",
+            fault($sformatf("%s edge 0 on clk_smp edge %0d, due on edge %0d (fifth after the release at %0.3f ns)",
                             clock_name[id], index, zero_index, release_time));
           last_index[id] = index;
         end else if (!held) begin
@@ -439,8 +441,8 @@
     force dut.u_clocks.rst_smp_n = other;
     force dut.u_clocks.lane_rst_smp_n = {4{other, one}};
     force dut.u_clocks.lane_group_start = {4{one, other}};
-    force dut.u_clocks.rst_half_n = one;
-    force dut.u_clocks.rst_qtr_n = other;
+    force dut.u_clocks.half_reset_n = one;
+    force dut.u_clocks.lane_rst_qtr_n = other;
     force dut.u_clocks.half_mid = one;
     force dut.u_coef_port.valid_q = other;
     force dut.u_coef_port.skid_valid = one;
@@ -455,8 +457,8 @@
     release dut.u_clocks.rst_smp_n;
     release dut.u_clocks.lane_rst_smp_n;
     release dut.u_clocks.lane_group_start;
-    release dut.u_clocks.rst_half_n;
-    release dut.u_clocks.rst_qtr_n;
+    release dut.u_clocks.half_reset_n;
+    release dut.u_clocks.lane_rst_qtr_n;
     release dut.u_clocks.half_mid;
     release dut.u_coef_port.valid_q;
     release dut.u_coef_port.skid_valid;
@@ -586,7 +588,7 @@
                   $sformatf("%s stopped after clk_smp edge %0d", clock_name[id], last_index[id]));
     end
     if (zero_seen[1] == zero_index && zero_seen[2] == zero_index)
-      $display("MODE %s: clk_half and clk_qtr rise together on clk_smp edge %0d, the third after the release",
+      $display("MODE %s: clk_half and clk_qtr rise together on clk_smp edge %0d, the fifth after the release",
                case_name, zero_index);
 
     // leaving shift mode reset the APB side and the functional side
diff -ruN a/tb/elorn_cal_reset_tb.sv b/tb/elorn_cal_reset_tb.sv
--- a/tb/elorn_cal_reset_tb.sv	2026-12-24 18:24:03.123238195 +0000
+++ b/tb/elorn_cal_reset_tb.sv	2026-12-25 01:22:51.434047418 +0000
@@ -12,6 +12,9 @@
   localparam int SETTLE_EDGES = 8;
   localparam int RESTART_EDGES = 12;
 
+  // shortest pulse that must be caught
+  localparam int PULSE_MIN_PS = 300;
+
   // A divided clock's edge belongs to the last clk_smp rising edge before it at the port. Its lag behind that edge
   // may differ from the lag at power-on by LAG_TOLERANCE_NS, and a pulse shorter than RUNT_NS counts as a runt.
   localparam real LAG_LIMIT_NS = 0.95;
@@ -34,16 +37,18 @@
   localparam int SAME = 256;
   localparam int VALID = 512;
   localparam int BURST = 1024;
-  localparam int CHECKS = 11;
+  localparam int QUIET = 2048;
+  localparam int CHECKS = 12;
   string check_name [CHECKS] = '{"stop", "last", "width", "low", "edge0", "together", "restart", "runt", "same",
-                                 "valid", "burst"};
+                                 "valid", "burst", "quiet"};
 
-  // last pulses by C - B, from the interface specification's table
-  int table_half_rise [4] = '{0, -1, 0, -1};
-  int table_half_fall [4] = '{1, 0, 1, 0};
-  int table_qtr_rise [4] = '{0, -1, -2, -3};
-  int table_qtr_fall [4] = '{2, 1, 0, -1};
-  int table_low [4] = '{2, 1, 1, 0};
+  // last pulses from the interface specification's table, indexed by (C - B) mod 4 for the last edge B on which both
+  // clocks rose, so index 3 is the row of B = C + 1
+  int table_half_rise [4] = '{0, 1, 0, 1};
+  int table_half_fall [4] = '{1, 2, 1, 2};
+  int table_qtr_rise [4] = '{0, -1, -2, 1};
+  int table_qtr_fall [4] = '{2, 1, 0, 3};
+  int table_low [4] = '{2, 2, 1, 3};
 
   // run settings
   string groups = "sweep,pulse,burst";
@@ -151,6 +156,27 @@
   // clk_smp edge of the last edge 0
   int zero_edge = 0;
 
+  // divided resets and memory enables
+  // On edge 0 every clk_half and clk_qtr register of the top must see its reset and no memory may be enabled. The
+  // netlists rename the macro instances, so this is judged on the RTL only.
+`ifdef GATE_LEVEL
+  bit quiet_judged = 1'b0;
+
+  function automatic bit divided_quiet();
+    return 1'b1;
+  endfunction
+`else
+  bit quiet_judged = 1'b1;
+  wire [7:0] memory_enables = {dut.u_solver.u_work.u_macro.wen_in, dut.u_solver.u_work.u_macro.ren_in,
+                               dut.u_solver.u_gain.u_macro.ce_in, dut.u_solver.g_p[4].u_p.u_macro.ce_in,
+                               dut.u_solver.g_p[3].u_p.u_macro.ce_in, dut.u_solver.g_p[2].u_p.u_macro.ce_in,
+                               dut.u_solver.g_p[1].u_p.u_macro.ce_in, dut.u_solver.g_p[0].u_p.u_macro.ce_in};
+
+  function automatic bit divided_quiet();
+    return memory_enables === 8'd0 && dut.u_clocks.rst_half_n === 1'b0 && dut.u_clocks.rst_qtr_n === 1'b0;
+  endfunction
+`endif
+
   // divided clock events
   // per clock: 0 clk_half_out, 1 clk_half, 2 clk_qtr
   string clock_name [3] = '{"clk_half_out", "clk_half", "clk_qtr"};
@@ -167,8 +193,19 @@
   int event_value [$];
   realtime event_time [$];
   bit event_fault [$];
+  bit event_quiet [$];
   string event_text [$];
 
+  task automatic clear_events();
+    event_clock.delete();
+    event_index.delete();
+    event_value.delete();
+    event_time.delete();
+    event_fault.delete();
+    event_quiet.delete();
+    event_text.delete();
+  endtask
+
   task automatic clock_change(input int id, input logic value);
     realtime now;
     realtime lag;
@@ -208,6 +245,7 @@
       event_value.push_back(value === 1'b1 ? 1 : value === 1'b0 ? 0 : 2);
       event_time.push_back(now);
       event_fault.push_back(bad);
+      event_quiet.push_back(divided_quiet());
       event_text.push_back(text);
     end
     last_value[id] = value;
@@ -307,8 +345,7 @@
   endfunction
 
   // Pulse rises never land on a clk_smp edge, where the restart edge would be a race. A burst case with a width is
-  // a pulse, and one without is held for its hold in edges. The 30 ps burst pulse comes late in the list, because the
-  // gate delays of a back-annotated run can swallow it, and the next burst case would then find no burst.
+  // a pulse, and one without is held for its hold in edges.
   int sweep_holds [4] = '{1, 2, 3, 6};
   int pulse_widths [4] = '{30, 100, 300, 700};
   int pulse_offsets [5] = '{10, 200, 450, 690, 950};
@@ -350,6 +387,7 @@
   // results
   int passed = 0;
   int failed = 0;
+  int ignored = 0;
 
   function automatic string relative(input int index, input int base);
     int step;
@@ -381,6 +419,7 @@
   int falls [3][WINDOW];
   realtime rise_at [3][WINDOW];
   realtime fall_at [3][WINDOW];
+  bit quiet_at [3][WINDOW];
   int case_faults;
   string fault_text;
 
@@ -406,6 +445,7 @@
       if (event_value[i] == 1) begin
         rises[id][slot]++;
         rise_at[id][slot] = event_time[i];
+        quiet_at[id][slot] = event_quiet[i];
       end else if (event_value[i] == 0) begin
         falls[id][slot]++;
         fall_at[id][slot] = event_time[i];
@@ -419,11 +459,28 @@
   endfunction
 
   function automatic bit scheduled_rise(input int id, input int index, input int take, input int zero);
-    if (index >= zero_edge && index <= take && (index - zero_edge) % clock_step[id] == 0) return 1'b1;
+    if (index >= zero_edge && index <= take + 1 && (index - zero_edge) % clock_step[id] == 0) return 1'b1;
     if (index >= zero && (index - zero) % clock_step[id] == 0) return 1'b1;
     return 1'b0;
   endfunction
 
+  function automatic bit regular_rise(input int id, input int index);
+    return index >= zero_edge && (index - zero_edge) % clock_step[id] == 0;
+  endfunction
+
+  // every edge of every clock as before the pulse, nothing else
+  function automatic bit regular_clocks();
+    bit regular;
+    regular = case_faults == 0;
+    for (int id = 0; id < 3; id++) begin
+      for (int e = first_edge; e <= last_edge; e++) begin
+        if (observed(id, 1'b1, e) != int'(regular_rise(id, e)) ||
+            observed(id, 1'b0, e) != int'(regular_rise(id, e - clock_width[id]))) regular = 1'b0;
+      end
+    end
+    return regular;
+  endfunction
+
   // The restart is the first clk_half rise after a gap, because clk_qtr can restart on its own regular edge.
   function automatic int restart_rise();
     int last;
@@ -483,14 +540,14 @@
       int last_rise;
       int last_fall;
 
-      // no rising edge from C + 1 until edge 0
-      for (int e = take + 1; e < zero; e++) begin
+      // no rising edge from C + 2 until edge 0
+      for (int e = take + 2; e < zero; e++) begin
         if (observed(id, 1'b1, e) > 0) flags |= STOP;
       end
 
-      // regular edges up to C, the last one as the table gives
+      // regular edges up to C + 1, the last one as the table gives
       last_rise = -1;
-      for (int e = first_edge; e <= take; e++) begin
+      for (int e = first_edge; e <= take + 1; e++) begin
         if (observed(id, 1'b1, e) != int'(scheduled_rise(id, e, take, zero))) flags |= LAST;
         if (observed(id, 1'b1, e) > 0) last_rise = e;
       end
@@ -511,7 +568,7 @@
       if (id > 0 && last_fall > low_from) low_from = last_fall;
 
       // edge 0 and the regular edges after it
-      if (rise_after(id, take) != zero) flags |= EDGE0;
+      if (rise_after(id, take + 1) != zero) flags |= EDGE0;
       for (int e = zero; e <= last_edge; e++) begin
         if (observed(id, 1'b1, e) != int'(scheduled_rise(id, e, take, zero)) ||
             observed(id, 1'b0, e) != int'(scheduled_rise(id, e - clock_width[id], take, zero))) flags |= RESTART;
@@ -519,10 +576,41 @@
     end
 
     if (low_from != take + table_low[phase]) flags |= LOW;
-    if (rise_after(1, take) != rise_after(2, take) || rise_after(0, take) != rise_after(1, take)) flags |= TOGETHER;
+    if (rise_after(1, take + 1) != rise_after(2, take + 1) || rise_after(0, take + 1) != rise_after(1, take + 1))
+      flags |= TOGETHER;
+    if (observed(1, 1'b1, zero) > 0 && !quiet_at[1][zero - first_edge]) flags |= QUIET;
     return flags;
   endfunction
 
+  // restart before a burst case
+  // A burst pulse that was ignored, or a burst case that failed, may leave the block running, and its next zero-set
+  // burst would come only after a whole pass. The next burst case then first restarts the block with a held reset.
+  bit burst_spent = 1'b0;
+
+  task automatic restart_block();
+    int release_edge;
+    wait_edge(smp_count + 2);
+    #(release_offset_ns);
+    rst_n = 1'b0;
+    clear_events();
+    wait_edge(smp_count + SETTLE_EDGES);
+    #(release_offset_ns);
+    rst_n = 1'b1;
+    release_edge = smp_count;
+    first_edge = release_edge;
+    last_edge = release_edge + 5 + RESTART_EDGES;
+    wait_edge(last_edge + 2);
+    collect();
+    if (rise_after(2, release_edge) >= 0) begin
+      zero_edge = rise_after(2, release_edge);
+      $display("RESET restart before burst case, edge 0 on release+%0d", zero_edge - release_edge);
+    end else begin
+      zero_edge = release_edge + 5;
+      $display("RESET restart before burst case, clk_qtr never restarted");
+    end
+    burst_spent = 1'b0;
+  endtask
+
   // one reset case
   task automatic run_case(input int number);
     string group;
@@ -541,6 +629,7 @@
     int zero;
     int flags;
     int clock_flags;
+    bit short_ignored;
     int fits;
     int later_take;
     int valid_flags;
@@ -563,6 +652,7 @@
     // fall edge E with the divided clocks at the planned phase on E + 1
     if (group == "burst") begin
       int waited;
+      if (burst_spent) restart_block();
       waited = 0;
       while (coef_valid !== 1'b1 && waited < BURST_LIMIT) begin
         @(posedge clk_smp);
@@ -578,12 +668,7 @@
 
     // events from the window start only
     wait_edge(first_edge - 1);
-    event_clock.delete();
-    event_index.delete();
-    event_value.delete();
-    event_time.delete();
-    event_fault.delete();
-    event_text.delete();
+    clear_events();
 
     wait_edge(fall_edge);
     #(offset_ps * 0.001);
@@ -665,12 +750,18 @@
       valid_text = "coef_valid never low after the fall";
     end
 
+    // A pulse shorter than PULSE_MIN_PS may be ignored, and then only the burst check still applies. Clocks that
+    // stopped or changed in any way are judged as for a caught pulse.
+    short_ignored = width_ps > 0 && width_ps < PULSE_MIN_PS && regular_clocks();
+    if (short_ignored) flags &= BURST;
+
     // measured edges
     take_text = fits > 1 ? ", E fits too" : "";
     line = $sformatf("%s fall %0.3f ns after E, ", group, offset_ps * 0.001);
     if (width_ps > 0) line = {line, $sformatf("%0d ps pulse", width_ps)};
     else line = {line, $sformatf("rise %0.3f ns after E+%0d", release_offset_ns, hold)};
-    line = {line, $sformatf(": C = E+%0d%s, C-B %0d", take - fall_edge, take_text, (take - zero_edge) % 4)};
+    line = {line, $sformatf(": C = E+%0d%s, C-B %0d", take - fall_edge, take_text,
+                            (take - zero_edge) % 4 == 3 ? -1 : (take - zero_edge) % 4)};
     for (int id = 0; id < 3; id++) begin
       int rise;
       rise = stop_rise(id);
@@ -683,25 +774,35 @@
                             relative(take + table_low[(take - zero_edge) % 4], take))};
     line = {line, ", ", valid_text};
     line = {line, $sformatf(", rise %0.3f ns after %s, edge 0 on %s %s %s (due %s)", rise_offset,
-                            relative(rise_edge, take), relative(rise_after(0, take), take),
-                            relative(rise_after(1, take), take), relative(rise_after(2, take), take),
+                            relative(rise_edge, take), relative(rise_after(0, take + 1), take),
+                            relative(rise_after(1, take + 1), take), relative(rise_after(2, take + 1), take),
                             relative(zero, take))};
     if (restart_rise() > last_edge) begin
       if (half_stop >= last_edge - clock_step[1]) line = {line, ", the clocks never stopped"};
       else line = {line, ", the clocks never restarted"};
     end
     if (flags & RUNT) line = {line, ", ", fault_text};
+    if (short_ignored) begin
+      line = $sformatf("%s fall %0.3f ns after E, %0d ps pulse: ignored, ", group, offset_ps * 0.001, width_ps);
+      line = {line, $sformatf("every divided clock regular from E-%0d to E+%0d", fall_edge - first_edge,
+                              last_edge - fall_edge)};
+      if (group == "burst") line = {line, $sformatf(", coef_valid %s at the fall", level_name(valid_at_fall))};
+    end
 
     if (flags == 0) begin
       passed++;
+      if (short_ignored) ignored++;
       $display("RESET PASS case %0d %s", number, line);
     end else begin
       failed++;
       $display("RESET FAIL case %0d [%s] %s", number, failures(flags), line);
     end
     $fflush;
-    if (rise_after(2, take) >= 0) zero_edge = rise_after(2, take);
-    else zero_edge = zero;
+    if (group == "burst" && (short_ignored || flags != 0)) burst_spent = 1'b1;
+    if (!short_ignored) begin
+      if (rise_after(2, take + 1) >= 0) zero_edge = rise_after(2, take + 1);
+      else zero_edge = zero;
+    end
   endtask
 
   // power-on release
@@ -731,6 +832,7 @@
       end
     end
     if (rise_after(1, release_edge) != rise_after(2, release_edge)) flags |= TOGETHER;
+    if (observed(1, 1'b1, zero_edge) > 0 && !quiet_at[1][zero_edge - first_edge]) flags |= QUIET;
     if (case_faults > 0) flags |= RUNT;
     if (coef_valid !== 1'b0) flags |= VALID;
 
@@ -752,6 +854,7 @@
   initial begin
     int bursts_started;
     bit taken;
+    string quiet_state;
 
     void'($value$plusargs("groups=%s", groups));
     void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
@@ -764,8 +867,9 @@
       $finish;
     end
     make_plan();
-    $display("RESET PLAN %0d cases (%s), fall taken within %0.3f ns after an edge, release %0.3f ns after an edge",
-             plan_group.size() + 1, groups, take_window_ns, release_offset_ns);
+    quiet_state = quiet_judged ? "judged" : "not judged";
+    $display("RESET PLAN %0d cases (%s), fall taken within %0.3f ns after an edge, release %0.3f ns after an edge, resets and memory enables on edge 0 %0s",
+             plan_group.size() + 1, groups, take_window_ns, release_offset_ns, quiet_state);
     $fflush;
 
     power_on();
@@ -780,7 +884,8 @@
       run_case(number);
     end
 
-    $display("RESET SUMMARY %0d cases: %0d passed, %0d failed", plan_group.size() + 1, passed, failed);
+    $display("RESET SUMMARY %0d cases: %0d passed (%0d short pulses ignored), %0d failed", plan_group.size() + 1,
+             passed, ignored, failed);
     if (failed == 0 && passed == plan_group.size() + 1) $display("RESET RESULT PASS");
     else $display("RESET RESULT FAIL");
     $finish;
diff -ruN a/tb/elorn_cal_tb.sv b/tb/elorn_cal_tb.sv
--- a/tb/elorn_cal_tb.sv	2026-12-24 18:24:03.123316542 +0000
+++ b/tb/elorn_cal_tb.sv	2026-12-24 19:18:15.374342492 +0000
@@ -345,6 +345,11 @@
   longint last_half_edge = -1;
   bit expect_edge_zero = 1'b0;
   longint edge_zero_at = 0;
+  longint rst_fall_edge = 0;
+
+  // Words seen after a fall of rst_n belong to a burst that the reset cuts, and the clk_half_out edge that would load
+  // the last of them may never come, so the capture below skips them until edge 0.
+  bit port_restarting = 1'b0;
 
   bit half_checks_on = 1'b1;
 
@@ -352,11 +357,13 @@
     checks++;
     if ($realtime != smp_rise_time)
       fail($sformatf("clk_half_out rose at %0.3f ns, off the clk_smp edge at %0.3f ns", $realtime, smp_rise_time));
-    if (expect_edge_zero) begin
+    // A short rst_n pulse can end before the last regular rise on C + 1, which is then no edge 0.
+    if (expect_edge_zero && smp_edge > rst_fall_edge + 2) begin
       expect_edge_zero = 1'b0;
+      port_restarting = 1'b0;
       if (smp_edge != edge_zero_at)
-        fail($sformatf("clk_half_out edge 0 came on clk_smp edge %0d after the reset release, not the third",
-                       smp_edge - edge_zero_at + 3));
+        fail($sformatf("clk_half_out edge 0 came on clk_smp edge %0d after the reset release, not the fifth",
+                       smp_edge - edge_zero_at + 5));
     end else if (last_half_edge >= 0 && smp_edge - last_half_edge != 2) begin
       fail($sformatf("clk_half_out rose %0d clk_smp edges after its last rise", smp_edge - last_half_edge));
     end
@@ -396,7 +403,7 @@
       @(negedge clk_half_out);
       #(0.5 * period_ns);
       capture_edge = smp_edge + 1;
-      if (!reset_seen) continue;
+      if (!reset_seen || port_restarting) continue;
       if (coef_valid) begin
         int slot;
         slot = bursts < MAX_BURSTS ? bursts : MAX_BURSTS - 1;
@@ -426,23 +433,23 @@
   end
 
   // ports in reset
-  longint rst_fall_edge = -1;
-
   always @(negedge rst_n) begin
     if (verbose) $display("rst_n falls at %0.3f ns after clk_smp edge %0d, clk_half_out %b", $realtime, smp_edge, clk_half_out);
     rst_fall_edge = smp_edge;
     reset_epoch++;
     in_burst = 1'b0;
+    port_restarting = 1'b1;
   end
 
   always @(posedge rst_n) begin
     if (verbose) $display("rst_n rises at %0.3f ns after clk_smp edge %0d", $realtime, smp_edge);
-    edge_zero_at = smp_edge + 3;
-    last_half_edge = -1;
+    edge_zero_at = smp_edge + 5;
     expect_edge_zero = 1'b1;
   end
 
   // We judge only when rst_n was already low at the previous look, so that a fall at the look itself is no race.
+  // The fall is taken on the first clk_smp edge after it (C). The last clk_half_out pulse may run from C + 1 to
+  // C + 2, and coef_valid is low from C + 2, so both ports are judged from C + 2 on.
   initial begin
     bit low_before;
     low_before = 1'b0;
@@ -454,7 +461,7 @@
       if (!rst_n && low_before) reset_seen = 1'b1;
       if (!rst_n && low_before && port_checks_on) begin
         checks++;
-        if (coef_valid !== 1'b0 || clk_half_out !== 1'b0)
+        if (smp_edge >= rst_fall_edge + 3 && (coef_valid !== 1'b0 || clk_half_out !== 1'b0))
           fail($sformatf("coef_valid %b and clk_half_out %b while rst_n is low", coef_valid, clk_half_out));
       end
       low_before = !rst_n;
@@ -467,6 +474,7 @@
   int last_waits = 0;
   longint last_access_end_edge = 0;
   longint last_access_start_edge = 0;
+  realtime last_access_end_time = 0;
 
   // With setup_now the setup phase is driven at once, so the next pclk edge samples it.
   task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
@@ -500,6 +508,7 @@
     end
     @(posedge pclk);
     last_access_end_edge = smp_edge;
+    last_access_end_time = $realtime;
     #(APB_DRIVE_NS);
     psel = 1'b0;
     penable = 1'b0;
@@ -1333,6 +1342,112 @@
     end
   endtask
 
+  // window write cut by rst_n
+  // rst_n falls at every step of FALL_STEP_NS over two pclk cycles from the setup edge of a window write to word 35.
+  // While rst_n is low the window registers are set up for word 4, which no transfer may then write. Word 35 may
+  // keep its old value or take the commanded one, and must have taken it if the write ended without PSLVERR.
+  localparam logic [63:0] KEPT_WORD = 64'hBFDC_7DED_B483_480D;
+  localparam logic [63:0] HELD_WORD = 64'h6651_A276_417A_6DA1;
+  localparam int KEPT_INDEX = 4;
+  localparam int CUT_INDEX = 35;
+  localparam int FALL_STEPS = 40;
+  localparam real FALL_STEP_NS = 0.5;
+
+  task automatic window_read(int memory, int word, output logic [63:0] data);
+    bit error;
+    int waits;
+    window(1'b0, memory, word, 64'd0, error, waits);
+    checks++;
+    data = 'x;
+    if (error) begin
+      fail($sformatf("window read of memory %0d word %0d ended with PSLVERR", memory, word));
+    end else begin
+      if (waits < 5 || waits > 6) fail($sformatf("window read took %0d wait states, not 5 or 6", waits));
+      read_register(WIN_RDATA_LO, data[31:0]);
+      read_register(WIN_RDATA_HI, data[63:32]);
+    end
+  endtask
+
+  task automatic run_reset_write();
+    int cases;
+    int failing;
+    int reached;
+    int refused;
+
+    power_on();
+    cases = 0;
+    failing = 0;
+    reached = 0;
+    refused = 0;
+    for (int memory = 0; memory <= 6; memory++) begin
+      for (int step = 0; step < FALL_STEPS; step++) begin
+        real offset_ns;
+        logic [63:0] old_word;
+        logic [63:0] commanded;
+        logic [63:0] kept_read;
+        logic [63:0] cut_read;
+        logic [31:0] unused;
+        bit error;
+        realtime fall_time;
+
+        offset_ns = FALL_STEP_NS * step;
+        old_word = {32'(next_random()), 32'(next_random())};
+        commanded = {32'(next_random()), 32'(next_random())};
+        if (commanded == old_word) commanded = ~old_word;
+        window_write_checked(memory, KEPT_INDEX, KEPT_WORD);
+        window_write_checked(memory, CUT_INDEX, old_word);
+        write_register(WIN_ADDR, {21'd0, 3'(memory), 8'(CUT_INDEX)});
+        write_register(WIN_WDATA_LO, commanded[31:0]);
+        write_register(WIN_WDATA_HI, commanded[63:32]);
+
+        // fall timed from the setup edge
+        fork
+          apb(1'b1, WIN_CMD, 32'd2, unused, error);
+          begin
+            @(posedge psel);
+            @(posedge pclk);
+            #(offset_ns);
+            rst_n = 1'b0;
+            fall_time = $realtime;
+          end
+        join
+        checks++;
+        if (last_access_end_time - fall_time > 5 * PCLK_NS)
+          fail($sformatf("memory %0d, fall %0.1f ns: the window write ended %0.1f ns after rst_n fell", memory,
+                         offset_ns, last_access_end_time - fall_time));
+        if (error) refused++;
+
+        // word 4 set up while rst_n is low
+        write_register(WIN_ADDR, {21'd0, 3'(memory), 8'(KEPT_INDEX)});
+        write_register(WIN_WDATA_LO, HELD_WORD[31:0]);
+        write_register(WIN_WDATA_HI, HELD_WORD[63:32]);
+        @(posedge clk_smp);
+        #(0.3 * period_ns);
+        rst_n = 1'b1;
+
+        wait_ready("after a window write cut by rst_n");
+        window_read(memory, KEPT_INDEX, kept_read);
+        window_read(memory, CUT_INDEX, cut_read);
+        cases++;
+        checks++;
+        if (cut_read === commanded) reached++;
+        if (kept_read !== KEPT_WORD || (cut_read !== old_word && cut_read !== commanded) ||
+            (!error && cut_read !== commanded)) begin
+          failing++;
+          $display("reset_write failed: memory %0d, rst_n fell %0.1f ns after the setup edge, PSLVERR %b: word %0d reads %h (written %h), word %0d reads %h (old %h, commanded %h)",
+                   memory, offset_ns, error, KEPT_INDEX, kept_read, KEPT_WORD, CUT_INDEX, cut_read, old_word,
+                   commanded);
+        end
+      end
+    end
+
+    $display("reset_write: %0d cases, %0d failed, PSLVERR in %0d, word %0d written in %0d", cases, failing, refused,
+             CUT_INDEX, reached);
+    checks++;
+    if (cases != 7 * FALL_STEPS) fail($sformatf("reset_write ran %0d of %0d cases", cases, 7 * FALL_STEPS));
+    if (failing > 0) fail($sformatf("%0d of %0d window writes cut by rst_n left a wrong word", failing, cases));
+  endtask
+
   // presetn alone in mid-traffic
   task automatic run_reset_apb();
     logic [31:0] data;
@@ -1467,7 +1582,7 @@
     #(5.3);
     stopped_edge = smp_edge;
     last_half_edge = -1;
-    edge_zero_at = stopped_edge + 3;
+    edge_zero_at = stopped_edge + 5;
     expect_edge_zero = 1'b1;
     half_checks_on = 1'b1;
     port_checks_on = 1'b1;
@@ -1705,6 +1820,7 @@
       "workload": run_workload();
       "reset_functional": run_reset_functional();
       "reset_apb": run_reset_apb();
+      "reset_write": run_reset_write();
       "shift": run_shift();
       "window": run_window();
       "enable": run_enable();
