// Two-entry valid/ready pipeline stage with registered ready, valid and data.
module tse_skid_buffer #(
  parameter WIDTH = 64
) (
  input              clk,
  input              rst_n,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             ready;
  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire take      = in_valid & ready;
  wire main_free = ~main_valid | out_ready;

  // FLAGS
  // Ready is low in reset and comes up the cycle after, so nothing is taken while in reset
  always @(posedge clk)
    if (!rst_n) begin
      ready      <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      ready      <= 1'b1;
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else begin
      ready      <= ~(skid_valid | take);
      main_valid <= 1'b1;
      skid_valid <= skid_valid | take;
    end

  // DATA
  always @(posedge clk)
    if (!skid_valid)
      skid_data <= in_data;

  always @(posedge clk)
    if (main_free)
      main_data <= skid_valid ? skid_data : in_data;

  assign in_ready  = ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
