`timescale 1ns/1ps
module four_state_strip_tb;

  parameter RESET_CYCLES = 4;
  parameter CORE_CHECK_CYCLES = 600;
  parameter AHB_CHECK_CYCLES = 100;

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_ahb = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_ahb_n = 1'b1;

  always #(0.4686) clk_core = ~clk_core;

  initial begin
    #(0.3171);
    forever #(1.25) clk_ahb = ~clk_ahb;
  end

  // DUT
  reg          ahb_hsel = 1'b0;
  reg          ahb_hwrite = 1'b0;
  reg  [16:0]  ahb_haddr = 17'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg  [2:0]   ahb_hsize = 3'd2;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         log_valid;
  wire [127:0] log_data;
  wire [67:0]  scan_out;

  tse_strip dut (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (1'b1),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_ready     (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (68'd0),
    .scan_out      (scan_out)
  );

  // OUTPUT MONITORS
  // Each output is sampled at the falling edge of its clock, from the first
  // rising edge after its reset is released.
  reg     core_checking = 1'b0;
  reg     ahb_checking = 1'b0;
  integer core_cycle = 0;
  integer ahb_cycle = 0;
  integer core_samples = 0;
  integer ahb_samples = 0;
  integer log_valid_unknown = 0;
  integer hreadyout_unknown = 0;
  integer hresp_unknown = 0;
  integer first_log_valid = -1;
  integer first_hreadyout = -1;
  integer first_hresp = -1;
  integer reset_samples = 0;
  integer reset_not_okay = 0;
  integer failures = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ahb)
    ahb_cycle <= ahb_cycle + 1;

  always @(negedge clk_core)
    if (core_checking) begin
      core_samples = core_samples + 1;
      if (log_valid !== 1'b0 && log_valid !== 1'b1) begin
        if (log_valid_unknown == 0)
          first_log_valid = core_cycle;
        log_valid_unknown = log_valid_unknown + 1;
      end
    end

  always @(negedge clk_ahb)
    if (ahb_checking) begin
      ahb_samples = ahb_samples + 1;
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        if (hreadyout_unknown == 0)
          first_hreadyout = ahb_cycle;
        hreadyout_unknown = hreadyout_unknown + 1;
      end
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
        if (hresp_unknown == 0)
          first_hresp = ahb_cycle;
        hresp_unknown = hresp_unknown + 1;
      end
    end

  // ahb_hreadyout must be high with OKAY for the whole of rst_ahb_n, from
  // 50 ps after it falls.
  task check_ahb_reset_response;
    begin
      reset_samples = reset_samples + 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        if (reset_not_okay == 0)
          $display("four_state: strip ahb_hreadyout %b ahb_hresp %b during rst_ahb_n at %0t ps",
                   ahb_hreadyout, ahb_hresp, $time);
        reset_not_okay = reset_not_okay + 1;
      end
    end
  endtask

  always @(negedge rst_ahb_n) begin
    #(0.05);
    if (!rst_ahb_n)
      check_ahb_reset_response;
  end

  always @(clk_ahb)
    if (rst_ahb_n === 1'b0)
      check_ahb_reset_response;

  // RESETS
  // rst_ahb_n falls at once and rises just after a clk_ahb edge. rst_core_n
  // is asynchronous both ways.
  task assert_resets(input core, input ahb);
    begin
      if (ahb) begin
        rst_ahb_n = 1'b0;
        ahb_checking = 1'b0;
      end
      if (core) begin
        rst_core_n = 1'b0;
        core_checking = 1'b0;
      end
    end
  endtask

  task release_resets(input core, input ahb);
    begin
      @(posedge clk_ahb);
      #(0.1);
      if (core && log_valid !== 1'b0) begin
        $display("four_state: strip log_valid %b at the end of rst_core_n", log_valid);
        failures = failures + 1;
      end
      if (ahb)
        rst_ahb_n = 1'b1;
      if (core)
        rst_core_n = 1'b1;
      fork
        if (core) begin
          @(posedge clk_core);
          core_checking = 1'b1;
        end
        if (ahb) begin
          @(posedge clk_ahb);
          ahb_checking = 1'b1;
        end
      join
    end
  endtask

  task reset_and_watch(input core, input ahb);
    begin
      #(0.37);
      assert_resets(core, ahb);
      repeat (RESET_CYCLES) @(posedge clk_ahb);
      release_resets(core, ahb);
      if (core)
        repeat (CORE_CHECK_CYCLES) @(posedge clk_core);
      else
        repeat (AHB_CHECK_CYCLES) @(posedge clk_ahb);
    end
  endtask

  // AHB READ
  // A single read with the bus otherwise idle. ahb_hrdata is judged only in
  // the cycle that completes the read with OKAY.
  task ahb_read(input [16:0] address, input [31:0] expected, input check_value);
    integer waited;
    begin
      @(posedge clk_ahb);
      #(0.1);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(posedge clk_ahb);
      #(0.1);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waited = 0;
      @(negedge clk_ahb);
      while (ahb_hreadyout !== 1'b1 && waited < 4000) begin
        @(negedge clk_ahb);
        waited = waited + 1;
      end
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        $display("four_state: strip read of %h ended with ahb_hreadyout %b ahb_hresp %b after %0d cycles",
                 address, ahb_hreadyout, ahb_hresp, waited);
        failures = failures + 1;
      end else if (^ahb_hrdata === 1'bx) begin
        $display("four_state: strip read of %h returned unknown data %h", address, ahb_hrdata);
        failures = failures + 1;
      end else if (check_value && ahb_hrdata !== expected) begin
        $display("four_state: strip read of %h returned %h, expected %h", address, ahb_hrdata, expected);
        failures = failures + 1;
      end else
        $display("four_state: strip read of %h returned %h with OKAY", address, ahb_hrdata);
    end
  endtask

  // SEQUENCE
  // Both resets from power-up, then each alone, then reads of the spine
  // status and of ITER_LIMIT in the first and last tiles (reset value 10).
  initial begin
    #(1.0);
    reset_and_watch(1'b1, 1'b1);
    reset_and_watch(1'b0, 1'b1);
    reset_and_watch(1'b1, 1'b0);
    ahb_read(17'h10004, 32'd0, 1'b0);
    ahb_read(17'h01800, 32'd10, 1'b1);
    ahb_read(17'h0F800, 32'd10, 1'b1);

    if (log_valid_unknown != 0) begin
      $display("four_state: strip log_valid unknown in %0d of %0d samples, first at core cycle %0d",
               log_valid_unknown, core_samples, first_log_valid);
      failures = failures + 1;
    end else
      $display("four_state: strip log_valid known in all %0d samples", core_samples);
    if (hreadyout_unknown != 0) begin
      $display("four_state: strip ahb_hreadyout unknown in %0d of %0d samples, first at clk_ahb cycle %0d",
               hreadyout_unknown, ahb_samples, first_hreadyout);
      failures = failures + 1;
    end else
      $display("four_state: strip ahb_hreadyout known in all %0d samples", ahb_samples);
    if (hresp_unknown != 0) begin
      $display("four_state: strip ahb_hresp unknown in %0d of %0d samples, first at clk_ahb cycle %0d",
               hresp_unknown, ahb_samples, first_hresp);
      failures = failures + 1;
    end else
      $display("four_state: strip ahb_hresp known in all %0d samples", ahb_samples);
    if (reset_not_okay != 0) begin
      $display("four_state: strip ahb_hreadyout not high with OKAY in %0d of %0d samples during rst_ahb_n",
               reset_not_okay, reset_samples);
      failures = failures + 1;
    end else
      $display("four_state: strip ahb_hreadyout high with OKAY in all %0d samples during rst_ahb_n", reset_samples);

    if (failures == 0)
      $display("FOUR-STATE PASS strip");
    else
      $display("FOUR-STATE FAIL strip (%0d)", failures);
    $finish;
  end

endmodule
