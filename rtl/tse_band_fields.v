// One register stage of the job and register-access fields on the band's outbound tree.
module tse_band_fields (
  input          clk,
  input  [156:0] fields_in,
  output [156:0] fields_out
);

  // Copies at different places on the tree hold equal values and are kept apart in synthesis
  reg [156:0] fields_q;

  (* keep *)
  always @(posedge clk)
    fields_q <= fields_in;

  assign fields_out = fields_q;

endmodule
