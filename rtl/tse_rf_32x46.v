// Wrapper of the 32 x 46 two-port register file on one clock.
module tse_rf_32x46 (
  input         clk,
  input         ren_in,
  input  [4:0]  raddr_in,
  output [45:0] rdata_out,
  input         wen_in,
  input  [4:0]  waddr_in,
  input  [45:0] wdata_in,
  input  [45:0] wmask_in
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

endmodule
