// Elorn-CAL top: taps, clocks, block control, solver, coefficient port, APB
module elorn_cal
  import elorn_pkg::*;
(
  input  logic                       clk_smp,
  input  logic                       rst_n,

  input  logic [LANES*SAMPLE_W-1:0]  tap_sample,
  input  logic [LANES*SAMPLE_W-1:0]  tap_residual,

  output logic                       clk_half_out,
  output logic                       coef_valid,
  output logic [5:0]                 coef_addr,
  output logic [63:0]                coef_data,

  input  logic                       pclk,
  input  logic                       presetn,
  input  logic [11:0]                paddr,
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  input  logic                       tclk,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]                scan_out
);

  logic clk_smp_tree;
  logic clk_half;
  logic clk_qtr;
  logic pclk_tree;
  logic rst_smp_n;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_pclk_n;
  logic half_mid;
  logic port_open;
  logic func_alive;

  logic [LANES-1:0]                lane_rst_smp_n;
  logic [LANES-1:0]                lane_group_start;
  logic [LANES-1:0]                lane_enable;
  logic [LANES-1:0][SAMPLE_W-1:0]  sample;
  logic [LANES-1:0][SAMPLE_W-1:0]  residual;
  logic [LANES-1:0][SAMPLE_W-1:0]  sample_prev;
  logic [LANES-1:0][SAMPLE_W-1:0]  sample_next;
  logic                            bank_swap;
  logic [BANK_SEL_W-1:0]           bank_sel;
  wire  [LANES*BANK_W-1:0]         bank_data;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [2*LANES-1:0]              lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        cfg_run;
  logic        cfg_enable;
  logic [19:0] cfg_block_len;
  logic [31:0] cfg_forget_inv;
  logic [31:0] cfg_p_init;
  logic [31:0] cfg_leak;
  logic [7:0]  cfg_coef_latency;

  logic        init_start;
  logic        release_start;
  logic        release_slot;
  logic        pass_start;
  logic        pass_slot;
  logic        solver_busy;
  logic        solver_done;
  logic        coef_valid_int;
  logic [5:0]  coef_addr_int;
  logic [63:0] coef_data_int;
  logic        coef_last;

  logic        win_request;
  logic        win_grant;
  logic        win_ack;
  logic        win_done;
  logic        win_error;
  logic [63:0] win_rdata;
  logic        win_toggle;
  logic        win_write;
  logic [2:0]  win_mem;
  logic [7:0]  win_addr;
  logic [63:0] win_wdata;
  logic        win_response;
  logic        win_response_error;
  logic [63:0] win_response_rdata;

  logic         apb_alive;
  logic         cfg_toggle;
  logic [125:0] cfg_word;
  logic         cfg_ack;
  logic         snap_toggle;
  logic [98:0]  snap_word;
  logic         snap_ack;
  logic         pass_running;
  logic         run_active;
  logic         release_active;
  logic [31:0]  pass_count;
  logic [31:0]  defer_count;
  logic [31:0]  block_count;

  // scan outputs
  // The sixteen lane chains end on scan_out[15:0]. The flow stitches the
  // top's own two chains onto scan_out[17:16] after placement.
  assign scan_out[2*LANES-1:0] = lane_scan_out;
  assign scan_out[17:2*LANES] = '0;

  elorn_clocks u_clocks (
    .clk_smp(clk_smp),
    .pclk(pclk),
    .tclk(tclk),
    .scan_mode(scan_mode),
    .rst_n(rst_n),
    .presetn(presetn),
    .clk_smp_tree(clk_smp_tree),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .pclk_tree(pclk_tree),
    .rst_smp_n(rst_smp_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .rst_pclk_n(rst_pclk_n),
    .lane_rst_smp_n(lane_rst_smp_n),
    .lane_group_start(lane_group_start),
    .half_mid(half_mid),
    .port_open(port_open),
    .func_alive(func_alive)
  );

  elorn_taps u_taps (
    .clk_smp(clk_smp_tree),
    .rst_smp_n(rst_smp_n),
    .cfg_enable(cfg_enable),
    .tap_sample(tap_sample),
    .tap_residual(tap_residual),
    .lane_enable(lane_enable),
    .sample(sample),
    .residual(residual),
    .sample_prev(sample_prev),
    .sample_next(sample_next)
  );

  // lanes, with the wrap-around straps on sub-ADCs 0 and 7
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic WRAP_PREV = (lane == 0);
    localparam logic WRAP_NEXT = (lane == LANES - 1);

    elorn_lane u_lane (
      .clk_smp(clk_smp_tree),
      .clk_qtr(clk_qtr),
      .rst_smp_n(lane_rst_smp_n[lane]),
      .enable(lane_enable[lane]),
      .group_start(lane_group_start[lane]),
      .sample(sample[lane]),
      .residual(residual[lane]),
      .sample_prev(sample_prev[lane]),
      .sample_next(sample_next[lane]),
      .wrap_prev(WRAP_PREV),
      .wrap_next(WRAP_NEXT),
      .rst_qtr_n(rst_qtr_n),
      .bank_swap(bank_swap),
      .bank_sel(bank_sel),
      .bank_data(bank_data[BANK_W*lane +: BANK_W]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*lane +: 2]),
      .scan_out(lane_scan_out[2*lane +: 2])
    );
  end

  elorn_block_ctrl u_block_ctrl (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .half_mid(half_mid),
    .cfg_run(cfg_run),
    .cfg_block_len(cfg_block_len),
    .cfg_coef_latency(cfg_coef_latency),
    .init_start(init_start),
    .release_start(release_start),
    .release_slot(release_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .solver_done(solver_done),
    .coef_last(coef_last),
    .bank_swap(bank_swap),
    .win_request(win_request),
    .win_grant(win_grant),
    .win_ack(win_ack),
    .win_done(win_done),
    .win_error(win_error),
    .pass_running(pass_running),
    .run_active(run_active),
    .release_active(release_active),
    .pass_count(pass_count),
    .defer_count(defer_count),
    .block_count(block_count)
  );

  elorn_solver u_solver (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .clk_qtr(clk_qtr),
    .rst_qtr_n(rst_qtr_n),
    .half_mid(half_mid),
    .init_start(init_start),
    .release_start(release_start),
    .release_slot(release_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .cfg_forget_inv(cfg_forget_inv),
    .cfg_p_init(cfg_p_init),
    .cfg_leak(cfg_leak),
    .busy(solver_busy),
    .done(solver_done),
    .bank_sel(bank_sel),
    .bank_data(bank_data),
    .coef_valid_int(coef_valid_int),
    .coef_addr_int(coef_addr_int),
    .coef_data_int(coef_data_int),
    .win_req(win_grant),
    .win_write(win_write),
    .win_mem(win_mem),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata)
  );

  elorn_coef_port u_coef_port (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .half_mid(half_mid),
    .port_open(port_open),
    .coef_valid_int(coef_valid_int),
    .coef_addr_int(coef_addr_int),
    .coef_data_int(coef_data_int),
    .coef_last(coef_last),
    .clk_half_out(clk_half_out),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data)
  );

  elorn_apb u_apb (
    .pclk(pclk_tree),
    .rst_pclk_n(rst_pclk_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .func_alive(func_alive),
    .apb_alive(apb_alive),
    .cfg_toggle(cfg_toggle),
    .cfg_word(cfg_word),
    .cfg_ack(cfg_ack),
    .win_toggle(win_toggle),
    .win_write(win_write),
    .win_mem(win_mem),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_response(win_response),
    .win_error(win_response_error),
    .win_rdata(win_response_rdata),
    .snap_toggle(snap_toggle),
    .snap_word(snap_word),
    .snap_ack(snap_ack)
  );

  elorn_apb_bridge u_apb_bridge (
    .clk_half(clk_half),
    .rst_half_n(rst_half_n),
    .apb_alive(apb_alive),
    .func_alive(func_alive),
    .cfg_toggle(cfg_toggle),
    .cfg_word(cfg_word),
    .cfg_ack(cfg_ack),
    .cfg_run(cfg_run),
    .cfg_enable(cfg_enable),
    .cfg_block_len(cfg_block_len),
    .cfg_forget_inv(cfg_forget_inv),
    .cfg_p_init(cfg_p_init),
    .cfg_leak(cfg_leak),
    .cfg_coef_latency(cfg_coef_latency),
    .win_toggle(win_toggle),
    .win_request(win_request),
    .win_done(win_done),
    .win_error(win_error),
    .win_rdata(win_rdata),
    .win_response(win_response),
    .win_response_error(win_response_error),
    .win_response_rdata(win_response_rdata),
    .snap_source({release_active, run_active, pass_running, pass_count, defer_count, block_count}),
    .snap_toggle(snap_toggle),
    .snap_word(snap_word),
    .snap_ack(snap_ack)
  );

  // the solver takes no start or window access while it is busy
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(solver_busy && (init_start || release_start || pass_start || win_grant)));

endmodule
