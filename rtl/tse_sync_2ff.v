// Two-flop synchronizer for one bit entering the domain of clk.
module tse_sync_2ff (
  input  clk,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
