// Check-node state store of 128 words in one 128 x 64 register file.
module tse_cn_state (
  input         clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [47:0] read_word,
  input         write_enable,
  input  [6:0]  write_address,
  input  [47:0] write_word
);

  wire [63:0] macro_data;

  tse_rf_128x64 u_rf (
    .clk       (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_word}),
    .wmask_in  ({16'd0, {48{1'b1}}})
  );

  assign read_word = macro_data[47:0];

endmodule
