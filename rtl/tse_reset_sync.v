// Reset synchronizer with asynchronous assertion and release two clock edges after the input rises.
module tse_reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg stage1;
  reg stage2;

  // Kept apart in synthesis from other synchronizers of the same reset into the same clock
  (* keep *)
  always @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end

  // Test mode hands the reset to the pin so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
