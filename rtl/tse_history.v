// Decision history of four iterations in one 64 x 64 register file, with the capture read port.
module tse_history (
  input              clk,
  // CAPTURE READ PORT
  input              capture_read_enable,
  input      [5:0]   capture_read_address,
  output     [63:0]  read_data,
  // WRITE
  input      [31:0]  read_signs,         // posterior column as read
  input      [31:0]  writeback_signs,    // posterior column as written back
  input              source_writeback,
  input              save,
  input              write_enable,
  input      [5:0]   write_address,
  // EARLY-STOP COMPARE
  input              compare_read_enable,
  input      [5:0]   compare_read_address,
  input              compare_enable,
  input              compare_high,
  output reg         mismatch
);

  wire [31:0] column_signs;
  reg  [31:0] saved_signs;
  wire [31:0] stored_signs;
  wire        macro_read_enable;
  wire [5:0]  macro_read_address;

  // COLUMN PAIR
  assign column_signs = source_writeback ? writeback_signs : read_signs;

  always @(posedge clk)
    if (save)
      saved_signs <= column_signs;

  // READ PORT SHARING
  // Capture and the compare never read in the same cycle, so capture simply takes precedence.
  assign macro_read_enable = capture_read_enable | compare_read_enable;
  assign macro_read_address = capture_read_enable ? capture_read_address : compare_read_address;

  tse_rf_64x64 u_rf (
    .clk       (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({column_signs, saved_signs}),
    .wmask_in  ({64{1'b1}})
  );

  // COMPARE
  // The pair is read on an odd slot, so the macro output holds it for both of its columns.
  assign stored_signs = compare_high ? read_data[63:32] : read_data[31:0];

  always @(posedge clk)
    mismatch <= compare_enable & (|(read_signs ^ stored_signs));

endmodule
