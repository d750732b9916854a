// CRC-32 of IEEE 802.3 over 64 bits a cycle.
module tse_crc32 (
  input         clk,
  input         restart,          // load the initial value
  input         step,             // fold data into the remainder
  input  [63:0] data,             // first byte in data[7:0]
  output [31:0] signature,        // after the last step
  output [31:0] step_signature    // after this cycle's step
);

  localparam [31:0] POLYNOMIAL = 32'hEDB88320;  // reflected

  // FOLD MATRIX
  // Bit b of the folded remainder is the parity of a fixed set of the inputs
  // {remainder, data}. The set comes from running the serial register on bit
  // masks, so that synthesis gets one balanced parity tree per bit rather than
  // a 64-step chain.
  function [95:0] fold_mask;
    input integer b;
    reg   [3071:0] lanes;                 // mask of remainder bit i at [96i +: 96]
    reg   [95:0]   feedback;
    integer        i;
    integer        k;
    begin
      for (i = 0; i < 32; i = i + 1)
        lanes[96*i +: 96] = 96'd1 << (64 + i);
      for (k = 0; k < 64; k = k + 1) begin
        feedback = lanes[95:0] ^ (96'd1 << k);
        for (i = 0; i < 31; i = i + 1)
          lanes[96*i +: 96] = lanes[96*(i + 1) +: 96];
        lanes[96*31 +: 96] = 96'd0;
        for (i = 0; i < 32; i = i + 1)
          if (POLYNOMIAL[i])
            lanes[96*i +: 96] = lanes[96*i +: 96] ^ feedback;
      end
      fold_mask = lanes[96*b +: 96];
    end
  endfunction

  // FOLD
  reg  [31:0] remainder;
  wire [31:0] folded;
  genvar      b;

  generate
    for (b = 0; b < 32; b = b + 1) begin : g_fold
      localparam [95:0] MASK = fold_mask(b);

      assign folded[b] = ^({remainder, data} & MASK);
    end
  endgenerate

  always @(posedge clk)
    if (restart)
      remainder <= 32'hFFFFFFFF;
    else if (step)
      remainder <= folded;

  assign signature = ~remainder;
  assign step_signature = ~folded;

endmodule
