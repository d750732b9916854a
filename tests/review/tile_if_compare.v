// Old and new tse_tile_if side by side, with the new one's register responses one cycle later and otherwise equal.
`timescale 1ns/1ps

module tile_if_compare;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  // SHARED INPUTS
  reg         rst_n = 1'b0;
  reg         job_valid = 1'b0;
  reg         job_kind = 1'b0;
  reg [63:0]  job_seed = 64'd0;
  reg [15:0]  job_scale = 16'd0;
  reg [31:0]  job_signature = 32'd0;
  reg         cfg_valid = 1'b0;
  reg         cfg_write = 1'b0;
  reg [10:0]  cfg_addr = 11'd0;
  reg [31:0]  cfg_wdata = 32'd0;
  reg         rec_ready = 1'b0;
  reg         load_ready = 1'b0;
  reg         frame_end = 1'b0;
  reg         slot_available = 1'b0;
  reg [4:0]   slots_in_use = 5'd0;
  reg         capture_busy = 1'b0;
  reg         decoded = 1'b0;
  reg         captured = 1'b0;
  reg [6:0]   capture_cycles = 7'd0;
  reg         replay_done = 1'b0;
  reg [17:0]  replay_cycles = 18'd0;
  reg         buffer_grant = 1'b0;
  reg         buffer_data_valid = 1'b0;
  reg [63:0]  buffer_rdata = 64'd0;
  reg         record_valid = 1'b0;
  reg [63:0]  record_word = 64'd0;
  reg         record_last = 1'b0;
  reg         table_cleared = 1'b0;
  reg         table_done = 1'b0;
  reg [31:0]  table_rdata = 32'd0;
  reg         collision = 1'b0;
  reg         table_updated = 1'b0;
  reg [1:0]   table_cycles = 2'd0;

  integer errors = 0;

  `include "tile_if_pair.vh"

  // SAME OUTPUTS
  // The register response moves by one cycle and is compared with the requests below. Request fields towards the
  // memories count only while their request is high.
`define SAME(name) if (old_``name !== new_``name) mismatch(`"name`", old_``name, new_``name);
`define SAME_WHEN(request, name) if (old_``request && old_``name !== new_``name) mismatch(`"name`", old_``name, new_``name);

  task mismatch(input [8*24-1:0] name, input [767:0] old_value, input [767:0] new_value);
    begin
      $display("MISMATCH %0t %0s old %0h new %0h", $time, name, old_value, new_value);
      errors = errors + 1;
    end
  endtask

  task check_outputs;
    begin
      `SAME(job_ready)
      `SAME(rec_valid)
      `SAME(rec_last)
      `SAME(rec_data)
      `SAME(reset_n)
      `SAME(frame_valid)
      `SAME(cfg_iter_limit)
      `SAME(cfg_offset)
      `SAME(cfg_early_stop)
      `SAME(base_matrix)
      `SAME(load_start)
      `SAME(reserve)
      `SAME(frame_kind)
      `SAME(frame_last)
      `SAME(frame_index)
      `SAME(frame_seed)
      `SAME(frame_scale)
      `SAME(frame_signature)
      `SAME(job_iter_limit)
      `SAME(job_replay_len)
      `SAME(job_cycles)
      `SAME(buffer_request)
      `SAME_WHEN(buffer_request, buffer_word)
      `SAME(record_ready)
      `SAME(record_held)
      `SAME(record_sent)
      `SAME(table_request)
      `SAME_WHEN(table_request, table_write)
      `SAME_WHEN(table_request, table_high)
      `SAME_WHEN(table_request, table_index)
      `SAME_WHEN(table_request, table_wdata)
    end
  endtask

  // REQUEST BOOKKEEPING
  integer cycle = 0;
  integer cycles = 200000;
  integer seed = 1;
  integer reset_every = 4000;
  integer rng;
  reg     outstanding = 1'b0;
  reg     request_register;
  reg     request_write_q;
  reg [10:0] request_address;
  integer accept_cycle;
  reg     old_done;
  reg     new_done;
  integer old_cycle;
  integer new_cycle;
  reg [31:0] old_data;
  reg [31:0] new_data;
  integer old_latency_min = 1000;
  integer old_latency_max = 0;
  integer new_latency_min = 1000;
  integer new_latency_max = 0;

  integer register_reads = 0;
  integer register_writes = 0;
  integer other_accesses = 0;
  integer nonzero_reads = 0;
  integer model_checked = 0;
  integer cut_by_reset = 0;
  integer cut_new_only = 0;
  integer resets = 0;
  integer first_cycle_accepts = 0;
  integer back_to_back = 0;
  integer last_both_ready_rise = -10;
  integer read_count [0:511];
  integer write_count [0:511];
  integer sweep = 0;
  integer i;

  // MODEL OF THE WRITABLE REGISTERS
  reg [5:0]  model_iter_limit;
  reg [3:0]  model_offset;
  reg        model_early_stop;
  reg [4:0]  model_replay_len;
  reg [15:0] model_scale [0:15];
  reg [5:0]  model_base [0:127];
  reg        model_known;

  task model_reset;
    begin
      model_iter_limit = 6'd10;
      model_offset = 4'd1;
      model_early_stop = 1'b1;
      model_replay_len = 5'd1;
      for (i = 0; i < 16; i = i + 1)
        model_scale[i] = 16'd0;
      for (i = 0; i < 128; i = i + 1)
        model_base[i] = 6'd0;
    end
  endtask

  task model_write(input [8:0] index, input [31:0] value);
    begin
      if (index == 9'h000) model_iter_limit = value[5:0];
      if (index == 9'h001) model_offset = value[3:0];
      if (index == 9'h002) model_early_stop = value[0];
      if (index == 9'h003) model_replay_len = value[4:0];
      if (index[8:4] == 5'b00001) model_scale[index[3:0]] = value[15:0];
      if (index[8:7] == 2'b01) model_base[index[6:0]] = value[5:0];
    end
  endtask

  // Reads of the writable registers and their aliases have a known value, counters do not
  task model_read(input [8:0] index, output known, output [31:0] value);
    begin
      known = 1'b1;
      value = 32'd0;
      if (index[8:7] == 2'b01)
        value = {26'd0, model_base[index[6:0]]};
      else if (index[8:4] == 5'b00001)
        value = {16'd0, model_scale[index[3:0]]};
      else if (index[3:0] == 4'h0)
        value = {26'd0, model_iter_limit};
      else if (index[3:0] == 4'h1)
        value = {28'd0, model_offset};
      else if (index[3:0] == 4'h2)
        value = {31'd0, model_early_stop};
      else if (index[3:0] == 4'h3)
        value = {27'd0, model_replay_len};
      else if (index[3:0] >= 4'hE)
        value = 32'd0;
      else
        known = 1'b0;
    end
  endtask

  // MEMORY PORT MODELS
  reg     table_busy = 1'b0;
  integer table_wait = 0;
  reg     buffer_busy = 1'b0;
  integer buffer_wait = 0;
  integer table_cleared_at = 0;
  integer reset_left = 0;

  reg        expect_known;
  reg [31:0] expect_value;
  reg        was_both_ready;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("reset_every=%d", reset_every))
      ;
    if ($value$plusargs("cycles=%d", cycles))
      ;
    $display("seed %0d, %0d cycles", seed, cycles);
    rng = seed;
    for (i = 0; i < 512; i = i + 1) begin
      read_count[i] = 0;
      write_count[i] = 0;
    end
    model_reset;
    reset_left = 5;
    was_both_ready = 1'b0;

    while (cycle < cycles) begin
      @(posedge clk);
      #0.1;
      cycle = cycle + 1;

      // RESPONSES OF THE EDGE JUST PASSED
      if (old_cfg_rvalid) begin
        if (!outstanding || old_done) begin
          $display("ERROR %0t old response with no request", $time);
          errors = errors + 1;
        end else begin
          old_done = 1'b1;
          old_cycle = cycle;
          old_data = old_cfg_rdata;
        end
      end
      if (new_cfg_rvalid) begin
        if (!outstanding || new_done) begin
          $display("ERROR %0t new response with no request", $time);
          errors = errors + 1;
        end else begin
          new_done = 1'b1;
          new_cycle = cycle;
          new_data = new_cfg_rdata;
        end
      end
      if (outstanding && old_done && new_done) begin
        if (new_cycle - old_cycle != (request_register ? 1 : 0)) begin
          $display("ERROR %0t address %h: old response in cycle %0d, new in %0d", $time, request_address,
                   old_cycle, new_cycle);
          errors = errors + 1;
        end
        if (old_data !== new_data) begin
          $display("ERROR %0t address %h write %b: old data %h, new data %h", $time, request_address,
                   request_write_q, old_data, new_data);
          errors = errors + 1;
        end
        if (request_register) begin
          if (old_cycle - accept_cycle < old_latency_min) old_latency_min = old_cycle - accept_cycle;
          if (old_cycle - accept_cycle > old_latency_max) old_latency_max = old_cycle - accept_cycle;
          if (new_cycle - accept_cycle < new_latency_min) new_latency_min = new_cycle - accept_cycle;
          if (new_cycle - accept_cycle > new_latency_max) new_latency_max = new_cycle - accept_cycle;
          if (!request_write_q) begin
            register_reads = register_reads + 1;
            read_count[request_address[8:0]] = read_count[request_address[8:0]] + 1;
            if (new_data != 32'd0)
              nonzero_reads = nonzero_reads + 1;
            if (expect_known) begin
              model_checked = model_checked + 1;
              if (new_data !== expect_value) begin
                $display("ERROR %0t address %h: read %h, model %h", $time, request_address, new_data, expect_value);
                errors = errors + 1;
              end
            end
          end else begin
            register_writes = register_writes + 1;
            write_count[request_address[8:0]] = write_count[request_address[8:0]] + 1;
          end
        end else
          other_accesses = other_accesses + 1;
        outstanding = 1'b0;
      end

      // INTERNAL RESET
      if (new_reset_n !== 1'b1 || old_reset_n !== 1'b1) begin
        if (outstanding)
          cut_by_reset = cut_by_reset + 1;
        if (outstanding && old_done && !new_done)
          cut_new_only = cut_new_only + 1;
        outstanding = 1'b0;
        table_busy = 1'b0;
        buffer_busy = 1'b0;
        model_reset;
        table_cleared_at = cycle + 3 + ($urandom(rng) % 20);
      end

      if (outstanding && cycle - accept_cycle > 60) begin
        $display("ERROR %0t address %h: no response after 60 cycles", $time, request_address);
        errors = errors + 1;
        outstanding = 1'b0;
      end

      // RESET PIN
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left = reset_left - 1;
      end else if (cycle > 600 && ($urandom(rng) % reset_every) == 0) begin
        rst_n = 1'b0;
        reset_left = $urandom(rng) % 6;
        resets = resets + 1;
      end else
        rst_n = 1'b1;
      table_cleared = (cycle >= table_cleared_at) && (new_reset_n === 1'b1);

      // TABLE PORT
      table_done = 1'b0;
      if (table_busy) begin
        if (table_wait == 0) begin
          table_done = 1'b1;
          table_rdata = $urandom(rng);
          table_busy = 1'b0;
        end else
          table_wait = table_wait - 1;
      end else if (old_table_request === 1'b1 && new_reset_n === 1'b1) begin
        table_busy = 1'b1;
        table_wait = $urandom(rng) % 3;
      end

      // CAPTURE BUFFER PORT
      buffer_grant = 1'b0;
      buffer_data_valid = 1'b0;
      if (buffer_busy) begin
        if (buffer_wait == 0) begin
          buffer_data_valid = 1'b1;
          buffer_rdata = {$urandom(rng), $urandom(rng)};
          buffer_busy = 1'b0;
        end else
          buffer_wait = buffer_wait - 1;
      end else if (old_buffer_request === 1'b1 && new_reset_n === 1'b1 && ($urandom(rng) % 3) == 0) begin
        buffer_grant = 1'b1;
        buffer_busy = 1'b1;
        buffer_wait = 0;
      end

      // EVENTS
      job_valid = $urandom(rng) % 2;
      job_kind = $urandom(rng) % 2;
      job_seed = {$urandom(rng), $urandom(rng)};
      job_scale = $urandom(rng);
      job_signature = $urandom(rng);
      rec_ready = $urandom(rng) % 2;
      load_ready = $urandom(rng) % 2;
      frame_end = ($urandom(rng) % 10) == 0;
      slot_available = ($urandom(rng) % 4) != 0;
      slots_in_use = $urandom(rng);
      capture_busy = ($urandom(rng) % 5) == 0;
      decoded = ($urandom(rng) % 3) == 0;
      captured = ($urandom(rng) % 3) == 0;
      capture_cycles = $urandom(rng);
      replay_done = ($urandom(rng) % 8) == 0;
      replay_cycles = $urandom(rng);
      record_valid = $urandom(rng) % 2;
      record_word = {$urandom(rng), $urandom(rng)};
      record_last = ($urandom(rng) % 5) == 0;
      collision = ($urandom(rng) % 4) == 0;
      table_updated = ($urandom(rng) % 4) == 0;
      table_cycles = $urandom(rng);

      // REQUEST
      // Sent only when both tiles show cfg_ready, so both take it in the same cycle
      cfg_valid = 1'b0;
      cfg_write = $urandom(rng) % 2;
      cfg_addr = $urandom(rng);
      cfg_wdata = $urandom(rng);
      if (!was_both_ready && old_cfg_ready && new_cfg_ready)
        last_both_ready_rise = cycle;
      was_both_ready = old_cfg_ready && new_cfg_ready;
      if (!outstanding && old_cfg_ready === 1'b1 && new_cfg_ready === 1'b1 && rst_n && ($urandom(rng) % 10) < 7) begin
        if (sweep < 512) begin
          cfg_write = 1'b0;
          cfg_addr = 11'h600 + sweep;
          sweep = sweep + 1;
        end else if (sweep < 1024) begin
          cfg_write = 1'b1;
          cfg_addr = 11'h600 + (sweep - 512);
          sweep = sweep + 1;
        end else if (sweep < 1536) begin
          cfg_write = 1'b0;
          cfg_addr = 11'h600 + (sweep - 1024);
          sweep = sweep + 1;
        end else begin
          case ($urandom(rng) % 10)
            0: cfg_addr = 11'h400 + ($urandom(rng) % 512);
            1: cfg_addr = $urandom(rng) % 1024;
            2: cfg_addr = 11'h600 + ($urandom(rng) % 16);
            default: cfg_addr = 11'h600 + ($urandom(rng) % 512);
          endcase
          cfg_write = ($urandom(rng) % 10) < 4;
        end
        if (cfg_addr[10])
          ;
        else
          cfg_write = 1'b0;
        cfg_valid = 1'b1;
        outstanding = 1'b1;
        old_done = 1'b0;
        new_done = 1'b0;
        accept_cycle = cycle;
        request_register = (cfg_addr[10:9] == 2'b11);
        request_write_q = cfg_write;
        request_address = cfg_addr;
        if (cycle == last_both_ready_rise)
          first_cycle_accepts = first_cycle_accepts + 1;
        if (request_register && cfg_write)
          model_write(cfg_addr[8:0], cfg_wdata);
        if (request_register && !cfg_write)
          model_read(cfg_addr[8:0], expect_known, expect_value);
        else
          expect_known = 1'b0;
      end

      #0.2;
      if (new_reset_n === 1'b1 && cycle > 8)
        check_outputs;
    end

    for (i = 0; i < 512; i = i + 1)
      if (read_count[i] == 0 || write_count[i] == 0) begin
        $display("ERROR register index %h read %0d times, written %0d times", i, read_count[i], write_count[i]);
        errors = errors + 1;
      end
    $display("register reads %0d (%0d nonzero, %0d against the model), register writes %0d, table and buffer %0d",
             register_reads, nonzero_reads, model_checked, register_writes, other_accesses);
    $display("register response after accept: old %0d to %0d cycles, new %0d to %0d cycles",
             old_latency_min, old_latency_max, new_latency_min, new_latency_max);
    $display("resets %0d, requests cut by reset %0d (answered by the old design only %0d), accepts in the first ready cycle %0d",
             resets, cut_by_reset, cut_new_only, first_cycle_accepts);
    if (errors == 0)
      $display("COMPARE PASS");
    else
      $display("COMPARE FAIL, %0d errors", errors);
    $finish;
  end

endmodule
