// Reset synchronizer that both asserts and releases on the clock: two plain flip-flops, so that every register fed
// from its output sees the reset arrive and leave at the same clock edge. It serves resets that the logic of the
// destination domain reads as data, and needs the clock running while the reset is low.
module tse_reset_sync_clocked (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg stage1;
  reg stage2;

  // Kept apart in synthesis from other synchronizers of the same reset into the same clock
  (* keep *)
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Test mode hands the reset to the pin so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
