`timescale 1ns/1ps

module tse_strip_tb;

  localparam TILES = 8;
  localparam CASE_WORDS = 6144;
  localparam MAX_RECORDS = 256;
  localparam MAX_ARRIVALS = 512;
  localparam CASE_MARKER = 64'h5453455F43415345;
  localparam REPLAY_HEADER_CYCLES = 105;  // replay result header after the last frame end
  localparam ALL_ONES = 64'hFFFFFFFFFFFFFFFF;

  localparam OKAY = 0;
  localparam ERROR = 1;
  localparam EITHER = 2;

  localparam IDLE = 2'd0;
  localparam BUSY = 2'd1;
  localparam NONSEQ = 2'd2;
  localparam SEQ = 2'd3;

  // log_ready patterns of the monitor
  localparam READY_HIGH = 3'd0;
  localparam READY_RANDOM = 3'd1;
  localparam READY_BURSTS = 3'd2;
  localparam READY_LOW = 3'd3;
  localparam READY_STOP_IN_RECORD = 3'd4;

  // TILE REGISTER OFFSETS
  localparam [16:0] CAPTURE_BUFFER = 17'h0000;
  localparam [16:0] TABLE = 17'h1000;
  localparam [16:0] ITER_LIMIT = 17'h1800;
  localparam [16:0] OFFSET = 17'h1804;
  localparam [16:0] EARLY_STOP = 17'h1808;
  localparam [16:0] REPLAY_LEN = 17'h180C;
  localparam [16:0] STATUS = 17'h1810;
  localparam [16:0] FRAMES_DONE = 17'h1814;
  localparam [16:0] FRAMES_DECODED = 17'h1818;
  localparam [16:0] FRAMES_CAPTURED = 17'h181C;
  localparam [16:0] COLLISIONS = 17'h1820;
  localparam [16:0] REPLAYS_DONE = 17'h1824;
  localparam [16:0] FRAME_CYCLES = 17'h1828;
  localparam [16:0] CAPTURE_CYCLES = 17'h182C;
  localparam [16:0] TABLE_CYCLES = 17'h1830;
  localparam [16:0] REPLAY_CYCLES = 17'h1834;
  localparam [16:0] REPLAY_SCALE = 17'h1840;
  localparam [16:0] BASE = 17'h1A00;
  localparam [16:0] TILE_STRIDE = 17'h2000;
  localparam [16:0] BROADCAST = 17'h10000;

  // SPINE REGISTERS
  localparam [16:0] CONTROL = 17'h10000;
  localparam [16:0] SPINE_STATUS = 17'h10004;
  localparam [16:0] SEED_BASE_LO = 17'h10008;
  localparam [16:0] SEED_BASE_HI = 17'h1000C;
  localparam [16:0] FRAMES_LEFT = 17'h10010;
  localparam [16:0] DECODE_SCALE = 17'h10014;
  localparam [16:0] FRAME_NUMBER = 17'h10018;
  localparam [16:0] RECORDS_LOGGED = 17'h1001C;
  localparam [16:0] REPLAY_SEED_LO = 17'h10020;
  localparam [16:0] REPLAY_SEED_HI = 17'h10024;
  localparam [16:0] REPLAY_SIGNATURE = 17'h10028;
  localparam [16:0] REPLAY_PUSH = 17'h1002C;

  // CLOCKS AND RESETS
  reg  clk_core;
  reg  clk_ahb;
  reg  rst_core_n;
  reg  rst_ahb_n;
  real core_period;
  real ahb_period;
  real ahb_delay;                          // added once to the next clk_ahb edge, moving its phase against clk_core
  real core_edge;
  real ahb_edge;
  reg  [63:0] core_cycle;

  initial begin
    core_period = 0.9372;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("clk_core period %0.4f ns", core_period);
    clk_core = 1'b0;
    core_edge = 0.0;

    // Each edge is placed from the running sum of half periods, so the rounding to the time precision never
    // accumulates and the mean period is exact.
    forever begin
      core_edge = core_edge + core_period / 2.0;
      #(core_edge - $realtime) clk_core = !clk_core;
    end
  end

  initial begin
    ahb_period = 2.5;
    ahb_delay = 0.0;
    if ($value$plusargs("ahb_period_ns=%f", ahb_period))
      $display("clk_ahb period %0.4f ns", ahb_period);
    clk_ahb = 1'b0;
    ahb_edge = 0.3171;
    #(ahb_edge);
    forever begin
      ahb_edge = ahb_edge + ahb_period / 2.0 + ahb_delay;
      ahb_delay = 0.0;
      #(ahb_edge - $realtime) clk_ahb = !clk_ahb;
    end
  end

  initial
    core_cycle = 64'd0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 64'd1;

  // DUT
  wire         ahb_hsel;
  wire         ahb_hwrite;
  wire         ahb_hready;
  wire [16:0]  ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire [2:0]   ahb_hsize;
  wire [31:0]  ahb_hwdata;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         log_valid;
  wire [127:0] log_data;
  wire         log_ready;
  wire [67:0]  scan_out;

  tse_strip dut (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_ready     (log_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (68'd0),
    .scan_out      (scan_out)
  );

  // AHB MASTER
  wire [31:0] master_failures;

  tse_ahb_master master (
    .clk        (clk_ahb),
    .rst_n      (rst_ahb_n),
    .core_cycle (core_cycle),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .failures   (master_failures)
  );

  // LOG MONITOR
  reg  [2:0]    ready_mode;
  reg           monitor_enable;             // from the first reset on, as a netlist starts in any state
  wire          mon_record_strobe;
  wire [1279:0] mon_record_words;
  wire [7:0]    mon_record_kind;
  wire [7:0]    mon_record_tile;
  wire [7:0]    mon_record_beats;
  wire [63:0]   mon_record_cycle;
  wire [63:0]   mon_record_time;
  wire [31:0]   mon_records_seen;
  wire [31:0]   mon_records_dropped;
  wire [31:0]   mon_beats_seen;
  wire [7:0]    mon_data_beats_taken;
  wire          mon_in_record;
  wire [31:0]   monitor_failures;

  tse_log_monitor monitor (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .core_cycle       (core_cycle),
    .valid            (log_valid),
    .data             (log_data),
    .ready            (log_ready),
    .ready_mode       (ready_mode),
    .enable           (monitor_enable),
    .record_strobe    (mon_record_strobe),
    .record_words     (mon_record_words),
    .record_kind      (mon_record_kind),
    .record_tile      (mon_record_tile),
    .record_beats     (mon_record_beats),
    .record_cycle     (mon_record_cycle),
    .record_time      (mon_record_time),
    .records_seen     (mon_records_seen),
    .records_dropped  (mon_records_dropped),
    .beats_seen       (mon_beats_seen),
    .data_beats_taken (mon_data_beats_taken),
    .in_record        (mon_in_record),
    .failures         (monitor_failures)
  );

  // FAILURES AND WATCHDOG
  reg     keep_going;
  integer failures;
  real    watchdog_ns;
  reg [8*80-1:0] waiting_for;

  initial begin
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    watchdog_ns = 100000.0;
    waiting_for = "start";
  end

  task failed;
    begin
      failures = failures + 1;
      if (!keep_going)
        $finish;
    end
  endtask

  // outputs that follow a reset at once
  always @(negedge rst_core_n) begin
    #(0.01);
    if (monitor_enable && log_valid) begin
      $display("BENCH FAIL: log_valid still high just after rst_core_n fell (cycle %0d)", core_cycle);
      failed;
    end
  end

  // core reset of two clk_ahb periods at least
  real core_reset_fall;

  initial
    core_reset_fall = 0.0;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  always @(posedge rst_core_n)
    if ($realtime - core_reset_fall < 2.0 * ahb_period - 0.001) begin
      $display("BENCH FAIL: rst_core_n low for %0.3f ns, less than two clk_ahb periods (cycle %0d)",
               $realtime - core_reset_fall, core_cycle);
      failed;
    end

  always @(negedge rst_ahb_n) begin
    #(0.01);
    if (monitor_enable && !ahb_hreadyout) begin
      $display("BENCH FAIL: ahb_hreadyout low just after rst_ahb_n fell (cycle %0d)", core_cycle);
      failed;
    end
  end

  // RESPONSE SHAPE
  // Checked on the bus in every clk_ahb cycle from the first reset on, as well as by the master, so that a response
  // that runs on past the end of a sequence is also seen
  reg     shape_check;
  reg     shape_data_phase;                  // this cycle is the data phase of a transfer to the strip
  reg     shape_error_first;
  integer shape_resp_cycles;

  initial
    shape_check = 1'b0;

  always @(negedge clk_ahb)
    if (!shape_check || !rst_ahb_n) begin
      shape_data_phase = 1'b0;
      shape_error_first = 1'b0;
      shape_resp_cycles = 0;
    end else begin
      shape_resp_cycles = ahb_hresp ? shape_resp_cycles + 1 : 0;
      if (shape_resp_cycles > 2) begin
        $display("BENCH FAIL: ahb_hresp high for more than two cycles in a row (cycle %0d)", core_cycle);
        failed;
      end
      if (shape_error_first && !(ahb_hreadyout && ahb_hresp)) begin
        $display("BENCH FAIL: first ERROR cycle followed by hreadyout %b hresp %b (cycle %0d)", ahb_hreadyout, ahb_hresp,
                 core_cycle);
        failed;
      end else if (!shape_error_first && ahb_hreadyout && ahb_hresp) begin
        $display("BENCH FAIL: ahb_hresp high with ahb_hreadyout high without the first ERROR cycle (cycle %0d)", core_cycle);
        failed;
      end
      if (!shape_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
        $display("BENCH FAIL: hreadyout %b hresp %b outside the data phase of a transfer (cycle %0d)", ahb_hreadyout,
                 ahb_hresp, core_cycle);
        failed;
      end
      shape_error_first = !ahb_hreadyout && ahb_hresp;
      if (ahb_hready)
        shape_data_phase = ahb_hsel && ahb_htrans[1];
    end

  always begin
    #1000;
    if ($realtime > watchdog_ns) begin
      $display("BENCH FAIL: watchdog at %0.0f ns while waiting for %0s (cycle %0d)", $realtime, waiting_for, core_cycle);
      $finish;
    end
  end

  // CASE FILE
  reg [63:0] case_word [0:CASE_WORDS-1];
  reg [8*64-1:0] case_dir;
  integer iter_limit;
  integer early_stop;
  integer batch_count;
  integer replay_count;
  integer expected_records;
  integer capture_records;
  integer total_frames;
  integer t_load;
  integer limit_frame_cycles;

  function [16:0] tile_address(input integer tile, input [16:0] offset);
    tile_address = tile[16:0] * TILE_STRIDE + offset;
  endfunction

  function [63:0] expected_word(input integer record, input integer word);
    expected_word = case_word[640 + 20 * record + word];
  endfunction

  task load_case(input [8*32-1:0] name);
    reg [8*128-1:0] path;
    integer index;
    integer batch;
    integer frame;
    integer record;
    reg found;
    begin
      for (index = 0; index < CASE_WORDS; index = index + 1)
        case_word[index] = 64'd0;
      $sformat(path, "%0s/%0s.hex", case_dir, name);
      $readmemh(path, case_word);
      if (case_word[0] != CASE_MARKER) begin
        $display("BENCH FAIL: case file %0s: word 0 is %h, not the case marker", path, case_word[0]);
        failures = failures + 1;
        $finish;
      end
      iter_limit = case_word[1][31:0];
      early_stop = case_word[2][31:0];
      batch_count = case_word[5][31:0];
      replay_count = case_word[6][31:0];
      expected_records = case_word[7][31:0];
      capture_records = expected_records - replay_count;
      limit_frame_cycles = case_word[28][31:0];
      t_load = limit_frame_cycles - 168 * iter_limit;
      total_frames = 0;
      for (batch = 0; batch < batch_count; batch = batch + 1)
        total_frames = total_frames + case_word[258 + 4 * batch][31:0];
      if (iter_limit < 1 || iter_limit > 63 || batch_count > 64 || replay_count > 32 || expected_records > MAX_RECORDS
          || capture_records < 0 || capture_records != case_word[25] || t_load < 171 || t_load > 256) begin
        $display("BENCH FAIL: case file %0s is not consistent: limit %0d, %0d batches, %0d replays, %0d records, %0d captured, T_load %0d",
                 path, iter_limit, batch_count, replay_count, expected_records, case_word[25], t_load);
        failures = failures + 1;
        $finish;
      end

      // job of each expected capture record, by seed and scale in batch and frame order
      batch = 0;
      frame = 0;
      for (record = 0; record < capture_records; record = record + 1) begin
        found = 1'b0;
        while (!found && batch < batch_count) begin
          if (case_word[256 + 4 * batch] + frame == expected_word(record, 1)
              && case_word[257 + 4 * batch][15:0] == expected_word(record, 0)[47:32])
            found = 1'b1;
          expected_job[record] = job_of(batch, frame);
          frame = frame + 1;
          if (frame >= case_word[258 + 4 * batch][31:0]) begin
            frame = 0;
            batch = batch + 1;
          end
        end
        if (!found) begin
          $display("BENCH FAIL: case file %0s: expected record %0d (seed %h) belongs to no batch", path, record,
                   expected_word(record, 1));
          failures = failures + 1;
          $finish;
        end
      end
      for (record = capture_records; record < expected_records; record = record + 1)
        expected_job[record] = total_frames + record - capture_records;
      for (record = 0; record < expected_records; record = record + 1)
        expected_tile[record] = tile_of_job(expected_job[record]);
      ignore_replay_cycles = 1'b0;
      $display("case %0s: %0d batches, %0d frames, %0d replays, %0d records, limit %0d, early stop %0d, T_load %0d",
               name, batch_count, total_frames, replay_count, expected_records, iter_limit, early_stop, t_load);
    end
  endtask

  // Tile that the dispatch rule gives a job, or -1. Every batch starts with all tiles idle, so its first eight
  // frames go to consecutive tiles after the one last served. Later frames go where a queue frees first, and
  // the round-robin pointer is not known after such a batch. Replay jobs follow the last batch in the same way.
  function integer tile_of_job(input integer job);
    integer batch;
    integer first;
    integer last_served;
    reg known;
    begin
      tile_of_job = -1;
      last_served = TILES - 1;
      known = 1'b1;
      first = 0;
      for (batch = 0; batch <= batch_count; batch = batch + 1) begin
        if (job >= first && (batch == batch_count || job < first + case_word[258 + 4 * batch][31:0])) begin
          if (known && job - first < TILES)
            tile_of_job = (last_served + 1 + job - first) % TILES;
          batch = batch_count;
        end else begin
          if (case_word[258 + 4 * batch][31:0] > TILES)
            known = 1'b0;
          last_served = (last_served + case_word[258 + 4 * batch][31:0]) % TILES;
          first = first + case_word[258 + 4 * batch][31:0];
        end
      end
    end
  endfunction

  function integer job_of(input integer batch, input integer frame);
    integer index;
    integer jobs;
    begin
      jobs = frame;
      for (index = 0; index < batch; index = index + 1)
        jobs = jobs + case_word[258 + 4 * index][31:0];
      job_of = jobs;
    end
  endfunction

  // RECORD SCOREBOARD
  reg        expected_matched [0:MAX_RECORDS-1];
  integer    expected_job [0:MAX_RECORDS-1];
  integer    expected_tile [0:MAX_RECORDS-1];
  reg        ignore_replay_cycles;
  reg [63:0] record_word [0:19];
  reg [63:0] table_model [0:TILES*256-1];
  integer    collision_model [0:TILES-1];
  integer    captures_seen [0:TILES-1];
  integer    last_replay_job [0:TILES-1];
  reg [31:0] last_replay_cycles [0:TILES-1];
  integer    arrival_count [0:TILES-1];
  reg [63:0] arrival_cycle [0:TILES*MAX_ARRIVALS-1];
  real       arrival_time [0:TILES*MAX_ARRIVALS-1];
  integer    arrival_job [0:TILES*MAX_ARRIVALS-1];
  integer    records_base;
  integer    replays_elsewhere;
  integer    replays_same_tile;

  task scoreboard_reset;
    integer index;
    begin
      for (index = 0; index < MAX_RECORDS; index = index + 1)
        expected_matched[index] = 1'b0;
      for (index = 0; index < TILES * 256; index = index + 1)
        table_model[index] = 64'd0;
      for (index = 0; index < TILES; index = index + 1) begin
        collision_model[index] = 0;
        captures_seen[index] = 0;
        last_replay_job[index] = -1;
        last_replay_cycles[index] = 32'd0;
        arrival_count[index] = 0;
      end
      records_base = mon_records_seen;
      replays_elsewhere = 0;
      replays_same_tile = 0;
    end
  endtask

  initial begin
    expected_records = 0;
    capture_records = 0;
    replay_count = 0;
    ignore_replay_cycles = 1'b0;
  end

  function [31:0] record_signature(input integer unused);
    integer word;
    integer bit_index;
    reg [31:0] crc;
    reg [63:0] value;
    begin
      crc = 32'hFFFFFFFF;
      for (word = 0; word < 18; word = word + 1) begin
        value = (word < 16) ? record_word[4 + word] : record_word[word - 14];
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
          crc = (crc[0] ^ value[bit_index]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
      record_signature = ~crc;
    end
  endfunction

  function record_matches(input integer record, input integer words);
    integer word;
    reg same;
    begin
      same = 1'b1;
      for (word = 0; word < words; word = word + 1)
        if (word == 0) begin
          if ((record_word[0] & ~(64'h7 << 56)) != expected_word(record, 0))
            same = 1'b0;
        end else if (!(ignore_replay_cycles && words == 4 && word == 3)) begin
          if (record_word[word] != expected_word(record, word))
            same = 1'b0;
        end
      record_matches = same;
    end
  endfunction

  task table_update(input integer tile, input [31:0] signature, input [15:0] scale);
    reg [63:0] entry;
    begin
      entry = table_model[tile * 256 + signature[7:0]];
      if (!entry[63])
        table_model[tile * 256 + signature[7:0]] = {1'b1, signature[31:8], 23'd1, scale};
      else if (entry[62:39] == signature[31:8]) begin
        if (entry[38:16] != 23'h7FFFFF)
          entry[38:16] = entry[38:16] + 23'd1;
        table_model[tile * 256 + signature[7:0]] = entry;
      end else
        collision_model[tile] = collision_model[tile] + 1;
    end
  endtask

  always @(posedge clk_core)
    if (mon_record_strobe)
      receive_record;

  task receive_record;
    integer words;
    integer tile;
    integer kind;
    integer word;
    integer record;
    integer first;
    integer last;
    integer found;
    integer candidate;
    integer slot;
    reg [31:0] signature;
    begin
      words = mon_record_beats * 2;
      tile = mon_record_tile;
      kind = mon_record_kind;
      for (word = 0; word < 20; word = word + 1)
        record_word[word] = (word < words) ? mon_record_words[64 * word +: 64] : 64'd0;

      if (kind == 0) begin
        signature = record_signature(0);
        if (signature != record_word[0][31:0]) begin
          $display("BENCH FAIL: capture record of seed %h from tile %0d: signature field %h, CRC-32 of its maps %h (cycle %0d)",
                   record_word[1], tile, record_word[0][31:0], signature, core_cycle);
          failed;
        end
        table_update(tile, record_word[0][31:0], record_word[0][47:32]);
        captures_seen[tile] = captures_seen[tile] + 1;
      end

      // match by kind and seed
      first = (kind == 0) ? 0 : capture_records;
      last = (kind == 0) ? capture_records : expected_records;
      found = -1;
      candidate = -1;
      for (record = first; record < last; record = record + 1)
        if (!expected_matched[record] && expected_word(record, 1) == record_word[1]) begin
          if (candidate < 0)
            candidate = record;
          if (found < 0 && record_matches(record, words))
            found = record;
        end

      if (found >= 0) begin
        expected_matched[found] = 1'b1;
        if (expected_tile[found] >= 0 && tile != expected_tile[found]) begin
          $display("BENCH FAIL: record %0d (kind %0d, seed %h) from tile %0d: dispatch order puts job %0d on tile %0d (cycle %0d)",
                   found, kind, record_word[1], tile, expected_job[found], expected_tile[found], core_cycle);
          failed;
        end
      end else if (candidate >= 0) begin
        for (word = 0; word < words; word = word + 1)
          if (found < 0 && (word == 0 ? (record_word[0] & ~(64'h7 << 56)) : record_word[word])
                            != expected_word(candidate, word)
              && !(ignore_replay_cycles && words == 4 && word == 3))
            found = word;
        $display("BENCH FAIL: record of kind %0d, seed %h from tile %0d: word %0d expected %h, seen %h (cycle %0d)", kind,
                 record_word[1], tile, found, expected_word(candidate, found), record_word[found], core_cycle);
        failed;
        found = -1;
      end else begin
        $display("BENCH FAIL: record of kind %0d, seed %h from tile %0d matches no expected record left (header %h, cycle %0d)",
                 kind, record_word[1], tile, record_word[0], core_cycle);
        failed;
      end

      // arrivals, for the frame period and the throughput figure
      if (arrival_count[tile] < MAX_ARRIVALS) begin
        slot = tile * MAX_ARRIVALS + arrival_count[tile];
        arrival_cycle[slot] = mon_record_cycle;
        arrival_time[slot] = $bitstoreal(mon_record_time);
        arrival_job[slot] = (found >= 0) ? expected_job[found] : -1;
        arrival_count[tile] = arrival_count[tile] + 1;
      end

      if (kind == 1) begin
        last_replay_job[tile] = (found >= 0) ? found - capture_records : -1;
        last_replay_cycles[tile] = record_word[3][31:0];
        for (record = 0; record < capture_records; record = record + 1)
          if (expected_matched[record] && expected_word(record, 1) == record_word[1]) begin
            if (replayed_tile(record) == tile)
              replays_same_tile = replays_same_tile + 1;
            else
              replays_elsewhere = replays_elsewhere + 1;
          end
      end
    end
  endtask

  // tile that sent the capture record of an expected record, from the arrival lists
  function integer replayed_tile(input integer record);
    integer tile;
    integer index;
    begin
      replayed_tile = -1;
      for (tile = 0; tile < TILES; tile = tile + 1)
        for (index = 0; index < arrival_count[tile]; index = index + 1)
          if (arrival_job[tile * MAX_ARRIVALS + index] == expected_job[record])
            replayed_tile = tile;
    end
  endfunction

  // RESETS
  task reset_both;
    begin
      rst_core_n = 1'b0;
      rst_ahb_n = 1'b0;
      master.bus_reset;
      repeat (2) @(posedge clk_ahb);
      monitor_enable = 1'b1;
      repeat (4) @(posedge clk_ahb);
      #(0.41) rst_core_n = 1'b1;
      master.align;
      rst_ahb_n = 1'b1;
      shape_check = 1'b1;

      // the AHB side sees the core in reset for up to three cycles more
      repeat (8) @(posedge clk_ahb);
      scoreboard_reset;
    end
  endtask

  task core_reset(input integer hold_ahb_cycles);
    begin
      @(posedge clk_core);
      #(0.29) rst_core_n = 1'b0;
      repeat (hold_ahb_cycles) @(posedge clk_ahb);
      #(0.77) rst_core_n = 1'b1;
      repeat (8) @(posedge clk_ahb);
      scoreboard_reset;
    end
  endtask

  // ACCESS HELPERS
  reg [31:0] read_data;
  reg [31:0] tile_values [0:TILES-1];

  task write_tile(input integer tile, input [16:0] offset, input [31:0] value);
    master.write(tile_address(tile, offset), value);
  endtask

  task check_tile(input integer tile, input [16:0] offset, input [31:0] expected, input [8*64-1:0] name);
    master.read_check(tile_address(tile, offset), expected, 32'hFFFFFFFF, name);
  endtask

  // one register of every tile, into tile_values
  task read_tiles(input [16:0] offset);
    integer tile;
    begin
      master.read_block(offset, TILES, TILE_STRIDE);
      for (tile = 0; tile < TILES; tile = tile + 1)
        tile_values[tile] = master.slot_rdata[tile];
    end
  endtask

  function integer tile_sum(input integer unused);
    integer tile;
    begin
      tile_sum = 0;
      for (tile = 0; tile < TILES; tile = tile + 1)
        tile_sum = tile_sum + tile_values[tile];
    end
  endfunction

  task wait_core_cycles(input integer cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Waits by reading tile 0's table where busy_reads is set, so that host accesses meet its table updates.
  reg     busy_reads;
  integer busy_entry;

  task idle(input integer cycles);
    reg [63:0] deadline;
    begin
      deadline = core_cycle + cycles;
      if (busy_reads)
        while (core_cycle < deadline) begin
          master.read(tile_address(0, TABLE + 4 * busy_entry), read_data);
          busy_entry = (busy_entry + 1) % 512;
        end
      else
        wait_core_cycles(cycles);
    end
  endtask

  task wait_tiles_ready;
    integer tries;
    begin
      waiting_for = "every tile to finish its table clear";
      tries = 0;
      master.read(SPINE_STATUS, read_data);
      while (read_data[15:8] != 8'hFF && tries < 100) begin
        wait_core_cycles(50);
        master.read(SPINE_STATUS, read_data);
        tries = tries + 1;
      end
      if (read_data[15:8] != 8'hFF) begin
        $display("BENCH FAIL: spine STATUS %h: tiles able to take a job still not all set after reset (cycle %0d)",
                 read_data, core_cycle);
        failed;
      end
    end
  endtask

  // CASE PROGRAMMING
  task program_case;
    integer index;
    begin
      waiting_for = "case programming";
      master.write(BROADCAST + ITER_LIMIT, case_word[1][31:0]);
      master.write(BROADCAST + EARLY_STOP, case_word[2][31:0]);
      master.write(BROADCAST + OFFSET, case_word[3][31:0]);
      master.write(BROADCAST + REPLAY_LEN, case_word[4][31:0]);
      for (index = 0; index < 16; index = index + 1)
        master.write(BROADCAST + REPLAY_SCALE + 4 * index, case_word[8 + index][31:0]);
      for (index = 0; index < 128; index = index + 1)
        master.write(BROADCAST + BASE + 4 * index, case_word[64 + index][31:0]);

      // broadcast reached every tile
      read_tiles(ITER_LIMIT);
      for (index = 0; index < TILES; index = index + 1)
        if (tile_values[index] != case_word[1][31:0]) begin
          $display("BENCH FAIL: tile %0d ITER_LIMIT after a broadcast write of %0d: seen %0d (cycle %0d)", index,
                   case_word[1][31:0], tile_values[index], core_cycle);
          failed;
        end
      read_tiles(BASE + 4 * 127);
      for (index = 0; index < TILES; index = index + 1)
        if (tile_values[index] != {26'd0, case_word[191][5:0]}) begin
          $display("BENCH FAIL: tile %0d BASE[3][31] after a broadcast write of %h: seen %h (cycle %0d)", index,
                   case_word[191][31:0], tile_values[index], core_cycle);
          failed;
        end
      master.write(CONTROL, 32'd1);
    end
  endtask

  // BATCHES
  integer done_before [0:TILES-1];
  integer frames_target;
  integer poll_cycles;

  task start_batch(input integer batch);
    begin
      master.write(SEED_BASE_LO, case_word[256 + 4 * batch][31:0]);
      master.write(SEED_BASE_HI, case_word[256 + 4 * batch][63:32]);
      master.write(DECODE_SCALE, case_word[257 + 4 * batch][31:0]);
      master.write(FRAMES_LEFT, case_word[258 + 4 * batch][31:0]);
    end
  endtask

  // Frame cycles of a finished frame: T_load + 168 x iterations, iterations 1 to the limit.
  task check_frame_cycles(input integer tile, input integer value, input integer expected);
    begin
      if (expected != 0 && value != expected) begin
        $display("BENCH FAIL: tile %0d FRAME_CYCLES: expected %0d, seen %0d (cycle %0d)", tile, expected, value, core_cycle);
        failed;
      end else if (value < t_load + 168 || value > t_load + 168 * iter_limit || (value - t_load) % 168 != 0) begin
        $display("BENCH FAIL: tile %0d FRAME_CYCLES %0d is not %0d + 168 x (1 to %0d) (cycle %0d)", tile, value, t_load,
                 iter_limit, core_cycle);
        failed;
      end
    end
  endtask

  task wait_batch(input integer batch);
    integer tile;
    integer expected_cycles;
    integer done;
    begin
      expected_cycles = case_word[259 + 4 * batch][31:0];
      frames_target = frames_target + case_word[258 + 4 * batch][31:0];
      $sformat(waiting_for, "batch %0d to finish (%0d frames in all)", batch, frames_target);
      done = 0;
      while (done < frames_target) begin
        idle(poll_cycles);
        read_tiles(FRAMES_DONE);
        done = tile_sum(0);
        if (expected_cycles != 0) begin
          master.read_block(FRAME_CYCLES, TILES, TILE_STRIDE);
          for (tile = 0; tile < TILES; tile = tile + 1)
            if (tile_values[tile] > done_before[tile])
              check_frame_cycles(tile, master.slot_rdata[tile], expected_cycles);
        end
      end
      if (done != frames_target) begin
        $display("BENCH FAIL: FRAMES_DONE summed over the tiles: expected %0d, seen %0d (cycle %0d)", frames_target, done,
                 core_cycle);
        failed;
      end

      // every tile that ran a frame of the batch
      for (tile = 0; tile < TILES; tile = tile + 1)
        done_before[tile] = tile_values[tile] - done_before[tile];
      read_tiles(FRAME_CYCLES);
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        if (done_before[tile] > 0)
          check_frame_cycles(tile, tile_values[tile], expected_cycles);
      end
      master.read_check(FRAMES_LEFT, 32'd0, 32'hFFFFFFFF, "FRAMES_LEFT after a batch");
      master.read_check(FRAME_NUMBER, case_word[258 + 4 * batch][31:0], 32'hFFFFFFFF, "FRAME_NUMBER after a batch");
    end
  endtask

  task run_batches(input integer hook);
    integer batch;
    integer tile;
    begin
      frames_target = 0;
      for (batch = 0; batch < batch_count; batch = batch + 1) begin
        read_tiles(FRAMES_DONE);
        for (tile = 0; tile < TILES; tile = tile + 1)
          done_before[tile] = tile_values[tile];
        start_batch(batch);
        if (batch == 0)
          case (hook)
            1: stall_test;
            2: ahb_reset_trials;
            4: timed_access_trials;
            default: ;
          endcase
        wait_batch(batch);
      end
      if (hook == 2)
        pushes_across_ahb_reset;
    end
  endtask

  // A replay request pushed just before an AHB reset runs once, at either phase of the crossing's toggles.
  // Each replays a frame of the last batch at that batch's scale, so it matches at scale 0 in one frame.
  task ahb_reset_idle;
    begin
      master.align;
      rst_ahb_n = 1'b0;
      master.bus_reset;
      repeat (2) @(posedge clk_ahb);
      master.align;
      rst_ahb_n = 1'b1;
    end
  endtask

  task pushes_across_ahb_reset;
    integer push;
    integer record;
    integer tile;
    reg idle;
    begin
      waiting_for = "every tile idle before the replay pushes";
      idle = 1'b0;
      while (!idle) begin
        read_tiles(STATUS);
        idle = 1'b1;
        for (tile = 0; tile < TILES; tile = tile + 1)
          if (tile_values[tile][1:0] != 2'b00)
            idle = 1'b0;
      end
      waiting_for = "replay pushes across an AHB reset";
      master.write(BROADCAST + REPLAY_SCALE, case_word[257 + 4 * (batch_count - 1)][31:0]);
      master.write(BROADCAST + REPLAY_LEN, 32'd1);
      for (push = 0; push < 2; push = push + 1) begin
        record = capture_records + replay_count;
        case_word[512 + 2 * replay_count] = expected_word(push, 1);
        case_word[513 + 2 * replay_count] = {32'd0, expected_word(push, 0)[31:0]};
        case_word[576 + replay_count] = limit_frame_cycles + REPLAY_HEADER_CYCLES;
        case_word[640 + 20 * record] = {8'd0, 2'd1, iter_limit[5:0], case_word[257 + 4 * (batch_count - 1)][15:0],
                                        expected_word(push, 0)[31:0]};
        case_word[641 + 20 * record] = expected_word(push, 1);
        case_word[642 + 20 * record] = {43'd0, 5'd1, 16'd1};
        case_word[643 + 20 * record] = limit_frame_cycles + REPLAY_HEADER_CYCLES;
        expected_job[record] = total_frames + replay_count;
        expected_tile[record] = -1;
        replay_count = replay_count + 1;
        expected_records = expected_records + 1;

        // the push is the fourth access since the crossing's reset, then the first
        ahb_reset_idle;
        master.write(REPLAY_SEED_LO, expected_word(push, 1));
        master.write(REPLAY_SEED_HI, expected_word(push, 1) >> 32);
        master.write(REPLAY_SIGNATURE, expected_word(push, 0));
        if (push == 1)
          ahb_reset_idle;
        master.write(REPLAY_PUSH, push);
        ahb_reset_idle;
        repeat (4) @(posedge clk_ahb);
      end
    end
  endtask

  task run_replays;
    integer replay;
    begin
      for (replay = 0; replay < case_word[6]; replay = replay + 1) begin
        $sformat(waiting_for, "room in the replay queue for job %0d", replay);
        if (replay >= 8) begin
          master.read(SPINE_STATUS, read_data);
          while (read_data[3:0] >= 4'd8) begin
            wait_core_cycles(200);
            master.read(SPINE_STATUS, read_data);
          end
        end
        master.write(REPLAY_SEED_LO, case_word[512 + 2 * replay][31:0]);
        master.write(REPLAY_SEED_HI, case_word[512 + 2 * replay][63:32]);
        master.write(REPLAY_SIGNATURE, case_word[513 + 2 * replay][31:0]);
        master.write(REPLAY_PUSH, replay);
      end
      if (settings_in_job)
        change_settings_in_job;
      wait_replays(replay_count);
    end
  endtask

  // ITER_LIMIT, OFFSET, EARLY_STOP and REPLAY_LEN are taken by a job at its first load start. Changing them one frame
  // period after the last push, while every replay job runs, must leave every record and cycle count as it was.
  reg settings_in_job;

  task change_settings_in_job;
    begin
      waiting_for = "settings written while the replay jobs run";
      wait_core_cycles(limit_frame_cycles);
      master.write(BROADCAST + ITER_LIMIT, 32'd1);
      master.write(BROADCAST + OFFSET, case_word[3][31:0] ^ 32'd5);
      master.write(BROADCAST + EARLY_STOP, {31'd0, ~case_word[2][0]});
      master.write(BROADCAST + REPLAY_LEN, 32'd2);
    end
  endtask

  task wait_replays(input integer count);
    integer done;
    begin
      $sformat(waiting_for, "%0d replay jobs to finish", count);
      read_tiles(REPLAYS_DONE);
      done = tile_sum(0);
      while (done < count) begin
        wait_core_cycles(poll_cycles);
        read_tiles(REPLAYS_DONE);
        done = tile_sum(0);
      end
      if (done != count) begin
        $display("BENCH FAIL: REPLAYS_DONE summed over the tiles: expected %0d, seen %0d (cycle %0d)", count, done,
                 core_cycle);
        failed;
      end
    end
  endtask

  task wait_records(input integer count);
    begin
      $sformat(waiting_for, "%0d records on the log port (%0d seen)", count, mon_records_seen - records_base);
      while (mon_records_seen - records_base < count)
        @(posedge clk_core);

      // late extra records show as unmatched
      wait_core_cycles(400);
      @(posedge clk_core);
    end
  endtask

  // END OF CASE CHECKS
  task check_records;
    integer record;
    integer missing;
    begin
      missing = 0;
      for (record = 0; record < expected_records; record = record + 1)
        if (!expected_matched[record]) begin
          if (missing == 0) begin
            $display("BENCH FAIL: expected record %0d (kind %0d, seed %h, header %h) never arrived (cycle %0d)", record,
                     record >= capture_records, expected_word(record, 1), expected_word(record, 0), core_cycle);
            failed;
          end
          missing = missing + 1;
        end
      if (missing > 1)
        $display("    %0d expected records in all never arrived", missing);
    end
  endtask

  task check_counters;
    integer tile;
    integer sum;
    begin
      read_tiles(FRAMES_DONE);
      if (tile_sum(0) != total_frames) begin
        $display("BENCH FAIL: FRAMES_DONE summed: expected %0d, seen %0d (cycle %0d)", total_frames, tile_sum(0), core_cycle);
        failed;
      end
      read_tiles(FRAMES_DECODED);
      if (tile_sum(0) != case_word[24]) begin
        $display("BENCH FAIL: FRAMES_DECODED summed: expected %0d, seen %0d (cycle %0d)", case_word[24], tile_sum(0),
                 core_cycle);
        failed;
      end
      read_tiles(FRAMES_CAPTURED);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != captures_seen[tile]) begin
          $display("BENCH FAIL: tile %0d FRAMES_CAPTURED: %0d capture records came from it, register %0d (cycle %0d)", tile,
                   captures_seen[tile], tile_values[tile], core_cycle);
          failed;
        end
      if (tile_sum(0) != case_word[25]) begin
        $display("BENCH FAIL: FRAMES_CAPTURED summed: expected %0d, seen %0d (cycle %0d)", case_word[25], tile_sum(0),
                 core_cycle);
        failed;
      end
      read_tiles(REPLAYS_DONE);
      if (tile_sum(0) != replay_count) begin
        $display("BENCH FAIL: REPLAYS_DONE summed: expected %0d, seen %0d (cycle %0d)", replay_count, tile_sum(0), core_cycle);
        failed;
      end

      // collisions against the table scoreboard
      read_tiles(COLLISIONS);
      sum = 0;
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        sum = sum + collision_model[tile];
        if (tile_values[tile] != collision_model[tile]) begin
          $display("BENCH FAIL: tile %0d COLLISIONS: expected %0d from the records it sent, seen %0d (cycle %0d)", tile,
                   collision_model[tile], tile_values[tile], core_cycle);
          failed;
        end
      end
      if (case_word[29] != ALL_ONES && sum != case_word[29]) begin
        $display("BENCH FAIL: COLLISIONS summed: the case expects %0d, the records give %0d (cycle %0d)", case_word[29], sum,
                 core_cycle);
        failed;
      end

      // capture and table cycle counts on every tile that captured
      read_tiles(CAPTURE_CYCLES);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (captures_seen[tile] > 0 && tile_values[tile] != case_word[26]) begin
          $display("BENCH FAIL: tile %0d CAPTURE_CYCLES: expected %0d, seen %0d (cycle %0d)", tile, case_word[26],
                   tile_values[tile], core_cycle);
          failed;
        end
      read_tiles(TABLE_CYCLES);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (captures_seen[tile] > 0 && tile_values[tile] != case_word[27]) begin
          $display("BENCH FAIL: tile %0d TABLE_CYCLES: expected %0d, seen %0d (cycle %0d)", tile, case_word[27],
                   tile_values[tile], core_cycle);
          failed;
        end

      // replay cycles of the last replay job of each tile
      read_tiles(REPLAY_CYCLES);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (last_replay_job[tile] >= 0) begin
          if (tile_values[tile] != case_word[576 + last_replay_job[tile]][31:0]) begin
            $display("BENCH FAIL: tile %0d REPLAY_CYCLES after replay job %0d: expected %0d, seen %0d (cycle %0d)", tile,
                     last_replay_job[tile], case_word[576 + last_replay_job[tile]][31:0], tile_values[tile], core_cycle);
            failed;
          end
          if (last_replay_cycles[tile] != case_word[576 + last_replay_job[tile]][31:0]) begin
            $display("BENCH FAIL: replay job %0d result record: REPLAY_CYCLES word %0d, the case expects %0d (cycle %0d)",
                     last_replay_job[tile], last_replay_cycles[tile], case_word[576 + last_replay_job[tile]][31:0],
                     core_cycle);
            failed;
          end
        end

      master.read_check(RECORDS_LOGGED, mon_records_seen - records_base, 32'hFFFFFFFF, "RECORDS_LOGGED");
      master.read(SPINE_STATUS, read_data);
      if (read_data[3:0] != 4'd0 || read_data[15:8] != 8'hFF || !read_data[16]) begin
        $display("BENCH FAIL: spine STATUS at the end: expected nothing queued, every tile able and dispatch idle, seen %h (cycle %0d)",
                 read_data, core_cycle);
        failed;
      end
      read_tiles(STATUS);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != 32'd0) begin
          $display("BENCH FAIL: tile %0d STATUS at the end: expected 0 (idle, no slot in use), seen %h (cycle %0d)", tile,
                   tile_values[tile], core_cycle);
          failed;
        end
    end
  endtask

  // Reads the high word of every entry, and the low word of every valid one, against the scoreboard.
  task check_tables(input full);
    integer tile;
    integer entry;
    reg [63:0] expected;
    begin
      waiting_for = "table reads";
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        if (full) begin
          master.read_block(tile_address(tile, TABLE + 4), 256, 8);
          for (entry = 0; entry < 256; entry = entry + 1) begin
            expected = table_model[tile * 256 + entry];
            if (master.slot_rdata[entry] != expected[63:32]) begin
              $display("BENCH FAIL: tile %0d table entry %0d high word: expected %h, seen %h (cycle %0d)", tile, entry,
                       expected[63:32], master.slot_rdata[entry], core_cycle);
              failed;
            end
          end
        end
        for (entry = 0; entry < 256; entry = entry + 1) begin
          expected = table_model[tile * 256 + entry];
          if (expected[63]) begin
            master.read(tile_address(tile, TABLE + 8 * entry), read_data);
            if (read_data != expected[31:0]) begin
              $display("BENCH FAIL: tile %0d table entry %0d low word: expected %h, seen %h (cycle %0d)", tile, entry,
                       expected[31:0], read_data, core_cycle);
              failed;
            end
            if (!full) begin
              master.read(tile_address(tile, TABLE + 8 * entry + 4), read_data);
              if (read_data != expected[63:32]) begin
                $display("BENCH FAIL: tile %0d table entry %0d high word: expected %h, seen %h (cycle %0d)", tile, entry,
                         expected[63:32], read_data, core_cycle);
                failed;
              end
            end
          end
        end
      end
    end
  endtask

  task finish_case(input full_tables);
    begin
      wait_records(expected_records);
      check_records;
      check_counters;
      check_tables(full_tables);
    end
  endtask

  // The first capture's entry on tile 0 is written one short of the largest count, so its two hits take the
  // count to the top and hold it there.
  task preload_table;
    reg [31:0] signature;
    reg [63:0] entry;
    begin
      signature = expected_word(0, 0)[31:0];
      entry = {1'b1, signature[31:8], 23'h7FFFFE, 16'h0ABC};
      write_tile(0, TABLE + 8 * signature[7:0], entry[31:0]);
      write_tile(0, TABLE + 8 * signature[7:0] + 4, entry[63:32]);
      table_model[signature[7:0]] = entry;
    end
  endtask

  // Finds tile 0's records in its capture buffer by their seeds and reads one slot of each half whole. The tile
  // field is zero in the buffer, as in the case file.
  task check_capture_buffer;
    reg [63:0] seeds [0:24];
    integer slot;
    integer record;
    integer word;
    integer found [0:24];
    integer checked;
    reg [16:0] address;
    reg [63:0] value;
    begin
      waiting_for = "capture buffer reads";
      master.read_block(tile_address(0, CAPTURE_BUFFER + 8), 25, 160);
      for (slot = 0; slot < 25; slot = slot + 1)
        seeds[slot][31:0] = master.slot_rdata[slot];
      master.read_block(tile_address(0, CAPTURE_BUFFER + 12), 25, 160);
      for (slot = 0; slot < 25; slot = slot + 1) begin
        seeds[slot][63:32] = master.slot_rdata[slot];
        found[slot] = -1;
        for (record = 0; record < capture_records; record = record + 1)
          if (expected_matched[record] && expected_word(record, 1) == seeds[slot])
            found[slot] = record;
      end
      checked = 0;
      for (slot = 0; slot < 25; slot = slot + 1)
        if (found[slot] >= 0 && ((slot < 13) ? (checked & 1) == 0 : (checked & 2) == 0)) begin
          checked = checked | ((slot < 13) ? 1 : 2);
          address = tile_address(0, CAPTURE_BUFFER + 160 * slot);
          master.read_block(address, 40, 4);
          for (word = 0; word < 20; word = word + 1) begin
            value = {master.slot_rdata[2 * word + 1], master.slot_rdata[2 * word]};
            if (value != expected_word(found[slot], word)) begin
              $display("BENCH FAIL: tile 0 capture buffer slot %0d word %0d: expected %h, seen %h (cycle %0d)", slot, word,
                       expected_word(found[slot], word), value, core_cycle);
              failed;
            end
          end
        end
      if (checked != 3) begin
        $display("BENCH FAIL: tile 0 capture buffer: no record of this case found in %0s half (cycle %0d)",
                 (checked & 1) ? "the upper" : "the lower", core_cycle);
        failed;
      end
    end
  endtask

  // Runs a whole case file from reset.
  task run_case(input [8*32-1:0] name, input integer hook, input full_tables);
    begin
      load_case(name);
      watchdog_ns = $realtime + 200000.0 + 3.0 * core_period
                    * ((total_frames / TILES + 2) * limit_frame_cycles
                       + (replay_count / TILES + 1) * case_word[4][31:0] * limit_frame_cycles);
      wait_tiles_ready;
      program_case;
      if (hook == 3)
        preload_table;
      run_batches(hook);
      run_replays;
      finish_case(full_tables);
    end
  endtask

  // WORKLOAD THROUGHPUT
  task check_workload;
    integer tile;
    integer index;
    integer first;
    integer delta;
    integer periods;
    integer frames;
    real span;
    real rate;
    begin
      rate = 0.0;
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        first = (arrival_count[tile] >= 3) ? 1 : 0;
        frames = 0;
        if (arrival_count[tile] < 2) begin
          $display("BENCH FAIL: workload: tile %0d sent %0d records, too few for a frame period", tile, arrival_count[tile]);
          failed;
        end else begin
          for (index = first + 1; index < arrival_count[tile]; index = index + 1) begin
            delta = arrival_cycle[tile * MAX_ARRIVALS + index] - arrival_cycle[tile * MAX_ARRIVALS + index - 1];
            // with every frame captured, consecutive records of a tile are one frame apart
            periods = (case_word[24] == 0) ? 1 : delta / limit_frame_cycles;
            if (periods < 1 || delta != periods * limit_frame_cycles) begin
              $display("BENCH FAIL: workload: tile %0d records %0d and %0d arrived %0d cycles apart, expected %0d (cycle %0d)",
                       tile, index - 1, index, delta, periods * limit_frame_cycles, arrival_cycle[tile * MAX_ARRIVALS + index]);
              failed;
            end
            frames = frames + periods;
          end
          span = arrival_time[tile * MAX_ARRIVALS + arrival_count[tile] - 1] - arrival_time[tile * MAX_ARRIVALS + first];
          rate = rate + 1000.0 * frames / span;
        end
      end
      $display("FIGURE mframes_per_s %0.4f", rate);
      if (rate < 4.4) begin
        $display("BENCH FAIL: workload: %0.4f million frames a second, below 4.4", rate);
        failed;
      end
    end
  endtask

  // BACKPRESSURE STALL
  task stall_test;
    integer done;
    integer last_done;
    integer tile;
    integer most;
    integer quiet;
    begin
      waiting_for = "the tiles to stall on full capture buffers";
      last_done = -1;
      quiet = 0;
      while (quiet < 2) begin
        idle(limit_frame_cycles + limit_frame_cycles / 2);
        read_tiles(FRAMES_DONE);
        done = tile_sum(0);
        if (done == last_done)
          quiet = quiet + 1;
        else
          quiet = 0;
        last_done = done;
      end
      if (mon_records_seen != records_base) begin
        $display("BENCH FAIL: backpressure: %0d records taken while log_ready was low (cycle %0d)",
                 mon_records_seen - records_base, core_cycle);
        failed;
      end
      read_tiles(STATUS);
      most = 0;
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        if (tile_values[tile][12:8] > most)
          most = tile_values[tile][12:8];
        if (tile_values[tile][12:8] > 25 || (tile_values[tile][1:0] != 2'b00 && tile_values[tile][12:8] != 25)) begin
          $display("BENCH FAIL: backpressure: tile %0d STATUS %h while stalled: a tile with a job waiting must show 25 slots in use (cycle %0d)",
                   tile, tile_values[tile], core_cycle);
          failed;
        end
      end
      if (most != 25) begin
        $display("BENCH FAIL: backpressure: no tile filled its 25 capture slots (most %0d), the stall was not reached (cycle %0d)",
                 most, core_cycle);
        failed;
      end
      $display("backpressure: stalled after %0d frames, slots in use %0d to %0d", done, tile_values[0][12:8], most);
      ready_mode = READY_BURSTS;
    end
  endtask

  // AHB RESET TRIALS
  reg [31:0] register_known [0:2];
  reg [31:0] register_maybe [0:2];
  reg        register_unsure [0:2];
  integer    crossing_accesses;

  integer    resets_in_write;
  integer    resets_in_read;
  integer    trials_in_decoding;

  function [16:0] trial_register(input integer index);
    trial_register = REPLAY_SEED_LO + 4 * index;
  endfunction

  task trial_read(input integer index, input aligned);
    begin
      master.set_slot(0, NONSEQ, 1'b1, trial_register(index), 1'b0, 3'b010, 32'd0);
      master.run(1, aligned);
      master.check_response(0, OKAY);
      read_data = master.slot_rdata[0];
      if (read_data != register_known[index] && !(register_unsure[index] && read_data == register_maybe[index])) begin
        $display("BENCH FAIL: AHB reset: register %h read %h, expected %h%0s (cycle %0d)", trial_register(index), read_data,
                 register_known[index], register_unsure[index] ? " or the interrupted write's value" : "", core_cycle);
        failed;
      end
      register_known[index] = read_data;
      register_unsure[index] = 1'b0;
      crossing_accesses = crossing_accesses + 1;
    end
  endtask

  task trial_write(input integer index, input [31:0] value);
    begin
      master.write(trial_register(index), value);
      register_known[index] = value;
      register_unsure[index] = 1'b0;
      crossing_accesses = crossing_accesses + 1;
    end
  endtask

  task ahb_reset_trials;
    integer trial;
    integer index;
    integer delay;
    integer hold;
    reg     write;
    reg [31:0] value;
    begin
      waiting_for = "AHB reset trials";
      for (index = 0; index < 3; index = index + 1) begin
        register_known[index] = 32'd0;
        register_unsure[index] = 1'b0;
      end
      crossing_accesses = 0;
      resets_in_write = 0;
      resets_in_read = 0;
      for (index = 0; index < 3; index = index + 1)
        trial_write(index, 32'hC0DE0000 + index);

      trials_in_decoding = 0;
      for (trial = 0; trial < 24; trial = trial + 1) begin
        if (mon_records_seen - records_base < expected_records)
          trials_in_decoding = trials_in_decoding + 1;
        write = trial[0];
        index = trial % 3;
        delay = (trial / 4 == 0) ? 0 : (trial / 4 == 1) ? 1 : (trial / 4 == 2) ? 2 : (trial / 4 == 3) ? 4 : (trial / 4 == 4) ? 7 : 11;
        hold = 1 + trial % 4;
        value = 32'hA5000000 + trial * 32'h10101;

        // crossing toggle phase: odd and even numbers of accesses since its reset
        if ((crossing_accesses % 2) != trial[1])
          trial_read((index + 1) % 3, 1'b0);

        if (write)
          master.set_slot(0, NONSEQ, 1'b1, trial_register(index), 1'b1, 3'b010, value);
        else
          master.set_slot(0, NONSEQ, 1'b1, trial_register(index), 1'b0, 3'b010, 32'd0);
        master.align;
        fork
          master.run(1, 1'b1);
          begin
            repeat (delay) @(posedge clk_ahb);
            #(ahb_period * (0.2 + 0.15 * (trial % 5)));
            rst_ahb_n = 1'b0;
            master.bus_reset;
          end
        join

        // outcome of the interrupted access
        if (master.slot_aborted[0]) begin
          if (write) begin
            resets_in_write = resets_in_write + 1;
            register_maybe[index] = value;
            register_unsure[index] = 1'b1;
          end else
            resets_in_read = resets_in_read + 1;
        end else begin
          master.check_response(0, OKAY);
          if (write) begin
            register_known[index] = value;
            register_unsure[index] = 1'b0;
          end else if (master.slot_rdata[0] != register_known[index]
                       && !(register_unsure[index] && master.slot_rdata[0] == register_maybe[index])) begin
            $display("BENCH FAIL: AHB reset: register %h read %h, expected %h (cycle %0d)", trial_register(index),
                     master.slot_rdata[0], register_known[index], core_cycle);
            failed;
          end
        end

        // hreadyout high through the reset
        repeat (hold + 1) begin
          @(negedge clk_ahb);
          if (!ahb_hreadyout) begin
            $display("BENCH FAIL: AHB reset: ahb_hreadyout low while rst_ahb_n is low (cycle %0d)", core_cycle);
            failed;
          end
        end

        // released just after an edge, with a transfer in the first cycle after it
        master.align;
        rst_ahb_n = 1'b1;
        crossing_accesses = 0;
        if (trial % 3 == 1) begin
          master.set_slot(0, NONSEQ, 1'b1, trial_register((index + 2) % 3), 1'b1, 3'b010, value ^ 32'hFFFF);
          master.run(1, 1'b1);
          master.check_response(0, OKAY);
          register_known[(index + 2) % 3] = value ^ 32'hFFFF;
          register_unsure[(index + 2) % 3] = 1'b0;
          crossing_accesses = 1;
        end else
          trial_read(index, 1'b1);
        trial_read((index + 1) % 3, 1'b0);
      end

      for (index = 0; index < 3; index = index + 1)
        trial_read(index, 1'b0);
      $display("ahb_reset: %0d resets in a write, %0d in a read, %0d of 24 trials before the last record", resets_in_write,
               resets_in_read, trials_in_decoding);
      if (resets_in_write == 0 || resets_in_read == 0) begin
        $display("BENCH FAIL: AHB reset: no reset landed inside a %0s", resets_in_write == 0 ? "write" : "read");
        failed;
      end
    end
  endtask

  // WRITES CUT BY AN AHB RESET
  // rst_ahb_n falls while a write is in its data phase or waits in DECODE, and from the fall on the master drives
  // IDLE and other HWDATA. The register must then hold its old value if the reset fell before the edge after the one
  // at which the crossing takes the write, and the written value otherwise, never the data driven in reset.
  localparam CUT_REGISTERS = 7 + 6 * TILES;  // spine words, then six registers of each tile
  localparam CUT_SKEW = 0.003;               // ns between rst_ahb_n and the clk_ahb edge
  localparam CUT_KEPT = 0;
  localparam CUT_LANDED = 1;
  localparam CUT_EITHER = 2;

  reg [31:0] cut_model [0:CUT_REGISTERS-1];
  reg [31:0] cut_random;
  integer    cut_serial;
  integer    cut_trials [0:2];
  integer    cut_landed [0:2];
  integer    cut_alone_waits [0:2];

  function [16:0] cut_offset(input integer index);
    case (index)
      0: cut_offset = ITER_LIMIT;
      1: cut_offset = OFFSET;
      2: cut_offset = REPLAY_LEN;
      3: cut_offset = REPLAY_SCALE + 4 * 5;
      4: cut_offset = REPLAY_SCALE + 4 * 11;
      default: cut_offset = BASE + 4 * 81;
    endcase
  endfunction

  function [16:0] cut_address(input integer id);
    if (id < 4)
      cut_address = SEED_BASE_LO + 4 * id;
    else if (id < 7)
      cut_address = REPLAY_SEED_LO + 4 * (id - 4);
    else
      cut_address = tile_address((id - 7) / 6, cut_offset((id - 7) % 6));
  endfunction

  // bits that a read returns
  function [31:0] cut_mask(input integer id);
    integer index;
    begin
      index = (id < 7) ? 0 : (id - 7) % 6;
      if (id < 7)
        cut_mask = (id == 3) ? 32'h0000FFFF : 32'hFFFFFFFF;
      else if (index == 1)
        cut_mask = 32'h0000000F;
      else if (index == 2)
        cut_mask = 32'h0000001F;
      else if (index == 3 || index == 4)
        cut_mask = 32'h0000FFFF;
      else
        cut_mask = 32'h0000003F;
    end
  endfunction

  // The junk must pass the value checks too, or the slave would refuse it before the crossing could take it.
  function cut_legal(input integer id, input [31:0] value);
    reg [31:0] field;
    begin
      field = value & cut_mask(id);
      if (id >= 7 && (id - 7) % 6 == 0)
        cut_legal = field != 32'd0;
      else if (id >= 7 && (id - 7) % 6 == 2)
        cut_legal = field >= 32'd1 && field <= 32'd16;
      else
        cut_legal = 1'b1;
    end
  endfunction

  // a legal value whose field differs from avoid and from the model of count registers stride apart
  task cut_pick(input integer first, input integer stride, input integer count, input [31:0] avoid,
                output [31:0] value);
    integer index;
    reg good;
    begin
      good = 1'b0;
      value = 32'd0;
      while (!good) begin
        cut_random = cut_random ^ (cut_random << 13);
        cut_random = cut_random ^ (cut_random >> 17);
        cut_random = cut_random ^ (cut_random << 5);
        value = cut_random;
        good = cut_legal(first, value) && ((value ^ avoid) & cut_mask(first)) != 32'd0;
        for (index = 0; index < count; index = index + 1)
          if (((value ^ cut_model[first + stride * index]) & cut_mask(first)) == 32'd0)
            good = 1'b0;
      end
    end
  endtask

  // Falls at once and rises at the drive point after the given number of edges.
  task cut_reset(input integer edges, input [31:0] junk);
    begin
      rst_ahb_n = 1'b0;
      master.bus_reset_data(junk);
      repeat (edges - 1) @(posedge clk_ahb);
      master.align;
      rst_ahb_n = 1'b1;
    end
  endtask

  task cut_check_all;
    integer id;
    begin
      master.read_check(CONTROL, 32'd0, 32'hFFFFFFFF, "CONTROL after writes cut by AHB resets");
      for (id = 0; id < CUT_REGISTERS; id = id + 1)
        master.read_check(cut_address(id), cut_model[id], 32'hFFFFFFFF, "register after writes cut by AHB resets");
    end
  endtask

  function [8*32-1:0] cut_kind_name(input integer kind);
    cut_kind_name = (kind == 0) ? "in its data phase" : (kind == 1) ? "waiting for the crossing" : "behind a cut read";
  endfunction

  // Kind 0 cuts a write with the crossing idle, kind 1 one that waits in DECODE for the crossing to leave an AHB
  // reset, and kind 2 one that waits behind a read that an AHB reset cut after the crossing had sent it. The reset
  // falls in the given cycle of the write, cycle 0 being the one after its address phase, and lasts 3 to 8 ns. Target
  // 0 is a spine word, 1 a tile register and 2 the broadcast image, whose write lands in all eight tiles or in none.
  task cut_trial(input integer kind, input integer target, input integer cycle, input real offset, input real phase,
                 input integer expected, output integer waits, output reg landed_all);
    integer first;
    integer stride;
    integer count;
    integer index;
    integer tile;
    integer read_id;                   // register of the cut read
    integer landed;
    integer kept;
    integer wrong;
    integer edges;
    reg        completed;
    reg [16:0] address;
    reg [31:0] value;
    reg [31:0] junk;
    reg [31:0] seen;
    reg [31:0] field;
    begin
      index = cut_serial % 6;
      tile = cut_serial % TILES;
      case (target)
        0: begin
          first = cut_serial % 7;
          stride = 0;
          count = 1;
          address = cut_address(first);
        end
        1: begin
          first = 7 + 6 * tile + (cut_serial / TILES) % 6;
          stride = 0;
          count = 1;
          address = cut_address(first);
        end
        default: begin
          first = 7 + index;
          stride = 6;
          count = TILES;
          address = BROADCAST + cut_offset(index);
        end
      endcase
      read_id = 7 + 6 * ((tile + 4) % TILES) + (index + 1) % 6;
      cut_pick(first, stride, count, cut_model[first], value);
      cut_pick(first, stride, count, value, junk);
      field = value & cut_mask(first);

      master.align;
      set_ahb_phase(2, phase);
      master.align;

      // what the write waits for
      if (kind == 1)
        cut_reset(2, ~junk);
      if (kind == 2) begin
        master.set_slot(0, NONSEQ, 1'b1, cut_address(read_id), 1'b0, 3'b010, 32'd0);
        fork
          master.run(1, 1'b1);
          begin
            repeat (5) @(posedge clk_ahb);
            #(ahb_period * 0.3);
            rst_ahb_n = 1'b0;
            master.bus_reset_data(~junk);
          end
        join
        if (!master.slot_aborted[0]) begin
          $display("BENCH FAIL: ahb_reset_cut: the read at %h ended before its AHB reset (cycle %0d)",
                   cut_address(read_id), core_cycle);
          failed;
        end
        rst_ahb_n = 1'b1;
      end

      // the write, in the first cycle after a release where there was one, and undisturbed for a negative cycle
      master.set_slot(0, NONSEQ, 1'b1, address, 1'b1, 3'b010, value);
      edges = (offset > 2.0 || cut_serial % 2 == 1) ? 3 : 2;
      fork
        master.run(1, 1'b1);
        if (cycle >= 0) begin
          repeat (cycle + 1) @(posedge clk_ahb);
          #(offset);
          cut_reset(edges, junk);
        end
      join
      waits = master.slot_waits[0];
      completed = !master.slot_aborted[0];
      if (cycle < 0 || completed)
        master.check_response(0, OKAY);

      // the old value or the written one, never the junk
      if (target == 2)
        master.read_block(tile_address(0, cut_offset(index)), TILES, TILE_STRIDE);
      else
        master.read(address, read_data);
      landed = 0;
      kept = 0;
      wrong = -1;
      for (tile = 0; tile < count; tile = tile + 1) begin
        seen = (target == 2) ? master.slot_rdata[tile] : read_data;
        if (seen == field)
          landed = landed + 1;
        else if (seen == cut_model[first + stride * tile])
          kept = kept + 1;
        else if (wrong < 0)
          wrong = tile;
      end
      if (wrong >= 0) begin
        seen = (target == 2) ? master.slot_rdata[wrong] : read_data;
        $display("BENCH FAIL: ahb_reset_cut: write of %h to %h cut in cycle %0d at %0.3f ns (%0s): %h reads %h, expected the old %h or the written %h, and the master drove %h in reset (cycle %0d)",
                 value, address, cycle, offset, cut_kind_name(kind), cut_address(first + stride * wrong), seen,
                 cut_model[first + stride * wrong], field, junk, core_cycle);
        if (count > 1)
          $display("    %0d of the %0d tiles hold neither", count - landed - kept, count);
        failed;
      end
      if (landed != count && completed) begin
        $display("BENCH FAIL: ahb_reset_cut: write of %h to %h got OKAY and landed in %0d of %0d registers (cycle %0d)",
                 value, address, landed, count, core_cycle);
        failed;
      end
      landed_all = landed == count;
      if (wrong < 0 && expected != CUT_EITHER && landed_all != (expected == CUT_LANDED)) begin
        $display("BENCH FAIL: ahb_reset_cut: write of %h to %h cut in cycle %0d at %0.3f ns (%0s) %0s, expected %0s (cycle %0d)",
                 value, address, cycle, offset, cut_kind_name(kind), landed_all ? "landed" : "was dropped",
                 (expected == CUT_LANDED) ? "it to land" : "it dropped", core_cycle);
        failed;
      end
      if (landed != 0 && kept != 0) begin
        $display("BENCH FAIL: ahb_reset_cut: broadcast write of %h to %h cut in cycle %0d at %0.3f ns (%0s) landed in %0d tiles only (cycle %0d)",
                 value, address, cycle, offset, cut_kind_name(kind), landed, core_cycle);
        failed;
      end

      // the model follows what was read, so that with +keep_going one fault is reported once
      for (tile = 0; tile < count; tile = tile + 1)
        cut_model[first + stride * tile] = (target == 2) ? master.slot_rdata[tile] : read_data;
      if (kind == 2)
        master.read_check(cut_address(read_id), cut_model[read_id], 32'hFFFFFFFF, "register read by the access that the AHB reset cut");
      if (cycle >= 0) begin
        cut_trials[kind] = cut_trials[kind] + 1;
        if (landed_all)
          cut_landed[kind] = cut_landed[kind] + 1;
      end
      cut_serial = cut_serial + 1;
    end
  endtask

  // Kind 0 falls from 3 ps after the address phase's edge to 3 ps before the next, across the master's drive point
  // of HWDATA at 0.1 ns, then on both sides of the edge after the take and later. Kinds 1 and 2 fall just after and
  // just before each edge around the take.
  task cut_point(input integer kind, input integer point, input integer take, output integer cycle, output real offset);
    begin
      case (kind)
        0: begin
          cycle = (point < 6) ? 0 : (point < 10) ? 1 + (point - 6) / 2 : 2 * point - 17;
          case (point)
            0: offset = CUT_SKEW;
            1: offset = 0.1 - CUT_SKEW;
            2: offset = 0.1 + CUT_SKEW;
            3: offset = ahb_period * 0.3;
            4: offset = ahb_period * 0.7;
            5: offset = ahb_period - CUT_SKEW;
            6, 8: offset = CUT_SKEW;
            7, 9: offset = ahb_period - CUT_SKEW;
            default: offset = ahb_period * 0.5;
          endcase
        end
        1: begin
          cycle = point / 2;
          offset = (point % 2) ? ahb_period - CUT_SKEW : CUT_SKEW;
        end
        default: begin
          cycle = (point == 0) ? 0 : take - 4 + (point + 1) / 2;
          offset = (point == 0) ? ahb_period * 0.5 : (point % 2) ? CUT_SKEW : ahb_period - CUT_SKEW;
        end
      endcase
    end
  endtask

  task ahb_reset_cut_trials;
    integer id;
    integer kind;
    integer target;
    integer point;
    integer cycle;
    integer take;
    integer waits;
    integer expected;
    real    offset;
    real    phase;
    reg        landed;
    reg        landed_before;
    reg [31:0] value;
    begin
      waiting_for = "writes cut by AHB resets";

      // no frames dispatched for the FRAMES_LEFT values below
      master.write(CONTROL, 32'd0);
      cut_random = 32'h1AEE5569;
      cut_serial = 0;
      for (id = 0; id < CUT_REGISTERS; id = id + 1) begin
        cut_model[id] = 32'd0;
        cut_pick(id, 0, 1, 32'd0, value);
        master.write(cut_address(id), value);
        cut_model[id] = value & cut_mask(id);
      end
      for (kind = 0; kind < 3; kind = kind + 1) begin
        cut_trials[kind] = 0;
        cut_landed[kind] = 0;
      end

      for (kind = 0; kind < 3; kind = kind + 1) begin
        for (target = 0; target < 3; target = target + 1) begin
          phase = core_period * (0.05 + 0.3 * (3 * kind + target) - $floor(0.3 * (3 * kind + target)));
          if (kind == 0) begin
            cut_trial(0, target, -1, 0.0, phase, CUT_LANDED, waits, landed);
            cut_alone_waits[target] = waits;
          end

          // Edge that takes the write, counted from its address phase. With the crossing idle it ends the first
          // data-phase cycle. In kind 1 the slave leaves the AHB reset at the address phase and the crossing two edges
          // later. Behind the cut read it is the edge at which the undisturbed write has as many wait states left as
          // one with the crossing idle. That is known to about an edge, so falls in the two cycles after it may go
          // either way.
          take = (kind == 0) ? 1 : 2;
          if (kind == 2) begin
            cut_trial(2, target, -1, 0.0, phase, CUT_LANDED, waits, landed);
            take = waits - cut_alone_waits[target] + 1;
          end

          landed_before = 1'b0;
          for (point = 0; point < ((kind == 1) ? 10 : 13); point = point + 1) begin
            cut_point(kind, point, take, cycle, offset);
            if (kind == 2 && (cycle == take || cycle == take + 1))
              expected = CUT_EITHER;
            else
              expected = (cycle <= take) ? CUT_KEPT : CUT_LANDED;
            cut_trial(kind, target, cycle, offset, phase, expected, waits, landed);

            // a later fall never drops what an earlier one let through
            if (landed_before && !landed) begin
              $display("BENCH FAIL: ahb_reset_cut: a write cut in cycle %0d at %0.3f ns (%0s) was dropped after one cut earlier landed (cycle %0d)",
                       cycle, offset, cut_kind_name(kind), core_cycle);
              failed;
            end
            landed_before = landed_before | landed;
          end
        end
        cut_check_all;
      end

      $display("ahb_reset_cut: %0d writes cut by an AHB reset, %0d landed, %0d did not; %0s %0d of %0d landed, %0s %0d of %0d, %0s %0d of %0d",
               cut_trials[0] + cut_trials[1] + cut_trials[2], cut_landed[0] + cut_landed[1] + cut_landed[2],
               cut_trials[0] + cut_trials[1] + cut_trials[2] - cut_landed[0] - cut_landed[1] - cut_landed[2],
               cut_kind_name(0), cut_landed[0], cut_trials[0], cut_kind_name(1), cut_landed[1], cut_trials[1],
               cut_kind_name(2), cut_landed[2], cut_trials[2]);
      for (kind = 0; kind < 3; kind = kind + 1)
        if (cut_landed[kind] == 0 || cut_landed[kind] == cut_trials[kind]) begin
          $display("BENCH FAIL: ahb_reset_cut: the writes cut %0s all had the same outcome, so the cuts did not span the edge at which the crossing takes a write",
                   cut_kind_name(kind));
          failed;
        end
    end
  endtask

  task test_ahb_reset_cut;
    begin
      watchdog_ns = 100000.0;
      reset_both;
      wait_tiles_ready;
      ahb_reset_cut_trials;
    end
  endtask

  // HOST ACCESSES TIMED TO A CAPTURE
  // Tile 0's frames run back to back, so its next capture is placed one frame period after the arrival of its last
  // record. An access reaches the tile a whole number of clk_ahb cycles after the start of its transfer, so after
  // each trial clk_ahb is delayed by a little more than a tenth of its period. The trials then reach the tile in each
  // of the three core cycles that one clk_ahb cycle spans. The crossing sends a request to the core side three clk_ahb
  // edges after it takes it, which is 8 core cycles, and the offsets below allow for them.
  localparam FREE_TRIALS = 2;
  localparam FREE_OFFSET = 112;          // core cycles from one frame period after the arrival
  localparam HELD_TRIALS = 12;
  localparam HELD_OFFSET = -40;
  localparam UPDATE_TRIALS = 10;
  localparam UPDATE_OFFSET = -39;
  localparam PHASE_STEP = 0.3;           // ns

  integer timed_seen;

  task wait_capture_point(input integer offset);
    integer start;
    begin
      ahb_delay = PHASE_STEP;
      while (arrival_count[0] == timed_seen)
        @(posedge clk_core);
      timed_seen = arrival_count[0];
      start = arrival_cycle[timed_seen - 1];
      start = start + limit_frame_cycles + offset;
      while (core_cycle < start)
        @(posedge clk_core);
    end
  endtask

  // A capture buffer read is cut by one clk_ahb edge of AHB reset once it has reached the core side. The crossing
  // takes it at the second edge of the transfer and sends it at the fifth, so the reset falls 0.3 of a period after the
  // sixth. The read of the same tile in the first cycle after the release must return its own data, never the stale
  // read's. The first trials are aimed after the capture's writes, the others at its last writes, which hold the stale
  // read for up to four cycles. The read after the release waits for the stale read, so it must take longer there in
  // some trial.
  task held_read_trials;
    integer trial;
    integer free_most;
    integer held_most;
    reg [31:0] marker;
    begin
      waiting_for = "capture buffer reads held across an AHB reset";
      free_most = 0;
      held_most = 0;
      for (trial = 0; trial < FREE_TRIALS + HELD_TRIALS; trial = trial + 1) begin
        marker = 32'h0000B000 + trial;
        write_tile(0, REPLAY_SCALE + 60, marker);
        wait_capture_point((trial < FREE_TRIALS) ? FREE_OFFSET : HELD_OFFSET);

        master.set_slot(0, NONSEQ, 1'b1, tile_address(0, CAPTURE_BUFFER + 8 * trial), 1'b0, 3'b010, 32'd0);
        master.align;
        fork
          master.run(1, 1'b1);
          begin
            repeat (6) @(posedge clk_ahb);
            #(ahb_period * 0.3);
            rst_ahb_n = 1'b0;
            master.bus_reset;
          end
        join
        if (!master.slot_aborted[0]) begin
          $display("BENCH FAIL: held read %0d: the capture buffer read ended before the AHB reset (cycle %0d)", trial,
                   core_cycle);
          failed;
        end

        // released at the drive point after one edge in reset
        rst_ahb_n = 1'b1;
        master.set_slot(0, NONSEQ, 1'b1, tile_address(0, REPLAY_SCALE + 60), 1'b0, 3'b010, 32'd0);
        master.run(1, 1'b1);
        master.check_response(0, OKAY);
        if (master.slot_rdata[0] != marker) begin
          $display("BENCH FAIL: held read %0d: the read in the first cycle after the AHB reset returned %h, expected %h (cycle %0d)",
                   trial, master.slot_rdata[0], marker, core_cycle);
          failed;
        end
        if (trial < FREE_TRIALS && master.slot_waits[0] > free_most)
          free_most = master.slot_waits[0];
        if (trial >= FREE_TRIALS && master.slot_waits[0] > held_most)
          held_most = master.slot_waits[0];
      end
      $display("timed_access: the read after the AHB reset took up to %0d wait states after a capture, %0d at its writes",
               free_most, held_most);
      if (held_most <= free_most) begin
        $display("BENCH FAIL: timed_access: no stale read was held by capture writes across an AHB reset");
        failed;
      end
    end
  endtask

  // Reads of an entry that no capture of the case updates, aimed at tile 0's table updates, must return the entry as
  // written.
  task update_read_trials;
    integer trial;
    integer index;
    integer candidate;
    integer record;
    reg used;
    reg [63:0] entry;
    reg [31:0] expected;
    begin
      waiting_for = "table reads across table updates";
      index = -1;
      for (candidate = 0; candidate < 256 && index < 0; candidate = candidate + 1) begin
        used = 1'b0;
        for (record = 0; record < capture_records; record = record + 1)
          if (expected_word(record, 0)[7:0] == candidate[7:0])
            used = 1'b1;
        if (!used)
          index = candidate;
      end
      if (index < 0) begin
        $display("BENCH FAIL: timed_access: every table index is reached by a capture of the case");
        failed;
        index = 0;
      end
      entry = {1'b1, 24'h5A5A5A, 23'd7, 16'h0C3A};
      write_tile(0, TABLE + 8 * index, entry[31:0]);
      write_tile(0, TABLE + 8 * index + 4, entry[63:32]);
      table_model[index] = entry;

      for (trial = 0; trial < UPDATE_TRIALS; trial = trial + 1) begin
        wait_capture_point(UPDATE_OFFSET);
        master.read(tile_address(0, TABLE + 8 * index + 4 * (trial % 2)), read_data);
        expected = (trial % 2) ? entry[63:32] : entry[31:0];
        if (read_data != expected) begin
          $display("BENCH FAIL: table read %0d of tile 0 entry %0d at a table update: expected %h, seen %h (cycle %0d)", trial,
                   index, expected, read_data, core_cycle);
          failed;
        end
      end
    end
  endtask

  task timed_access_trials;
    begin
      timed_seen = arrival_count[0];
      held_read_trials;
      update_read_trials;
    end
  endtask

  // CORE RESET
  task core_reset_during_traffic;
    integer tile;
    integer index;
    integer tries;
    begin
      load_case("traffic");
      watchdog_ns = $realtime + 400000.0 + 6.0 * core_period * (total_frames / TILES + 2) * limit_frame_cycles;
      wait_tiles_ready;
      program_case;
      frames_target = 0;
      ready_mode = READY_STOP_IN_RECORD;
      start_batch(0);

      // junk in every table, visible before the reset
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        write_tile(tile, TABLE + 8 * (40 + tile), 32'hBAD00000 + tile);
        write_tile(tile, TABLE + 8 * (40 + tile) + 4, 32'h7EAD0000 + tile);
      end
      check_tile(5, TABLE + 8 * 45, 32'hBAD00005, "table junk low word");
      check_tile(5, TABLE + 8 * 45 + 4, 32'h7EAD0005, "table junk high word");

      // registers away from their reset values, where the running batch does not use them
      for (index = 0; index < 16; index = index + 1)
        master.write(BROADCAST + REPLAY_SCALE + 4 * index, 32'h0100 + index);
      master.write(BROADCAST + REPLAY_LEN, 32'd9);
      master.write(REPLAY_SEED_LO, 32'h11111111);
      master.write(REPLAY_SEED_HI, 32'h22222222);
      master.write(REPLAY_SIGNATURE, 32'h33333333);
      write_tile(2, TABLE + 8 * 3, 32'h44444444);

      // a record held half sent
      waiting_for = "a record half sent on the log port";
      tries = 0;
      while (!(mon_in_record && mon_data_beats_taken >= 3)) begin
        master.read(tile_address(tries % TILES, FRAMES_DONE), read_data);
        tries = tries + 1;
      end
      wait_core_cycles(20);
      if (!log_valid) begin
        $display("BENCH FAIL: core reset: log_valid low while a record is half sent (cycle %0d)", core_cycle);
        failed;
      end

      // reset during a pending access, then accesses during the reset
      waiting_for = "core reset during AHB traffic";
      master.set_slot(0, NONSEQ, 1'b1, tile_address(3, FRAMES_DONE), 1'b0, 3'b010, 32'd0);
      master.align;
      fork
        master.run(1, 1'b1);
        begin
          @(posedge clk_ahb);
          #(0.6) rst_core_n = 1'b0;

          // a beat offered during the reset would now be taken
          ready_mode = READY_HIGH;
        end
      join
      master.check_response(0, ERROR);
      master.read_sized(SEED_BASE_LO, 3'b010, ERROR, read_data);
      master.write_sized(SEED_BASE_LO, 3'b010, 32'h1234, ERROR);
      master.read_sized(tile_address(6, ITER_LIMIT), 3'b010, ERROR, read_data);
      master.write_sized(tile_address(1, TABLE + 4), 3'b010, 32'h1, ERROR);
      master.sequence_start;
      for (index = 0; index < 6; index = index + 1)
        master.sequence_add(NONSEQ, 1'b1, tile_address(index, OFFSET), index[0], 32'h3, ERROR, 32'd0, 32'd0);
      master.sequence_run;

      // release, with an access in the first clk_ahb cycle after it
      @(posedge clk_ahb);
      #(0.9) rst_core_n = 1'b1;
      master.align;
      master.set_slot(0, NONSEQ, 1'b1, SEED_BASE_LO, 1'b1, 3'b010, 32'h5EED0001);
      master.run(1, 1'b1);
      master.check_response(0, EITHER);
      repeat (4) @(posedge clk_ahb);
      if (!master.slot_resp[0])
        master.read_check(SEED_BASE_LO, 32'h5EED0001, 32'hFFFFFFFF, "SEED_BASE_LO written after a core reset");
      else
        master.read_check(SEED_BASE_LO, 32'd0, 32'hFFFFFFFF, "SEED_BASE_LO after a refused write");
      scoreboard_reset;
      $display("core_reset: first write after release %0s, %0d records whole before the reset, %0d cut",
               master.slot_resp[0] ? "ERROR" : "OKAY", mon_records_seen, mon_records_dropped);
      if (mon_records_dropped == 0) begin
        $display("BENCH FAIL: core reset: the reset cut no record on the log port (cycle %0d)", core_cycle);
        failed;
      end

      // every register at its reset value, the junk gone
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        master.read_check(tile_address(tile, TABLE + 8 * (40 + tile)), 32'd0, 32'hFFFFFFFF, "table junk low word");
        master.read_check(tile_address(tile, TABLE + 8 * (40 + tile) + 4), 32'd0, 32'hFFFFFFFF, "table junk high word");
      end
      write_tile(2, TABLE + 8 * 9 + 4, 32'd0);
      check_tile(2, TABLE + 8 * 9, 32'd0, "held table low word after a core reset");
      check_tile_reset(2, 1'b0);
      check_spine_reset(1'b0);
      master.write(SEED_BASE_LO, 32'd0);
    end
  endtask

  // A pending write, and back-to-back traffic, cut by a core reset with no decoding going on.
  task core_reset_in_write;
    integer index;
    begin
      master.write(REPLAY_SIGNATURE, 32'h600DF00D);
      master.set_slot(0, NONSEQ, 1'b1, REPLAY_SIGNATURE, 1'b1, 3'b010, 32'hDEADBEEF);
      master.align;
      fork
        master.run(1, 1'b1);
        begin
          #(0.3) rst_core_n = 1'b0;
        end
      join
      master.check_response(0, ERROR);
      repeat (12) @(posedge clk_ahb);
      #(0.2) rst_core_n = 1'b1;
      repeat (8) @(posedge clk_ahb);
      master.read_check(REPLAY_SIGNATURE, 32'd0, 32'hFFFFFFFF, "REPLAY_SIGNATURE after a core reset");

      // back to back, the reset landing partway
      master.sequence_start;
      for (index = 0; index < 12; index = index + 1)
        master.sequence_add(NONSEQ, 1'b1, REPLAY_SEED_LO, index[0], index, EITHER, 32'd0, 32'd0);
      fork
        master.sequence_run;
        begin
          repeat (9) @(posedge clk_ahb);
          #(1.1) rst_core_n = 1'b0;
        end
      join
      repeat (5) @(posedge clk_ahb);
      #(0.6) rst_core_n = 1'b1;
      repeat (8) @(posedge clk_ahb);
      for (index = 0; index < 12; index = index + 1)
        if (index > 0 && master.slot_resp[index - 1] && !master.slot_resp[index]) begin
          $display("BENCH FAIL: core reset: transfer %0d of a sequence got OKAY after transfer %0d got ERROR, inside the reset (cycle %0d)",
                   index, index - 1, core_cycle);
          failed;
        end
      if (!master.slot_resp[11]) begin
        $display("BENCH FAIL: core reset: the last transfer of a sequence cut by a core reset got OKAY (cycle %0d)", core_cycle);
        failed;
      end
      scoreboard_reset;
      wait_tiles_ready;
    end
  endtask

  // CORE RESET AT A CLK_AHB EDGE
  // Every trial runs its access once undisturbed, to find the clk_ahb cycle of the response, and then again at the
  // same clk_core phase with rst_core_n falling a few picoseconds before or after a chosen clk_ahb edge. In simulation
  // a flop takes a level that changed a few picoseconds before its edge at that edge, so the clk_ahb side sees each
  // edge of rst_core_n exactly two clk_ahb edges later. A fall just after the chosen edge then arrives one cycle after
  // a fall just before it.
  localparam EDGE_TRIALS = 12;               // of each case
  localparam EDGE_SKEW = 0.003;              // ns between rst_core_n and the clk_ahb edge

  integer ahb_edges;
  real    ahb_rise;
  integer fall_edges;                        // clk_ahb edges before the last fall of rst_core_n
  integer rise_edges;
  integer edge_okays [0:2];
  integer edge_errors [0:2];
  integer next_okays;
  integer next_errors;
  integer accesses_since_reset;              // master.accesses when the crossing's toggles were last cleared

  initial begin
    ahb_edges = 0;
    ahb_rise = 0.0;
  end

  always @(posedge clk_ahb) begin
    ahb_edges = ahb_edges + 1;
    ahb_rise = $realtime;
  end

  // Stretches one low phase of clk_ahb so that the rising edge edges_ahead after the last one comes phase ns after a
  // rising edge of clk_core. Called at a drive point.
  task set_ahb_phase(input integer edges_ahead, input real phase);
    real offset;
    begin
      offset = ahb_rise + edges_ahead * ahb_period - core_period / 2.0;
      offset = offset - core_period * $floor(offset / core_period);
      ahb_delay = phase - offset;
      if (ahb_delay < 0.0)
        ahb_delay = ahb_delay + core_period;
    end
  endtask

  function [16:0] edge_register(input integer index, input integer variant);
    case (index)
      0: edge_register = ITER_LIMIT;
      1: edge_register = OFFSET;
      2: edge_register = EARLY_STOP;
      3: edge_register = REPLAY_LEN;
      4: edge_register = REPLAY_SCALE + 4 * (variant % 16);
      default: edge_register = BASE + 4 * ((37 * variant) % 128);
    endcase
  endfunction

  function [31:0] edge_reset_value(input integer index);
    edge_reset_value = (index == 0) ? 32'd10 : (index <= 3) ? 32'd1 : 32'd0;
  endfunction

  // a legal value other than the reset value
  function [31:0] edge_value(input integer index, input integer variant);
    case (index)
      0: edge_value = 11 + variant % 50;
      1: edge_value = 2 + variant % 14;
      2: edge_value = 0;
      3: edge_value = 2 + variant % 15;
      4: edge_value = 32'h0100 + variant;
      default: edge_value = 32'h20 + variant % 32;
    endcase
  endfunction

  function [8*24-1:0] edge_case_name(input integer kind);
    edge_case_name = (kind == 0) ? "decoding" : (kind == 1) ? "pending" : "response due";
  endfunction

  // Kind 0 places the reset's arrival in the cycle that decodes the access, kind 1 in a cycle of the wait for the
  // crossing with no response due, and kind 2 in the cycle that brings the response. These hold for a fall just
  // before the chosen edge. The variant gives the direction, the side of the edge, the clk_core phase, the length of
  // the reset and the crossing's toggle phase.
  task core_reset_edge_trial(input integer kind, input integer variant, input full_check);
    integer tile;
    integer index;
    integer next_index;
    integer hold;
    integer waits;
    integer offset;
    integer start_edge;
    integer fall_edge;
    integer okay_edge;
    integer arrival;
    integer release_edge;
    integer next_decode;
    integer next_expected;
    reg        write;
    reg        past_edge;
    reg        acknowledge_high;
    real       phase;
    reg [16:0] address;
    reg [16:0] next_address;
    reg [31:0] value;
    reg [31:0] next_value;
    reg [31:0] next_after_reset;
    begin
      write = variant % 2;
      past_edge = (variant / 2) % 2;
      acknowledge_high = (variant / 2 + variant / 4) % 2;
      phase = core_period * (0.17 + 0.11 * (variant / 4));
      hold = (variant % 3 == 0) ? 2 : 5;
      tile = (EDGE_TRIALS * kind + variant) % TILES;
      index = (EDGE_TRIALS * kind + variant) % 6;
      next_index = (index + 1 + variant % 5) % 6;
      address = tile_address(tile, edge_register(index, variant));
      next_address = tile_address(tile, edge_register(next_index, variant + 1));
      value = edge_value(index, variant + 1);
      next_value = edge_value(next_index, variant + 2);

      // registers away from their reset values
      master.write(address, edge_value(index, variant));
      master.write(next_address, edge_value(next_index, variant));
      master.write(SEED_BASE_LO, 32'h5EED0000 + variant);

      // undisturbed access at the trial's clk_core phase
      master.align;
      set_ahb_phase(2, phase);
      master.align;
      master.set_slot(0, NONSEQ, 1'b1, address, write, 3'b010, edge_value(index, variant));
      master.run(1, 1'b1);
      master.check_response(0, OKAY);
      waits = master.slot_waits[0];
      if (!write && master.slot_rdata[0] != edge_value(index, variant)) begin
        $display("BENCH FAIL: core reset at a clk_ahb edge: undisturbed read at %h returned %h, expected %h (cycle %0d)",
                 address, master.slot_rdata[0], edge_value(index, variant), core_cycle);
        failed;
      end
      if (waits < 4) begin
        $display("BENCH FAIL: core reset at a clk_ahb edge: undisturbed access at %h took %0d wait states, too few for a pending trial (cycle %0d)",
                 address, waits, core_cycle);
        failed;
        waits = 4;
      end

      // chosen edge, counted from the address phase
      case (kind)
        0: offset = 0;
        1: offset = 1 + variant % (waits - 3);
        default: offset = waits - 1;
      endcase

      // An odd number of accesses since the last core reset leaves the acknowledge toggle high. The access then
      // turns the request toggle low, and the reset's own clearing of the acknowledge looks like its acknowledge.
      if ((master.accesses - accesses_since_reset) % 2 != acknowledge_high)
        master.read_check(next_address, edge_value(next_index, variant), 32'hFFFFFFFF, "register before the trial");

      // the access and the one presented after its response, with the reset around them
      master.set_slot(0, NONSEQ, 1'b1, address, write, 3'b010, value);
      master.set_slot(1, NONSEQ, 1'b1, next_address, !write, 3'b010, next_value);
      master.align;
      set_ahb_phase(4, phase);
      start_edge = ahb_edges + 4;
      fall_edge = start_edge - 1 + offset;
      fork
        begin
          repeat (3)
            master.align;
          master.run(2, 1'b1);
        end
        begin
          wait (ahb_edges == fall_edge - (past_edge ? 0 : 1));
          #(past_edge ? EDGE_SKEW : ahb_period - EDGE_SKEW);
          rst_core_n = 1'b0;
          fall_edges = ahb_edges;
          #(hold * ahb_period);
          rst_core_n = 1'b1;
          rise_edges = ahb_edges;
        end
      join

      // the access: ERROR unless the slave drove its OKAY at or before the edge at which the reset arrived
      okay_edge = start_edge + waits;
      arrival = fall_edges + 2;
      master.check_response(0, EITHER);
      if (master.slot_resp[0] != (arrival < okay_edge)) begin
        $display("BENCH FAIL: core reset at a clk_ahb edge: %0s at %h got %0s, expected %0s (reset seen %0d cycles after the address phase, undisturbed OKAY after %0d, cycle %0d)",
                 write ? "write" : "read", address, master.slot_resp[0] ? "ERROR" : "OKAY",
                 (arrival < okay_edge) ? "ERROR" : "OKAY", arrival - start_edge, waits, core_cycle);
        failed;
      end
      if (!master.slot_resp[0] && master.slot_waits[0] != waits) begin
        $display("BENCH FAIL: core reset at a clk_ahb edge: %0s at %h got OKAY after %0d wait states, undisturbed after %0d (cycle %0d)",
                 write ? "write" : "read", address, master.slot_waits[0], waits, core_cycle);
        failed;
      end
      if (!master.slot_resp[0] && !write && master.slot_rdata[0] != edge_value(index, variant)) begin
        $display("BENCH FAIL: core reset at a clk_ahb edge: read at %h completed with %h, expected %h (cycle %0d)", address,
                 master.slot_rdata[0], edge_value(index, variant), core_cycle);
        failed;
      end
      if (master.slot_resp[0])
        edge_errors[kind] = edge_errors[kind] + 1;
      else
        edge_okays[kind] = edge_okays[kind] + 1;

      // the next transfer: ERROR while the clk_ahb side sees the reset, done normally after it
      next_decode = start_edge + master.slot_waits[0] + 1 + master.slot_resp[0];
      release_edge = rise_edges + 2;
      if (arrival <= next_decode && next_decode < release_edge)
        next_expected = ERROR;
      else if (next_decode >= release_edge)
        next_expected = OKAY;
      else
        next_expected = EITHER;
      master.check_response(1, next_expected);
      accesses_since_reset = master.accesses - !master.slot_resp[1];
      next_after_reset = edge_reset_value(next_index);
      if (!master.slot_resp[1]) begin
        next_okays = next_okays + 1;
        if (write && master.slot_rdata[1] != edge_reset_value(next_index)) begin
          $display("BENCH FAIL: core reset at a clk_ahb edge: read at %h after the reset returned %h, expected %h (cycle %0d)",
                   next_address, master.slot_rdata[1], edge_reset_value(next_index), core_cycle);
          failed;
        end
        if (!write)
          next_after_reset = next_value;
      end else
        next_errors = next_errors + 1;

      // reset values, then writes taken again
      repeat (4) @(posedge clk_ahb);
      wait_tiles_ready;
      master.read_check(address, edge_reset_value(index), 32'hFFFFFFFF, "register after a core reset at a clk_ahb edge");
      master.read_check(next_address, next_after_reset, 32'hFFFFFFFF, "register after the transfer that followed");
      master.read_check(SEED_BASE_LO, 32'd0, 32'hFFFFFFFF, "SEED_BASE_LO after a core reset at a clk_ahb edge");
      if (full_check) begin
        if (!write && !master.slot_resp[1])
          master.write(next_address, edge_reset_value(next_index));
        check_tile_reset(tile, 1'b1);
        check_spine_reset(1'b1);
      end
      master.write(address, value);
      master.read_check(address, value, 32'hFFFFFFFF, "register written after a core reset at a clk_ahb edge");
    end
  endtask

  task core_reset_edge_trials;
    integer kind;
    integer variant;
    begin
      waiting_for = "core resets at clk_ahb edges";
      for (kind = 0; kind < 3; kind = kind + 1) begin
        edge_okays[kind] = 0;
        edge_errors[kind] = 0;
      end
      next_okays = 0;
      next_errors = 0;
      for (kind = 0; kind < 3; kind = kind + 1)
        for (variant = 0; variant < EDGE_TRIALS; variant = variant + 1)
          core_reset_edge_trial(kind, variant, kind == 2 && variant == EDGE_TRIALS - 1);
      $display("core_reset_edge: %0s %0d OKAY %0d ERROR, %0s %0d OKAY %0d ERROR, %0s %0d OKAY %0d ERROR, next transfer %0d OKAY %0d ERROR",
               edge_case_name(0), edge_okays[0], edge_errors[0], edge_case_name(1), edge_okays[1], edge_errors[1],
               edge_case_name(2), edge_okays[2], edge_errors[2], next_okays, next_errors);
      if (edge_okays[2] == 0 || edge_errors[2] == 0 || next_okays == 0 || next_errors == 0) begin
        $display("BENCH FAIL: core reset at a clk_ahb edge: the trials did not reach both outcomes at the response and after it");
        failed;
      end
    end
  endtask

  task test_core_reset_edge;
    begin
      watchdog_ns = 200000.0;
      reset_both;
      accesses_since_reset = master.accesses;
      wait_tiles_ready;
      core_reset_edge_trials;
    end
  endtask

  // RESET VALUES
  task check_tile_reset(input integer tile, input table_samples);
    integer index;
    begin
      check_tile(tile, ITER_LIMIT, 32'd10, "ITER_LIMIT reset value");
      check_tile(tile, OFFSET, 32'd1, "OFFSET reset value");
      check_tile(tile, EARLY_STOP, 32'd1, "EARLY_STOP reset value");
      check_tile(tile, REPLAY_LEN, 32'd1, "REPLAY_LEN reset value");
      for (index = 0; index < 10; index = index + 1)
        check_tile(tile, STATUS + 4 * index, 32'd0, "status and counter reset value");
      master.read_block(tile_address(tile, REPLAY_SCALE), 16, 4);
      for (index = 0; index < 16; index = index + 1)
        if (master.slot_rdata[index] != 32'd0) begin
          $display("BENCH FAIL: tile %0d REPLAY_SCALE[%0d] reset value: expected 0, seen %h (cycle %0d)", tile, index,
                   master.slot_rdata[index], core_cycle);
          failed;
        end
      master.read_block(tile_address(tile, BASE), 128, 4);
      for (index = 0; index < 128; index = index + 1)
        if (master.slot_rdata[index] != 32'd0) begin
          $display("BENCH FAIL: tile %0d BASE[%0d][%0d] reset value: expected 0, seen %h (cycle %0d)", tile, index / 32,
                   index % 32, master.slot_rdata[index], core_cycle);
          failed;
        end

      // entries at each end of both banks
      if (table_samples)
        for (index = 0; index < 6; index = index + 1) begin
          check_tile(tile, TABLE + 8 * sample_entry(index), 32'd0, "table low word after reset");
          check_tile(tile, TABLE + 8 * sample_entry(index) + 4, 32'd0, "table high word after reset");
        end
    end
  endtask

  function integer sample_entry(input integer index);
    sample_entry = (index == 0) ? 0 : (index == 1) ? 1 : (index == 2) ? 127 : (index == 3) ? 128 : (index == 4) ? 200 : 255;
  endfunction

  task check_spine_reset(input check_status);
    begin
      master.read_check(CONTROL, 32'd0, 32'hFFFFFFFF, "CONTROL reset value");
      master.read_check(SEED_BASE_HI, 32'd0, 32'hFFFFFFFF, "SEED_BASE_HI reset value");
      master.read_check(FRAMES_LEFT, 32'd0, 32'hFFFFFFFF, "FRAMES_LEFT reset value");
      master.read_check(DECODE_SCALE, 32'd0, 32'hFFFFFFFF, "DECODE_SCALE reset value");
      master.read_check(FRAME_NUMBER, 32'd0, 32'hFFFFFFFF, "FRAME_NUMBER reset value");
      master.read_check(RECORDS_LOGGED, 32'd0, 32'hFFFFFFFF, "RECORDS_LOGGED reset value");
      master.read_check(REPLAY_SEED_LO, 32'd0, 32'hFFFFFFFF, "REPLAY_SEED_LO reset value");
      master.read_check(REPLAY_SEED_HI, 32'd0, 32'hFFFFFFFF, "REPLAY_SEED_HI reset value");
      master.read_check(REPLAY_SIGNATURE, 32'd0, 32'hFFFFFFFF, "REPLAY_SIGNATURE reset value");
      if (check_status) begin
        wait_tiles_ready;

        // The register table gives 0 for STATUS, but its dispatch-idle field is set whenever nothing is queued.
        master.read_check(SPINE_STATUS, 32'h0001FF00, 32'hFFFFFFFF, "spine STATUS after reset");
      end
    end
  endtask

  // AHB RUN
  task replay_queue_full;
    integer job;
    integer tile;
    integer cycles;
    begin
      waiting_for = "replay queue test";
      for (job = 0; job < CASE_WORDS; job = job + 1)
        case_word[job] = 64'd0;
      replay_count = 24;
      expected_records = 24;
      capture_records = 0;
      total_frames = 0;
      ignore_replay_cycles = 1'b1;
      for (job = 0; job < 24; job = job + 1) begin
        case_word[640 + 20 * job] = {5'd0, 3'd0, 2'd1, 6'd10, 16'd0, 32'h0BADCAFE};
        case_word[641 + 20 * job] = 64'h00000003_5EED0000 + job;
        case_word[642 + 20 * job] = {43'd0, 5'd16, 16'd0};
        expected_job[job] = job;

        // pushes are far enough apart that a single tile can take each job
        expected_tile[job] = job % TILES;
      end

      // Sixteen scales of a null base matrix: every frame stops after one iteration and none matches.
      master.write(BROADCAST + REPLAY_LEN, 32'd16);
      master.write(REPLAY_SEED_HI, 32'h00000003);
      master.write(REPLAY_SIGNATURE, 32'h0BADCAFE);
      for (job = 0; job < 24; job = job + 1) begin
        master.write(REPLAY_SEED_LO, 32'h5EED0000 + job);
        master.write(REPLAY_PUSH, job);
      end
      master.read(SPINE_STATUS, read_data);
      if (read_data[3:0] != 4'd8 || read_data[15:8] != 8'h00) begin
        $display("BENCH FAIL: replay queue: after 24 pushes with every tile busy, spine STATUS %h, expected 8 queued and no tile able (cycle %0d)",
                 read_data, core_cycle);
        failed;
      end
      master.write_error(REPLAY_PUSH, 32'd99);
      master.read_check(SPINE_STATUS, 32'h00000008, 32'h0001000F, "replay queue after a refused push");
      poll_cycles = 1000;
      wait_replays(24);
      wait_records(24);
      check_records;

      // 16 frames of T_load + 168 cycles, plus the replay header cycles
      read_tiles(REPLAY_CYCLES);
      cycles = tile_values[0];
      if (!((cycles - REPLAY_HEADER_CYCLES) % 16 == 0 && ((cycles - REPLAY_HEADER_CYCLES) / 16 - 168 == 256 || (cycles - REPLAY_HEADER_CYCLES) / 16 - 168 == 205
                                          || (cycles - REPLAY_HEADER_CYCLES) / 16 - 168 == 171))) begin
        $display("BENCH FAIL: replay of 16 one-iteration frames: REPLAY_CYCLES %0d is not 16 x (T_load + 168) + %0d (cycle %0d)",
                 cycles, REPLAY_HEADER_CYCLES, core_cycle);
        failed;
      end
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != cycles || last_replay_cycles[tile] != cycles) begin
          $display("BENCH FAIL: tile %0d REPLAY_CYCLES %0d, last result record %0d, tile 0 %0d (cycle %0d)", tile,
                   tile_values[tile], last_replay_cycles[tile], cycles, core_cycle);
          failed;
        end
      read_tiles(REPLAYS_DONE);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != 3) begin
          $display("BENCH FAIL: tile %0d REPLAYS_DONE: expected 3, seen %0d (cycle %0d)", tile, tile_values[tile], core_cycle);
          failed;
        end
      read_tiles(FRAME_CYCLES);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] * 16 + REPLAY_HEADER_CYCLES != cycles) begin
          $display("BENCH FAIL: tile %0d FRAME_CYCLES after a replay frame: %0d (cycle %0d)", tile, tile_values[tile],
                   core_cycle);
          failed;
        end
      read_tiles(FRAMES_DONE);
      if (tile_sum(0) != 0) begin
        $display("BENCH FAIL: FRAMES_DONE counts replay frames: %0d (cycle %0d)", tile_sum(0), core_cycle);
        failed;
      end
      expected_records = 0;
      replay_count = 0;
      master.write(BROADCAST + REPLAY_LEN, 32'd1);
    end
  endtask

  task register_read_write;
    integer tile;
    integer index;
    reg [31:0] expected;
    begin
      waiting_for = "register read and write";

      // tile registers, a different value in each tile
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        write_tile(tile, ITER_LIMIT, 1 + 7 * tile);
        write_tile(tile, OFFSET, 32'hFFFFFFF0 | (tile + 3));
        write_tile(tile, EARLY_STOP, (tile % 2) ? 32'hFFFFFFFE : 32'h00000003);
        write_tile(tile, REPLAY_LEN, 16 - tile);
        write_tile(tile, REPLAY_SCALE + 4 * (tile * 2), 32'hA5A50000 | (tile * 32'h1111));
        write_tile(tile, BASE + 4 * (tile * 16 + 5), 32'hFFFFFFC0 | (tile + 33));
      end
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        check_tile(tile, ITER_LIMIT, 1 + 7 * tile, "ITER_LIMIT");
        check_tile(tile, OFFSET, (tile + 3) & 15, "OFFSET");
        check_tile(tile, EARLY_STOP, (tile % 2) ? 0 : 1, "EARLY_STOP");
        check_tile(tile, REPLAY_LEN, 16 - tile, "REPLAY_LEN");
        check_tile(tile, REPLAY_SCALE + 4 * (tile * 2), tile * 32'h1111, "REPLAY_SCALE");
        check_tile(tile, BASE + 4 * (tile * 16 + 5), tile + 33, "BASE");
        check_tile(tile, BASE + 4 * (((tile + 1) % TILES) * 16 + 5), 0, "BASE of another tile's write");
      end
      write_tile(4, ITER_LIMIT, 63);
      check_tile(4, ITER_LIMIT, 63, "ITER_LIMIT");

      // broadcast: every BASE entry and every replay scale, read in every tile
      for (index = 0; index < 128; index = index + 1)
        master.write(BROADCAST + BASE + 4 * index, (index * 37 + 11) | 32'hFFFF0000);
      for (index = 0; index < 16; index = index + 1)
        master.write(BROADCAST + REPLAY_SCALE + 4 * index, 32'h5A5A0000 ^ (index * 32'h0F0F + 1));
      master.write(BROADCAST + ITER_LIMIT, 32'd21);
      master.write(BROADCAST + OFFSET, 32'd9);
      master.write(BROADCAST + EARLY_STOP, 32'd0);
      master.write(BROADCAST + REPLAY_LEN, 32'd7);

      // then each BASE entry in one tile, and each replay scale in two
      for (index = 0; index < 128; index = index + 1)
        write_tile(index / 16, BASE + 4 * index, 32'hFFFFFFC0 | (63 - ((index * 37 + 11) & 63)));
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        write_tile(tile, REPLAY_SCALE + 4 * (2 * tile), 32'hFFFF0000 | (tile * 32'h1001 + 2 * tile));
        write_tile(tile, REPLAY_SCALE + 4 * (2 * tile + 1), 32'h0000FFFF ^ (tile * 32'h0110));
      end
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        master.read_block(tile_address(tile, BASE), 128, 4);
        for (index = 0; index < 128; index = index + 1) begin
          expected = (index / 16 == tile) ? 63 - ((index * 37 + 11) & 63) : (index * 37 + 11) & 63;
          if (master.slot_rdata[index] != expected) begin
            $display("BENCH FAIL: tile %0d BASE[%0d][%0d]: expected %h, seen %h (cycle %0d)", tile, index / 32, index % 32,
                     expected, master.slot_rdata[index], core_cycle);
            failed;
          end
        end
        master.read_block(tile_address(tile, REPLAY_SCALE), 16, 4);
        for (index = 0; index < 16; index = index + 1) begin
          expected = (index == 2 * tile) ? (tile * 32'h1001 + 2 * tile) & 32'hFFFF
                   : (index == 2 * tile + 1) ? 32'h0000FFFF ^ (tile * 32'h0110)
                   : (32'h5A5A0000 ^ (index * 32'h0F0F + 1)) & 32'hFFFF;
          if (master.slot_rdata[index] != expected) begin
            $display("BENCH FAIL: tile %0d REPLAY_SCALE[%0d]: expected %h, seen %h (cycle %0d)", tile, index, expected,
                     master.slot_rdata[index], core_cycle);
            failed;
          end
        end
      end
      read_tiles(ITER_LIMIT);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != 21) begin
          $display("BENCH FAIL: tile %0d ITER_LIMIT after a broadcast write of 21: %0d (cycle %0d)", tile, tile_values[tile],
                   core_cycle);
          failed;
        end
      for (tile = 0; tile < TILES; tile = tile + 1) begin
        check_tile(tile, OFFSET, 9, "OFFSET after a broadcast write");
        check_tile(tile, EARLY_STOP, 0, "EARLY_STOP after a broadcast write");
        check_tile(tile, REPLAY_LEN, 7, "REPLAY_LEN after a broadcast write");
      end

      // spine registers
      master.write(CONTROL, 32'hFFFFFFFE);
      master.read_check(CONTROL, 32'd0, 32'hFFFFFFFF, "CONTROL");
      master.write(CONTROL, 32'd1);
      master.read_check(CONTROL, 32'd1, 32'hFFFFFFFF, "CONTROL");
      master.write(CONTROL, 32'd0);
      master.write(SEED_BASE_LO, 32'hA5A55A5A);
      master.write(SEED_BASE_HI, 32'h01234567);
      master.write(DECODE_SCALE, 32'hFFFFABCD);
      master.write(REPLAY_SEED_LO, 32'h89ABCDEF);
      master.write(REPLAY_SEED_HI, 32'hFEDCBA98);
      master.write(REPLAY_SIGNATURE, 32'h13579BDF);
      master.write(FRAMES_LEFT, 32'h00012345);
      master.read_check(SEED_BASE_LO, 32'hA5A55A5A, 32'hFFFFFFFF, "SEED_BASE_LO");
      master.read_check(SEED_BASE_HI, 32'h01234567, 32'hFFFFFFFF, "SEED_BASE_HI");
      master.read_check(DECODE_SCALE, 32'h0000ABCD, 32'hFFFFFFFF, "DECODE_SCALE");
      master.read_check(REPLAY_SEED_LO, 32'h89ABCDEF, 32'hFFFFFFFF, "REPLAY_SEED_LO");
      master.read_check(REPLAY_SEED_HI, 32'hFEDCBA98, 32'hFFFFFFFF, "REPLAY_SEED_HI");
      master.read_check(REPLAY_SIGNATURE, 32'h13579BDF, 32'hFFFFFFFF, "REPLAY_SIGNATURE");
      master.read_check(FRAMES_LEFT, 32'h00012345, 32'hFFFFFFFF, "FRAMES_LEFT with run clear");
      master.read_check(FRAME_NUMBER, 32'd0, 32'hFFFFFFFF, "FRAME_NUMBER after a FRAMES_LEFT write");
      master.read_check(SPINE_STATUS, 32'h00010000, 32'h0001000F, "spine STATUS with run clear");
      master.write(FRAMES_LEFT, 32'd0);
      master.read_check(FRAMES_LEFT, 32'd0, 32'hFFFFFFFF, "FRAMES_LEFT");
    end
  endtask

  task table_words;
    begin
      waiting_for = "table word writes";

      // a high word alone takes the held low word, zero after reset
      write_tile(2, TABLE + 8 * 5 + 4, 32'h80000105);
      check_tile(2, TABLE + 8 * 5, 32'd0, "table low word, no low write since reset");
      check_tile(2, TABLE + 8 * 5 + 4, 32'h80000105, "table high word");

      // a low word waits for the next high word, of any entry
      write_tile(2, TABLE + 8 * 6, 32'h11112222);
      check_tile(2, TABLE + 8 * 6, 32'd0, "table low word before its high word");
      write_tile(2, TABLE + 8 * 7 + 4, 32'h33334444);
      check_tile(2, TABLE + 8 * 7, 32'h11112222, "table low word taken by the next high write");
      check_tile(2, TABLE + 8 * 7 + 4, 32'h33334444, "table high word");
      write_tile(2, TABLE + 8 * 6 + 4, 32'h55556666);
      check_tile(2, TABLE + 8 * 6, 32'h11112222, "table low word held after use");
      check_tile(2, TABLE + 8 * 6 + 4, 32'h55556666, "table high word");

      // second bank, and a tile whose held word is still zero
      write_tile(6, TABLE + 8 * 130, 32'hCAFEF00D);
      write_tile(2, TABLE + 8 * 200 + 4, 32'h77778888);
      check_tile(2, TABLE + 8 * 200, 32'h11112222, "table low word of another tile's write");
      write_tile(6, TABLE + 8 * 130 + 4, 32'h9ABCDEF0);
      check_tile(6, TABLE + 8 * 130, 32'hCAFEF00D, "table low word, second bank");
      check_tile(6, TABLE + 8 * 130 + 4, 32'h9ABCDEF0, "table high word, second bank");
      check_tile(6, TABLE + 8 * 2, 32'd0, "table entry 2 untouched, low");
      check_tile(6, TABLE + 8 * 2 + 4, 32'd0, "table entry 2 untouched, high");

      // the same row of the other bank
      check_tile(2, TABLE + 8 * 133 + 4, 32'd0, "table entry 133, other bank of entry 5");
      check_tile(2, TABLE + 8 * 135, 32'd0, "table entry 135, other bank of entry 7");
      check_tile(2, TABLE + 8 * 72 + 4, 32'd0, "table entry 72, other bank of entry 200");

      // capture buffer reads complete
      master.read(tile_address(3, CAPTURE_BUFFER), read_data);
      master.read(tile_address(3, CAPTURE_BUFFER + 17'h0FFC), read_data);
    end
  endtask

  task error_cases;
    integer tile;
    integer index;
    begin
      waiting_for = "error responses";
      write_tile(1, ITER_LIMIT, 12);
      master.write(SEED_BASE_LO, 32'h0000BEEF);

      // sizes and alignment
      for (index = 0; index < 8; index = index + 1)
        if (index != 2) begin
          master.write_sized(tile_address(1, ITER_LIMIT), index, 32'd5, ERROR);
          master.write_sized(SEED_BASE_LO, index, 32'h5, ERROR);
          master.read_sized(tile_address(1, ITER_LIMIT), index, ERROR, read_data);
          master.read_sized(SEED_BASE_LO, index, ERROR, read_data);
        end
      for (index = 1; index < 4; index = index + 1) begin
        master.write_sized(tile_address(1, ITER_LIMIT) + index, 3'b010, 32'd6, ERROR);
        master.write_sized(SEED_BASE_LO + index, 3'b010, 32'h6, ERROR);
        master.read_sized(tile_address(1, ITER_LIMIT) + index, 3'b010, ERROR, read_data);
        master.read_sized(SEED_BASE_LO + index, 3'b010, ERROR, read_data);
        master.read_sized(tile_address(1, TABLE) + index, 3'b010, ERROR, read_data);
      end
      check_tile(1, ITER_LIMIT, 12, "ITER_LIMIT after refused writes");
      master.read_check(SEED_BASE_LO, 32'h0000BEEF, 32'hFFFFFFFF, "SEED_BASE_LO after refused writes");

      // unmapped
      for (index = 0; index < 14; index = index + 1) begin
        master.read_error(unmapped_address(index));
        master.write_error(unmapped_address(index), 32'h1);
      end

      // read-only written
      for (tile = 0; tile < TILES; tile = tile + 3)
        for (index = 0; index < 10; index = index + 1)
          master.write_error(tile_address(tile, STATUS + 4 * index), 32'h55);
      read_tiles(REPLAYS_DONE);
      if (tile_values[0] != 3 || tile_values[6] != 3) begin
        $display("BENCH FAIL: REPLAYS_DONE changed by a refused write: %0d (cycle %0d)", tile_values[0], core_cycle);
        failed;
      end
      master.write_error(tile_address(2, CAPTURE_BUFFER), 32'h1);
      master.write_error(tile_address(5, CAPTURE_BUFFER + 17'h0FFC), 32'h1);
      master.write_error(tile_address(7, CAPTURE_BUFFER + 17'h0800), 32'h1);
      master.write_error(SPINE_STATUS, 32'h1);
      master.write_error(FRAME_NUMBER, 32'h1);
      master.write_error(RECORDS_LOGGED, 32'h1);
      master.write_error(BROADCAST + STATUS, 32'h1);
      master.write_error(BROADCAST + FRAME_CYCLES, 32'h1);
      master.read_check(RECORDS_LOGGED, 32'd24, 32'hFFFFFFFF, "RECORDS_LOGGED after a refused write");

      // write-only read
      master.read_error(REPLAY_PUSH);
      for (index = 0; index < 4; index = index + 1)
        master.read_error(BROADCAST + ITER_LIMIT + 4 * index);
      master.read_error(BROADCAST + BASE + 4 * 77);
      master.read_error(BROADCAST + REPLAY_SCALE);

      // refused values
      write_tile(3, REPLAY_LEN, 5);
      master.write_error(tile_address(3, ITER_LIMIT), 32'd0);
      master.write_error(tile_address(3, REPLAY_LEN), 32'd0);
      master.write_error(tile_address(3, REPLAY_LEN), 32'd17);
      master.write_error(tile_address(3, REPLAY_LEN), 32'd31);
      check_tile(3, ITER_LIMIT, 21, "ITER_LIMIT after a write of 0");
      check_tile(3, REPLAY_LEN, 5, "REPLAY_LEN after refused writes");
      master.write_error(BROADCAST + ITER_LIMIT, 32'd0);
      master.write_error(BROADCAST + REPLAY_LEN, 32'd0);
      master.write_error(BROADCAST + REPLAY_LEN, 32'd17);
      read_tiles(ITER_LIMIT);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != ((tile == 1) ? 12 : 21)) begin
          $display("BENCH FAIL: tile %0d ITER_LIMIT after a refused broadcast write of 0: %0d (cycle %0d)", tile,
                   tile_values[tile], core_cycle);
          failed;
        end
      read_tiles(REPLAY_LEN);
      for (tile = 0; tile < TILES; tile = tile + 1)
        if (tile_values[tile] != ((tile == 3) ? 5 : 7)) begin
          $display("BENCH FAIL: tile %0d REPLAY_LEN after refused broadcast writes: %0d (cycle %0d)", tile, tile_values[tile],
                   core_cycle);
          failed;
        end
      write_tile(3, REPLAY_LEN, 16);
      check_tile(3, REPLAY_LEN, 16, "REPLAY_LEN of 16");
    end
  endtask

  function [16:0] unmapped_address(input integer index);
    case (index)
      0: unmapped_address = 17'h10030;
      1: unmapped_address = 17'h1003C;
      2: unmapped_address = 17'h10040;
      3: unmapped_address = 17'h10400;
      4: unmapped_address = 17'h11000;
      5: unmapped_address = 17'h117FC;
      6: unmapped_address = 17'h12000;
      7: unmapped_address = 17'h1FFFC;
      8: unmapped_address = tile_address(0, 17'h1838);
      9: unmapped_address = tile_address(3, 17'h183C);
      10: unmapped_address = tile_address(5, 17'h1880);
      11: unmapped_address = tile_address(7, 17'h19FC);
      12: unmapped_address = tile_address(2, 17'h1C00);
      default: unmapped_address = tile_address(6, 17'h1FFC);
    endcase
  endfunction

  task bus_sequences;
    begin
      waiting_for = "IDLE, BUSY and back-to-back transfers";
      master.write(SEED_BASE_LO, 32'h00C0FFEE);
      write_tile(0, REPLAY_SCALE, 32'h1000);
      write_tile(0, REPLAY_SCALE + 4, 32'h2000);
      write_tile(0, REPLAY_SCALE + 8, 32'h3000);

      // an IDLE write selected, then a read
      master.sequence_start;
      master.sequence_add(IDLE, 1'b1, SEED_BASE_LO, 1'b1, 32'hBAD, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_LO, 1'b0, 32'd0, OKAY, 32'h00C0FFEE, 32'hFFFFFFFF);
      master.sequence_add(IDLE, 1'b1, SEED_BASE_LO, 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.sequence_add(IDLE, 1'b0, SEED_BASE_LO, 1'b1, 32'd0, OKAY, 32'd0, 32'd0);
      master.sequence_run;

      // a burst with BUSY cycles
      master.sequence_start;
      master.sequence_add(NONSEQ, 1'b1, tile_address(0, REPLAY_SCALE), 1'b0, 32'd0, OKAY, 32'h1000, 32'hFFFFFFFF);
      master.sequence_add(BUSY, 1'b1, tile_address(0, REPLAY_SCALE + 4), 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.sequence_add(SEQ, 1'b1, tile_address(0, REPLAY_SCALE + 4), 1'b0, 32'd0, OKAY, 32'h2000, 32'hFFFFFFFF);
      master.sequence_add(BUSY, 1'b1, tile_address(0, REPLAY_SCALE + 8), 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.sequence_add(BUSY, 1'b1, tile_address(0, REPLAY_SCALE + 8), 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.sequence_add(SEQ, 1'b1, tile_address(0, REPLAY_SCALE + 8), 1'b0, 32'd0, OKAY, 32'h3000, 32'hFFFFFFFF);
      master.sequence_run;

      // a write burst ended by BUSY: the BUSY writes nothing
      master.sequence_start;
      master.sequence_add(NONSEQ, 1'b1, tile_address(0, REPLAY_SCALE), 1'b1, 32'h1111, OKAY, 32'd0, 32'd0);
      master.sequence_add(BUSY, 1'b1, tile_address(0, REPLAY_SCALE + 4), 1'b1, 32'h7777, OKAY, 32'd0, 32'd0);
      master.sequence_add(IDLE, 1'b0, 17'd0, 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, tile_address(0, REPLAY_SCALE + 4), 1'b0, 32'd0, OKAY, 32'h2000, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, tile_address(0, REPLAY_SCALE), 1'b0, 32'd0, OKAY, 32'h1111, 32'hFFFFFFFF);
      master.sequence_run;

      // back to back, writes read straight after, across tiles and the spine
      master.sequence_start;
      master.sequence_add(NONSEQ, 1'b1, tile_address(0, OFFSET), 1'b1, 32'd5, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, tile_address(0, OFFSET), 1'b0, 32'd0, OKAY, 32'd5, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, tile_address(7, OFFSET), 1'b1, 32'd14, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_HI, 1'b1, 32'h0BB0, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, tile_address(7, OFFSET), 1'b0, 32'd0, OKAY, 32'd14, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_HI, 1'b0, 32'd0, OKAY, 32'h0BB0, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, tile_address(4, TABLE + 8 * 9), 1'b1, 32'h0000AAAA, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, tile_address(4, TABLE + 8 * 9 + 4), 1'b1, 32'h8000BBBB, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, tile_address(4, TABLE + 8 * 9), 1'b0, 32'd0, OKAY, 32'h0000AAAA, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, tile_address(4, TABLE + 8 * 9 + 4), 1'b0, 32'd0, OKAY, 32'h8000BBBB, 32'hFFFFFFFF);
      master.sequence_add(SEQ, 1'b1, tile_address(4, TABLE + 8 * 9 + 8), 1'b0, 32'd0, OKAY, 32'd0, 32'hFFFFFFFF);
      master.sequence_run;

      // ERROR inside a sequence: the next transfer goes on, or is cancelled
      master.sequence_start;
      master.sequence_add(NONSEQ, 1'b1, tile_address(2, ITER_LIMIT), 1'b1, 32'd0, ERROR, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, tile_address(2, ITER_LIMIT), 1'b0, 32'd0, OKAY, 32'd21, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, 17'h10034, 1'b0, 32'd0, ERROR, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_HI, 1'b1, 32'hDEAD, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_HI, 1'b0, 32'd0, OKAY, 32'h0BB0, 32'hFFFFFFFF);
      master.slot_cancel[3] = 1'b1;
      master.sequence_add(NONSEQ, 1'b1, REPLAY_PUSH, 1'b0, 32'd0, ERROR, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_LO, 1'b0, 32'd0, OKAY, 32'h00C0FFEE, 32'hFFFFFFFF);
      master.sequence_run;

      // another slave's wait states hold a selected transfer in its address phase
      master.sequence_start;
      master.sequence_add(NONSEQ, 1'b0, 17'h00000, 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.slot_foreign_waits[0] = 8'd3;
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_LO, 1'b1, 32'h00FACADE, OKAY, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b0, 17'h00004, 1'b1, 32'd0, OKAY, 32'd0, 32'd0);
      master.slot_foreign_waits[2] = 8'd2;
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_LO, 1'b0, 32'd0, OKAY, 32'h00FACADE, 32'hFFFFFFFF);
      master.sequence_add(NONSEQ, 1'b1, tile_address(5, FRAMES_DONE), 1'b1, 32'd0, ERROR, 32'd0, 32'd0);
      master.sequence_add(NONSEQ, 1'b0, 17'h00008, 1'b0, 32'd0, OKAY, 32'd0, 32'd0);
      master.slot_foreign_waits[5] = 8'd1;
      master.sequence_add(NONSEQ, 1'b1, SEED_BASE_LO, 1'b0, 32'd0, OKAY, 32'h00FACADE, 32'hFFFFFFFF);
      master.sequence_run;
    end
  endtask

  task test_ahb;
    begin
      watchdog_ns = 250000.0;
      reset_both;
      waiting_for = "reset values";
      check_spine_reset(1'b1);
      for (round = 0; round < TILES; round = round + 1)
        check_tile_reset(round, 1'b1);
      replay_queue_full;
      register_read_write;
      table_words;
      error_cases;
      bus_sequences;
    end
  endtask

  // RUNS
  reg [8*32-1:0] test_name;
  reg [8*32-1:0] case_name;
  integer        round;
  integer        rounds;
  integer        hook;
  reg            full_tables;

  initial begin
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    ready_mode = READY_HIGH;
    monitor_enable = 1'b0;
    poll_cycles = 300;
    busy_reads = 1'b0;
    busy_entry = 0;
    settings_in_job = 1'b0;
    case_dir = "tests/cases";
    if ($value$plusargs("case_dir=%s", case_dir))
      $display("case files from %0s", case_dir);
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      $display("no +test given, running workload");
    $display("test %0s", test_name);

    if (test_name == "ahb")
      test_ahb;
    else if (test_name == "core_reset_edge")
      test_core_reset_edge;
    else if (test_name == "ahb_reset_cut")
      test_ahb_reset_cut;
    else begin
      reset_both;
      rounds = (test_name == "short") ? 3 : (test_name == "noise") ? 6 : 1;
      for (round = 0; round < rounds; round = round + 1) begin
        case_name = test_name;
        hook = 0;
        full_tables = 1'b0;
        ready_mode = READY_RANDOM;
        if (test_name == "workload") begin
          ready_mode = READY_HIGH;
          poll_cycles = 1000;
        end else if (test_name == "early")
          poll_cycles = 100;
        else if (test_name == "short") begin
          case_name = (round == 0) ? "short1" : (round == 1) ? "short2" : "short3";
          ready_mode = (round == 1) ? READY_BURSTS : READY_HIGH;
          if (round > 0)
            core_reset(20);
        end else if (test_name == "noise") begin
          case_name = (round == 0) ? "noise1" : (round == 1) ? "noise2" : (round == 2) ? "noise3"
                      : (round == 3) ? "noise4" : (round == 4) ? "noise5" : "noise6";
          ready_mode = (round == 2) ? READY_RANDOM : READY_HIGH;
          poll_cycles = 100;
          if (round > 0)
            core_reset(20);
        end else if (test_name == "capture") begin
          full_tables = 1'b1;
          hook = 3;
        end else if (test_name == "backpressure") begin
          ready_mode = READY_LOW;
          busy_reads = 1'b1;
          hook = 1;
        end else if (test_name == "ahb_reset") begin
          case_name = "traffic";
          hook = 2;
        end else if (test_name == "timed_access") begin
          case_name = "backpressure";
          ready_mode = READY_HIGH;
          hook = 4;
        end else if (test_name == "core_reset") begin
          case_name = "traffic";
          core_reset_in_write;
          core_reset_during_traffic;
          ready_mode = READY_BURSTS;
        end else if (test_name == "replay")
          settings_in_job = 1'b1;
        else begin
          $display("BENCH FAIL: unknown test %0s", test_name);
          $finish;
        end

        run_case(case_name, hook, full_tables);

        if (test_name == "ahb_reset")
          ahb_reset_cut_trials;
        if (test_name == "workload")
          check_workload;
        if (test_name == "backpressure")
          check_capture_buffer;
        if (test_name == "short") begin
          $display("%0s: %0d replays ran on another tile than their capture, %0d on the same", case_name,
                   replays_elsewhere, replays_same_tile);
          if (replays_elsewhere == 0) begin
            $display("BENCH FAIL: %0s: no replay ran on a tile other than the one that captured its frame", case_name);
            failed;
          end
        end
      end
    end

    wait_core_cycles(10);
    $display("simulated %0.1f us, %0d core cycles, %0d AHB transfers, %0d records", $realtime / 1000.0, core_cycle,
             master.accesses, mon_records_seen);
    if (failures + master_failures + monitor_failures != 0)
      $display("BENCH FAIL: %0d checks failed", failures + master_failures + monitor_failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
