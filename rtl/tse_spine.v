// Spine of the strip: register port, clock crossing, dispatch, register bus, log merger and band.
module tse_spine (
  input          clk_ahb,
  input          rst_ahb_n,
  input          ahb_hsel,
  input          ahb_hwrite,
  input          ahb_hready,
  input  [16:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,

  input          clk_core,
  input          rst_core_n,
  output         log_valid,
  output [127:0] log_data,
  input          log_ready,

  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,

  // TILES, tile k at bit k or slice k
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

  // RESET SYNCHRONIZERS
  // The core domain takes rst_core_n with asynchronous assertion: every register of that domain that the reset
  // reaches is reset by it, so a register that takes it one edge later than another still lands in reset. The
  // clk_ahb logic reads both resets as data (the slave's responses, the crossing's AHB half), so it takes each
  // through a synchronizer that asserts and releases on clk_ahb, and all its registers see a reset arrive at the
  // same edge. The AHB reset does not reach the core half of the crossing.
  wire core_reset_n;
  wire core_reset_ahb_n;
  wire ahb_reset_ahb_n;

  tse_reset_sync u_core_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  tse_reset_sync_clocked u_core_reset_ahb_sync (
    .clk       (clk_ahb),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_ahb_n)
  );

  tse_reset_sync_clocked u_ahb_reset_ahb_sync (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_reset_ahb_n)
  );

  // The gate that drops log_valid with the reset has a synchronizer of its own beside the log port, so that it is
  // not fed from the far end of the core reset tree
  wire log_reset_n;

  tse_reset_sync u_core_reset_log (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (log_reset_n)
  );

  // AHB SLAVE
  wire        request_valid;
  wire        request_write;
  wire [14:0] request_address;
  wire [31:0] request_wdata;
  wire        request_ready;
  wire        response_valid;
  wire        response_error;
  wire [31:0] response_rdata;

  tse_ahb_slave u_ahb_slave (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (rst_ahb_n),
    .core_reset_ahb_n (core_reset_ahb_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hready       (ahb_hready),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_ready    (request_ready),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  // REGISTER CROSSING
  wire        access_valid;
  wire        access_write;
  wire [14:0] access_address;
  wire [31:0] access_wdata;
  wire        access_done;
  wire        access_error;
  wire [31:0] access_rdata;

  tse_reg_crossing u_crossing (
    .clk_ahb          (clk_ahb),
    .ahb_reset_ahb_n  (ahb_reset_ahb_n),
    .core_reset_ahb_n (core_reset_ahb_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_ready    (request_ready),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata)
  );

  // ACCESS ROUTING
  // Word addresses 0x4000 to 0x43FF are the spine's own, the rest go to the tiles
  wire spine_access = access_address[14] & ~access_address[10];

  wire        regs_done;
  wire        regs_error;
  wire [31:0] regs_rdata;
  wire        bus_done;
  wire [31:0] bus_rdata;

  assign access_done  = regs_done | bus_done;
  assign access_error = regs_done & regs_error;
  assign access_rdata = regs_done ? regs_rdata : bus_rdata;

  // SPINE REGISTERS
  wire        run;
  wire [63:0] seed_base;
  wire        frames_pending;
  wire [31:0] frame_number;
  wire [15:0] decode_scale;
  wire        frame_sent;
  wire        replay_push;
  wire [63:0] replay_seed;
  wire [31:0] replay_signature;
  wire [3:0]  replay_count;
  wire [7:0]  credit;
  wire        record_sent;

  tse_spine_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .access_valid     (access_valid & spine_access),
    .access_write     (access_write),
    .access_index     (access_address[3:0]),
    .access_wdata     (access_wdata),
    .access_done      (regs_done),
    .access_error     (regs_error),
    .access_rdata     (regs_rdata),
    .run              (run),
    .seed_base        (seed_base),
    .frames_pending   (frames_pending),
    .frame_number     (frame_number),
    .decode_scale     (decode_scale),
    .frame_sent       (frame_sent),
    .replay_push      (replay_push),
    .replay_seed      (replay_seed),
    .replay_signature (replay_signature),
    .replay_count     (replay_count),
    .credit           (credit),
    .record_sent      (record_sent)
  );

  // DISPATCH
  wire [7:0]  job_valid;
  wire        job_kind;
  wire [63:0] job_seed;
  wire [15:0] job_scale;
  wire [31:0] job_signature;
  wire [7:0]  job_ready_seen;

  tse_dispatch u_dispatch (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .run              (run),
    .seed_base        (seed_base),
    .frames_pending   (frames_pending),
    .frame_number     (frame_number),
    .decode_scale     (decode_scale),
    .frame_sent       (frame_sent),
    .replay_push      (replay_push),
    .replay_seed      (replay_seed),
    .replay_signature (replay_signature),
    .replay_count     (replay_count),
    .job_ready_seen   (job_ready_seen),
    .credit           (credit),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_seed         (job_seed),
    .job_scale        (job_scale),
    .job_signature    (job_signature)
  );

  // REGISTER BUS
  wire [7:0]  cfg_valid;
  wire        cfg_write;
  wire [10:0] cfg_addr;
  wire [31:0] cfg_wdata;
  wire [7:0]  cfg_ready_seen;
  wire [7:0]  cfg_rvalid_seen;
  wire [31:0] cfg_rdata_seen;

  tse_reg_bus u_reg_bus (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .start           (access_valid & ~spine_access),
    .write           (access_write),
    .broadcast       (access_address[14]),
    .tile            (access_address[13:11]),
    .address         (access_address[10:0]),
    .wdata           (access_wdata),
    .done            (bus_done),
    .rdata           (bus_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready_seen  (cfg_ready_seen),
    .cfg_rvalid_seen (cfg_rvalid_seen),
    .cfg_rdata_seen  (cfg_rdata_seen)
  );

  // LOG MERGER
  wire [7:0]   rec_valid;
  wire [519:0] rec_word;
  wire [7:0]   rec_credit;

  tse_log_merger u_log_merger (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .port_reset_n (log_reset_n),
    .rec_valid    (rec_valid),
    .rec_word     (rec_word),
    .rec_credit   (rec_credit),
    .log_valid    (log_valid),
    .log_ready    (log_ready),
    .log_data     (log_data),
    .record_sent  (record_sent)
  );

  // BAND
  tse_band u_band (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .job_valid          (job_valid),
    .job_kind           (job_kind),
    .job_seed           (job_seed),
    .job_scale          (job_scale),
    .job_signature      (job_signature),
    .job_ready_seen     (job_ready_seen),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready_seen     (cfg_ready_seen),
    .cfg_rvalid_seen    (cfg_rvalid_seen),
    .cfg_rdata_seen     (cfg_rdata_seen),
    .rec_valid          (rec_valid),
    .rec_word           (rec_word),
    .rec_credit         (rec_credit),
    .tile_rst_n         (tile_rst_n),
    .tile_job_valid     (tile_job_valid),
    .tile_job_kind      (tile_job_kind),
    .tile_job_seed      (tile_job_seed),
    .tile_job_scale     (tile_job_scale),
    .tile_job_signature (tile_job_signature),
    .tile_job_ready     (tile_job_ready),
    .tile_cfg_valid     (tile_cfg_valid),
    .tile_cfg_write     (tile_cfg_write),
    .tile_cfg_addr      (tile_cfg_addr),
    .tile_cfg_wdata     (tile_cfg_wdata),
    .tile_cfg_ready     (tile_cfg_ready),
    .tile_cfg_rvalid    (tile_cfg_rvalid),
    .tile_cfg_rdata     (tile_cfg_rdata),
    .tile_rec_valid     (tile_rec_valid),
    .tile_rec_ready     (tile_rec_ready),
    .tile_rec_last      (tile_rec_last),
    .tile_rec_data      (tile_rec_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
