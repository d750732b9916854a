// One side of the spine band: two register stages on every channel between the centre and four tiles.
module tse_band (
  input          clk,
  input          rst_n,

  // CENTRE SIDE
  input  [3:0]   job_valid,
  input          job_kind,
  input  [63:0]  job_seed,
  input  [15:0]  job_scale,
  input  [31:0]  job_signature,
  output [3:0]   job_ready_seen,

  input  [3:0]   cfg_valid,
  input          cfg_write,
  input  [10:0]  cfg_addr,
  input  [31:0]  cfg_wdata,
  output [3:0]   cfg_ready_seen,
  output [3:0]   cfg_rvalid_seen,
  output [31:0]  cfg_rdata_seen,

  output [3:0]   rec_valid,
  input  [3:0]   rec_ready,
  output [3:0]   rec_last,
  output [255:0] rec_data,

  // TILE SIDE, in strip order
  output [3:0]   tile_rst_n,
  output [3:0]   tile_job_valid,
  output [3:0]   tile_job_kind,
  output [255:0] tile_job_seed,
  output [63:0]  tile_job_scale,
  output [127:0] tile_job_signature,
  input  [3:0]   tile_job_ready,
  output [3:0]   tile_cfg_valid,
  output [3:0]   tile_cfg_write,
  output [43:0]  tile_cfg_addr,
  output [127:0] tile_cfg_wdata,
  input  [3:0]   tile_cfg_ready,
  input  [3:0]   tile_cfg_rvalid,
  input  [127:0] tile_cfg_rdata,
  input  [3:0]   tile_rec_valid,
  output [3:0]   tile_rec_ready,
  input  [3:0]   tile_rec_last,
  input  [255:0] tile_rec_data
);

  // Stage 1 serves the side and stage 2 a pair of tiles (first pair: tiles 0 and 1 of the
  // side, second pair: tiles 2 and 3). Outbound, stage 1 sits about 260 um out from the centre
  // and stage 2 by its pair. Inbound, stage 1 sits by its tile and stage 2 halfway in. The
  // shared stages of the two sides and pairs hold the same values and are kept from merging
  // in synthesis, because each must sit by its own tiles.

  // RESET
  reg reset_stage1;
  reg reset_first;
  reg reset_second;

  (* keep *)
  always @(posedge clk)
    reset_stage1 <= rst_n;

  (* keep *)
  always @(posedge clk)
    reset_first <= reset_stage1;

  (* keep *)
  always @(posedge clk)
    reset_second <= reset_stage1;

  assign tile_rst_n = {reset_second, reset_second, reset_first, reset_first};

  // JOB
  reg [3:0]   job_valid_stage1;
  reg [3:0]   job_valid_stage2;
  reg [112:0] job_stage1;
  reg [112:0] job_first;
  reg [112:0] job_second;
  reg [3:0]   job_ready_stage1;
  reg [3:0]   job_ready_stage2;

  always @(posedge clk) begin
    job_valid_stage1 <= job_valid;
    job_valid_stage2 <= job_valid_stage1;
    job_ready_stage1 <= tile_job_ready;
    job_ready_stage2 <= job_ready_stage1;
  end

  (* keep *)
  always @(posedge clk)
    job_stage1 <= {job_kind, job_seed, job_scale, job_signature};

  (* keep *)
  always @(posedge clk)
    job_first <= job_stage1;

  (* keep *)
  always @(posedge clk)
    job_second <= job_stage1;

  assign job_ready_seen = job_ready_stage2;
  assign tile_job_valid = job_valid_stage2;

  assign tile_job_kind      = {job_second[112], job_second[112], job_first[112], job_first[112]};
  assign tile_job_seed      = {job_second[111:48], job_second[111:48], job_first[111:48], job_first[111:48]};
  assign tile_job_scale     = {job_second[47:32], job_second[47:32], job_first[47:32], job_first[47:32]};
  assign tile_job_signature = {job_second[31:0], job_second[31:0], job_first[31:0], job_first[31:0]};

  // CFG REQUEST
  reg [3:0]  cfg_valid_stage1;
  reg [3:0]  cfg_valid_stage2;
  reg [43:0] cfg_stage1;
  reg [43:0] cfg_first;
  reg [43:0] cfg_second;

  always @(posedge clk) begin
    cfg_valid_stage1 <= cfg_valid;
    cfg_valid_stage2 <= cfg_valid_stage1;
  end

  (* keep *)
  always @(posedge clk)
    cfg_stage1 <= {cfg_write, cfg_addr, cfg_wdata};

  (* keep *)
  always @(posedge clk)
    cfg_first <= cfg_stage1;

  (* keep *)
  always @(posedge clk)
    cfg_second <= cfg_stage1;

  assign tile_cfg_valid = cfg_valid_stage2;
  assign tile_cfg_write = {cfg_second[43], cfg_second[43], cfg_first[43], cfg_first[43]};
  assign tile_cfg_addr  = {cfg_second[42:32], cfg_second[42:32], cfg_first[42:32], cfg_first[42:32]};
  assign tile_cfg_wdata = {cfg_second[31:0], cfg_second[31:0], cfg_first[31:0], cfg_first[31:0]};

  // CFG RESPONSE
  // Read data is cleared outside its rvalid cycle so that the pairs and sides can be ORed
  reg [3:0]   cfg_ready_stage1;
  reg [3:0]   cfg_ready_stage2;
  reg [3:0]   cfg_rvalid_stage1;
  reg [3:0]   cfg_rvalid_stage2;
  reg [127:0] cfg_rdata_stage1;
  reg [31:0]  cfg_rdata_first;
  reg [31:0]  cfg_rdata_second;

  wire [127:0] rvalid_mask = {{32{tile_cfg_rvalid[3]}}, {32{tile_cfg_rvalid[2]}},
                              {32{tile_cfg_rvalid[1]}}, {32{tile_cfg_rvalid[0]}}};

  always @(posedge clk) begin
    cfg_ready_stage1  <= tile_cfg_ready;
    cfg_ready_stage2  <= cfg_ready_stage1;
    cfg_rvalid_stage1 <= tile_cfg_rvalid;
    cfg_rvalid_stage2 <= cfg_rvalid_stage1;
    cfg_rdata_stage1  <= tile_cfg_rdata & rvalid_mask;
    cfg_rdata_first   <= cfg_rdata_stage1[31:0] | cfg_rdata_stage1[63:32];
    cfg_rdata_second  <= cfg_rdata_stage1[95:64] | cfg_rdata_stage1[127:96];
  end

  assign cfg_ready_seen  = cfg_ready_stage2;
  assign cfg_rvalid_seen = cfg_rvalid_stage2;
  assign cfg_rdata_seen  = cfg_rdata_first | cfg_rdata_second;

  // RECORDS
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_rec
      wire        middle_valid;
      wire        middle_ready;
      wire [64:0] middle_word;
      wire [64:0] centre_word;

      tse_skid_buffer #(
        .WIDTH (65)
      ) u_tile_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (tile_rec_valid[k]),
        .in_ready  (tile_rec_ready[k]),
        .in_data   ({tile_rec_last[k], tile_rec_data[64 * k +: 64]}),
        .out_valid (middle_valid),
        .out_ready (middle_ready),
        .out_data  (middle_word)
      );

      tse_skid_buffer #(
        .WIDTH (65)
      ) u_centre_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (middle_valid),
        .in_ready  (middle_ready),
        .in_data   (middle_word),
        .out_valid (rec_valid[k]),
        .out_ready (rec_ready[k]),
        .out_data  (centre_word)
      );

      assign rec_last[k]            = centre_word[64];
      assign rec_data[64 * k +: 64] = centre_word[63:0];
    end
  endgenerate

endmodule
