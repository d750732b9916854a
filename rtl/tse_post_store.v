// Posterior store of 32 column words of 32 x 7 bits in five 32 x 46 register files.
module tse_post_store (
  input              clk,
  input              read_enable,
  input      [4:0]   read_column,
  output reg [223:0] read_word,        // registered, in the second cycle after the read
  input              load_enable,
  input      [4:0]   load_column,
  input      [223:0] load_word,
  input              writeback_enable,
  input      [4:0]   writeback_column,
  input      [223:0] writeback_word
);

  wire         write_enable;
  wire [4:0]   write_column;
  wire [229:0] write_word;
  wire [229:0] write_mask;
  wire [229:0] bank_data;

  // WRITE PORT
  // The load and the write-back never meet: a frame's last layer does not write back.
  assign write_enable = load_enable | writeback_enable;
  assign write_column = load_enable ? load_column : writeback_column;
  assign write_word = {6'd0, load_enable ? load_word : writeback_word};
  assign write_mask = {6'd0, {224{1'b1}}};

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
        .wmask_in  (write_mask[46*bank +: 46])
      );
    end
  endgenerate

  // READ REGISTER
  always @(posedge clk)
    read_word <= bank_data[223:0];

endmodule
