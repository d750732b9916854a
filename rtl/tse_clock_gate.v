// Clock gate wrapper around the kit's integrated clock-gating cell.
module tse_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
