// Simulation model of the 32 x 46 two-port register file macro.
module fakeregfile_32x46 (
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] memory [0:31];

  // READ
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // WRITE
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
