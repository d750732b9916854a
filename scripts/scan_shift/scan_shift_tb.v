`timescale 1ns/1ps
module scan_shift_tb;

  parameter CHAINS = 8;
  parameter MAXIMUM_CYCLES = 4096;

  // SHIFT CLOCK
  // Both clocks run at the 100 MHz shift rate, in phase. No chain crosses
  // between them.
  reg clock = 1'b0;

  always #5 clock = ~clock;

  // DUT
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`ifdef STRIP
  tse_strip dut (
    .clk_ahb       (clock),
    .rst_ahb_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (17'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .log_valid     (),
    .log_data      (),
    .log_ready     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tse_tile dut (
    .clk_core      (clock),
    .rst_n         (1'b1),
    .job_valid     (1'b0),
    .job_ready     (),
    .job_kind      (1'b0),
    .job_seed      (64'd0),
    .job_scale     (16'd0),
    .job_signature (32'd0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (11'd0),
    .cfg_wdata     (32'd0),
    .cfg_ready     (),
    .cfg_rvalid    (),
    .cfg_rdata     (),
    .rec_valid     (),
    .rec_ready     (1'b1),
    .rec_last      (),
    .rec_data      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // SHIFT
  // A new scan_in word is applied at each falling edge and scan_out is
  // recorded 1 ns later, so a chain of N flops shows scan_in of N cycles
  // before.
  reg [CHAINS-1:0] pattern [0:MAXIMUM_CYCLES-1];
  reg [8*512-1:0]  pattern_file;
  reg [8*512-1:0]  record_file;
  integer          cycles;
  integer          cycle;
  integer          record;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAXIMUM_CYCLES) begin
      $display("scan_shift_tb: needs +pattern, +record and +cycles up to %0d", MAXIMUM_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      #1;
      $fdisplay(record, "%b", scan_out);
    end
    $fclose(record);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
