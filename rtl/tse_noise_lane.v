// One Gaussian noise lane: Threefry-2x32-13, inverse CDF, scale and quantizer.
module tse_noise_lane #(
  parameter LANE = 0
) (
  input             clk,
  input      [31:0] round0_base,   // key0 + key1 + n of lane 0 in this group
  input      [31:0] key0,
  input      [31:0] key1,
  input      [31:0] key2,
  input      [31:0] inject1,       // key2 + 1
  input      [31:0] inject2,       // key0 + 2
  input      [31:0] inject3,       // key1 + 3
  input      [15:0] scale,
  output reg [4:0]  llr
);

  // Quantizer bias: the BPSK mean of 6 LLR units plus half a unit for rounding,
  // in units of 2^-18.
  localparam [30:0] BIAS = 31'h001A0000;

  // ROUND AND INJECTION
  // The state is {x1, x0}. Every stage holds one round or one key injection,
  // so that no stage has two additions in series.
  function [63:0] round;
    input [63:0] state;
    input [4:0]  rotation;
    reg   [31:0] sum;
    reg   [63:0] doubled;
    begin
      sum = state[31:0] + state[63:32];
      doubled = {state[63:32], state[63:32]} << rotation;
      round = {doubled[63:32] ^ sum, sum};
    end
  endfunction

  function [63:0] inject;
    input [63:0] state;
    input [31:0] word0;
    input [31:0] word1;
    inject = {state[63:32] + word1, state[31:0] + word0};
  endfunction

  // ROUND 0
  // The shared counter holds n + key0 + key1 of lane 0, which is round 0's
  // sum for that lane.
  wire [31:0] round0_x0 = round0_base + LANE;
  wire [31:0] round0_x1 = {key1[18:0], key1[31:19]} ^ round0_x0;

  // THREEFRY STAGES
  reg [63:0] after_round0;
  reg [63:0] after_round1;
  reg [63:0] after_round2;
  reg [63:0] after_round3;
  reg [63:0] after_inject1;
  reg [63:0] after_round4;
  reg [63:0] after_round5;
  reg [63:0] after_round6;
  reg [63:0] after_round7;
  reg [63:0] after_inject2;
  reg [63:0] after_round8;
  reg [63:0] after_round9;
  reg [63:0] after_round10;
  reg [63:0] after_round11;
  reg [63:0] after_inject3;
  reg [63:0] hash;

  always @(posedge clk) begin
    after_round0 <= {round0_x1, round0_x0};
    after_round1 <= round(after_round0, 5'd15);
    after_round2 <= round(after_round1, 5'd26);
    after_round3 <= round(after_round2, 5'd6);
    after_inject1 <= inject(after_round3, key1, inject1);
    after_round4 <= round(after_inject1, 5'd17);
    after_round5 <= round(after_round4, 5'd29);
    after_round6 <= round(after_round5, 5'd16);
    after_round7 <= round(after_round6, 5'd24);
    after_inject2 <= inject(after_round7, key2, inject2);
    after_round8 <= round(after_inject2, 5'd13);
    after_round9 <= round(after_round8, 5'd15);
    after_round10 <= round(after_round9, 5'd26);
    after_round11 <= round(after_round10, 5'd6);
    after_inject3 <= inject(after_round11, key0, inject3);
    hash <= round(after_inject3, 5'd17);
  end

  // OCTAVE AND FRACTION
  // The octave is the leading-zero count of hash[62:31], limited to 31, so
  // hash[31] never needs testing.
  reg [4:0] octave_next;
  integer   b;

  always @(*) begin
    octave_next = 5'd31;
    for (b = 0; b < 31; b = b + 1)
      if (hash[32 + b])
        octave_next = 5'd30 - b[4:0];
  end

  wire [41:0] fraction_window = hash[61:20] >> (~octave_next);

  reg [4:0]  octave;
  reg [10:0] fraction;
  reg        sign_fraction;

  always @(posedge clk) begin
    octave <= octave_next;
    fraction <= fraction_window[10:0];
    sign_fraction <= hash[63];
  end

  // BREAKPOINT LOOKUP
  wire [12:0] rom_base;
  wire [7:0]  rom_delta;

  tse_icdf_rom u_rom (
    .index ({octave, fraction[10:8]}),
    .base  (rom_base),
    .delta (rom_delta)
  );

  reg [12:0] base;
  reg [7:0]  delta;
  reg [7:0]  step;
  reg        sign_lookup;

  always @(posedge clk) begin
    base <= rom_base;
    delta <= rom_delta;
    step <= fraction[7:0];
    sign_lookup <= sign_fraction;
  end

  // CARRY-SAVE ADDITION
  // The products are reduced to a sum word and a carry word in one stage and
  // added in the next, so that no stage holds a multiplier and an adder.
  function [28:0] sum3;
    input [28:0] row0;
    input [28:0] row1;
    input [28:0] row2;
    sum3 = row0 ^ row1 ^ row2;
  endfunction

  function [28:0] carry3;
    input [28:0] row0;
    input [28:0] row1;
    input [28:0] row2;
    carry3 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  endfunction

  // INTERPOLATION PRODUCT
  wire [28:0] slope_row0 = step[0] ? {21'd0, delta} : 29'd0;
  wire [28:0] slope_row1 = step[1] ? {20'd0, delta, 1'd0} : 29'd0;
  wire [28:0] slope_row2 = step[2] ? {19'd0, delta, 2'd0} : 29'd0;
  wire [28:0] slope_row3 = step[3] ? {18'd0, delta, 3'd0} : 29'd0;
  wire [28:0] slope_row4 = step[4] ? {17'd0, delta, 4'd0} : 29'd0;
  wire [28:0] slope_row5 = step[5] ? {16'd0, delta, 5'd0} : 29'd0;
  wire [28:0] slope_row6 = step[6] ? {15'd0, delta, 6'd0} : 29'd0;
  wire [28:0] slope_row7 = step[7] ? {14'd0, delta, 7'd0} : 29'd0;

  wire [28:0] slope_sum1a = sum3(slope_row0, slope_row1, slope_row2);
  wire [28:0] slope_carry1a = carry3(slope_row0, slope_row1, slope_row2);
  wire [28:0] slope_sum1b = sum3(slope_row3, slope_row4, slope_row5);
  wire [28:0] slope_carry1b = carry3(slope_row3, slope_row4, slope_row5);
  wire [28:0] slope_sum2a = sum3(slope_sum1a, slope_carry1a, slope_sum1b);
  wire [28:0] slope_carry2a = carry3(slope_sum1a, slope_carry1a, slope_sum1b);
  wire [28:0] slope_sum2b = sum3(slope_carry1b, slope_row6, slope_row7);
  wire [28:0] slope_carry2b = carry3(slope_carry1b, slope_row6, slope_row7);
  wire [28:0] slope_sum3 = sum3(slope_sum2a, slope_carry2a, slope_sum2b);
  wire [28:0] slope_carry3 = carry3(slope_sum2a, slope_carry2a, slope_sum2b);
  wire [28:0] slope_sum4 = sum3(slope_sum3, slope_carry3, slope_carry2b);
  wire [28:0] slope_carry4 = carry3(slope_sum3, slope_carry3, slope_carry2b);

  reg [12:0] base_next;
  reg [15:0] slope_sum;
  reg [15:0] slope_carry;
  reg        sign_slope;

  always @(posedge clk) begin
    base_next <= base + 13'd1;
    slope_sum <= slope_sum4[15:0];
    slope_carry <= slope_carry4[15:0];
    sign_slope <= sign_lookup;
  end

  // MAGNITUDE
  // base - floor(delta x step / 256) is the top of {base, 8'hFF} minus the
  // product. The product is subtracted as the complement of both words plus
  // two, and {base + 1, 8'h01} is {base, 8'hFF} with those two added.
  wire [28:0] interpolated_row0 = {8'd0, base_next, 8'h01};
  wire [28:0] interpolated_row1 = {8'd0, 5'h1F, ~slope_sum};
  wire [28:0] interpolated_row2 = {8'd0, 5'h1F, ~slope_carry};
  wire [28:0] interpolated_sum = sum3(interpolated_row0, interpolated_row1, interpolated_row2);
  wire [28:0] interpolated_carry = carry3(interpolated_row0, interpolated_row1, interpolated_row2);
  wire [20:0] interpolated = interpolated_sum[20:0] + interpolated_carry[20:0];

  reg [12:0] magnitude;
  reg        sign_magnitude;

  always @(posedge clk) begin
    magnitude <= interpolated[20:8];
    sign_magnitude <= sign_slope;
  end

  // SCALE PRODUCT
  wire [28:0] scale_row0 = magnitude[0] ? {13'd0, scale} : 29'd0;
  wire [28:0] scale_row1 = magnitude[1] ? {12'd0, scale, 1'd0} : 29'd0;
  wire [28:0] scale_row2 = magnitude[2] ? {11'd0, scale, 2'd0} : 29'd0;
  wire [28:0] scale_row3 = magnitude[3] ? {10'd0, scale, 3'd0} : 29'd0;
  wire [28:0] scale_row4 = magnitude[4] ? {9'd0, scale, 4'd0} : 29'd0;
  wire [28:0] scale_row5 = magnitude[5] ? {8'd0, scale, 5'd0} : 29'd0;
  wire [28:0] scale_row6 = magnitude[6] ? {7'd0, scale, 6'd0} : 29'd0;
  wire [28:0] scale_row7 = magnitude[7] ? {6'd0, scale, 7'd0} : 29'd0;
  wire [28:0] scale_row8 = magnitude[8] ? {5'd0, scale, 8'd0} : 29'd0;
  wire [28:0] scale_row9 = magnitude[9] ? {4'd0, scale, 9'd0} : 29'd0;
  wire [28:0] scale_row10 = magnitude[10] ? {3'd0, scale, 10'd0} : 29'd0;
  wire [28:0] scale_row11 = magnitude[11] ? {2'd0, scale, 11'd0} : 29'd0;
  wire [28:0] scale_row12 = magnitude[12] ? {1'd0, scale, 12'd0} : 29'd0;

  wire [28:0] scale_sum1a = sum3(scale_row0, scale_row1, scale_row2);
  wire [28:0] scale_carry1a = carry3(scale_row0, scale_row1, scale_row2);
  wire [28:0] scale_sum1b = sum3(scale_row3, scale_row4, scale_row5);
  wire [28:0] scale_carry1b = carry3(scale_row3, scale_row4, scale_row5);
  wire [28:0] scale_sum1c = sum3(scale_row6, scale_row7, scale_row8);
  wire [28:0] scale_carry1c = carry3(scale_row6, scale_row7, scale_row8);
  wire [28:0] scale_sum1d = sum3(scale_row9, scale_row10, scale_row11);
  wire [28:0] scale_carry1d = carry3(scale_row9, scale_row10, scale_row11);
  wire [28:0] scale_sum2a = sum3(scale_sum1a, scale_carry1a, scale_sum1b);
  wire [28:0] scale_carry2a = carry3(scale_sum1a, scale_carry1a, scale_sum1b);
  wire [28:0] scale_sum2b = sum3(scale_carry1b, scale_sum1c, scale_carry1c);
  wire [28:0] scale_carry2b = carry3(scale_carry1b, scale_sum1c, scale_carry1c);
  wire [28:0] scale_sum2c = sum3(scale_sum1d, scale_carry1d, scale_row12);
  wire [28:0] scale_carry2c = carry3(scale_sum1d, scale_carry1d, scale_row12);
  wire [28:0] scale_sum3a = sum3(scale_sum2a, scale_carry2a, scale_sum2b);
  wire [28:0] scale_carry3a = carry3(scale_sum2a, scale_carry2a, scale_sum2b);
  wire [28:0] scale_sum3b = sum3(scale_carry2b, scale_sum2c, scale_carry2c);
  wire [28:0] scale_carry3b = carry3(scale_carry2b, scale_sum2c, scale_carry2c);
  wire [28:0] scale_sum4 = sum3(scale_sum3a, scale_carry3a, scale_sum3b);
  wire [28:0] scale_carry4 = carry3(scale_sum3a, scale_carry3a, scale_sum3b);
  wire [28:0] scale_sum5 = sum3(scale_sum4, scale_carry4, scale_carry3b);
  wire [28:0] scale_carry5 = carry3(scale_sum4, scale_carry4, scale_carry3b);

  // A negative sample is added as the complement of both words plus two,
  // which lands on bit 1 of the bias. The words are complemented here, out of
  // the quantizer's adder stage.
  wire [28:0] negate = {29{sign_magnitude}};

  reg [28:0] scaled_sum;
  reg [28:0] scaled_carry;
  reg        sign_scaled;

  always @(posedge clk) begin
    scaled_sum <= negate ^ scale_sum5;
    scaled_carry <= negate ^ scale_carry5;
    sign_scaled <= sign_magnitude;
  end

  // QUANTIZER
  wire [30:0] biased_row0 = {BIAS[30:2], sign_scaled, BIAS[0]};
  wire [30:0] biased_row1 = {{2{sign_scaled}}, scaled_sum};
  wire [30:0] biased_row2 = {{2{sign_scaled}}, scaled_carry};
  wire [30:0] biased_sum = biased_row0 ^ biased_row1 ^ biased_row2;
  wire [30:0] biased_carry = {(biased_row0[29:0] & biased_row1[29:0]) | (biased_row0[29:0] & biased_row2[29:0]) | (biased_row1[29:0] & biased_row2[29:0]), 1'b0};
  wire [30:0] biased = biased_sum + biased_carry;
  wire [12:0] level = biased[30:18];
  wire        too_high = ~level[12] & (|level[11:4]);
  wire        too_low = level[12] & ~((&level[11:4]) & (|level[3:0]));

  always @(posedge clk)
    if (too_high)
      llr <= 5'd15;
    else if (too_low)
      llr <= 5'b10001;
    else
      llr <= level[4:0];

endmodule
