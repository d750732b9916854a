`timescale 1ns/1ps

module tse_ahb_master (
  input             clk,
  input             rst_n,
  input      [63:0] core_cycle,       // for failure messages
  output reg        hsel,
  output reg [16:0] haddr,
  output reg [1:0]  htrans,
  output reg        hwrite,
  output reg [2:0]  hsize,
  output reg [31:0] hwdata,
  output            hready,
  input             hreadyout,
  input             hresp,
  input      [31:0] hrdata,
  output reg [31:0] failures
);

  localparam IDLE = 2'd0;
  localparam BUSY = 2'd1;
  localparam NONSEQ = 2'd2;
  localparam SEQ = 2'd3;

  localparam OKAY = 0;
  localparam ERROR = 1;
  localparam EITHER = 2;

  // Outputs change this long after the rising edge, so the design's flops always see the old values.
  localparam real DRIVE_SKEW = 0.1;

  localparam SLOTS = 256;
  localparam TIMEOUT_CYCLES = 4000;

  // TRANSFER LIST
  reg [1:0]  slot_trans [0:SLOTS-1];
  reg        slot_sel [0:SLOTS-1];
  reg [16:0] slot_addr [0:SLOTS-1];
  reg        slot_write [0:SLOTS-1];
  reg [2:0]  slot_size [0:SLOTS-1];
  reg [31:0] slot_wdata [0:SLOTS-1];
  reg [7:0]  slot_foreign_waits [0:SLOTS-1];   // wait states of the other slave, for hsel low
  reg        slot_cancel [0:SLOTS-1];          // replaced by IDLE when the transfer before it gets ERROR
  reg [1:0]  slot_expect_resp [0:SLOTS-1];
  reg [31:0] slot_expect_data [0:SLOTS-1];
  reg [31:0] slot_expect_mask [0:SLOTS-1];
  integer    slot_count;

  // results
  reg        slot_done [0:SLOTS-1];
  reg        slot_resp [0:SLOTS-1];
  reg [31:0] slot_rdata [0:SLOTS-1];
  reg        slot_aborted [0:SLOTS-1];
  reg        slot_cancelled [0:SLOTS-1];
  reg [15:0] slot_waits [0:SLOTS-1];

  reg        keep_going;
  integer    accesses;                         // NONSEQ and SEQ transfers to the strip that completed
  integer    errors_seen;
  reg        last_aborted;

  // Bus HREADY. The other slave answers the data phases of hsel-low transfers.
  reg foreign_phase;
  reg foreign_ready;
  integer foreign_left;
  assign hready = foreign_phase ? foreign_ready : hreadyout;

  // sampled in the low half of the clock, so they are the values the next rising edge sees
  reg        sample_ready;
  reg        sample_readyout;
  reg        sample_resp;
  reg [31:0] sample_rdata;
  reg        sample_rst_n;

  initial begin
    hsel = 1'b0;
    haddr = 17'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    foreign_phase = 1'b1;
    foreign_ready = 1'b1;
    foreign_left = 0;
    failures = 0;
    accesses = 0;
    errors_seen = 0;
    last_aborted = 1'b0;
    keep_going = $test$plusargs("keep_going");
  end

  task failed;
    begin
      failures = failures + 1;
      if (!keep_going)
        $finish;
    end
  endtask

  // Master reset: outputs go IDLE at once, as the master is held by the same reset.
  task bus_reset;
    begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      foreign_phase = 1'b1;
      foreign_ready = 1'b1;
      foreign_left = 0;
    end
  endtask

  // HWDATA has no meaning during the reset, so a master may change it then
  task bus_reset_data(input [31:0] data);
    begin
      bus_reset;
      hwdata = data;
    end
  endtask

  task drive_slot(input integer index);
    begin
      hsel = slot_sel[index];
      haddr = slot_addr[index];
      htrans = slot_trans[index];
      hwrite = slot_write[index];
      hsize = slot_size[index];
    end
  endtask

  task drive_idle;
    begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
  endtask

  // to the drive point of the next cycle
  task align;
    begin
      @(posedge clk);
      #(DRIVE_SKEW);
    end
  endtask

  // ENGINE
  // Runs slots 0 to count-1 as a pipelined sequence. With aligned set, the caller is at the drive point just
  // after a rising edge and the first address phase is driven in this cycle. The engine is one process that callers hand
  // their requests to, because Verilator copies a task's body into every place that calls it.
  reg     request;
  integer request_count;
  reg     request_aligned;

  initial begin
    request = 1'b0;
    forever begin
      wait (request);
      engine(request_count, request_aligned);
      request = 1'b0;
    end
  end

  task run(input integer count, input aligned);
    begin
      request_count = count;
      request_aligned = aligned;
      request = 1'b1;
      wait (!request);
    end
  endtask

  task engine(input integer count, input aligned);
    integer next_slot;                         // first slot not yet driven
    integer address_slot;                      // slot in its address phase, -1 for IDLE
    integer data_slot;                         // slot in its data phase, -1 for none
    integer waits;
    integer index;
    reg error_first;
    reg finished;
    reg data_is_strip;
    reg data_is_transfer;
    begin
      for (index = 0; index < count; index = index + 1) begin
        slot_done[index] = 1'b0;
        slot_resp[index] = 1'b0;
        slot_rdata[index] = 32'd0;
        slot_aborted[index] = 1'b0;
        slot_cancelled[index] = 1'b0;
        slot_waits[index] = 16'd0;
      end
      last_aborted = 1'b0;
      if (!aligned)
        align;
      data_slot = -1;
      address_slot = -1;
      next_slot = 0;
      waits = 0;
      error_first = 1'b0;
      data_is_strip = 1'b0;
      data_is_transfer = 1'b0;
      if (count > 0) begin
        drive_slot(0);
        address_slot = 0;
        next_slot = 1;
      end
      finished = (count == 0);
      while (!finished) begin
        @(negedge clk);
        sample_ready = hready;
        sample_readyout = hreadyout;
        sample_resp = hresp;
        sample_rdata = hrdata;
        align;

        // reset aborts the sequence
        if (!rst_n) begin
          if (data_slot >= 0)
            slot_aborted[data_slot] = 1'b1;
          if (address_slot >= 0)
            slot_aborted[address_slot] = 1'b1;
          for (index = next_slot; index < count; index = index + 1)
            slot_aborted[index] = 1'b1;
          last_aborted = (data_slot >= 0 || address_slot >= 0 || next_slot < count);
          bus_reset;
          finished = 1'b1;
        end else begin

          // data phase
          if (data_slot >= 0 && data_is_strip) begin
            if (!data_is_transfer) begin
              if (!sample_ready || sample_resp) begin
                $display("BENCH FAIL: AHB %s at %h: expected a zero-wait OKAY, seen hreadyout %b hresp %b (cycle %0d)",
                         slot_trans[data_slot] == BUSY ? "BUSY" : "IDLE", slot_addr[data_slot], sample_readyout,
                         sample_resp, core_cycle);
                failed;
              end
              slot_done[data_slot] = 1'b1;
            end else if (!sample_ready) begin
              if (sample_resp) begin
                if (error_first) begin
                  $display("BENCH FAIL: AHB at %h: ERROR response held more than one cycle with hreadyout low (cycle %0d)",
                           slot_addr[data_slot], core_cycle);
                  failed;
                end
                error_first = 1'b1;

                // cancel the transfer waiting in its address phase
                if (address_slot >= 0 && slot_cancel[address_slot]) begin
                  slot_cancelled[address_slot] = 1'b1;
                  address_slot = -1;
                  drive_idle;
                end
              end else begin
                if (error_first) begin
                  $display("BENCH FAIL: AHB at %h: ERROR response not followed by hreadyout high (cycle %0d)",
                           slot_addr[data_slot], core_cycle);
                  failed;
                  error_first = 1'b0;
                end
                waits = waits + 1;
                if (waits > TIMEOUT_CYCLES) begin
                  $display("BENCH FAIL: AHB %s at %h: no response in %0d clk_ahb cycles (cycle %0d)",
                           slot_write[data_slot] ? "write" : "read", slot_addr[data_slot], TIMEOUT_CYCLES, core_cycle);
                  failures = failures + 1;
                  $finish;
                end
              end
            end else begin
              if (sample_resp && !error_first) begin
                $display("BENCH FAIL: AHB at %h: ERROR given in one cycle, without the cycle with hreadyout low (cycle %0d)",
                         slot_addr[data_slot], core_cycle);
                failed;
              end
              if (!sample_resp && error_first) begin
                $display("BENCH FAIL: AHB at %h: first ERROR cycle followed by OKAY (cycle %0d)",
                         slot_addr[data_slot], core_cycle);
                failed;
              end
              slot_done[data_slot] = 1'b1;
              slot_resp[data_slot] = sample_resp;
              slot_rdata[data_slot] = sample_rdata;
              slot_waits[data_slot] = waits[15:0];
              accesses = accesses + 1;
              if (sample_resp)
                errors_seen = errors_seen + 1;
            end
          end else if (data_slot >= 0) begin
            if (sample_ready)
              slot_done[data_slot] = 1'b1;
          end

          // other slave's wait states
          if (foreign_phase && !foreign_ready) begin
            foreign_left = foreign_left - 1;
            foreign_ready = (foreign_left <= 0);
          end

          // address phase taken
          if (sample_ready) begin
            hwdata = 32'd0;
            data_slot = address_slot;
            waits = 0;
            error_first = 1'b0;
            if (data_slot >= 0) begin
              data_is_strip = slot_sel[data_slot];
              data_is_transfer = slot_sel[data_slot] && slot_trans[data_slot][1];
              if (slot_write[data_slot] && slot_trans[data_slot][1])
                hwdata = slot_wdata[data_slot];
              if (slot_sel[data_slot]) begin
                foreign_phase = 1'b0;
                foreign_ready = 1'b1;
              end else begin
                foreign_phase = 1'b1;
                foreign_left = {24'd0, slot_foreign_waits[data_slot]};
                foreign_ready = (slot_foreign_waits[data_slot] == 0 || !slot_trans[data_slot][1]);
              end
            end else begin
              data_is_strip = 1'b0;
              foreign_phase = 1'b1;
              foreign_ready = 1'b1;
            end
            if (next_slot < count) begin
              drive_slot(next_slot);
              address_slot = next_slot;
              next_slot = next_slot + 1;
            end else begin
              drive_idle;
              address_slot = -1;
            end
            finished = (data_slot < 0 && address_slot < 0);
          end
        end
      end
    end
  endtask

  // SLOT SET-UP
  task set_slot(input integer index, input [1:0] trans, input sel, input [16:0] addr, input write,
                input [2:0] size, input [31:0] wdata);
    begin
      slot_trans[index] = trans;
      slot_sel[index] = sel;
      slot_addr[index] = addr;
      slot_write[index] = write;
      slot_size[index] = size;
      slot_wdata[index] = wdata;
      slot_foreign_waits[index] = 8'd0;
      slot_cancel[index] = 1'b0;
      slot_expect_resp[index] = OKAY;
      slot_expect_data[index] = 32'd0;
      slot_expect_mask[index] = 32'd0;
    end
  endtask

  // SEQUENCES
  task sequence_start;
    slot_count = 0;
  endtask

  task sequence_add(input [1:0] trans, input sel, input [16:0] addr, input write, input [31:0] wdata,
                    input [1:0] expected, input [31:0] expected_data, input [31:0] mask);
    begin
      set_slot(slot_count, trans, sel, addr, write, 3'b010, wdata);
      slot_expect_resp[slot_count] = expected;
      slot_expect_data[slot_count] = expected_data;
      slot_expect_mask[slot_count] = mask;
      slot_count = slot_count + 1;
    end
  endtask

  task sequence_run;
    integer index;
    begin
      run(slot_count, 1'b0);
      for (index = 0; index < slot_count; index = index + 1)
        if (!slot_cancelled[index] && slot_sel[index] && slot_trans[index][1]) begin
          check_response(index, slot_expect_resp[index]);
          if (!slot_write[index] && !slot_resp[index]
              && (slot_rdata[index] & slot_expect_mask[index]) !== (slot_expect_data[index] & slot_expect_mask[index])) begin
            $display("BENCH FAIL: AHB sequence transfer %0d, read at %h: expected %h, seen %h (mask %h, cycle %0d)", index,
                     slot_addr[index], slot_expect_data[index] & slot_expect_mask[index],
                     slot_rdata[index] & slot_expect_mask[index], slot_expect_mask[index], core_cycle);
            failed;
          end
        end else if (slot_cancel[index] && !slot_cancelled[index]) begin
          $display("BENCH FAIL: AHB sequence transfer %0d at %h was not cancelled as planned (cycle %0d)", index,
                   slot_addr[index], core_cycle);
          failed;
        end
    end
  endtask

  task check_response(input integer index, input integer expected);
    begin
      if (slot_aborted[index]) begin
        $display("BENCH FAIL: AHB %s at %h: aborted by reset (cycle %0d)", slot_write[index] ? "write" : "read",
                 slot_addr[index], core_cycle);
        failed;
      end else if (expected != EITHER && {31'd0, slot_resp[index]} != expected) begin
        $display("BENCH FAIL: AHB %s at %h size %0d: expected %s, seen %s (cycle %0d)",
                 slot_write[index] ? "write" : "read", slot_addr[index], slot_size[index],
                 expected == ERROR ? "ERROR" : "OKAY", slot_resp[index] ? "ERROR" : "OKAY", core_cycle);
        failed;
      end
    end
  endtask

  // SINGLE TRANSFERS
  task write_sized(input [16:0] addr, input [2:0] size, input [31:0] data, input integer expected);
    begin
      set_slot(0, NONSEQ, 1'b1, addr, 1'b1, size, data);
      run(1, 1'b0);
      check_response(0, expected);
    end
  endtask

  task read_sized(input [16:0] addr, input [2:0] size, input integer expected, output [31:0] data);
    begin
      set_slot(0, NONSEQ, 1'b1, addr, 1'b0, size, 32'd0);
      run(1, 1'b0);
      check_response(0, expected);
      data = slot_rdata[0];
    end
  endtask

  task write(input [16:0] addr, input [31:0] data);
    write_sized(addr, 3'b010, data, OKAY);
  endtask

  task write_error(input [16:0] addr, input [31:0] data);
    write_sized(addr, 3'b010, data, ERROR);
  endtask

  task read(input [16:0] addr, output [31:0] data);
    read_sized(addr, 3'b010, OKAY, data);
  endtask

  task read_error(input [16:0] addr);
    reg [31:0] unused;
    read_sized(addr, 3'b010, ERROR, unused);
  endtask

  task read_check(input [16:0] addr, input [31:0] expected, input [31:0] mask, input [8*64-1:0] name);
    reg [31:0] data;
    begin
      read(addr, data);
      if ((data & mask) !== (expected & mask)) begin
        $display("BENCH FAIL: %0s at %h: expected %h, seen %h (mask %h, cycle %0d)", name, addr, expected & mask,
                 data & mask, mask, core_cycle);
        failed;
      end
    end
  endtask

  // Reads count words from addr on, stride bytes apart, back to back. Results in slot_rdata.
  task read_block(input [16:0] addr, input integer count, input integer stride);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1)
        set_slot(index, NONSEQ, 1'b1, addr + index[16:0] * stride[16:0], 1'b0, 3'b010, 32'd0);
      run(count, 1'b0);
      for (index = 0; index < count; index = index + 1)
        check_response(index, OKAY);
    end
  endtask

endmodule
