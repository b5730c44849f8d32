// Simulation model of the ASAP7 fakeregfile_64x64: one read and one bit-masked write port
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // wmask_in bits set to 1 are written
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns the old value
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
