// One register stage of the band's tree: the job and register-access fields out, the OR of read data in.
module tse_band_fields (
  input          clk,
  input  [156:0] fields_in,
  output [156:0] fields_out,
  input  [63:0]  rdata_in,          // two branches, zero outside a response
  output [31:0]  rdata_out
);

  // Copies at different places on the tree hold equal values and are kept apart in synthesis
  reg [156:0] fields_q;
  reg [31:0]  rdata_q;

  (* keep *)
  always @(posedge clk) begin
    fields_q <= fields_in;
    rdata_q  <= rdata_in[31:0] | rdata_in[63:32];
  end

  assign fields_out = fields_q;
  assign rdata_out  = rdata_q;

endmodule
