// Strip top: the spine and the eight decoder tiles.
module tse_strip (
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
  input  [67:0]  scan_in,
  output [67:0]  scan_out
);

  // TILE CONNECTIONS
  wire [7:0]   tile_rst_n;
  wire [7:0]   tile_job_valid;
  wire [7:0]   tile_job_kind;
  wire [511:0] tile_job_seed;
  wire [127:0] tile_job_scale;
  wire [255:0] tile_job_signature;
  wire [7:0]   tile_job_ready;
  wire [7:0]   tile_cfg_valid;
  wire [7:0]   tile_cfg_write;
  wire [87:0]  tile_cfg_addr;
  wire [255:0] tile_cfg_wdata;
  wire [7:0]   tile_cfg_ready;
  wire [7:0]   tile_cfg_rvalid;
  wire [255:0] tile_cfg_rdata;
  wire [7:0]   tile_rec_valid;
  wire [7:0]   tile_rec_ready;
  wire [7:0]   tile_rec_last;
  wire [511:0] tile_rec_data;

  // SPINE
  tse_spine u_spine (
    .clk_ahb            (clk_ahb),
    .rst_ahb_n          (rst_ahb_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .log_valid          (log_valid),
    .log_data           (log_data),
    .log_ready          (log_ready),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[67:64]),
    .scan_out           (scan_out[67:64]),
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

  // TILES
  tse_tile u_tile_0 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[0]),
    .job_valid     (tile_job_valid[0]),
    .job_ready     (tile_job_ready[0]),
    .job_kind      (tile_job_kind[0]),
    .job_seed      (tile_job_seed[63:0]),
    .job_scale     (tile_job_scale[15:0]),
    .job_signature (tile_job_signature[31:0]),
    .cfg_valid     (tile_cfg_valid[0]),
    .cfg_write     (tile_cfg_write[0]),
    .cfg_addr      (tile_cfg_addr[10:0]),
    .cfg_wdata     (tile_cfg_wdata[31:0]),
    .cfg_ready     (tile_cfg_ready[0]),
    .cfg_rvalid    (tile_cfg_rvalid[0]),
    .cfg_rdata     (tile_cfg_rdata[31:0]),
    .rec_valid     (tile_rec_valid[0]),
    .rec_ready     (tile_rec_ready[0]),
    .rec_last      (tile_rec_last[0]),
    .rec_data      (tile_rec_data[63:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  tse_tile u_tile_1 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[1]),
    .job_valid     (tile_job_valid[1]),
    .job_ready     (tile_job_ready[1]),
    .job_kind      (tile_job_kind[1]),
    .job_seed      (tile_job_seed[127:64]),
    .job_scale     (tile_job_scale[31:16]),
    .job_signature (tile_job_signature[63:32]),
    .cfg_valid     (tile_cfg_valid[1]),
    .cfg_write     (tile_cfg_write[1]),
    .cfg_addr      (tile_cfg_addr[21:11]),
    .cfg_wdata     (tile_cfg_wdata[63:32]),
    .cfg_ready     (tile_cfg_ready[1]),
    .cfg_rvalid    (tile_cfg_rvalid[1]),
    .cfg_rdata     (tile_cfg_rdata[63:32]),
    .rec_valid     (tile_rec_valid[1]),
    .rec_ready     (tile_rec_ready[1]),
    .rec_last      (tile_rec_last[1]),
    .rec_data      (tile_rec_data[127:64]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  tse_tile u_tile_2 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[2]),
    .job_valid     (tile_job_valid[2]),
    .job_ready     (tile_job_ready[2]),
    .job_kind      (tile_job_kind[2]),
    .job_seed      (tile_job_seed[191:128]),
    .job_scale     (tile_job_scale[47:32]),
    .job_signature (tile_job_signature[95:64]),
    .cfg_valid     (tile_cfg_valid[2]),
    .cfg_write     (tile_cfg_write[2]),
    .cfg_addr      (tile_cfg_addr[32:22]),
    .cfg_wdata     (tile_cfg_wdata[95:64]),
    .cfg_ready     (tile_cfg_ready[2]),
    .cfg_rvalid    (tile_cfg_rvalid[2]),
    .cfg_rdata     (tile_cfg_rdata[95:64]),
    .rec_valid     (tile_rec_valid[2]),
    .rec_ready     (tile_rec_ready[2]),
    .rec_last      (tile_rec_last[2]),
    .rec_data      (tile_rec_data[191:128]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  tse_tile u_tile_3 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[3]),
    .job_valid     (tile_job_valid[3]),
    .job_ready     (tile_job_ready[3]),
    .job_kind      (tile_job_kind[3]),
    .job_seed      (tile_job_seed[255:192]),
    .job_scale     (tile_job_scale[63:48]),
    .job_signature (tile_job_signature[127:96]),
    .cfg_valid     (tile_cfg_valid[3]),
    .cfg_write     (tile_cfg_write[3]),
    .cfg_addr      (tile_cfg_addr[43:33]),
    .cfg_wdata     (tile_cfg_wdata[127:96]),
    .cfg_ready     (tile_cfg_ready[3]),
    .cfg_rvalid    (tile_cfg_rvalid[3]),
    .cfg_rdata     (tile_cfg_rdata[127:96]),
    .rec_valid     (tile_rec_valid[3]),
    .rec_ready     (tile_rec_ready[3]),
    .rec_last      (tile_rec_last[3]),
    .rec_data      (tile_rec_data[255:192]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  tse_tile u_tile_4 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[4]),
    .job_valid     (tile_job_valid[4]),
    .job_ready     (tile_job_ready[4]),
    .job_kind      (tile_job_kind[4]),
    .job_seed      (tile_job_seed[319:256]),
    .job_scale     (tile_job_scale[79:64]),
    .job_signature (tile_job_signature[159:128]),
    .cfg_valid     (tile_cfg_valid[4]),
    .cfg_write     (tile_cfg_write[4]),
    .cfg_addr      (tile_cfg_addr[54:44]),
    .cfg_wdata     (tile_cfg_wdata[159:128]),
    .cfg_ready     (tile_cfg_ready[4]),
    .cfg_rvalid    (tile_cfg_rvalid[4]),
    .cfg_rdata     (tile_cfg_rdata[159:128]),
    .rec_valid     (tile_rec_valid[4]),
    .rec_ready     (tile_rec_ready[4]),
    .rec_last      (tile_rec_last[4]),
    .rec_data      (tile_rec_data[319:256]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  tse_tile u_tile_5 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[5]),
    .job_valid     (tile_job_valid[5]),
    .job_ready     (tile_job_ready[5]),
    .job_kind      (tile_job_kind[5]),
    .job_seed      (tile_job_seed[383:320]),
    .job_scale     (tile_job_scale[95:80]),
    .job_signature (tile_job_signature[191:160]),
    .cfg_valid     (tile_cfg_valid[5]),
    .cfg_write     (tile_cfg_write[5]),
    .cfg_addr      (tile_cfg_addr[65:55]),
    .cfg_wdata     (tile_cfg_wdata[191:160]),
    .cfg_ready     (tile_cfg_ready[5]),
    .cfg_rvalid    (tile_cfg_rvalid[5]),
    .cfg_rdata     (tile_cfg_rdata[191:160]),
    .rec_valid     (tile_rec_valid[5]),
    .rec_ready     (tile_rec_ready[5]),
    .rec_last      (tile_rec_last[5]),
    .rec_data      (tile_rec_data[383:320]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  tse_tile u_tile_6 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[6]),
    .job_valid     (tile_job_valid[6]),
    .job_ready     (tile_job_ready[6]),
    .job_kind      (tile_job_kind[6]),
    .job_seed      (tile_job_seed[447:384]),
    .job_scale     (tile_job_scale[111:96]),
    .job_signature (tile_job_signature[223:192]),
    .cfg_valid     (tile_cfg_valid[6]),
    .cfg_write     (tile_cfg_write[6]),
    .cfg_addr      (tile_cfg_addr[76:66]),
    .cfg_wdata     (tile_cfg_wdata[223:192]),
    .cfg_ready     (tile_cfg_ready[6]),
    .cfg_rvalid    (tile_cfg_rvalid[6]),
    .cfg_rdata     (tile_cfg_rdata[223:192]),
    .rec_valid     (tile_rec_valid[6]),
    .rec_ready     (tile_rec_ready[6]),
    .rec_last      (tile_rec_last[6]),
    .rec_data      (tile_rec_data[447:384]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  tse_tile u_tile_7 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_n[7]),
    .job_valid     (tile_job_valid[7]),
    .job_ready     (tile_job_ready[7]),
    .job_kind      (tile_job_kind[7]),
    .job_seed      (tile_job_seed[511:448]),
    .job_scale     (tile_job_scale[127:112]),
    .job_signature (tile_job_signature[255:224]),
    .cfg_valid     (tile_cfg_valid[7]),
    .cfg_write     (tile_cfg_write[7]),
    .cfg_addr      (tile_cfg_addr[87:77]),
    .cfg_wdata     (tile_cfg_wdata[255:224]),
    .cfg_ready     (tile_cfg_ready[7]),
    .cfg_rvalid    (tile_cfg_rvalid[7]),
    .cfg_rdata     (tile_cfg_rdata[255:224]),
    .rec_valid     (tile_rec_valid[7]),
    .rec_ready     (tile_rec_ready[7]),
    .rec_last      (tile_rec_last[7]),
    .rec_data      (tile_rec_data[511:448]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

endmodule
