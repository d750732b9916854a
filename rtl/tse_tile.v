// Decoder tile: noise lanes, decoder, capture, occurrence table and port logic.
module tse_tile #(
  parameter NOISE_LANES = 4
) (
  input         clk_core,
  input         rst_n,
  input         job_valid,
  output        job_ready,
  input         job_kind,
  input  [63:0] job_seed,
  input  [15:0] job_scale,
  input  [31:0] job_signature,
  input         cfg_valid,
  input         cfg_write,
  input  [10:0] cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_ready,
  output        cfg_rvalid,
  output [31:0] cfg_rdata,
  output        rec_valid,
  input         rec_ready,
  output        rec_last,
  output [63:0] rec_data,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  wire                       reset_n;
  wire                       load_ready;
  wire                       frame_valid;
  wire                       load_start;
  wire                       reserve;
  wire [5:0]                 cfg_iter_limit;
  wire [3:0]                 cfg_offset;
  wire                       cfg_early_stop;
  wire [767:0]               base_matrix;
  wire                       llr_valid;
  wire [5*NOISE_LANES-1:0]   llr;
  wire                       frame_end;
  wire                       frame_stopped;
  wire [5:0]                 frame_iterations;
  wire                       hist_ren;
  wire [5:0]                 hist_raddr;
  wire [63:0]                hist_rdata;
  wire                       frame_kind;
  wire                       frame_last;
  wire [3:0]                 frame_index;
  wire [63:0]                frame_seed;
  wire [15:0]                frame_scale;
  wire [31:0]                frame_signature;
  wire [5:0]                 job_iter_limit;
  wire [4:0]                 job_replay_len;
  wire [17:0]                job_cycles;
  wire                       slot_available;
  wire [4:0]                 slots_in_use;
  wire                       capture_busy;
  wire                       decoded;
  wire                       captured;
  wire [6:0]                 capture_cycles;
  wire                       replay_done;
  wire [17:0]                replay_cycles;
  wire                       buffer_request;
  wire [8:0]                 buffer_word;
  wire                       buffer_grant;
  wire                       buffer_data_valid;
  wire [63:0]                buffer_rdata;
  wire                       record_valid;
  wire [63:0]                record_word;
  wire                       record_last;
  wire                       record_ready;
  wire                       record_held;
  wire                       record_sent;
  wire                       lookup_start;
  wire [7:0]                 lookup_index;
  wire [23:0]                lookup_tag;
  wire [15:0]                lookup_scale;
  wire                       table_cleared;
  wire                       table_request;
  wire                       table_write;
  wire                       table_high;
  wire [7:0]                 table_index;
  wire [31:0]                table_wdata;
  wire                       table_done;
  wire [31:0]                table_rdata;
  wire                       collision;
  wire                       table_updated;
  wire [1:0]                 table_cycles;

  // PORTS AND SEQUENCING
  tse_tile_if u_if (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_kind          (job_kind),
    .job_seed          (job_seed),
    .job_scale         (job_scale),
    .job_signature     (job_signature),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ready         (cfg_ready),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_last          (rec_last),
    .rec_data          (rec_data),
    .reset_n           (reset_n),
    .load_ready        (load_ready),
    .frame_valid       (frame_valid),
    .cfg_iter_limit    (cfg_iter_limit),
    .cfg_offset        (cfg_offset),
    .cfg_early_stop    (cfg_early_stop),
    .base_matrix       (base_matrix),
    .frame_end         (frame_end),
    .load_start        (load_start),
    .reserve           (reserve),
    .frame_kind        (frame_kind),
    .frame_last        (frame_last),
    .frame_index       (frame_index),
    .frame_seed        (frame_seed),
    .frame_scale       (frame_scale),
    .frame_signature   (frame_signature),
    .job_iter_limit    (job_iter_limit),
    .job_replay_len    (job_replay_len),
    .job_cycles        (job_cycles),
    .slot_available    (slot_available),
    .slots_in_use      (slots_in_use),
    .capture_busy      (capture_busy),
    .decoded           (decoded),
    .captured          (captured),
    .capture_cycles    (capture_cycles),
    .replay_done       (replay_done),
    .replay_cycles     (replay_cycles),
    .buffer_request    (buffer_request),
    .buffer_word       (buffer_word),
    .buffer_grant      (buffer_grant),
    .buffer_data_valid (buffer_data_valid),
    .buffer_rdata      (buffer_rdata),
    .record_valid      (record_valid),
    .record_word       (record_word),
    .record_last       (record_last),
    .record_ready      (record_ready),
    .record_held       (record_held),
    .record_sent       (record_sent),
    .table_cleared     (table_cleared),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_high        (table_high),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .collision         (collision),
    .table_updated     (table_updated),
    .table_cycles      (table_cycles)
  );

  // CHANNEL NOISE
  tse_noise #(
    .NOISE_LANES (NOISE_LANES)
  ) u_noise (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (load_start),
    .seed      (frame_seed),
    .scale     (frame_scale),
    .llr_valid (llr_valid),
    .llr       (llr)
  );

  // DECODER
  tse_decoder #(
    .NOISE_LANES (NOISE_LANES)
  ) u_dec (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .load_ready       (load_ready),
    .frame_valid      (frame_valid),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_offset       (cfg_offset),
    .cfg_early_stop   (cfg_early_stop),
    .base_matrix      (base_matrix),
    .llr_valid        (llr_valid),
    .llr              (llr),
    .frame_end        (frame_end),
    .frame_stopped    (frame_stopped),
    .frame_iterations (frame_iterations),
    .hist_ren         (hist_ren),
    .hist_raddr       (hist_raddr),
    .hist_rdata       (hist_rdata)
  );

  // CAPTURE
  tse_capture u_cap (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .reserve           (reserve),
    .slot_available    (slot_available),
    .slots_in_use      (slots_in_use),
    .busy              (capture_busy),
    .frame_end         (frame_end),
    .frame_stopped     (frame_stopped),
    .frame_iterations  (frame_iterations),
    .frame_kind        (frame_kind),
    .frame_last        (frame_last),
    .frame_index       (frame_index),
    .frame_seed        (frame_seed),
    .frame_scale       (frame_scale),
    .job_signature     (frame_signature),
    .job_iter_limit    (job_iter_limit),
    .job_replay_len    (job_replay_len),
    .job_cycles        (job_cycles),
    .base_matrix       (base_matrix),
    .hist_ren          (hist_ren),
    .hist_raddr        (hist_raddr),
    .hist_rdata        (hist_rdata),
    .lookup_start      (lookup_start),
    .lookup_index      (lookup_index),
    .lookup_tag        (lookup_tag),
    .lookup_scale      (lookup_scale),
    .decoded           (decoded),
    .captured          (captured),
    .capture_cycles    (capture_cycles),
    .replay_done       (replay_done),
    .replay_cycles     (replay_cycles),
    .buffer_request    (buffer_request),
    .buffer_word       (buffer_word),
    .buffer_grant      (buffer_grant),
    .buffer_data_valid (buffer_data_valid),
    .buffer_rdata      (buffer_rdata),
    .record_ready      (record_ready),
    .record_held       (record_held),
    .record_valid      (record_valid),
    .record_word       (record_word),
    .record_last       (record_last),
    .record_sent       (record_sent)
  );

  // OCCURRENCE TABLE
  tse_table u_table (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .cleared        (table_cleared),
    .lookup_start   (lookup_start),
    .lookup_index   (lookup_index),
    .tag            (lookup_tag),
    .scale          (lookup_scale),
    .collision      (collision),
    .update_done    (table_updated),
    .update_cycles  (table_cycles),
    .access_request (table_request),
    .access_write   (table_write),
    .access_high    (table_high),
    .access_index   (table_index),
    .access_wdata   (table_wdata),
    .access_done    (table_done),
    .access_rdata   (table_rdata)
  );

endmodule
