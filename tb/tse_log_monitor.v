`timescale 1ns/1ps

module tse_log_monitor (
  input              clk,
  input              rst_n,
  input       [63:0] core_cycle,
  input              valid,
  input      [127:0] data,
  output reg         ready,
  input       [2:0]  ready_mode,
  input              enable,
  output reg         record_strobe,     // one cycle, with the fields below
  output reg [1279:0] record_words,
  output reg  [7:0]  record_kind,
  output reg  [7:0]  record_tile,
  output reg  [7:0]  record_beats,
  output reg  [63:0] record_cycle,      // cycle of the header beat
  output reg  [63:0] record_time,       // $realtime of the header beat, as bits
  output reg  [31:0] records_seen,
  output reg  [31:0] records_dropped,   // cut by a core reset
  output reg  [31:0] beats_seen,
  output reg  [7:0]  data_beats_taken,  // of the record in progress
  output reg         in_record,
  output reg  [31:0] failures
);

  localparam MARKER = 32'h54534531;

  // ready patterns
  localparam READY_HIGH = 3'd0;
  localparam READY_RANDOM = 3'd1;
  localparam READY_BURSTS = 3'd2;
  localparam READY_LOW = 3'd3;
  localparam READY_STOP_IN_RECORD = 3'd4;   // high until three data beats of a record are taken, then low

  reg keep_going;
  reg [31:0] lfsr;
  integer burst_left;
  reg burst_state;

  // values sampled in the low half of the clock
  reg         sample_valid;
  reg [127:0] sample_data;
  reg         sample_ready;
  reg         sample_rst_n;
  reg         last_valid;
  reg [127:0] last_data;
  reg         last_ready;
  reg         last_rst_n;

  reg [7:0]  expected_beats;
  reg [7:0]  header_kind;
  reg [7:0]  header_tile;
  reg [63:0] header_cycle;
  real       header_time;
  reg [1279:0] words;

  initial begin
    ready = 1'b0;
    record_strobe = 1'b0;
    records_seen = 0;
    records_dropped = 0;
    beats_seen = 0;
    data_beats_taken = 0;
    in_record = 1'b0;
    failures = 0;
    lfsr = 32'h1D872B41;
    burst_left = 0;
    burst_state = 1'b1;
    last_valid = 1'b0;
    last_data = 128'd0;
    last_ready = 1'b0;
    last_rst_n = 1'b0;
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("seed=%d", lfsr))
      lfsr = lfsr ^ 32'h1D872B41;
  end

  task failed;
    begin
      failures = failures + 1;
      if (!keep_going)
        $finish;
    end
  endtask

  always @(negedge clk) begin
    sample_valid = valid;
    sample_data = data;
    sample_ready = ready;
    sample_rst_n = rst_n;
  end

  // BEATS
  always @(posedge clk) begin
    record_strobe <= 1'b0;
    if (!enable) begin
      in_record <= 1'b0;
      data_beats_taken <= 0;
    end else if (!sample_rst_n) begin

      // log_valid falls with the reset itself
      if (sample_valid) begin
        $display("BENCH FAIL: log_valid high during core reset (cycle %0d)", core_cycle);
        failed;
      end
      if (in_record)
        records_dropped <= records_dropped + 1;
      in_record <= 1'b0;
      data_beats_taken <= 0;
    end else begin

      // a beat offered and not taken stays
      if (last_rst_n && last_valid && !last_ready) begin
        if (!sample_valid) begin
          $display("BENCH FAIL: log_valid fell before its beat was taken (cycle %0d)", core_cycle);
          failed;
        end else if (sample_data !== last_data) begin
          $display("BENCH FAIL: log_data changed while waiting for log_ready: was %h, now %h (cycle %0d)", last_data,
                   sample_data, core_cycle);
          failed;
        end
      end

      if (sample_valid && sample_ready) begin
        beats_seen <= beats_seen + 1;
        if (!in_record)
          take_header;
        else
          take_data;
      end
    end

    last_valid <= sample_valid;
    last_data <= sample_data;
    last_ready <= sample_ready;
    last_rst_n <= sample_rst_n;
  end

  task take_header;
    begin
      header_kind = sample_data[87:80];
      header_tile = sample_data[79:72];
      expected_beats = sample_data[95:88];
      if (sample_data[127:96] != MARKER || sample_data[71:0] != 72'd0 || header_tile > 8'd7
          || !((header_kind == 8'd0 && expected_beats == 8'd10) || (header_kind == 8'd1 && expected_beats == 8'd2))) begin
        $display("BENCH FAIL: log beat %h taken where a header was due: marker %h, length %0d, kind %0d, tile %0d (cycle %0d)",
                 sample_data, sample_data[127:96], expected_beats, header_kind, header_tile, core_cycle);
        failed;
      end else begin
        in_record <= 1'b1;
        data_beats_taken <= 0;
        header_cycle = core_cycle;
        header_time = $realtime;
        words = 1280'd0;
      end
    end
  endtask

  task take_data;
    integer beat;
    begin
      beat = data_beats_taken;
      words[beat * 128 +: 128] = sample_data;
      if (beat + 1 == expected_beats) begin
        if (words[63:59] != 5'd0 || words[55:54] != header_kind[1:0] || words[58:56] != header_tile[2:0]) begin
          $display("BENCH FAIL: record word 0 %h does not agree with its log header (kind %0d, tile %0d) (cycle %0d)",
                   words[63:0], header_kind, header_tile, core_cycle);
          failed;
        end
        record_strobe <= 1'b1;
        record_words <= words;
        record_kind <= header_kind;
        record_tile <= header_tile;
        record_beats <= expected_beats;
        record_cycle <= header_cycle;
        record_time <= $realtobits(header_time);
        records_seen <= records_seen + 1;
        in_record <= 1'b0;
        data_beats_taken <= 0;
      end else
        data_beats_taken <= beat + 1;
    end
  endtask

  // READY PATTERNS
  // log_ready changes this long after the rising edge, so the design's flops always see the old value.
  localparam real DRIVE_SKEW = 0.1;

  initial
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      case (ready_mode)
        READY_HIGH:
          ready = 1'b1;
        READY_RANDOM:
          ready = (lfsr[1:0] != 2'b00);
        READY_BURSTS: begin
          if (burst_left <= 0) begin
            burst_state = !burst_state;
            burst_left = burst_state ? 1 + lfsr[4:0] : 1 + lfsr[6:0];
          end
          burst_left = burst_left - 1;
          ready = burst_state;
        end
        READY_STOP_IN_RECORD:
          ready = !(in_record && data_beats_taken >= 3);
        default:
          ready = 1'b0;
      endcase
    end

endmodule
