// Two-stage cyclic shifter of 32 lanes of 7 bits.
module tse_shifter (
  input              clk,
  input      [223:0] data_in,
  input      [4:0]   amount,     // output lane c takes input lane c + amount, mod 32
  output reg [223:0] data_out
);

  reg  [223:0] coarse;
  reg  [2:0]   fine_amount;
  wire [223:0] by16;
  wire [223:0] by8;
  wire [223:0] by4;
  wire [223:0] by2;
  wire [223:0] by1;

  // SIXTEEN- AND EIGHT-LANE STEPS
  assign by16 = amount[4] ? {data_in[111:0], data_in[223:112]} : data_in;
  assign by8 = amount[3] ? {by16[55:0], by16[223:56]} : by16;

  always @(posedge clk) begin
    coarse <= by8;
    fine_amount <= amount[2:0];
  end

  // FOUR-, TWO- AND ONE-LANE STEPS
  assign by4 = fine_amount[2] ? {coarse[27:0], coarse[223:28]} : coarse;
  assign by2 = fine_amount[1] ? {by4[13:0], by4[223:14]} : by4;
  assign by1 = fine_amount[0] ? {by2[6:0], by2[223:7]} : by2;

  always @(posedge clk)
    data_out <= by1;

endmodule
