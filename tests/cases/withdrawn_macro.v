// Netlist that still holds the withdrawn 256x64 SRAM, which the build must refuse.
module withdrawn_macro (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
