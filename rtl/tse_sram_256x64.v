// 256 x 64 single-port memory made of two 128 x 64 banks.
module tse_sram_256x64 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;
  reg         read_bank;

  // BANKS
  fakeram7_128x64 u_bank0 (
    .clk     (clk),
    .ce_in   (ce & ~addr[7]),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata),
    .rd_out  (bank0_rdata)
  );

  fakeram7_128x64 u_bank1 (
    .clk     (clk),
    .ce_in   (ce & addr[7]),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata),
    .rd_out  (bank1_rdata)
  );

  // READ MUX
  // The bank bit changes only on a read, so rdata holds between reads as the
  // macros do.
  always @(posedge clk)
    if (ce & ~we)
      read_bank <= addr[7];

  assign rdata = read_bank ? bank1_rdata : bank0_rdata;

endmodule
