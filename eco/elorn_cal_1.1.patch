diff -ruN a/rtl/elorn_clocks.sv b/rtl/elorn_clocks.sv
--- a/rtl/elorn_clocks.sv	2026-12-24 02:31:45.907033546 +0000
+++ b/rtl/elorn_clocks.sv	2026-12-24 02:33:26.481685536 +0000
@@ -1,10 +1,13 @@
 // Clocks and resets of the top.
 // A two-bit counter on clk_smp sets the phase, and two divider registers
-// loaded from it drive clk_half and clk_qtr. Both rise on the first clk_smp
-// edge after the reset synchronizer releases, so the divided clocks start
-// together, and shift mode puts tclk on every tree. The divided domains stay
-// in reset for several of their own edges after the divider starts, because
-// their registers saw no edge while rst_n was low.
+// loaded from it drive clk_half and clk_qtr. The reset synchronizer's output
+// falls asynchronously, so two more registers retime it onto clk_smp before
+// the counter, the dividers or any clk_smp control register sees it. At a
+// reset the dividers finish a high clk_qtr pulse and then hold both clocks
+// low, and they restart with both rising on one edge. Shift mode puts tclk on
+// every tree. The divided domains stay in reset for several of their own edges
+// after the divider starts, because their registers saw no edge while the
+// clocks were stopped.
 module elorn_clocks
   import elorn_pkg::*;
 (
@@ -45,6 +48,11 @@
   localparam logic [5:0] ALIVE_RELEASE = 6'd63;
 
   logic       smp_sync_n;
+  logic       retime_first_n;
+  logic       smp_run_n;
+  logic       divider_hold;
+  logic       divider_tail;
+  logic       divider_stop;
   logic       pclk_sync_n;
   logic [1:0] phase;
   logic       half_divided;
@@ -97,10 +105,34 @@
     .rst_n(pclk_sync_n)
   );
 
+  // reset retiming
+  // The synchronizer's output falls as soon as rst_n does, so these two
+  // registers take it onto clk_smp before anything else in the domain sees
+  // it. The first may go metastable at that edge and has a whole cycle to
+  // settle. scan_mode clears both, like the dividers, which keeps them off
+  // the chains and holds the restart until the synchronizer releases.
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
+  // The hold lasts at least two edges for any rst_n pulse. A hold that begins
+  // just after both clocks rose lets clk_qtr finish its high pulse first, so
+  // the stop comes one edge later with every last pulse at full width.
+  assign divider_hold = !(retime_first_n && smp_run_n);
+  assign divider_tail = !retime_first_n && smp_run_n && (phase == 2'd1);
+  assign divider_stop = divider_hold && !divider_tail;
+
   // phase counter
   (* keep *)
   always_ff @(posedge clk_smp_tree) begin
-    if (!smp_sync_n) begin
+    if (divider_stop) begin
       phase <= 2'd0;
     end else begin
       phase <= phase + 2'd1;
@@ -119,7 +151,7 @@
     if (!test_clear_n) begin
       half_divided <= 1'b0;
       qtr_divided <= 1'b0;
-    end else if (!smp_sync_n) begin
+    end else if (divider_stop) begin
       half_divided <= 1'b0;
       qtr_divided <= 1'b0;
     end else begin
@@ -132,7 +164,7 @@
   // rst_smp_n is kept so that it does not merge into a lane's reset copy.
   (* keep *)
   always_ff @(posedge clk_smp_tree) begin
-    if (!smp_sync_n) begin
+    if (!smp_run_n) begin
       rst_smp_n <= 1'b0;
       start_count <= 6'd0;
       slow_n <= 1'b0;
@@ -157,7 +189,7 @@
   always_ff @(posedge clk_smp_tree or negedge test_clear_n) begin
     if (!test_clear_n) begin
       port_open <= 1'b0;
-    end else if (!smp_sync_n) begin
+    end else if (!smp_run_n) begin
       port_open <= 1'b0;
     end else begin
       port_open <= slow_n;
@@ -171,7 +203,7 @@
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     (* keep *)
     always_ff @(posedge clk_smp_tree) begin
-      if (!smp_sync_n) begin
+      if (!smp_run_n) begin
         lane_rst_smp_n[lane] <= 1'b0;
         lane_group_start[lane] <= 1'b0;
       end else begin
@@ -213,11 +245,15 @@
 
   // port_open rises only with the clk_half register, which the coefficient
   // port's two-cycle multicycle to clk_half_out relies on
-  port_open_phase: assert property (@(posedge clk_smp_tree) disable iff (!smp_sync_n || scan_mode)
+  port_open_phase: assert property (@(posedge clk_smp_tree) disable iff (!smp_run_n || scan_mode)
     !$rose(port_open) || (half_divided && !$past(half_divided)));
 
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
--- a/rtl/elorn_coef_port.sv	2026-12-24 02:31:45.907175100 +0000
+++ b/rtl/elorn_coef_port.sv	2026-12-24 03:01:15.004347351 +0000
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
diff -ruN a/tb/elorn_cal_mode_tb.sv b/tb/elorn_cal_mode_tb.sv
--- a/tb/elorn_cal_mode_tb.sv	2026-12-24 02:31:45.910436075 +0000
+++ b/tb/elorn_cal_mode_tb.sv	2026-12-24 03:03:25.855137118 +0000
@@ -184,7 +184,7 @@
 
   // reset state seen at the ports
   // Held is set by rst_n low or scan_mode high. The restart begins when the later of the two ends, and edge 0 is
-  // the third clk_smp rising edge after it.
+  // the fifth clk_smp rising edge after it.
   bit monitoring = 1'b0;
   bit held = 1'b1;
   int hold_index = 0;
@@ -205,8 +205,9 @@
   realtime stray_time [3] = '{-1.0, -1.0, -1.0};
   int stray_edges = 0;
 
-  task automatic hold_clocks();
-    if (!held) hold_index = smp_count;
+  // A fall of rst_n is taken on the first clk_smp edge after it, where the divided clocks may still rise once.
+  task automatic hold_clocks(input int grace);
+    if (!held) hold_index = smp_count + grace;
     held = 1'b1;
     for (int id = 0; id < 3; id++) expect_zero[id] = 1'b0;
   endtask
@@ -214,7 +215,7 @@
   task automatic release_clocks(string cause);
     held = 1'b0;
     release_time = $realtime;
-    zero_index = smp_count + 3;
+    zero_index = smp_count + 5;
     for (int id = 0; id < 3; id++) begin
       expect_zero[id] = 1'b1;
       zero_seen[id] = -1;
@@ -223,8 +224,8 @@
              case_name, cause, $realtime, smp_count, zero_index);
   endtask
 
-  always @(negedge rst_n) if (monitoring && scan_mode === 1'b0) hold_clocks();
-  always @(posedge scan_mode) if (monitoring) hold_clocks();
+  always @(negedge rst_n) if (monitoring && scan_mode === 1'b0) hold_clocks(1);
+  always @(posedge scan_mode) if (monitoring) hold_clocks(0);
   always @(posedge rst_n) if (monitoring && scan_mode === 1'b0) release_clocks("rst_n rises");
   always @(negedge scan_mode) begin
     mode_fall_time = $realtime;
@@ -279,7 +280,7 @@
           zero_seen[id] = index;
           if (reference_lag[id] < 0.0) reference_lag[id] = lag;
           if (index != zero_index)
-            fault($sformatf("%s edge 0 on clk_smp edge %0d, due on edge %0d (third after the release at %0.3f ns)",
+            fault($sformatf("%s edge 0 on clk_smp edge %0d, due on edge %0d (fifth after the release at %0.3f ns)",
                             clock_name[id], index, zero_index, release_time));
           last_index[id] = index;
         end else if (!held) begin
@@ -586,7 +587,7 @@
                   $sformatf("%s stopped after clk_smp edge %0d", clock_name[id], last_index[id]));
     end
     if (zero_seen[1] == zero_index && zero_seen[2] == zero_index)
-      $display("MODE %s: clk_half and clk_qtr rise together on clk_smp edge %0d, the third after the release",
+      $display("MODE %s: clk_half and clk_qtr rise together on clk_smp edge %0d, the fifth after the release",
                case_name, zero_index);
 
     // leaving shift mode reset the APB side and the functional side
diff -ruN a/tb/elorn_cal_tb.sv b/tb/elorn_cal_tb.sv
--- a/tb/elorn_cal_tb.sv	2026-12-24 02:31:45.910849859 +0000
+++ b/tb/elorn_cal_tb.sv	2026-12-24 03:10:31.709336435 +0000
@@ -346,6 +346,10 @@
   bit expect_edge_zero = 1'b0;
   longint edge_zero_at = 0;
 
+  // Words seen after a fall of rst_n belong to a burst that the reset cuts, and the clk_half_out edge that would load
+  // the last of them may never come, so the capture below skips them until edge 0.
+  bit port_restarting = 1'b0;
+
   bit half_checks_on = 1'b1;
 
   always @(posedge clk_half_out) if (half_checks_on && reset_seen) begin
@@ -354,9 +358,10 @@
       fail($sformatf("clk_half_out rose at %0.3f ns, off the clk_smp edge at %0.3f ns", $realtime, smp_rise_time));
     if (expect_edge_zero) begin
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
@@ -396,7 +401,7 @@
       @(negedge clk_half_out);
       #(0.5 * period_ns);
       capture_edge = smp_edge + 1;
-      if (!reset_seen) continue;
+      if (!reset_seen || port_restarting) continue;
       if (coef_valid) begin
         int slot;
         slot = bursts < MAX_BURSTS ? bursts : MAX_BURSTS - 1;
@@ -426,23 +431,26 @@
   end
 
   // ports in reset
-  longint rst_fall_edge = -1;
+  longint rst_fall_edge = 0;
 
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
+    edge_zero_at = smp_edge + 5;
     last_half_edge = -1;
     expect_edge_zero = 1'b1;
   end
 
   // We judge only when rst_n was already low at the previous look, so that a fall at the look itself is no race.
+  // The fall is taken on the first clk_smp edge after it (C), and the divided clocks may finish their last pulse up
+  // to C + 1 and coef_valid may stay high up to C + 2, so each port is judged from those edges on.
   initial begin
     bit low_before;
     low_before = 1'b0;
@@ -454,7 +462,8 @@
       if (!rst_n && low_before) reset_seen = 1'b1;
       if (!rst_n && low_before && port_checks_on) begin
         checks++;
-        if (coef_valid !== 1'b0 || clk_half_out !== 1'b0)
+        if ((smp_edge >= rst_fall_edge + 3 && coef_valid !== 1'b0) ||
+            (smp_edge >= rst_fall_edge + 2 && clk_half_out !== 1'b0))
           fail($sformatf("coef_valid %b and clk_half_out %b while rst_n is low", coef_valid, clk_half_out));
       end
       low_before = !rst_n;
@@ -1467,7 +1476,7 @@
     #(5.3);
     stopped_edge = smp_edge;
     last_half_edge = -1;
-    edge_zero_at = stopped_edge + 3;
+    edge_zero_at = stopped_edge + 5;
     expect_edge_zero = 1'b1;
     half_checks_on = 1'b1;
     port_checks_on = 1'b1;
