// One Gaussian noise lane: Threefry-2x32-13, inverse CDF, scale and quantizer.
module tse_noise_lane #(
  parameter LANE = 0
) (
  input             clk,
  input      [31:0] round0_base,   // key0 + key1 + n of lane 0 in this group
  input      [31:0] key1,
  input      [31:0] key2,
  input      [31:0] inject1,       // key2 + 1
  input      [31:0] inject2,       // key0 + 2
  input      [31:0] inject3,       // key1 + 3
  input      [31:0] inject1_sum,   // key1 + key2 + 1
  input      [31:0] inject3_sum,   // key0 + key1 + 3
  input      [15:0] scale,
  output reg [4:0]  llr
);

  // Quantizer bias: the BPSK mean of 6 LLR units plus half a unit for rounding,
  // in units of 2^-18.
  localparam [30:0] BIAS = 31'h001A0000;

  // STAGE 1: ROUNDS 0 AND 1
  // Round 0 adds key1 to n + key0, and the shared counter already holds that sum.
  wire [31:0] r0_x0 = round0_base + LANE;
  wire [31:0] r0_x1 = {key1[18:0], key1[31:19]} ^ r0_x0;
  wire [31:0] r1_x0 = r0_x0 + r0_x1;
  wire [31:0] r1_x1 = {r0_x1[16:0], r0_x1[31:17]} ^ r1_x0;

  reg [31:0] s1_x0;
  reg [31:0] s1_x1;

  always @(posedge clk) begin
    s1_x0 <= r1_x0;
    s1_x1 <= r1_x1;
  end

  // STAGE 2: ROUNDS 2 AND 3
  wire [31:0] r2_x0 = s1_x0 + s1_x1;
  wire [31:0] r2_x1 = {s1_x1[5:0], s1_x1[31:6]} ^ r2_x0;
  wire [31:0] r3_x0 = r2_x0 + r2_x1;
  wire [31:0] r3_x1 = {r2_x1[25:0], r2_x1[31:26]} ^ r3_x0;

  reg [31:0] s2_x0;
  reg [31:0] s2_x1;

  always @(posedge clk) begin
    s2_x0 <= r3_x0;
    s2_x1 <= r3_x1;
  end

  // STAGE 3: FIRST KEY INJECTION, ROUND 4
  // Both injected words feed the round 4 sum, so it takes the two key words as
  // one constant and stays a three-input add.
  wire [31:0] i1_x1 = s2_x1 + inject1;
  wire [31:0] r4_x0 = s2_x0 + s2_x1 + inject1_sum;
  wire [31:0] r4_x1 = {i1_x1[14:0], i1_x1[31:15]} ^ r4_x0;

  reg [31:0] s3_x0;
  reg [31:0] s3_x1;

  always @(posedge clk) begin
    s3_x0 <= r4_x0;
    s3_x1 <= r4_x1;
  end

  // STAGE 4: ROUNDS 5 AND 6
  wire [31:0] r5_x0 = s3_x0 + s3_x1;
  wire [31:0] r5_x1 = {s3_x1[2:0], s3_x1[31:3]} ^ r5_x0;
  wire [31:0] r6_x0 = r5_x0 + r5_x1;
  wire [31:0] r6_x1 = {r5_x1[15:0], r5_x1[31:16]} ^ r6_x0;

  reg [31:0] s4_x0;
  reg [31:0] s4_x1;

  always @(posedge clk) begin
    s4_x0 <= r6_x0;
    s4_x1 <= r6_x1;
  end

  // STAGE 5: ROUND 7, SECOND KEY INJECTION
  wire [31:0] r7_x0 = s4_x0 + s4_x1;
  wire [31:0] r7_x1 = {s4_x1[7:0], s4_x1[31:8]} ^ r7_x0;

  reg [31:0] s5_x0;
  reg [31:0] s5_x1;

  always @(posedge clk) begin
    s5_x0 <= s4_x0 + s4_x1 + key2;
    s5_x1 <= r7_x1 + inject2;
  end

  // STAGE 6: ROUNDS 8 AND 9
  wire [31:0] r8_x0 = s5_x0 + s5_x1;
  wire [31:0] r8_x1 = {s5_x1[18:0], s5_x1[31:19]} ^ r8_x0;
  wire [31:0] r9_x0 = r8_x0 + r8_x1;
  wire [31:0] r9_x1 = {r8_x1[16:0], r8_x1[31:17]} ^ r9_x0;

  reg [31:0] s6_x0;
  reg [31:0] s6_x1;

  always @(posedge clk) begin
    s6_x0 <= r9_x0;
    s6_x1 <= r9_x1;
  end

  // STAGE 7: ROUNDS 10 AND 11
  wire [31:0] r10_x0 = s6_x0 + s6_x1;
  wire [31:0] r10_x1 = {s6_x1[5:0], s6_x1[31:6]} ^ r10_x0;
  wire [31:0] r11_x0 = r10_x0 + r10_x1;
  wire [31:0] r11_x1 = {r10_x1[25:0], r10_x1[31:26]} ^ r11_x0;

  reg [31:0] s7_x0;
  reg [31:0] s7_x1;

  always @(posedge clk) begin
    s7_x0 <= r11_x0;
    s7_x1 <= r11_x1;
  end

  // STAGE 8: THIRD KEY INJECTION, ROUND 12
  wire [31:0] i3_x1 = s7_x1 + inject3;
  wire [31:0] r12_x0 = s7_x0 + s7_x1 + inject3_sum;
  wire [31:0] r12_x1 = {i3_x1[14:0], i3_x1[31:15]} ^ r12_x0;

  reg [63:0] hash;

  always @(posedge clk)
    hash <= {r12_x1, r12_x0};

  // STAGE 9: OCTAVE AND FRACTION
  // The octave is the leading-zero count of hash[62:31], limited to 31, so
  // hash[31] never needs testing.
  reg [4:0]  octave_next;
  integer    b;

  always @(*) begin
    octave_next = 5'd31;
    for (b = 0; b < 31; b = b + 1)
      if (hash[32 + b])
        octave_next = 5'd30 - b[4:0];
  end

  wire [41:0] fraction_window = hash[61:20] >> (~octave_next);

  reg [4:0]  octave;
  reg [10:0] fraction;
  reg        sign_s9;

  always @(posedge clk) begin
    octave <= octave_next;
    fraction <= fraction_window[10:0];
    sign_s9 <= hash[63];
  end

  // STAGE 10: BREAKPOINT LOOKUP
  wire [12:0] rom_base;
  wire [7:0]  rom_delta;

  tse_icdf_rom u_rom (
    .index ({octave, fraction[10:8]}),
    .base  (rom_base),
    .delta (rom_delta)
  );

  reg [12:0] base_s10;
  reg [7:0]  delta_s10;
  reg [7:0]  step_s10;
  reg        sign_s10;

  always @(posedge clk) begin
    base_s10 <= rom_base;
    delta_s10 <= rom_delta;
    step_s10 <= fraction[7:0];
    sign_s10 <= sign_s9;
  end

  // STAGE 11: INTERPOLATION PRODUCT
  wire [15:0] slope = delta_s10 * step_s10;

  reg [12:0] base_s11;
  reg [7:0]  drop_s11;
  reg        sign_s11;

  always @(posedge clk) begin
    base_s11 <= base_s10;
    drop_s11 <= slope[15:8];
    sign_s11 <= sign_s10;
  end

  // STAGE 12: MAGNITUDE
  reg [12:0] magnitude;
  reg        sign_s12;

  always @(posedge clk) begin
    magnitude <= base_s11 - {5'd0, drop_s11};
    sign_s12 <= sign_s11;
  end

  // STAGE 13: SCALE PARTIAL PRODUCTS
  reg [20:0] scaled_low;
  reg [19:0] scaled_middle;
  reg [19:0] scaled_high;
  reg        sign_s13;

  always @(posedge clk) begin
    scaled_low <= scale * magnitude[4:0];
    scaled_middle <= scale * magnitude[8:5];
    scaled_high <= scale * magnitude[12:9];
    sign_s13 <= sign_s12;
  end

  // STAGE 14: SCALED SAMPLE
  reg [28:0] scaled;
  reg        sign_s14;

  always @(posedge clk) begin
    scaled <= {8'd0, scaled_low} + {4'd0, scaled_middle, 5'd0} + {scaled_high, 9'd0};
    sign_s14 <= sign_s13;
  end

  // STAGE 15: QUANTIZER
  wire [30:0] biased = sign_s14 ? BIAS - {2'd0, scaled} : BIAS + {2'd0, scaled};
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
