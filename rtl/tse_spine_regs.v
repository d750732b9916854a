// Spine registers: control, frame source, status, counters and the replay request staging.
module tse_spine_regs (
  input         clk,
  input         rst_n,

  input         access_valid,
  input         access_write,
  input  [3:0]  access_index,        // word offset from 0x10000
  input  [31:0] access_wdata,
  output        access_done,
  output        access_error,
  output [31:0] access_rdata,

  output        run,
  output [63:0] seed_base,
  output        frames_pending,      // FRAMES_LEFT not zero
  output [31:0] frame_number,
  output [15:0] decode_scale,
  input         frame_sent,

  output        replay_push,
  output [63:0] replay_seed,
  output [31:0] replay_signature,
  input  [3:0]  replay_count,
  input  [7:0]  credit,
  input         record_sent
);

  localparam CONTROL          = 4'd0;
  localparam STATUS           = 4'd1;
  localparam SEED_BASE_LO     = 4'd2;
  localparam SEED_BASE_HI     = 4'd3;
  localparam FRAMES_LEFT      = 4'd4;
  localparam DECODE_SCALE     = 4'd5;
  localparam FRAME_NUMBER     = 4'd6;
  localparam RECORDS_LOGGED   = 4'd7;
  localparam REPLAY_SEED_LO   = 4'd8;
  localparam REPLAY_SEED_HI   = 4'd9;
  localparam REPLAY_SIGNATURE = 4'd10;
  localparam REPLAY_PUSH      = 4'd11;

  reg        run_q;
  reg [63:0] seed_base_q;
  reg [31:0] frames_left_q;
  reg        frames_pending_q;
  reg [15:0] decode_scale_q;
  reg [31:0] frame_number_q;
  reg [31:0] records_logged_q;
  reg [63:0] replay_seed_q;
  reg [31:0] replay_signature_q;
  reg        replay_push_q;
  reg        done_q;
  reg        error_q;
  reg [31:0] rdata_q;

  wire write = access_valid & access_write;

  wire queue_full     = replay_count[3];
  wire dispatch_idle  = (replay_count == 4'd0) & (~frames_pending_q | ~run_q);
  wire frames_written = write & (access_index == FRAMES_LEFT);

  // WRITABLE REGISTERS
  always @(posedge clk)
    if (!rst_n) begin
      run_q              <= 1'b0;
      seed_base_q        <= 64'd0;
      decode_scale_q     <= 16'd0;
      replay_seed_q      <= 64'd0;
      replay_signature_q <= 32'd0;
    end else if (write) begin
      case (access_index)
        CONTROL:          run_q                <= access_wdata[0];
        SEED_BASE_LO:     seed_base_q[31:0]    <= access_wdata;
        SEED_BASE_HI:     seed_base_q[63:32]   <= access_wdata;
        DECODE_SCALE:     decode_scale_q       <= access_wdata[15:0];
        REPLAY_SEED_LO:   replay_seed_q[31:0]  <= access_wdata;
        REPLAY_SEED_HI:   replay_seed_q[63:32] <= access_wdata;
        REPLAY_SIGNATURE: replay_signature_q   <= access_wdata;
        default: ;
      endcase
    end

  // FRAME SOURCE
  // A write of FRAMES_LEFT wins over a frame sent in the same cycle. The flag of frames still to
  // send is kept in its own register, to keep the 32-bit zero test out of the dispatch path.
  always @(posedge clk)
    if (!rst_n) begin
      frames_left_q    <= 32'd0;
      frames_pending_q <= 1'b0;
      frame_number_q   <= 32'd0;
    end else if (frames_written) begin
      frames_left_q    <= access_wdata;
      frames_pending_q <= access_wdata != 32'd0;
      frame_number_q   <= 32'd0;
    end else if (frame_sent) begin
      frames_left_q    <= frames_left_q - 32'd1;
      frames_pending_q <= frames_left_q != 32'd1;
      frame_number_q   <= frame_number_q + 32'd1;
    end

  always @(posedge clk)
    if (!rst_n)
      records_logged_q <= 32'd0;
    else if (record_sent)
      records_logged_q <= records_logged_q + 32'd1;

  // REPLAY PUSH
  // Registered, to keep the access decode off the replay queue's write enables. The next access comes many cycles
  // later, so the queue count that refuses a push is always up to date.
  always @(posedge clk)
    if (!rst_n)
      replay_push_q <= 1'b0;
    else
      replay_push_q <= write & (access_index == REPLAY_PUSH) & ~queue_full;

  // RESPONSE
  always @(posedge clk)
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= access_valid;

  always @(posedge clk)
    if (access_valid)
      error_q <= access_write & (access_index == REPLAY_PUSH) & queue_full;

  // Reads of offsets 11 to 15 are refused on the AHB side, so the last arm is REPLAY_SIGNATURE
  always @(posedge clk)
    if (access_valid & ~access_write)
      case (access_index)
        CONTROL:          rdata_q <= {31'd0, run_q};
        STATUS:           rdata_q <= {15'd0, dispatch_idle, credit, 4'd0, replay_count};
        SEED_BASE_LO:     rdata_q <= seed_base_q[31:0];
        SEED_BASE_HI:     rdata_q <= seed_base_q[63:32];
        FRAMES_LEFT:      rdata_q <= frames_left_q;
        DECODE_SCALE:     rdata_q <= {16'd0, decode_scale_q};
        FRAME_NUMBER:     rdata_q <= frame_number_q;
        RECORDS_LOGGED:   rdata_q <= records_logged_q;
        REPLAY_SEED_LO:   rdata_q <= replay_seed_q[31:0];
        REPLAY_SEED_HI:   rdata_q <= replay_seed_q[63:32];
        default:          rdata_q <= replay_signature_q;
      endcase

  assign access_done      = done_q;
  assign access_error     = error_q;
  assign access_rdata     = rdata_q;

  assign run              = run_q;
  assign seed_base        = seed_base_q;
  assign frames_pending   = frames_pending_q;
  assign frame_number     = frame_number_q;
  assign decode_scale     = decode_scale_q;

  assign replay_push      = replay_push_q;
  assign replay_seed      = replay_seed_q;
  assign replay_signature = replay_signature_q;

endmodule
