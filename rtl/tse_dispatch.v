// Job dispatch: queued replay requests first, then new frames, to tiles that hold a credit.
module tse_dispatch (
  input          clk,
  input          rst_n,

  input          run,
  input  [63:0]  seed_base,
  input          frames_pending,
  input  [31:0]  frame_number,
  input  [15:0]  decode_scale,
  output         frame_sent,

  input          replay_push,
  input  [63:0]  replay_seed,
  input  [31:0]  replay_signature,
  output [3:0]   replay_count,

  input  [7:0]   job_ready_seen,
  output [7:0]   credit,
  output [7:0]   job_valid,
  output         job_kind,
  output [63:0]  job_seed,
  output [15:0]  job_scale,
  output [31:0]  job_signature
);

  // REPLAY QUEUE
  reg [63:0] queue_seed      [0:7];
  reg [31:0] queue_signature [0:7];
  reg [2:0]  head;
  reg [2:0]  tail;
  reg [3:0]  count;

  wire replay_waiting = count != 4'd0;
  wire frame_waiting  = run & frames_pending;

  // CHOICE OF TILE
  reg  [7:0] credit_q;
  reg  [7:0] low_seen;
  reg  [2:0] last;
  wire       any_credit;
  wire [2:0] target;

  tse_round_robin u_round_robin (
    .request (credit_q),
    .last    (last),
    .any     (any_credit),
    .grant   (target)
  );

  wire       send        = any_credit & (replay_waiting | frame_waiting);
  wire       send_replay = send & replay_waiting;
  wire [7:0] target_mask = 8'd1 << target;
  wire [7:0] sent_mask   = send ? target_mask : 8'd0;

  always @(posedge clk)
    if (replay_push) begin
      queue_seed[tail]      <= replay_seed;
      queue_signature[tail] <= replay_signature;
    end

  always @(posedge clk)
    if (!rst_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      if (replay_push)
        tail <= tail + 3'd1;
      if (send_replay)
        head <= head + 3'd1;
      if (replay_push & ~send_replay)
        count <= count + 4'd1;
      else if (send_replay & ~replay_push)
        count <= count - 4'd1;
    end

  // CREDITS
  // A credit comes back once job_ready has been seen low after the send and then high again
  always @(posedge clk)
    if (!rst_n) begin
      credit_q <= 8'd0;
      low_seen <= 8'd0;
      last     <= 3'd7;
    end else begin
      credit_q <= (credit_q & ~sent_mask) | (low_seen & job_ready_seen & ~sent_mask);
      low_seen <= (low_seen | ~job_ready_seen) & ~sent_mask;
      if (send)
        last <= target;
    end

  // JOB REGISTER
  // Carry select on the high word keeps the 64-bit sum within one cycle
  wire [32:0] frame_seed_low  = {1'b0, seed_base[31:0]} + {1'b0, frame_number};
  wire [31:0] seed_high_next  = seed_base[63:32] + 32'd1;
  wire [31:0] frame_seed_high = frame_seed_low[32] ? seed_high_next : seed_base[63:32];

  reg [7:0]  job_valid_q;
  reg        job_kind_q;
  reg [63:0] job_seed_q;
  reg [15:0] job_scale_q;
  reg [31:0] job_signature_q;

  always @(posedge clk)
    if (!rst_n)
      job_valid_q <= 8'd0;
    else
      job_valid_q <= sent_mask;

  always @(posedge clk)
    if (send) begin
      job_kind_q      <= replay_waiting;
      job_seed_q      <= replay_waiting ? queue_seed[head] : {frame_seed_high, frame_seed_low[31:0]};
      job_scale_q     <= replay_waiting ? 16'd0 : decode_scale;
      job_signature_q <= replay_waiting ? queue_signature[head] : 32'd0;
    end

  assign frame_sent    = send & ~replay_waiting;
  assign replay_count  = count;
  assign credit        = credit_q;
  assign job_valid     = job_valid_q;
  assign job_kind      = job_kind_q;
  assign job_seed      = job_seed_q;
  assign job_scale     = job_scale_q;
  assign job_signature = job_signature_q;

endmodule
