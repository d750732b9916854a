// Old and new tse_band on the same inputs, with equal outputs and equal read data from cycle 4.
module band_miter (
  input          clk,
  input          rst_n,
  input  [7:0]   job_valid,
  input          job_kind,
  input  [63:0]  job_seed,
  input  [15:0]  job_scale,
  input  [31:0]  job_signature,
  input  [7:0]   cfg_valid,
  input          cfg_write,
  input  [10:0]  cfg_addr,
  input  [31:0]  cfg_wdata,
  input  [7:0]   rec_credit,
  input  [7:0]   tile_job_ready,
  input  [7:0]   tile_cfg_ready,
  input  [7:0]   tile_cfg_rvalid,
  input  [255:0] tile_cfg_rdata,
  input  [7:0]   tile_rec_valid,
  input  [7:0]   tile_rec_last,
  input  [511:0] tile_rec_data
);

  // OUTPUTS OF BOTH
  wire [7:0]   job_ready_seen [0:1];
  wire [7:0]   cfg_ready_seen [0:1];
  wire [7:0]   cfg_rvalid_seen [0:1];
  wire [31:0]  cfg_rdata_seen [0:1];
  wire [7:0]   rec_valid [0:1];
  wire [519:0] rec_word [0:1];
  wire [7:0]   tile_rst_n [0:1];
  wire [7:0]   tile_job_valid [0:1];
  wire [7:0]   tile_job_kind [0:1];
  wire [511:0] tile_job_seed [0:1];
  wire [127:0] tile_job_scale [0:1];
  wire [255:0] tile_job_signature [0:1];
  wire [7:0]   tile_cfg_valid [0:1];
  wire [7:0]   tile_cfg_write [0:1];
  wire [87:0]  tile_cfg_addr [0:1];
  wire [255:0] tile_cfg_wdata [0:1];
  wire [7:0]   tile_rec_ready [0:1];

  old_tse_band u_old (
    .clk(clk), .rst_n(rst_n),
    .job_valid(job_valid), .job_kind(job_kind), .job_seed(job_seed), .job_scale(job_scale),
    .job_signature(job_signature), .job_ready_seen(job_ready_seen[0]),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ready_seen(cfg_ready_seen[0]), .cfg_rvalid_seen(cfg_rvalid_seen[0]), .cfg_rdata_seen(cfg_rdata_seen[0]),
    .rec_valid(rec_valid[0]), .rec_word(rec_word[0]), .rec_credit(rec_credit),
    .tile_rst_n(tile_rst_n[0]), .tile_job_valid(tile_job_valid[0]), .tile_job_kind(tile_job_kind[0]),
    .tile_job_seed(tile_job_seed[0]), .tile_job_scale(tile_job_scale[0]), .tile_job_signature(tile_job_signature[0]),
    .tile_job_ready(tile_job_ready), .tile_cfg_valid(tile_cfg_valid[0]), .tile_cfg_write(tile_cfg_write[0]),
    .tile_cfg_addr(tile_cfg_addr[0]), .tile_cfg_wdata(tile_cfg_wdata[0]), .tile_cfg_ready(tile_cfg_ready),
    .tile_cfg_rvalid(tile_cfg_rvalid), .tile_cfg_rdata(tile_cfg_rdata), .tile_rec_valid(tile_rec_valid),
    .tile_rec_ready(tile_rec_ready[0]), .tile_rec_last(tile_rec_last), .tile_rec_data(tile_rec_data)
  );

  tse_band u_new (
    .clk(clk), .rst_n(rst_n),
    .job_valid(job_valid), .job_kind(job_kind), .job_seed(job_seed), .job_scale(job_scale),
    .job_signature(job_signature), .job_ready_seen(job_ready_seen[1]),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ready_seen(cfg_ready_seen[1]), .cfg_rvalid_seen(cfg_rvalid_seen[1]), .cfg_rdata_seen(cfg_rdata_seen[1]),
    .rec_valid(rec_valid[1]), .rec_word(rec_word[1]), .rec_credit(rec_credit),
    .tile_rst_n(tile_rst_n[1]), .tile_job_valid(tile_job_valid[1]), .tile_job_kind(tile_job_kind[1]),
    .tile_job_seed(tile_job_seed[1]), .tile_job_scale(tile_job_scale[1]), .tile_job_signature(tile_job_signature[1]),
    .tile_job_ready(tile_job_ready), .tile_cfg_valid(tile_cfg_valid[1]), .tile_cfg_write(tile_cfg_write[1]),
    .tile_cfg_addr(tile_cfg_addr[1]), .tile_cfg_wdata(tile_cfg_wdata[1]), .tile_cfg_ready(tile_cfg_ready),
    .tile_cfg_rvalid(tile_cfg_rvalid), .tile_cfg_rdata(tile_cfg_rdata), .tile_rec_valid(tile_rec_valid),
    .tile_rec_ready(tile_rec_ready[1]), .tile_rec_last(tile_rec_last), .tile_rec_data(tile_rec_data)
  );

  // CYCLE COUNT
  // Cycle 0 is the power-up state. Every register starts free, the read-data registers of the two designs
  // independently, the unchanged ones equal in both because they are the same flops.
  reg [2:0] cycle = 3'd0;

  always @(posedge clk)
    if (cycle != 3'd7)
      cycle <= cycle + 3'd1;

  wire init = (cycle == 3'd0);

  // UNCHANGED STATE
  // Equal at power-up (assumed), and then in every cycle (asserted, which also serves induction)
  wire same_reset = u_old.reset_source == u_new.reset_source;

  genvar d;
  genvar q;
  genvar k;
  genvar s;
  generate
    for (d = 0; d < 2; d = d + 1) begin : g_side
      wire same = u_old.g_side[d].u_fields.fields_q == u_new.g_side[d].u_fields.fields_q;
      always @* if (init) assume (same);
      always @* assert (same);
    end

    for (q = 0; q < 4; q = q + 1) begin : g_pair
      wire same = u_old.g_pair[q].u_fields.fields_q == u_new.g_pair[q].u_fields.fields_q;
      always @* if (init) assume (same);
      always @* assert (same);
    end

    for (k = 0; k < 8; k = k + 1) begin : g_tile
      wire same_fields = u_old.g_tile[k].u_fields.fields_q == u_new.g_tile[k].u_fields.fields_q;
      wire same_centre = (u_old.g_tile[k].u_centre.return_q     == u_new.g_tile[k].u_centre.return_q)
                       & (u_old.g_tile[k].u_centre.job_ready_q  == u_new.g_tile[k].u_centre.job_ready_q)
                       & (u_old.g_tile[k].u_centre.cfg_ready_q  == u_new.g_tile[k].u_centre.cfg_ready_q)
                       & (u_old.g_tile[k].u_centre.cfg_rvalid_q == u_new.g_tile[k].u_centre.cfg_rvalid_q)
                       & (u_old.g_tile[k].u_centre.rec_valid_q  == u_new.g_tile[k].u_centre.rec_valid_q)
                       & (u_old.g_tile[k].u_centre.rec_word_q   == u_new.g_tile[k].u_centre.rec_word_q)
                       & (u_old.g_tile[k].u_centre.current      == u_new.g_tile[k].u_centre.current);
      wire same_credit = (u_old.g_tile[k].u_record_credit.credits == u_new.g_tile[k].u_record_credit.credits)
                       & (u_old.g_tile[k].u_record_credit.ready   == u_new.g_tile[k].u_record_credit.ready)
                       & (u_old.g_tile[k].u_record_credit.shown   == u_new.g_tile[k].u_record_credit.shown);
      always @* if (init) assume (same_fields & same_centre & same_credit);
      always @* assert (same_fields);
      always @* assert (same_centre);
      always @* assert (same_credit);

      for (s = 1; s <= 3; s = s + 1) begin : g_stage
        wire same = (u_old.g_tile[k].g_stage[s].u_stage.reset_q      == u_new.g_tile[k].g_stage[s].u_stage.reset_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.job_valid_q  == u_new.g_tile[k].g_stage[s].u_stage.job_valid_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.cfg_valid_q  == u_new.g_tile[k].g_stage[s].u_stage.cfg_valid_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.credit_q     == u_new.g_tile[k].g_stage[s].u_stage.credit_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.return_q     == u_new.g_tile[k].g_stage[s].u_stage.return_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.job_ready_q  == u_new.g_tile[k].g_stage[s].u_stage.job_ready_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.cfg_ready_q  == u_new.g_tile[k].g_stage[s].u_stage.cfg_ready_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.cfg_rvalid_q == u_new.g_tile[k].g_stage[s].u_stage.cfg_rvalid_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.rec_valid_q  == u_new.g_tile[k].g_stage[s].u_stage.rec_valid_q)
                  & (u_old.g_tile[k].g_stage[s].u_stage.rec_q        == u_new.g_tile[k].g_stage[s].u_stage.rec_q);
        always @* if (init) assume (same);
        always @* assert (same);
      end
    end
  endgenerate

  always @* if (init) assume (same_reset);
  always @* assert (same_reset);

  // OUTPUTS
  always @* begin
    assert (job_ready_seen[0]     == job_ready_seen[1]);
    assert (cfg_ready_seen[0]     == cfg_ready_seen[1]);
    assert (cfg_rvalid_seen[0]    == cfg_rvalid_seen[1]);
    assert (rec_valid[0]          == rec_valid[1]);
    assert (rec_word[0]           == rec_word[1]);
    assert (tile_rst_n[0]         == tile_rst_n[1]);
    assert (tile_job_valid[0]     == tile_job_valid[1]);
    assert (tile_job_kind[0]      == tile_job_kind[1]);
    assert (tile_job_seed[0]      == tile_job_seed[1]);
    assert (tile_job_scale[0]     == tile_job_scale[1]);
    assert (tile_job_signature[0] == tile_job_signature[1]);
    assert (tile_cfg_valid[0]     == tile_cfg_valid[1]);
    assert (tile_cfg_write[0]     == tile_cfg_write[1]);
    assert (tile_cfg_addr[0]      == tile_cfg_addr[1]);
    assert (tile_cfg_wdata[0]     == tile_cfg_wdata[1]);
    assert (tile_rec_ready[0]     == tile_rec_ready[1]);
  end

  // READ DATA
  // FROM_CYCLE is 4 for the claim. The run with 3 must fail, which shows that the assertion is reached.
`ifndef FROM_CYCLE
`define FROM_CYCLE 4
`endif
  always @*
    if (cycle >= `FROM_CYCLE)
      assert (cfg_rdata_seen[0] == cfg_rdata_seen[1]);

endmodule
