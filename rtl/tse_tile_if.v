// Tile port registers, register file, job queue and frame sequencer.
module tse_tile_if (
  input              clk,
  // TILE PORTS
  input              rst_n,
  input              job_valid,
  output reg         job_ready,
  input              job_kind,
  input      [63:0]  job_seed,
  input      [15:0]  job_scale,
  input      [31:0]  job_signature,
  input              cfg_valid,
  input              cfg_write,
  input      [10:0]  cfg_addr,
  input      [31:0]  cfg_wdata,
  output reg         cfg_ready,
  output reg         cfg_rvalid,
  output reg [31:0]  cfg_rdata,
  output             rec_valid,
  input              rec_ready,
  output             rec_last,
  output     [63:0]  rec_data,
  // INTERNAL RESET
  output reg         reset_n,
  // DECODER
  input              load_ready,
  output             frame_valid,
  output     [5:0]   cfg_iter_limit,
  output     [3:0]   cfg_offset,
  output             cfg_early_stop,
  output     [767:0] base_matrix,
  input              frame_end,
  // FRAME
  output             load_start,
  output             reserve,
  output reg         frame_kind,
  output reg         frame_last,
  output reg [3:0]   frame_index,
  output reg [63:0]  frame_seed,
  output reg [15:0]  frame_scale,
  output reg [31:0]  frame_signature,
  output reg [5:0]   job_iter_limit,
  output reg [4:0]   job_replay_len,
  output reg [17:0]  job_cycles,
  // CAPTURE
  input              slot_available,
  input      [4:0]   slots_in_use,
  input              capture_busy,
  input              decoded,
  input              captured,
  input      [6:0]   capture_cycles,
  input              replay_done,
  input      [17:0]  replay_cycles,
  output             buffer_request,
  output     [8:0]   buffer_word,
  input              buffer_grant,
  input              buffer_data_valid,
  input      [63:0]  buffer_rdata,
  input              record_valid,
  input      [63:0]  record_word,
  input              record_last,
  output             record_ready,
  output             record_held,
  output reg         record_sent,
  // TABLE
  input              table_cleared,
  output             table_request,
  output             table_write,
  output             table_high,
  output     [7:0]   table_index,
  output     [31:0]  table_wdata,
  input              table_done,
  input      [31:0]  table_rdata,
  input              collision,
  input              table_updated,
  input      [1:0]   table_cycles
);

  // RESET
  always @(posedge clk)
    reset_n <= rst_n;

  // TILE REGISTERS
  reg [5:0]   iter_limit;
  reg [3:0]   offset;
  reg         early_stop;
  reg [4:0]   replay_len;
  reg [31:0]  frames_decoded;
  reg [31:0]  frames_captured;
  reg [31:0]  collisions;
  reg [31:0]  replays_done;
  reg [13:0]  frame_cycles;
  reg [6:0]   last_capture_cycles;
  reg [1:0]   last_table_cycles;
  reg [17:0]  last_replay_cycles;
  wire [15:0] replay_scale [0:15];
  wire [5:0]  base_entry [0:127];

  // JOB QUEUE
  // The queue entry is the port register itself: it loads while job_ready is
  // high and holds once a job is taken.
  reg        queue_valid;
  reg        queue_kind;
  reg [63:0] queue_seed;
  reg [15:0] queue_scale;
  reg [31:0] queue_signature;
  reg        replay_pending;              // the running replay has frames left

  assign frame_valid = replay_pending | (queue_valid & slot_available);
  assign load_start = load_ready & frame_valid;
  assign reserve = load_start & ~replay_pending;

  wire job_accept = job_valid & job_ready;
  wire queue_next = job_accept | (queue_valid & ~reserve);

  always @(posedge clk)
    if (job_ready) begin
      queue_kind <= job_kind;
      queue_seed <= job_seed;
      queue_scale <= job_scale;
      queue_signature <= job_signature;
    end

  // The ready outputs also see the reset pin itself, so that they are low in
  // the first cycle of the internal reset.
  always @(posedge clk)
    if (!reset_n) begin
      queue_valid <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      queue_valid <= queue_next;
      job_ready <= rst_n & table_cleared & ~queue_next;
    end

  // FRAME SEQUENCER
  // A job's settings are taken at its first load start. In that cycle the
  // decoder sees the registers themselves, later the copies.
  wire [4:0] frames_started = {1'b0, frame_index} + 5'd2;
  wire       next_is_last = (frames_started == job_replay_len);

  reg [3:0] job_offset;
  reg       job_early_stop;
  reg       decoding;

  assign cfg_iter_limit = reserve ? iter_limit : job_iter_limit;
  assign cfg_offset = reserve ? offset : job_offset;
  assign cfg_early_stop = reserve ? early_stop : job_early_stop;

  always @(posedge clk)
    if (reserve) begin
      frame_kind <= queue_kind;
      frame_last <= ~queue_kind | (replay_len == 5'd1);
      frame_index <= 4'd0;
      frame_seed <= queue_seed;
      frame_scale <= queue_kind ? replay_scale[0] : queue_scale;
      frame_signature <= queue_signature;
      job_iter_limit <= iter_limit;
      job_offset <= offset;
      job_early_stop <= early_stop;
      job_replay_len <= replay_len;
    end else if (load_start) begin
      frame_last <= next_is_last;
      frame_index <= frame_index + 4'd1;
      frame_scale <= replay_scale[frame_index + 4'd1];
    end

  always @(posedge clk)
    if (!reset_n) begin
      replay_pending <= 1'b0;
      decoding <= 1'b0;
    end else begin
      if (reserve)
        replay_pending <= queue_kind & (replay_len != 5'd1);
      else if (load_start)
        replay_pending <= ~next_is_last;
      decoding <= load_start | (decoding & ~frame_end);
    end

  // CYCLE COUNTS
  reg [13:0] frame_count;

  always @(posedge clk) begin
    if (load_start)
      frame_count <= 14'd1;
    else if (decoding)
      frame_count <= frame_count + 14'd1;
    if (reserve)
      job_cycles <= 18'd1;
    else if (decoding)
      job_cycles <= job_cycles + 18'd1;
  end

  // HOST REQUEST
  // Like the job queue, the request registers load while cfg_ready is high.
  reg        request_pending;
  reg        request_issued;
  reg        request_write;
  reg [10:0] request_addr;
  reg [31:0] request_wdata;

  reg        register_selected;           // register_parts are loaded
  reg        register_read;               // register_value is loaded, respond

  wire cfg_accept = cfg_valid & cfg_ready;
  wire is_register = (request_addr[10:9] == 2'b11);
  wire is_table = (request_addr[10:9] == 2'b10);
  wire register_access = request_pending & is_register & ~register_selected & ~register_read;
  wire respond = register_read | buffer_data_valid | table_done;
  wire request_next = cfg_accept | (request_pending & ~respond);

  always @(posedge clk)
    if (cfg_ready) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end

  always @(posedge clk)
    if (!reset_n) begin
      request_pending <= 1'b0;
      request_issued <= 1'b0;
      register_selected <= 1'b0;
      register_read <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      request_pending <= request_next;
      register_selected <= register_access;
      register_read <= register_selected;
      request_issued <= (request_issued | buffer_grant) & ~respond;
      cfg_ready <= rst_n & table_cleared & ~request_next;
      cfg_rvalid <= respond;
    end

  assign buffer_request = request_pending & ~request_addr[10] & ~request_issued;
  assign buffer_word = request_addr[9:1];

  assign table_request = request_pending & is_table;
  assign table_write = request_write;
  assign table_high = request_addr[0];
  assign table_index = request_addr[8:1];
  assign table_wdata = request_wdata;

  // REGISTER READ
  // The access cycle loads three parts: the base table entry, the replay
  // scale and the other registers. The next cycle picks one into
  // register_value, which reaches cfg_rdata in the third. The 128-entry
  // table and the counter sum each take most of a cycle at the slow corner.
  wire [8:0]  register_index = request_addr[8:0];
  wire [31:0] status = {19'd0, slots_in_use, 6'd0, queue_valid, decoding | capture_busy | replay_pending};
  reg  [31:0] register_select;
  reg  [5:0]  register_base;
  reg  [15:0] register_scale;
  reg  [31:0] register_other;
  reg  [1:0]  register_part;
  reg  [31:0] register_value;

  always @(*)
    case (register_index[3:0])
      4'h0: register_select = {26'd0, iter_limit};
      4'h1: register_select = {28'd0, offset};
      4'h2: register_select = {31'd0, early_stop};
      4'h3: register_select = {27'd0, replay_len};
      4'h4: register_select = status;
      4'h5: register_select = frames_decoded + frames_captured;
      4'h6: register_select = frames_decoded;
      4'h7: register_select = frames_captured;
      4'h8: register_select = collisions;
      4'h9: register_select = replays_done;
      4'hA: register_select = {18'd0, frame_cycles};
      4'hB: register_select = {25'd0, last_capture_cycles};
      4'hC: register_select = {30'd0, last_table_cycles};
      4'hD: register_select = {14'd0, last_replay_cycles};
      default: register_select = 32'd0;
    endcase

  always @(posedge clk)
    if (register_access) begin
      register_base <= base_entry[register_index[6:0]];
      register_scale <= replay_scale[register_index[3:0]];
      register_other <= register_select;
      register_part <= {register_index[8:7] == 2'b01, register_index[8:4] == 5'b00001};
    end

  always @(posedge clk)
    if (register_selected)
      case (register_part)
        2'b10: register_value <= {26'd0, register_base};
        2'b01: register_value <= {16'd0, register_scale};
        default: register_value <= register_other;
      endcase

  wire [31:0] buffer_half = request_addr[0] ? buffer_rdata[63:32] : buffer_rdata[31:0];

  always @(posedge clk)
    if (respond) begin
      if (request_write)
        cfg_rdata <= 32'd0;
      else if (is_register)
        cfg_rdata <= register_value;
      else if (is_table)
        cfg_rdata <= table_rdata;
      else
        cfg_rdata <= buffer_half;
    end

  // REGISTER WRITE
  wire register_write = register_access & request_write;

  always @(posedge clk)
    if (!reset_n) begin
      iter_limit <= 6'd10;
      offset <= 4'd1;
      early_stop <= 1'b1;
      replay_len <= 5'd1;
    end else if (register_write) begin
      if (register_index == 9'h000)
        iter_limit <= request_wdata[5:0];
      if (register_index == 9'h001)
        offset <= request_wdata[3:0];
      if (register_index == 9'h002)
        early_stop <= request_wdata[0];
      if (register_index == 9'h003)
        replay_len <= request_wdata[4:0];
    end

  // REPLAY LIST AND BASE MATRIX
  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_scale
      reg [15:0] scale;

      always @(posedge clk)
        if (!reset_n)
          scale <= 16'd0;
        else if (register_write & (register_index == 9'h010 + i))
          scale <= request_wdata[15:0];

      assign replay_scale[i] = scale;
    end

    for (i = 0; i < 128; i = i + 1) begin : g_base
      reg [5:0] entry;

      always @(posedge clk)
        if (!reset_n)
          entry <= 6'd0;
        else if (register_write & (register_index == 9'h080 + i))
          entry <= request_wdata[5:0];

      assign base_entry[i] = entry;
      assign base_matrix[6*i +: 6] = entry;
    end
  endgenerate

  // COUNTERS
  always @(posedge clk)
    if (!reset_n) begin
      frames_decoded <= 32'd0;
      frames_captured <= 32'd0;
      collisions <= 32'd0;
      replays_done <= 32'd0;
      frame_cycles <= 14'd0;
      last_capture_cycles <= 7'd0;
      last_table_cycles <= 2'd0;
      last_replay_cycles <= 18'd0;
    end else begin
      if (decoded)
        frames_decoded <= frames_decoded + 32'd1;
      if (captured) begin
        frames_captured <= frames_captured + 32'd1;
        last_capture_cycles <= capture_cycles;
      end
      if (collision)
        collisions <= collisions + 32'd1;
      if (replay_done) begin
        replays_done <= replays_done + 32'd1;
        last_replay_cycles <= replay_cycles;
      end
      if (table_updated)
        last_table_cycles <= table_cycles;
      if (frame_end)
        frame_cycles <= frame_count;
    end

  // RECORD STREAM
  // rec_ready steers the output register directly, because a registered copy
  // would let a taken word show for a second cycle.
  wire record_in_ready;

  tse_skid_buffer #(
    .WIDTH (65)
  ) u_record (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (record_valid),
    .in_ready  (record_in_ready),
    .in_data   ({record_last, record_word}),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  ({rec_last, rec_data})
  );

  assign record_ready = record_in_ready;
  assign record_held = rec_valid;

  always @(posedge clk)
    if (!reset_n)
      record_sent <= 1'b0;
    else
      record_sent <= rec_valid & rec_ready & rec_last;

endmodule
