// Collects the noise lanes' LLRs into posterior column words.
module tse_load_assembler #(
  parameter NOISE_LANES = 4
) (
  input                       clk,
  input                       start,
  input                       llr_valid,
  input  [5*NOISE_LANES-1:0]  llr,
  output reg                  write_enable,
  output reg [4:0]            write_column,
  output [223:0]              write_word
);

  // With a lane count that divides 32 every column ends on the last lane of a group.
  localparam ALIGNED = (32 % NOISE_LANES == 0);
  localparam SPAN = ALIGNED ? 32 : 31 + NOISE_LANES;
  localparam [5:0] STEP = NOISE_LANES[5:0];

  reg  [5*SPAN-1:0] samples;
  reg  [4:0]        position;      // lane of the group's first sample within its column
  wire [5:0]        group_end;
  wire              complete;
  wire [159:0]      window;

  // SAMPLE SHIFT REGISTER
  // The newest group enters at the top, so the column that a group completes lies in one
  // window of 32 lanes whose start depends only on that group's position.
  always @(posedge clk)
    samples <= {llr, samples[5*SPAN-1:5*NOISE_LANES]};

  // COLUMN COMPLETION
  assign group_end = {1'b0, position} + STEP;
  assign complete = llr_valid & group_end[5];

  always @(posedge clk) begin
    if (start)
      position <= 5'd0;
    else if (llr_valid)
      position <= group_end[4:0];
    write_enable <= complete;
    if (start)
      write_column <= 5'd0;
    else if (write_enable)
      write_column <= write_column + 5'd1;
  end

  // COLUMN WORD
  generate
    if (ALIGNED) begin : g_aligned
      assign window = samples;
    end else begin : g_unaligned
      reg [2:0]   window_start;    // lane 31 - position, below NOISE_LANES
      reg [159:0] selected;
      integer     shift;

      always @(posedge clk)
        if (complete)
          window_start <= 3'd7 - position[2:0];

      always @* begin
        selected = samples[159:0];
        for (shift = 1; shift < NOISE_LANES; shift = shift + 1)
          if (window_start == shift[2:0])
            selected = samples[5*shift +: 160];
      end

      assign window = selected;
    end
  endgenerate

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign write_word[7*lane +: 7] = {{2{window[5*lane+4]}}, window[5*lane +: 5]};
    end
  endgenerate

endmodule
