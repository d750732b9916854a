// Spine band: the register stages on every channel between the centre and each of the eight tiles.
module tse_band (
  input          clk,
  input          rst_n,

  // CENTRE SIDE
  input  [7:0]   job_valid,
  input          job_kind,
  input  [63:0]  job_seed,
  input  [15:0]  job_scale,
  input  [31:0]  job_signature,
  output [7:0]   job_ready_seen,

  input  [7:0]   cfg_valid,
  input          cfg_write,
  input  [10:0]  cfg_addr,
  input  [31:0]  cfg_wdata,
  output [7:0]   cfg_ready_seen,
  output [7:0]   cfg_rvalid_seen,
  output [31:0]  cfg_rdata_seen,

  output [7:0]   rec_valid,
  output [519:0] rec_word,           // last flag and word of each tile
  input  [7:0]   rec_credit,

  // TILE SIDE
  output [7:0]   tile_rst_n,
  output [7:0]   tile_job_valid,
  output [7:0]   tile_job_kind,
  output [511:0] tile_job_seed,
  output [127:0] tile_job_scale,
  output [255:0] tile_job_signature,
  input  [7:0]   tile_job_ready,
  output [7:0]   tile_cfg_valid,
  output [7:0]   tile_cfg_write,
  output [87:0]  tile_cfg_addr,
  output [255:0] tile_cfg_wdata,
  input  [7:0]   tile_cfg_ready,
  input  [7:0]   tile_cfg_rvalid,
  input  [255:0] tile_cfg_rdata,
  input  [7:0]   tile_rec_valid,
  output [7:0]   tile_rec_ready,
  input  [7:0]   tile_rec_last,
  input  [511:0] tile_rec_data
);

  // Register stages between the centre and every tile, on every channel. Stage s of tile k (g_tile[k].g_stage[s])
  // is placed s/STAGES of the way from the centre to the tile's pins, so the last stage sits under the pins. Three
  // keep each hop within 270 um on a strip of 1,500 um, and every tile has the same count, so all leave reset in
  // the same cycle.
  localparam STAGES = 3;

  // RESET SOURCE
  // Its own register, so that the centre's reset tree does not also drive the first hop
  reg reset_source;

  always @(posedge clk)
    reset_source <= rst_n;

  // SHARED FIELDS
  // The job and register-access fields are the same for every tile, so they go out on a tree rather than on eight
  // chains, which would not fit the band's horizontal tracks: one stage for each side's four tiles (g_side), one
  // for each pair (g_pair) and one for each tile. Every tile sees them three stages after the centre, in step with
  // its valid bits, which go out on its own chain.
  wire [156:0] fields = {job_kind, job_seed, job_scale, job_signature, cfg_write, cfg_addr, cfg_wdata};
  wire [313:0] side_fields;
  wire [627:0] pair_fields;

  // READ DATA
  // Only the addressed tile answers a read, so the tiles' read data, each zeroed outside its response at the tile
  // end, comes back on the same tree as an OR: one register for each tile, pair and side, and one at the centre.
  // That is as many cycles as the response's valid bit takes on the tile's chain.
  wire [255:0] tile_rdata;
  wire [127:0] pair_rdata;
  wire [63:0]  side_rdata;
  reg  [31:0]  centre_rdata;

  always @(posedge clk)
    centre_rdata <= side_rdata[31:0] | side_rdata[63:32];

  assign cfg_rdata_seen = centre_rdata;

  genvar d;
  genvar q;
  genvar k;
  genvar s;
  generate
    for (d = 0; d < 2; d = d + 1) begin : g_side
      tse_band_fields u_fields (
        .clk        (clk),
        .fields_in  (fields),
        .fields_out (side_fields[157 * d +: 157]),
        .rdata_in   (pair_rdata[64 * d +: 64]),
        .rdata_out  (side_rdata[32 * d +: 32])
      );
    end

    for (q = 0; q < 4; q = q + 1) begin : g_pair
      tse_band_fields u_fields (
        .clk        (clk),
        .fields_in  (side_fields[157 * (q / 2) +: 157]),
        .fields_out (pair_fields[157 * q +: 157]),
        .rdata_in   (tile_rdata[64 * q +: 64]),
        .rdata_out  (pair_rdata[32 * q +: 32])
      );
    end

    for (k = 0; k < 8; k = k + 1) begin : g_tile
      // Outbound chains run from the centre at index 0 to the tile at index STAGES. Inbound chains run from the tile
      // end at index STAGES to the centre at index 0. Stage s sits between indices s - 1 and s.
      wire [STAGES:0]           reset_chain;
      wire [STAGES:0]           job_valid_chain;
      wire [STAGES:0]           cfg_valid_chain;
      wire [156:0]              tile_fields;
      wire [STAGES:0]           credit_chain;
      wire [STAGES:0]           return_chain;
      wire [STAGES:0]           job_ready_chain;
      wire [STAGES:0]           cfg_ready_chain;
      wire [STAGES:0]           cfg_rvalid_chain;
      wire [STAGES:0]           rec_valid_chain;
      wire [65*STAGES+64:0]     rec_chain;

      // CENTRE END
      assign reset_chain[0]      = reset_source;
      assign job_valid_chain[0]  = job_valid[k];
      assign cfg_valid_chain[0]  = cfg_valid[k];
      assign credit_chain[0]     = rec_credit[k];

      tse_band_centre u_centre (
        .clk             (clk),
        .rst_n           (rst_n),
        .return_n        (return_chain[0]),
        .job_ready       (job_ready_chain[0]),
        .cfg_ready       (cfg_ready_chain[0]),
        .cfg_rvalid      (cfg_rvalid_chain[0]),
        .rec_valid       (rec_valid_chain[0]),
        .rec_word        (rec_chain[64:0]),
        .job_ready_seen  (job_ready_seen[k]),
        .cfg_ready_seen  (cfg_ready_seen[k]),
        .cfg_rvalid_seen (cfg_rvalid_seen[k]),
        .rec_valid_seen  (rec_valid[k]),
        .rec_word_seen   (rec_word[65 * k +: 65])
      );

      // STAGES
      for (s = 1; s <= STAGES; s = s + 1) begin : g_stage
        tse_band_stage u_stage (
          .clk            (clk),
          .reset_in_n     (reset_chain[s - 1]),
          .reset_out_n    (reset_chain[s]),
          .job_valid_in   (job_valid_chain[s - 1]),
          .job_valid_out  (job_valid_chain[s]),
          .cfg_valid_in   (cfg_valid_chain[s - 1]),
          .cfg_valid_out  (cfg_valid_chain[s]),
          .credit_in      (credit_chain[s - 1]),
          .credit_out     (credit_chain[s]),
          .return_in_n    (return_chain[s]),
          .return_out_n   (return_chain[s - 1]),
          .job_ready_in   (job_ready_chain[s]),
          .job_ready_out  (job_ready_chain[s - 1]),
          .cfg_ready_in   (cfg_ready_chain[s]),
          .cfg_rvalid_in  (cfg_rvalid_chain[s]),
          .cfg_ready_out  (cfg_ready_chain[s - 1]),
          .cfg_rvalid_out (cfg_rvalid_chain[s - 1]),
          .rec_valid_in   (rec_valid_chain[s]),
          .rec_in         (rec_chain[65 * s +: 65]),
          .rec_valid_out  (rec_valid_chain[s - 1]),
          .rec_out        (rec_chain[65 * (s - 1) +: 65])
        );
      end

      tse_band_fields u_fields (
        .clk        (clk),
        .fields_in  (pair_fields[157 * (k / 2) +: 157]),
        .fields_out (tile_fields),
        .rdata_in   ({32'd0, tile_cfg_rdata[32 * k +: 32] & {32{tile_cfg_rvalid[k]}}}),
        .rdata_out  (tile_rdata[32 * k +: 32])
      );

      // TILE END
      // The reset turns back here and travels in with the tile's traffic
      assign return_chain[STAGES]     = reset_chain[STAGES];
      assign job_ready_chain[STAGES]  = tile_job_ready[k];
      assign cfg_ready_chain[STAGES]  = tile_cfg_ready[k];
      assign cfg_rvalid_chain[STAGES] = tile_cfg_rvalid[k];
      assign rec_chain[65 * STAGES +: 65]       = {tile_rec_last[k], tile_rec_data[64 * k +: 64]};

      tse_record_credit u_record_credit (
        .clk        (clk),
        .rst_n      (reset_chain[STAGES]),
        .tile_valid (tile_rec_valid[k]),
        .tile_ready (tile_rec_ready[k]),
        .take       (rec_valid_chain[STAGES]),
        .moved      (rec_valid_chain[STAGES - 1]),
        .credit     (credit_chain[STAGES])
      );

      assign tile_rst_n[k]                   = reset_chain[STAGES];
      assign tile_job_valid[k]               = job_valid_chain[STAGES];
      assign tile_job_kind[k]                = tile_fields[156];
      assign tile_job_seed[64 * k +: 64]     = tile_fields[92 +: 64];
      assign tile_job_scale[16 * k +: 16]    = tile_fields[76 +: 16];
      assign tile_job_signature[32 * k +: 32] = tile_fields[44 +: 32];
      assign tile_cfg_valid[k]               = cfg_valid_chain[STAGES];
      assign tile_cfg_write[k]               = tile_fields[43];
      assign tile_cfg_addr[11 * k +: 11]     = tile_fields[32 +: 11];
      assign tile_cfg_wdata[32 * k +: 32]    = tile_fields[31:0];
    end
  endgenerate

endmodule
