// Coefficient port.
// The solver's words pass through output registers beside the pins, and
// clk_half_out leaves from the same clk_half branch. A burst whose first word
// comes on a clk_qtr-aligned edge is delayed by one clk_half cycle, so the
// last word is always loaded by the neighbour on an edge midway between
// clk_qtr edges and the block boundary after it keeps one fixed offset.
module elorn_coef_port
  import elorn_pkg::*;
(
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        half_mid,
  input  logic        port_open,

  input  logic        coef_valid_int,
  input  logic [5:0]  coef_addr_int,
  input  logic [63:0] coef_data_int,

  output logic        coef_last,
  output logic        clk_half_out,
  output logic        coef_valid,
  output logic [5:0]  coef_addr,
  output logic [63:0] coef_data
);

  localparam logic [5:0] LAST_ADDR = 6'(4 * K - 1);

  logic        skid_valid;
  logic [5:0]  skid_addr;
  logic [63:0] skid_data;
  logic        delay;
  logic        burst_start;
  logic        use_skid;
  logic        valid_q;
  logic [5:0]  addr_q;
  logic [63:0] data_q;

  assign burst_start = coef_valid_int && !skid_valid;
  assign use_skid = burst_start ? !half_mid : delay;

  // skid stage and output registers
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      skid_valid <= 1'b0;
      skid_addr <= 6'd0;
      skid_data <= 64'd0;
      delay <= 1'b0;
      valid_q <= 1'b0;
      addr_q <= 6'd0;
      data_q <= 64'd0;
    end else begin
      skid_valid <= coef_valid_int;
      skid_addr <= coef_addr_int;
      skid_data <= coef_data_int;
      if (burst_start) begin
        delay <= !half_mid;
      end
      if (use_skid) begin
        valid_q <= skid_valid;
        addr_q <= skid_addr;
        data_q <= skid_data;
      end else begin
        valid_q <= coef_valid_int;
        addr_q <= coef_addr_int;
        data_q <= coef_data_int;
      end
    end
  end

  // port_open is a clk_smp register that is low while the functional reset
  // holds, because clk_half stops then and valid_q keeps its last value.
  // scan_mode clears it, so in shift mode, when valid_q carries chain data and
  // clk_half_out runs on tclk, the neighbour loads no chain data as a word.
  assign coef_valid = valid_q & port_open;
  assign coef_addr = addr_q;
  assign coef_data = data_q;
  assign coef_last = valid_q && (addr_q == LAST_ADDR);

  elorn_clock_buffer u_clock_out (
    .clk_in(clk_half),
    .clk_out(clk_half_out)
  );

  // bursts are contiguous, in address order, and end on a half_mid edge
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !burst_start || (coef_addr_int == 6'd0));
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(skid_valid && coef_valid_int) || (coef_addr_int == skid_addr + 6'd1));
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(skid_valid && !coef_valid_int) || (skid_addr == LAST_ADDR));
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !coef_last || half_mid);

endmodule
