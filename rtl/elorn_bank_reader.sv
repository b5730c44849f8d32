// Reads the idle bank set of one lane and converts it to FP32 for the work memory.
// A read starts on a half_mid edge. From then bank_sel steps once per clk_qtr edge, and bank x of
// the lane is captured on the half_mid edge x + 1 after the start, converted, and handed out with
// its bank index. The lane loads bank_data from bank_sel as it stands at each clk_qtr edge.
module elorn_bank_reader
  import elorn_pkg::*;
(
  input  logic                      clk_half,
  input  logic                      rst_half_n,
  input  logic                      clk_qtr,
  input  logic                      rst_qtr_n,
  input  logic                      half_mid,
  input  logic                      start,
  input  logic [2:0]                lane,
  input  logic [LANES*BANK_W-1:0]   bank_data,
  output logic [BANK_SEL_W-1:0]     bank_sel,
  output logic                      busy,
  output logic                      out_valid,
  output logic [5:0]                out_index,
  output logic [31:0]               out_value
);

  localparam int CVT_LATENCY = 2;

  logic                pending;
  logic                read_active;
  logic [5:0]          read_index;
  logic                capture_valid;
  logic [5:0]          capture_index;
  logic [BANK_W-1:0]   capture_value;
  logic [5:0]          index_pipe [CVT_LATENCY];
  logic                cvt_valid;
  logic [CVT_LATENCY-1:0] index_valid;

  // clk_qtr side
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      bank_sel <= '0;
    end else if (!read_active) begin
      bank_sel <= '0;
    end else if (bank_sel != BANK_SEL_W'(NBANK - 1)) begin
      bank_sel <= bank_sel + 1'b1;
    end
  end

  // read window, one bank per half_mid edge
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      pending <= 1'b0;
      read_active <= 1'b0;
      read_index <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end

      if (half_mid && pending && !read_active) begin
        pending <= 1'b0;
        read_active <= 1'b1;
        read_index <= '0;
      end else if (half_mid && read_active) begin
        read_index <= read_index + 1'b1;
        if (read_index == 6'(NBANK - 1)) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // capture on the edge midway between clk_qtr edges
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= half_mid && read_active;
    end
  end

  // bank_data is launched on clk_qtr and only taken on the midway edge
  always_ff @(posedge clk_half) begin
    if (half_mid) begin
      capture_index <= read_index;
      capture_value <= bank_data[BANK_W*lane +: BANK_W];
    end
  end

  elorn_int48_to_fp32 u_convert (
    .clk       (clk_half),
    .rst_n     (rst_half_n),
    .in_valid  (capture_valid),
    .value     (capture_value),
    .out_valid (cvt_valid),
    .y         (out_value)
  );

  always_ff @(posedge clk_half) begin
    index_pipe[0] <= capture_index;
    for (int stage = 1; stage < CVT_LATENCY; stage++) begin
      index_pipe[stage] <= index_pipe[stage - 1];
    end
  end

  assign out_valid = cvt_valid;
  assign out_index = index_pipe[CVT_LATENCY - 1];
  assign busy = pending || read_active || capture_valid || (|index_valid);

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      index_valid <= '0;
    end else begin
      index_valid <= {index_valid[CVT_LATENCY-2:0], capture_valid};
    end
  end

endmodule
