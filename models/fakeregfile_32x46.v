module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input       [4:0]  raddr_in,
  input              ren_in,
  input       [45:0] wdata_in,
  input       [4:0]  waddr_in,
  input              wen_in,
  input       [45:0] wmask_in,
  input              rclk,
  input              wclk
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
