// APB registers.
// Configuration lives here on pclk and is copied to the functional side as
// one held word behind a toggle handshake. Status and counters come back the
// same way as snapshots. A window access holds pready low until the
// functional side answers, and ends with PSLVERR if that side goes into reset.
module elorn_apb
  import elorn_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_pclk_n,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         func_alive,
  output logic         apb_alive,

  output logic         cfg_toggle,
  output logic [125:0] cfg_word,
  input  logic         cfg_ack,

  output logic         win_toggle,
  output logic         win_write,
  output logic [2:0]   win_mem,
  output logic [7:0]   win_addr,
  output logic [63:0]  win_wdata,
  input  logic         win_response,
  input  logic         win_error,
  input  logic [63:0]  win_rdata,

  input  logic         snap_toggle,
  input  logic [98:0]  snap_word,
  output logic         snap_ack
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_BLOCK_LEN = 10'h002;
  localparam logic [9:0] ADDR_FORGET_INV = 10'h003;
  localparam logic [9:0] ADDR_P_INIT = 10'h004;
  localparam logic [9:0] ADDR_LEAK = 10'h005;
  localparam logic [9:0] ADDR_COEF_LATENCY = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h007;
  localparam logic [9:0] ADDR_PASS_COUNT = 10'h008;
  localparam logic [9:0] ADDR_DEFER_COUNT = 10'h009;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_WIN_ADDR = 10'h00C;
  localparam logic [9:0] ADDR_WIN_WDATA_LO = 10'h00D;
  localparam logic [9:0] ADDR_WIN_WDATA_HI = 10'h00E;
  localparam logic [9:0] ADDR_WIN_CMD = 10'h00F;
  localparam logic [9:0] ADDR_WIN_RDATA_LO = 10'h010;
  localparam logic [9:0] ADDR_WIN_RDATA_HI = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'h0001, 8'(LANES), 8'(K)};
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] P_INIT_RESET = 32'h3580_0000;

  typedef enum logic [1:0] {
    WIN_IDLE,
    WIN_WAIT,
    WIN_DONE
  } win_state_t;

  logic        rst_toggle_n;
  logic        func_alive_sync;
  logic        cfg_ack_sync;
  logic        win_response_sync;
  logic        snap_toggle_sync;

  logic        ctrl_run;
  logic        ctrl_enable;
  logic [19:0] block_len;
  logic [31:0] forget_inv;
  logic [31:0] p_init;
  logic [31:0] leak;
  logic [7:0]  coef_latency;
  logic [31:0] win_wdata_lo;
  logic [31:0] win_wdata_hi;
  logic [31:0] win_rdata_lo;
  logic [31:0] win_rdata_hi;
  logic [98:0] snapshot;

  logic        cfg_dirty;
  logic        cfg_busy;
  win_state_t  win_state;
  logic        win_failed;
  logic        win_seen;

  logic [9:0]  word;
  logic        access;
  logic        up;
  logic        known;
  logic        writable;
  logic        win_cmd_write;
  logic        win_cmd_ok;
  logic        win_start;
  logic        reg_write;
  logic        cfg_write;
  logic [31:0] read_value;

  // second reset stage for the handshake toggles, so that apb_alive falls
  // on the functional side before any toggle moves
  always_ff @(posedge pclk) begin
    rst_toggle_n <= rst_pclk_n;
  end

  assign apb_alive = rst_pclk_n;

  // synchronizers from the functional side
  elorn_sync2 u_sync_alive (
    .clk(pclk),
    .d(func_alive),
    .q(func_alive_sync)
  );

  elorn_sync2 u_sync_cfg_ack (
    .clk(pclk),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  elorn_sync2 u_sync_win (
    .clk(pclk),
    .d(win_response),
    .q(win_response_sync)
  );

  elorn_sync2 u_sync_snap (
    .clk(pclk),
    .d(snap_toggle),
    .q(snap_toggle_sync)
  );

  // decode
  assign word = paddr[11:2];
  assign access = psel && penable;
  assign up = rst_pclk_n && rst_toggle_n;

  always_comb begin
    known = (paddr[1:0] == 2'b00);
    writable = 1'b0;
    read_value = 32'd0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: begin
        read_value = {30'd0, ctrl_enable, ctrl_run};
        writable = 1'b1;
      end
      ADDR_BLOCK_LEN: begin
        read_value = {12'd0, block_len};
        writable = 1'b1;
      end
      ADDR_FORGET_INV: begin
        read_value = forget_inv;
        writable = 1'b1;
      end
      ADDR_P_INIT: begin
        read_value = p_init;
        writable = 1'b1;
      end
      ADDR_LEAK: begin
        read_value = leak;
        writable = 1'b1;
      end
      ADDR_COEF_LATENCY: begin
        read_value = {24'd0, coef_latency};
        writable = 1'b1;
      end
      ADDR_STATUS: read_value = {28'd0, func_alive_sync, snapshot[98:96]};
      ADDR_PASS_COUNT: read_value = snapshot[95:64];
      ADDR_DEFER_COUNT: read_value = snapshot[63:32];
      ADDR_BLOCK_COUNT: read_value = snapshot[31:0];
      ADDR_WIN_ADDR: begin
        read_value = {21'd0, win_mem, win_addr};
        writable = 1'b1;
      end
      ADDR_WIN_WDATA_LO: begin
        read_value = win_wdata_lo;
        writable = 1'b1;
      end
      ADDR_WIN_WDATA_HI: begin
        read_value = win_wdata_hi;
        writable = 1'b1;
      end
      ADDR_WIN_CMD: writable = 1'b1;
      ADDR_WIN_RDATA_LO: read_value = win_rdata_lo;
      ADDR_WIN_RDATA_HI: read_value = win_rdata_hi;
      default: known = 1'b0;
    endcase
  end

  // the work memory has 64 words, the others 256
  assign win_cmd_write = access && pwrite && known && (word == ADDR_WIN_CMD);
  assign win_cmd_ok = up && func_alive_sync && ((pwdata == 32'd1) || (pwdata == 32'd2))
                      && (win_mem <= 3'd6) && !((win_mem == 3'd6) && (win_addr[7:6] != 2'b00));
  assign win_start = win_cmd_write && (win_state == WIN_IDLE) && win_cmd_ok;
  assign reg_write = access && pwrite && up && known && writable && (word != ADDR_WIN_CMD);
  assign cfg_write = reg_write && (word >= ADDR_CTRL) && (word <= ADDR_COEF_LATENCY);

  // APB response
  always_comb begin
    pready = 1'b1;
    pslverr = 1'b0;
    prdata = 32'd0;
    if (win_cmd_write && (win_start || (win_state == WIN_WAIT))) begin
      pready = 1'b0;
    end else if (win_cmd_write) begin
      pslverr = (win_state == WIN_DONE) ? win_failed : 1'b1;
    end else if (access) begin
      pslverr = !up || !known || (pwrite && !writable);
      if (!pslverr && !pwrite) begin
        prdata = read_value;
      end
    end
  end

  // registers
  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      ctrl_run <= 1'b0;
      ctrl_enable <= 1'b0;
      block_len <= 20'd4096;
      forget_inv <= FP32_ONE;
      p_init <= P_INIT_RESET;
      leak <= 32'd0;
      coef_latency <= 8'd4;
      win_mem <= 3'd0;
      win_addr <= 8'd0;
      win_wdata_lo <= 32'd0;
      win_wdata_hi <= 32'd0;
    end else if (reg_write) begin
      case (word)
        ADDR_CTRL: begin
          ctrl_run <= pwdata[0];
          ctrl_enable <= pwdata[1];
        end
        ADDR_BLOCK_LEN: block_len <= pwdata[19:0];
        ADDR_FORGET_INV: forget_inv <= pwdata;
        ADDR_P_INIT: p_init <= pwdata;
        ADDR_LEAK: leak <= pwdata;
        ADDR_COEF_LATENCY: coef_latency <= pwdata[7:0];
        ADDR_WIN_ADDR: begin
          win_mem <= pwdata[10:8];
          win_addr <= pwdata[7:0];
        end
        ADDR_WIN_WDATA_LO: win_wdata_lo <= pwdata;
        ADDR_WIN_WDATA_HI: win_wdata_hi <= pwdata;
        default: ;
      endcase
    end
  end

  assign win_wdata = {win_wdata_hi, win_wdata_lo};

  // configuration transfer, sent again in full after a functional reset
  always_ff @(posedge pclk) begin
    if (!rst_toggle_n) begin
      cfg_toggle <= 1'b0;
      cfg_word <= '0;
      cfg_dirty <= 1'b0;
      cfg_busy <= 1'b0;
    end else if (!func_alive_sync) begin
      cfg_dirty <= 1'b1;
      cfg_busy <= 1'b0;
    end else begin
      if (cfg_busy && (cfg_ack_sync == cfg_toggle)) begin
        cfg_busy <= 1'b0;
      end
      if (cfg_write) begin
        cfg_dirty <= 1'b1;
      end else if (cfg_dirty && !cfg_busy) begin
        cfg_word <= {ctrl_run, ctrl_enable, block_len, forget_inv, p_init, leak, coef_latency};
        cfg_toggle <= ~cfg_toggle;
        cfg_dirty <= 1'b0;
        cfg_busy <= 1'b1;
      end
    end
  end

  // window access
  always_ff @(posedge pclk) begin
    if (!rst_toggle_n) begin
      win_toggle <= 1'b0;
      win_write <= 1'b0;
      win_state <= WIN_IDLE;
      win_failed <= 1'b0;
      win_seen <= win_response_sync;
      win_rdata_lo <= 32'd0;
      win_rdata_hi <= 32'd0;
    end else begin
      case (win_state)
        WIN_IDLE: begin
          win_seen <= win_response_sync;
          if (win_start) begin
            win_toggle <= ~win_toggle;
            win_write <= (pwdata == 32'd2);
            win_state <= WIN_WAIT;
          end
        end
        WIN_WAIT: begin
          if (!func_alive_sync) begin
            win_seen <= win_response_sync;
            win_failed <= 1'b1;
            win_state <= WIN_DONE;
          end else if (win_response_sync != win_seen) begin
            win_seen <= win_response_sync;
            win_failed <= win_error;
            if (!win_error && !win_write) begin
              win_rdata_lo <= win_rdata[31:0];
              win_rdata_hi <= win_rdata[63:32];
            end
            win_state <= WIN_DONE;
          end
        end
        default: begin
          win_seen <= win_response_sync;
          win_state <= WIN_IDLE;
        end
      endcase
    end
  end

  // status and counter snapshots
  always_ff @(posedge pclk) begin
    if (!rst_toggle_n || !func_alive_sync) begin
      snap_ack <= snap_toggle_sync;
    end else if (snap_toggle_sync != snap_ack) begin
      snap_ack <= snap_toggle_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      snapshot <= '0;
    end else if (rst_toggle_n && func_alive_sync && (snap_toggle_sync != snap_ack)) begin
      snapshot <= snap_word;
    end
  end

  // a started window access always ends, with PSLVERR if the far side reset
  assert property (@(posedge pclk) disable iff (!rst_toggle_n)
    !$past((win_state == WIN_WAIT) && !func_alive_sync) || (win_state == WIN_DONE));

endmodule
