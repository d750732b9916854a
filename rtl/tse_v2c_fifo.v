// Variable-to-check FIFO of one 230-bit word per column slot in five 32 x 46 register files.
module tse_v2c_fifo (
  input              clk,
  input              write_enable,
  input      [4:0]   write_column,
  input      [229:0] write_word,
  input              read_enable,
  input      [4:0]   read_column,
  output reg [229:0] read_word         // registered, in the second cycle after the read
);

  wire [229:0] bank_data;

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 5; bank = bank + 1) begin : g_bank
      tse_rf_32x46 u_rf (
        .clk       (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_column),
        .rdata_out (bank_data[46*bank +: 46]),
        .wen_in    (write_enable),
        .waddr_in  (write_column),
        .wdata_in  (write_word[46*bank +: 46]),
        .wmask_in  ({46{1'b1}})
      );
    end
  endgenerate

  // READ REGISTER
  always @(posedge clk)
    read_word <= bank_data;

endmodule
