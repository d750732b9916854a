// Channel noise: the sample counter, the frame key schedule and the lanes.
module tse_noise #(
  parameter NOISE_LANES = 4
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          start,       // load start
  input      [63:0]              seed,        // held from the cycle after start
  input      [15:0]              scale,
  output                         llr_valid,
  output     [5*NOISE_LANES-1:0] llr
);

  localparam        GROUPS = (1024 + NOISE_LANES - 1) / NOISE_LANES;
  localparam [9:0]  LAST_GROUP = GROUPS[9:0] - 10'd1;
  localparam [31:0] LANE_STEP = NOISE_LANES;
  localparam        LATENCY = 22;         // lane register stages

  // SEQUENCE
  // The cycle after start loads the key schedule from the seed, and the
  // groups enter the lanes from the cycle after that.
  reg       keying;
  reg       sampling;
  reg [9:0] group;

  always @(posedge clk)
    if (!rst_n) begin
      keying <= 1'b0;
      sampling <= 1'b0;
    end else begin
      keying <= start;
      if (keying)
        sampling <= 1'b1;
      else if (group == LAST_GROUP)
        sampling <= 1'b0;
    end

  always @(posedge clk)
    if (keying)
      group <= 10'd0;
    else if (sampling)
      group <= group + 10'd1;

  // VALID PIPELINE
  reg [LATENCY-1:0] valid_pipe;

  always @(posedge clk)
    if (!rst_n)
      valid_pipe <= {LATENCY{1'b0}};
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], sampling};

  assign llr_valid = valid_pipe[LATENCY-1];

  // CLOCK GATE
  // The enable comes straight from a register, set a cycle ahead from the
  // state that leads to work in the lanes, because the gate is clocked
  // early on the tree and its enable path loses that skew.
  reg  lane_enable;
  wire lane_clk;

  always @(posedge clk)
    if (!rst_n)
      lane_enable <= 1'b0;
    else
      lane_enable <= start | keying | sampling | (|valid_pipe[LATENCY-3:0]);

  tse_clock_gate u_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // KEY SCHEDULE
  // Loaded in every enabled cycle, because the seed holds for the whole frame.
  // The injection words are summed from the key registers a cycle later,
  // which is still ahead of their first use in stage 5.
  reg [31:0] key0;
  reg [31:0] key1;
  reg [31:0] key2;
  reg [31:0] inject1;
  reg [31:0] inject2;
  reg [31:0] inject3;
  reg [15:0] scale_held;

  always @(posedge lane_clk) begin
    key0 <= seed[31:0];
    key1 <= seed[63:32];
    key2 <= seed[31:0] ^ seed[63:32] ^ 32'h1BD11BDA;
    inject1 <= key2 + 32'd1;
    inject2 <= key0 + 32'd2;
    inject3 <= key1 + 32'd3;
    scale_held <= scale;
  end

  // SAMPLE COUNTER
  // Round 0 of lane 0 starts from key0 + key1 + n, so the counter steps that
  // sum by the lane count.
  reg [31:0] round0_base;

  always @(posedge lane_clk)
    if (keying)
      round0_base <= seed[31:0] + seed[63:32];
    else
      round0_base <= round0_base + LANE_STEP;

  // LANES
  genvar k;

  generate
    for (k = 0; k < NOISE_LANES; k = k + 1) begin : g_lane
      tse_noise_lane #(
        .LANE (k)
      ) u_lane (
        .clk         (lane_clk),
        .round0_base (round0_base),
        .key0        (key0),
        .key1        (key1),
        .key2        (key2),
        .inject1     (inject1),
        .inject2     (inject2),
        .inject3     (inject3),
        .scale       (scale_held),
        .llr         (llr[5*k +: 5])
      );
    end
  endgenerate

endmodule
