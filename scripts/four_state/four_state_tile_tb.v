`timescale 1ns/1ps
module four_state_tile_tb;

  parameter RESET_CYCLES = 4;
  parameter CHECK_CYCLES = 600;

  // CLOCK AND RESET
  reg clk_core = 1'b0;
  reg rst_n = 1'b1;

  always #(0.4686) clk_core = ~clk_core;

  // DUT
  reg         job_valid = 1'b0;
  reg         job_kind = 1'b0;
  reg  [63:0] job_seed = 64'd0;
  reg  [15:0] job_scale = 16'd0;
  reg  [31:0] job_signature = 32'd0;
  reg         cfg_valid = 1'b0;
  reg         cfg_write = 1'b0;
  reg  [10:0] cfg_addr = 11'd0;
  reg  [31:0] cfg_wdata = 32'd0;
  reg         rec_ready = 1'b1;
  wire        job_ready;
  wire        cfg_ready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire        rec_valid;
  wire        rec_last;
  wire [63:0] rec_data;
  wire [7:0]  scan_out;

  tse_tile dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_kind      (job_kind),
    .job_seed      (job_seed),
    .job_scale     (job_scale),
    .job_signature (job_signature),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // OUTPUT MONITOR
  // Outputs are sampled at the falling edge, from the first rising edge after
  // rst_n rises until the next reset.
  localparam OUTPUTS = 5;
  reg         checking = 1'b0;
  integer     samples = 0;
  integer     unknown [0:OUTPUTS-1];
  integer     first_unknown [0:OUTPUTS-1];
  integer     cycle = 0;
  integer     failures = 0;
  integer     index;
  wire [OUTPUTS-1:0] controls = {rec_last, rec_valid, cfg_rvalid, cfg_ready, job_ready};

  function [79:0] output_name(input integer which);
    case (which)
      0: output_name = "job_ready";
      1: output_name = "cfg_ready";
      2: output_name = "cfg_rvalid";
      3: output_name = "rec_valid";
      default: output_name = "rec_last";
    endcase
  endfunction

  initial
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(negedge clk_core)
    if (checking) begin
      samples = samples + 1;
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (controls[index] === 1'bx || controls[index] === 1'bz) begin
          if (unknown[index] == 0)
            first_unknown[index] = cycle;
          unknown[index] = unknown[index] + 1;
        end
    end

  // SEQUENCE
  task reset_and_watch(input integer watch_cycles);
    begin
      @(posedge clk_core);
      #(0.1) rst_n = 1'b0;
      checking = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #(0.1) rst_n = 1'b1;
      @(posedge clk_core);
      checking = 1'b1;
      repeat (watch_cycles) @(posedge clk_core);
    end
  endtask

  // One register read once the table is cleared. ITER_LIMIT resets to 10.
  task read_iter_limit;
    integer waited;
    begin
      waited = 0;
      while (cfg_ready !== 1'b1 && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      #(0.1) cfg_valid = 1'b1;
      cfg_addr = 11'h600;
      @(posedge clk_core);
      #(0.1) cfg_valid = 1'b0;
      waited = 0;
      while (cfg_rvalid !== 1'b1 && waited < 100) begin
        @(negedge clk_core);
        waited = waited + 1;
      end
      if (cfg_rvalid !== 1'b1 || cfg_rdata !== 32'd10) begin
        $display("four_state: tile ITER_LIMIT read gave cfg_rvalid %b cfg_rdata %h, expected 1 and 0000000a",
                 cfg_rvalid, cfg_rdata);
        failures = failures + 1;
      end else
        $display("four_state: tile ITER_LIMIT read 0000000a");
    end
  endtask

  initial begin
    #(1.0);
    reset_and_watch(CHECK_CYCLES);
    read_iter_limit;
    reset_and_watch(CHECK_CYCLES);

    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown[index] != 0) begin
        $display("four_state: tile %0s unknown in %0d of %0d samples, first at cycle %0d",
                 output_name(index), unknown[index], samples, first_unknown[index]);
        failures = failures + 1;
      end else
        $display("four_state: tile %0s known in all %0d samples", output_name(index), samples);
    end
    if (failures == 0)
      $display("FOUR-STATE PASS tile");
    else
      $display("FOUR-STATE FAIL tile (%0d)", failures);
    $finish;
  end

endmodule
