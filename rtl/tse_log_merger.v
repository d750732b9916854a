// Log merger: whole records from the eight tiles in round-robin order, packed into 128-bit beats.
module tse_log_merger (
  input          clk,
  input          rst_n,

  input  [7:0]   rec_valid,
  output [7:0]   rec_ready,
  input  [7:0]   rec_last,
  input  [511:0] rec_data,

  output         log_valid,
  input          log_ready,
  output [127:0] log_data,
  output         record_sent
);

  localparam IDLE   = 2'd0;
  localparam HEADER = 2'd1;
  localparam LOW    = 2'd2;
  localparam HIGH   = 2'd3;

  localparam [31:0] MARKER = 32'h54534531;

  reg [1:0]  state;
  reg [2:0]  tile;
  reg        first_word;
  reg [63:0] low_word;

  // SELECTED STREAM
  wire        any_record;
  wire [2:0]  next_tile;
  wire        word_valid = rec_valid[tile];
  wire        word_last  = rec_last[tile];
  wire [63:0] word       = rec_data[64 * tile +: 64];

  tse_round_robin u_round_robin (
    .request (rec_valid),
    .last    (tile),
    .any     (any_record),
    .grant   (next_tile)
  );

  // BEATS
  wire         beat_ready;
  wire [1:0]   kind         = word[55:54];
  wire [7:0]   beat_count   = (kind == 2'd1) ? 8'd2 : 8'd10;
  wire [127:0] header_beat  = {MARKER, beat_count, 6'd0, kind, 5'd0, tile, 72'd0};
  wire [127:0] data_beat    = {word, low_word};
  wire         push_header  = (state == HEADER) & word_valid & beat_ready;
  wire         push_data    = (state == HIGH) & word_valid & beat_ready;
  wire         take_low     = (state == LOW) & word_valid;
  wire         beat_valid   = push_header | push_data;
  wire [128:0] beat         = {push_data & word_last, push_header ? header_beat : data_beat};

  // RECORD SEQUENCE
  // The header word stays in the stream until the header beat is out, then words go in pairs
  always @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      tile  <= 3'd7;
    end else begin
      case (state)
        IDLE:
          if (any_record) begin
            state <= HEADER;
            tile  <= next_tile;
          end
        HEADER:
          if (push_header)
            state <= LOW;
        LOW:
          if (take_low)
            state <= HIGH;
        HIGH:
          if (push_data)
            state <= word_last ? IDLE : LOW;
      endcase
    end

  always @(posedge clk)
    if (push_header)
      first_word <= 1'b1;
    else if (take_low)
      first_word <= 1'b0;

  // The tile number goes into bits 58:56 of the record's first word
  always @(posedge clk)
    if (take_low)
      low_word <= first_word ? {word[63:59], tile, word[55:0]} : word;

  assign rec_ready = (take_low | push_data) ? (8'd1 << tile) : 8'd0;

  // LOG PORT
  wire         port_valid;
  wire [128:0] port_beat;

  tse_skid_buffer #(
    .WIDTH (129)
  ) u_port_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat),
    .out_valid (port_valid),
    .out_ready (log_ready),
    .out_data  (port_beat)
  );

  // The count of records sent lags the port by a cycle, to keep log_ready off the counter's
  // carry chain
  reg record_sent_q;

  always @(posedge clk)
    if (!rst_n)
      record_sent_q <= 1'b0;
    else
      record_sent_q <= port_valid & log_ready & port_beat[128];

  // log_valid drops with the reset itself rather than at the next clock edge
  assign log_valid   = port_valid & rst_n;
  assign log_data    = port_beat[127:0];
  assign record_sent = record_sent_q;

endmodule
