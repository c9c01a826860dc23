module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input             wen_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] storage [0:127];

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // synchronous read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= storage[raddr_in];
    end
  end

endmodule
