// Delay probe of the routed lane netlist with or without SDF back-annotation
`timescale 1ns/1ps

`ifndef PROBE
`define PROBE dut.next_history_0_$_DFF_P_
`endif

module elorn_lane_sdf_tb;

  // clocks
  // clk_qtr comes from a register on clk_smp, as in the top's divider, so both rise in one time step. In a shift
  // run both ports carry tclk at 100 MHz, as the top's muxes give them.
  bit shift = 1'b0;
  real period_ns = 1.0;
  logic clk_smp = 1'b0;
  logic divided = 1'b0;
  int unsigned edge_index = 0;

  initial begin
    shift = $test$plusargs("shift");
    if (shift) period_ns = 10.0;
    forever begin
      #(period_ns / 2.0) clk_smp = 1'b1;
      #(period_ns / 2.0) clk_smp = 1'b0;
    end
  end

  always @(posedge clk_smp) begin
    divided <= (edge_index % 4 == 0) || (edge_index % 4 == 1);
    edge_index <= edge_index + 1;
  end

  wire clk_qtr = shift ? clk_smp : divided;

  // lane ports
  logic rst_smp_n = 1'b0;
  logic rst_qtr_n = 1'b0;
  logic enable = 1'b0;
  logic group_start = 1'b0;
  logic [11:0] sample = '0;
  logic [11:0] residual = '0;
  logic [11:0] sample_prev = '0;
  logic [11:0] sample_next = '0;
  logic bank_swap = 1'b0;
  logic [5:0] bank_sel = '0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire [47:0] bank_data;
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
    .wrap_prev(1'b0),
    .wrap_next(1'b0),
    .rst_qtr_n(rst_qtr_n),
    .bank_swap(bank_swap),
    .bank_sel(bank_sel),
    .bank_data(bank_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SDF annotation
  // With SDF_CALLS the run's own list of $sdf_annotate calls is included.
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

  // probe flop
  // Clock-to-output is taken from the clock edge at the flop's own pin, so the wire delay ahead of it is left out.
  realtime port_edge = -1.0;
  realtime pin_edge = -1.0;
  realtime insertion = -1.0;
  real rise_low = 1.0e9, rise_high = -1.0, fall_low = 1.0e9, fall_high = -1.0;
  int rises = 0, falls = 0;
  logic last_output = 1'bx;

  always @(posedge clk_smp) port_edge = $realtime;

  always @(posedge `PROBE.CLK) begin
    pin_edge = $realtime;
    if (port_edge >= 0.0) insertion = $realtime - port_edge;
  end

  always @(`PROBE.QN) begin
    real delay;
    delay = $realtime - pin_edge;
    if (pin_edge >= 0.0 && last_output !== 1'bx && `PROBE.QN === 1'b1) begin
      rises++;
      if (delay < rise_low) rise_low = delay;
      if (delay > rise_high) rise_high = delay;
    end
    if (pin_edge >= 0.0 && last_output !== 1'bx && `PROBE.QN === 1'b0) begin
      falls++;
      if (delay < fall_low) fall_low = delay;
      if (delay > fall_high) fall_high = delay;
    end
    last_output = `PROBE.QN;
  end

  // stimulus
  // Inputs change midway in the cycle. A shift run loads alternating ones and zeros, which toggles every flop on
  // every edge. A quiet run holds every input at zero after reset, which leaves only the clocks switching.
  bit quiet = 1'b0;
  int unsigned cycles = 200;
  int unsigned random_state = 32'h2545_F491;

  function automatic logic [11:0] random_code();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[11:0];
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    quiet = $test$plusargs("quiet");
    repeat (8) @(posedge clk_smp);
    #(period_ns / 2.0);
    rst_smp_n = 1'b1;
    rst_qtr_n = 1'b1;
    enable = 1'b1;
    scan_en = shift;
    repeat (cycles) begin
      @(posedge clk_smp);
      #(period_ns / 2.0);
      if (!quiet) begin
        scan_in = {2{edge_index[0]}};
        sample = random_code();
        residual = random_code();
        sample_prev = random_code();
        sample_next = random_code();
      end
      group_start = (edge_index % 4 == 0);
    end
    $display("LANE SDF clock insertion %0.4f ns", insertion);
    $display("LANE SDF CLK to QN rise %0.4f to %0.4f ns (%0d edges), fall %0.4f to %0.4f ns (%0d edges)",
             rise_low, rise_high, rises, fall_low, fall_high, falls);
    if (shift) $display("LANE SDF %0d shift cycles of %0.1f ns", cycles, period_ns);
    else $display("LANE SDF %0d functional cycles of %0.1f ns", cycles, period_ns);
    $finish;
  end

endmodule
