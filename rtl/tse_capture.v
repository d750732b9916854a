// Frame capture, replay result, capture buffer slots and the record streamer.
module tse_capture (
  input              clk,
  input              rst_n,
  input              scan_en,
  // SLOTS
  input              reserve,            // first load start of a job
  output             slot_available,
  output reg [4:0]   slots_in_use,
  output             busy,
  // FINISHING FRAME
  input              frame_end,
  input              frame_stopped,
  input      [5:0]   frame_iterations,
  input              frame_kind,         // 1 for replay
  input              frame_last,         // last frame of its job
  input      [3:0]   frame_index,        // position in the replay list
  input      [63:0]  frame_seed,
  input      [15:0]  frame_scale,
  input      [31:0]  job_signature,
  input      [5:0]   job_iter_limit,
  input      [4:0]   job_replay_len,
  input      [17:0]  job_cycles,         // from the job's first load start
  input      [767:0] base_matrix,
  // DECISION HISTORY
  output reg         hist_ren,
  output reg [5:0]   hist_raddr,
  input      [63:0]  hist_rdata,
  // TABLE LOOKUP
  output             lookup_start,
  output     [7:0]   lookup_index,
  output     [23:0]  lookup_tag,
  output     [15:0]  lookup_scale,
  // EVENTS
  output             decoded,            // decode frame decoded
  output             captured,           // decode frame captured, header written
  output     [6:0]   capture_cycles,
  output             replay_done,        // result header written
  output     [17:0]  replay_cycles,
  // HOST READS
  input              buffer_request,
  input      [8:0]   buffer_word,
  output             buffer_grant,
  output reg         buffer_data_valid,
  output     [63:0]  buffer_rdata,
  // RECORD STREAM
  input              record_ready,       // the stream buffer has a free entry
  input              record_held,        // the stream buffer output is full
  output reg         record_valid,
  output     [63:0]  record_word,
  output reg         record_last,
  input              record_sent         // a record's last word was taken
);

  // CAPTURE SCHEDULE
  // step counts the cycles after the frame end, which is step 0.
  reg       running;
  reg [6:0] step;

  always @(posedge clk)
    if (!rst_n)
      running <= 1'b0;
    else if (frame_end)
      running <= 1'b1;
    else if (step == 7'd105)
      running <= 1'b0;

  always @(posedge clk)
    if (frame_end)
      step <= 7'd1;
    else if (running)
      step <= step + 7'd1;

  wire at_31 = running & (step == 7'd31);
  wire at_38 = running & (step == 7'd38);
  wire at_98 = running & (step == 7'd98);
  wire at_99 = running & (step == 7'd99);
  wire at_100 = running & (step == 7'd100);
  wire at_101 = running & (step == 7'd101);
  wire at_102 = running & (step == 7'd102);
  wire at_103 = running & (step == 7'd103);
  wire at_104 = running & (step == 7'd104);
  wire at_105 = running & (step == 7'd105);

  assign busy = running;

  // CLOCK GATE
  wire capture_clk;

  tse_clock_gate u_gate (
    .clk       (clk),
    .enable    (frame_end | running),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // FINISHING FRAME
  reg        capture_stopped;
  reg [5:0]  capture_iterations;
  reg        capture_kind;
  reg        capture_last;
  reg [3:0]  capture_index;
  reg [63:0] capture_seed;
  reg [15:0] capture_scale;
  reg [31:0] capture_signature;
  reg [5:0]  capture_limit;
  reg [4:0]  capture_length;
  reg [4:0]  capture_slot;
  reg [4:0]  frame_slot;                  // slot of the frame being decoded

  always @(posedge capture_clk)
    if (frame_end) begin
      capture_stopped <= frame_stopped;
      capture_iterations <= frame_iterations;
      capture_kind <= frame_kind;
      capture_last <= frame_last;
      capture_index <= frame_index;
      capture_seed <= frame_seed;
      capture_scale <= frame_scale;
      capture_signature <= job_signature;
      capture_limit <= job_iter_limit;
      capture_length <= job_replay_len;
      capture_slot <= frame_slot;
    end

  wire decode_pending = ~capture_kind & ~capture_stopped;
  wire result_due = capture_kind & capture_last;

  // HISTORY READ-OUT
  // Read x fetches word x/4 of row d(i - 3 + x mod 4), which sits in row
  // (i + 1 + x) mod 4 of the history.
  reg  [5:0] read_index;
  wire       read_start = at_31 & ~capture_stopped;
  wire [5:0] read_next = read_start ? 6'd0 : read_index + 6'd1;
  wire [1:0] row_base = capture_iterations[1:0] + 2'd1;

  always @(posedge clk)
    if (!rst_n)
      hist_ren <= 1'b0;
    else if (read_start)
      hist_ren <= 1'b1;
    else if (read_index == 6'd63)
      hist_ren <= 1'b0;

  always @(posedge clk)
    if (read_start | hist_ren) begin
      read_index <= read_next;
      hist_raddr <= {row_base + read_next[1:0], read_next[5:2]};
    end

  // ROW REGISTER
  // The read data goes straight into a register, because the macro's
  // clock-to-output leaves no room for logic in its cycle.
  reg        data_valid;
  reg [5:0]  data_index;
  reg        row_valid;
  reg [5:0]  row_index;
  reg [63:0] row;

  always @(posedge clk)
    if (!rst_n) begin
      data_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      data_valid <= hist_ren;
      row_valid <= data_valid;
    end

  always @(posedge clk) begin
    data_index <= read_index;
    row_index <= data_index;
  end

  always @(posedge capture_clk)
    row <= hist_rdata;

  wire row_final = row_valid & (row_index[1:0] == 2'd3);

  // OSCILLATION MAP
  // count1 marks one change among t1 and t2, count2 marks two. Rows before
  // d(0) are read but count as no change.
  reg [63:0] previous_row;
  reg [63:0] count1;
  reg [63:0] count2;

  wire [63:0] change = previous_row ^ row;
  wire [63:0] change_t1 = (capture_iterations >= 6'd3) ? change : 64'd0;
  wire [63:0] change_t2 = (capture_iterations >= 6'd2) ? change : 64'd0;
  wire [63:0] oscillation = count2 | (count1 & change);

  always @(posedge capture_clk)
    if (row_valid) begin
      previous_row <= row;
      if (row_index[1:0] == 2'd1)
        count1 <= change_t1;
      if (row_index[1:0] == 2'd2) begin
        count1 <= count1 | change_t2;
        count2 <= count1 & change_t2;
      end
    end

  // UNSATISFIED-CHECK MAP
  // The final row word feeds layers 0 and 1 when it arrives and layers 2 and 3
  // one cycle later from previous_row, so two rotator pairs serve four layers.
  reg          final_held;
  wire [127:0] check_map;

  always @(posedge clk)
    if (!rst_n)
      final_held <= 1'b0;
    else
      final_held <= row_final;

  tse_check_map u_check_map (
    .clk         (capture_clk),
    .clear       (frame_end),
    .select      (row_valid & (row_index[1:0] >= 2'd2)),
    .layer_pair  (row_index[0]),
    .word_index  (row_index[5:2]),
    .accumulate  (row_final | final_held),
    .decisions   (final_held ? previous_row : row),
    .base_matrix (base_matrix),
    .check_map   (check_map)
  );

  wire unsatisfied = |check_map;

  // SIGNATURE
  // Each word enters the CRC from the write data register in the cycle it is
  // written. Replay frames load the register the same way, without the write.
  reg         crc_due;
  wire        crc_load = row_final | at_98 | at_99;
  wire [31:0] signature;
  wire [31:0] step_signature;
  reg  [63:0] port_wdata;

  always @(posedge clk)
    if (!rst_n)
      crc_due <= 1'b0;
    else
      crc_due <= crc_load;

  tse_crc32 u_crc (
    .clk            (capture_clk),
    .restart        (frame_end),
    .step           (crc_due),
    .data           (port_wdata),
    .signature      (signature),
    .step_signature (step_signature)
  );

  // TABLE LOOKUP
  assign lookup_start = at_100 & decode_pending & unsatisfied;
  assign lookup_index = step_signature[7:0];
  assign lookup_tag = signature[31:8];
  assign lookup_scale = capture_scale;

  // REPLAY MATCH
  // The smallest scale is kept in two steps: the compare is registered
  // first, and the scale is taken in the next cycle.
  reg [15:0] match_mask;
  reg [15:0] best_scale;
  reg        take_scale;

  wire        first_scale = (capture_index == 4'd0);
  wire        match = unsatisfied & (signature == capture_signature);
  wire [15:0] match_bit = {15'd0, match} << capture_index;

  always @(posedge capture_clk)
    if (at_101 & capture_kind) begin
      match_mask <= (first_scale ? 16'd0 : match_mask) | match_bit;
      take_scale <= match & (first_scale | ~(|match_mask) | (capture_scale < best_scale));
    end

  always @(posedge capture_clk)
    if (at_102 & capture_kind & take_scale)
      best_scale <= capture_scale;

  // REPLAY CYCLES
  // The count is loaded three ahead and stops two cycles early, because
  // word 3 is written before the header write that ends the measurement.
  reg [17:0] replay_count;

  always @(posedge capture_clk)
    if (frame_end)
      replay_count <= job_cycles + 18'd3;
    else if (step <= 7'd102)
      replay_count <= replay_count + 18'd1;

  // EVENTS
  wire stopped_decode = frame_end & frame_stopped & ~frame_kind;
  wire decoded_late = at_99 & decode_pending & ~unsatisfied;

  assign decoded = stopped_decode | decoded_late;
  assign captured = at_101 & decode_pending & unsatisfied;
  assign capture_cycles = step;
  assign replay_done = at_105 & result_due;
  assign replay_cycles = replay_count;

  // CAPTURE WRITES
  // Decided one cycle ahead of the buffer port.
  wire [63:0] record_header = {10'd0, capture_iterations, capture_scale, step_signature};
  wire [63:0] result_header = {8'd0, 2'b01, capture_limit, (|match_mask) ? best_scale : 16'd0, capture_signature};

  reg        write_now;
  reg [4:0]  write_offset;
  reg [63:0] write_data;

  always @(*) begin
    write_now = 1'b1;
    write_offset = 5'd0;
    write_data = capture_seed;
    if (row_final) begin
      write_now = ~capture_kind;
      write_offset = {1'b0, row_index[5:2]} + 5'd4;
      write_data = oscillation;
    end else if (at_38 & decode_pending) begin
      write_offset = 5'd1;
    end else if (at_98) begin
      write_now = decode_pending;
      write_offset = 5'd2;
      write_data = check_map[63:0];
    end else if (at_99) begin
      write_now = decode_pending & unsatisfied;
      write_offset = 5'd3;
      write_data = check_map[127:64];
    end else if (at_100 & decode_pending & unsatisfied) begin
      write_data = record_header;
    end else if (at_101 & result_due) begin
      write_offset = 5'd1;
    end else if (at_102 & result_due) begin
      write_offset = 5'd2;
      write_data = {43'd0, capture_length, match_mask};
    end else if (at_103 & result_due) begin
      write_offset = 5'd3;
      write_data = {46'd0, replay_count};
    end else if (at_104 & result_due) begin
      write_data = result_header;
    end else begin
      write_now = 1'b0;
    end
  end

  // SLOTS
  // Slot r holds words 20r to 20r + 19.
  reg  [24:0] slot_used;
  reg  [4:0]  free_slot;
  integer     r;

  always @(*) begin
    free_slot = 5'd0;
    for (r = 24; r >= 0; r = r - 1)
      if (!slot_used[r])
        free_slot = r[4:0];
  end

  assign slot_available = (slots_in_use != 5'd25);

  reg [4:0] stream_slot;

  wire        capture_free = stopped_decode | decoded_late;
  wire [4:0]  capture_free_slot = frame_end ? frame_slot : capture_slot;
  wire [24:0] reserve_mask = reserve ? (25'd1 << free_slot) : 25'd0;
  wire [24:0] capture_free_mask = capture_free ? (25'd1 << capture_free_slot) : 25'd0;
  wire [24:0] sent_free_mask = record_sent ? (25'd1 << stream_slot) : 25'd0;

  always @(posedge clk)
    if (!rst_n) begin
      slot_used <= 25'd0;
      slots_in_use <= 5'd0;
    end else begin
      slot_used <= (slot_used | reserve_mask) & ~capture_free_mask & ~sent_free_mask;
      slots_in_use <= slots_in_use + {4'd0, reserve} - {4'd0, capture_free} - {4'd0, record_sent};
    end

  always @(posedge clk)
    if (reserve)
      frame_slot <= free_slot;

  // RECORD QUEUE
  // Slots hold records in the order their headers were written. At most 24
  // wait here, since the streamer holds the 25th.
  reg [5:0] queue [0:24];                 // {result, slot}
  reg [4:0] queue_head;
  reg [4:0] queue_tail;
  reg       streaming;

  wire queue_push = captured | replay_done;
  wire queue_pop = ~streaming & (queue_head != queue_tail);

  always @(posedge clk)
    if (queue_push)
      queue[queue_tail] <= {capture_kind, capture_slot};

  always @(posedge clk)
    if (!rst_n) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
    end else begin
      if (queue_push)
        queue_tail <= (queue_tail == 5'd24) ? 5'd0 : queue_tail + 5'd1;
      if (queue_pop)
        queue_head <= (queue_head == 5'd24) ? 5'd0 : queue_head + 5'd1;
    end

  // STREAMER
  // A word is read only when the stream buffer is sure to take it one cycle
  // later, so the reads in flight never overrun it.
  reg       stream_result;
  reg [4:0] stream_word;
  reg       stream_issued;
  reg       port_stream;
  reg       port_last;

  wire [4:0] stream_final = stream_result ? 5'd3 : 5'd19;
  wire       stream_wants = streaming & ~stream_issued & record_ready & ~port_stream & ~(record_valid & record_held);

  always @(posedge clk)
    if (!rst_n)
      streaming <= 1'b0;
    else if (queue_pop)
      streaming <= 1'b1;
    else if (record_sent)
      streaming <= 1'b0;

  // BUFFER PORT
  // Capture writes go first, then host reads, then the streamer.
  assign buffer_grant = ~write_now & buffer_request;

  wire       stream_grant = ~write_now & ~buffer_request & stream_wants;
  wire [8:0] capture_base = {capture_slot, 4'd0} + {2'd0, capture_slot, 2'd0};
  wire [8:0] stream_base = {stream_slot, 4'd0} + {2'd0, stream_slot, 2'd0};

  reg [8:0] port_word;

  always @(*)
    if (write_now)
      port_word = capture_base + {4'd0, write_offset};
    else if (buffer_request)
      port_word = buffer_word;
    else
      port_word = stream_base + {4'd0, stream_word};

  always @(posedge clk)
    if (queue_pop) begin
      stream_slot <= queue[queue_head][4:0];
      stream_result <= queue[queue_head][5];
      stream_word <= 5'd0;
      stream_issued <= 1'b0;
    end else if (stream_grant) begin
      stream_word <= stream_word + 5'd1;
      stream_issued <= (stream_word == stream_final);
    end

  reg        port_low;
  reg        port_high;
  reg        port_we;
  reg [7:0]  port_addr;
  reg        port_host;

  wire port_use = write_now | buffer_grant | stream_grant;

  always @(posedge clk)
    if (!rst_n) begin
      port_low <= 1'b0;
      port_high <= 1'b0;
      port_host <= 1'b0;
      port_stream <= 1'b0;
    end else begin
      port_low <= port_use & ~port_word[8];
      port_high <= port_use & port_word[8];
      port_host <= buffer_grant;
      port_stream <= stream_grant;
    end

  always @(posedge clk) begin
    if (port_use) begin
      port_we <= write_now;
      port_addr <= port_word[7:0];
    end
    if (write_now | crc_load)
      port_wdata <= write_data;
    if (stream_grant)
      port_last <= (stream_word == stream_final);
  end

  // CAPTURE BUFFER
  wire [63:0] low_rdata;
  wire [63:0] high_rdata;

  tse_sram_256x64 u_capbuf_lo (
    .clk   (clk),
    .ce    (port_low),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (low_rdata)
  );

  tse_sram_256x64 u_capbuf_hi (
    .clk   (clk),
    .ce    (port_high),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (high_rdata)
  );

  // READ DATA
  reg read_high;

  always @(posedge clk)
    if ((port_low | port_high) & ~port_we)
      read_high <= port_high;

  always @(posedge clk)
    if (!rst_n) begin
      buffer_data_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      buffer_data_valid <= port_host;
      record_valid <= port_stream;
    end

  // Reset too, since it reaches rec_last, which must be known whether or not rec_valid is high
  always @(posedge clk)
    if (!rst_n)
      record_last <= 1'b0;
    else if (port_stream)
      record_last <= port_last;

  assign buffer_rdata = read_high ? high_rdata : low_rdata;
  assign record_word = buffer_rdata;

endmodule
