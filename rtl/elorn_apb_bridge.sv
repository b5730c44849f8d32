// Functional side of the APB handshakes.
// Toggles from pclk are taken only while both sides are out of reset. During
// either reset the last seen toggle follows the synchronizer, so the edge a
// reset leaves behind is never read as a transfer.
module elorn_apb_bridge (
  input  logic         clk_half,
  input  logic         rst_half_n,

  input  logic         apb_alive,
  input  logic         func_alive,

  input  logic         cfg_toggle,
  input  logic [125:0] cfg_word,
  output logic         cfg_ack,
  output logic         cfg_run,
  output logic         cfg_enable,
  output logic [19:0]  cfg_block_len,
  output logic [31:0]  cfg_forget_inv,
  output logic [31:0]  cfg_p_init,
  output logic [31:0]  cfg_leak,
  output logic [7:0]   cfg_coef_latency,

  input  logic         win_toggle,
  output logic         win_request,
  input  logic         win_done,
  input  logic         win_error,
  input  logic [63:0]  win_rdata,
  output logic         win_response,
  output logic         win_response_error,
  output logic [63:0]  win_response_rdata,

  input  logic [98:0]  snap_source,
  output logic         snap_toggle,
  output logic [98:0]  snap_word,
  input  logic         snap_ack
);

  logic apb_alive_sync;
  logic cfg_toggle_sync;
  logic win_toggle_sync;
  logic snap_ack_sync;
  logic win_seen;
  logic snap_busy;
  logic taking;

  elorn_sync2 u_sync_alive (
    .clk(clk_half),
    .d(apb_alive),
    .q(apb_alive_sync)
  );

  elorn_sync2 u_sync_cfg (
    .clk(clk_half),
    .d(cfg_toggle),
    .q(cfg_toggle_sync)
  );

  elorn_sync2 u_sync_win (
    .clk(clk_half),
    .d(win_toggle),
    .q(win_toggle_sync)
  );

  elorn_sync2 u_sync_snap (
    .clk(clk_half),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  assign taking = rst_half_n && apb_alive_sync;

  // configuration copy
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      cfg_ack <= cfg_toggle_sync;
      cfg_run <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_block_len <= 20'd4096;
      cfg_forget_inv <= 32'h3F80_0000;
      cfg_p_init <= 32'h3580_0000;
      cfg_leak <= 32'd0;
      cfg_coef_latency <= 8'd4;
    end else if (!apb_alive_sync) begin
      cfg_ack <= cfg_toggle_sync;
    end else if (cfg_toggle_sync != cfg_ack) begin
      cfg_ack <= cfg_toggle_sync;
      {cfg_run, cfg_enable, cfg_block_len, cfg_forget_inv, cfg_p_init, cfg_leak, cfg_coef_latency} <= cfg_word;
    end
  end

  // window request and response
  assign win_request = taking && (win_toggle_sync != win_seen);

  always_ff @(posedge clk_half) begin
    win_seen <= win_toggle_sync;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      win_response <= 1'b0;
      win_response_error <= 1'b0;
      win_response_rdata <= 64'd0;
    end else if (win_done) begin
      win_response <= ~win_response;
      win_response_error <= win_error;
      win_response_rdata <= win_rdata;
    end
  end

  // status and counter snapshots
  // The first snapshot waits for func_alive. Until then the pclk side may not
  // yet have seen snap_toggle's reset value, so its acknowledge means nothing.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || !func_alive) begin
      snap_toggle <= 1'b0;
      snap_word <= '0;
      snap_busy <= 1'b0;
    end else if (!snap_busy) begin
      snap_toggle <= ~snap_toggle;
      snap_word <= snap_source;
      snap_busy <= 1'b1;
    end else if (snap_ack_sync == snap_toggle) begin
      snap_busy <= 1'b0;
    end
  end

endmodule
