// Round-robin choice of one of eight requests, starting after the last one served.
module tse_round_robin (
  input  [7:0] request,
  input  [2:0] last,
  output       any,
  output [2:0] grant
);

  wire [2:0]  start   = last + 3'd1;
  wire [15:0] doubled = {request, request};
  wire [7:0]  rotated = doubled[{1'b0, start} +: 8];

  reg [2:0] offset;
  integer   i;

  // LOWEST REQUEST AFTER START
  always @(*) begin
    offset = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (rotated[i])
        offset = i[2:0];
  end

  assign any   = |request;
  assign grant = start + offset;

endmodule
