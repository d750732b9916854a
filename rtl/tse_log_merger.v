// Log merger: whole records from the eight tiles in round-robin order, packed into 128-bit beats.
module tse_log_merger (
  input          clk,
  input          rst_n,
  input          port_reset_n,       // the log port's own copy of the core reset

  input  [7:0]   rec_valid,          // from the band's centre registers
  input  [519:0] rec_word,           // last flag and word of each tile
  output [7:0]   rec_credit,         // a queue entry freed, back to the tile end of the band

  output         log_valid,
  input          log_ready,
  output [127:0] log_data,
  output         record_sent
);

  localparam HEADER = 2'd0;
  localparam LOW    = 2'd1;
  localparam HIGH   = 2'd2;

  localparam [31:0] MARKER = 32'h54534531;

  // RECORD QUEUES
  wire [7:0]   head_valid;
  wire [519:0] head_word;
  wire [7:0]   take;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_tile
      tse_record_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rec_valid[k]),
        .in_word   (rec_word[65 * k +: 65]),
        .out_valid (head_valid[k]),
        .out_word  (head_word[65 * k +: 65]),
        .take      (take[k]),
        .credit    (rec_credit[k])
      );
    end
  endgenerate

  // FETCH
  // One record at a time moves from the chosen tile's queue into the word buffer. The select is kept one-hot beside
  // the tile number, so that each bit drives one queue's gates of the word mux.
  reg        fetching;
  reg [2:0]  fetch_tile;
  reg [7:0]  fetch_select;
  reg [64:0] fetch_word;
  integer    i;

  wire       any_record;
  wire [2:0] next_tile;
  wire       buffer_ready;
  wire       fetch_valid = fetching & |(head_valid & fetch_select);
  wire       fetched     = fetch_valid & buffer_ready;

  always @(*) begin
    fetch_word = 65'd0;
    for (i = 0; i < 8; i = i + 1)
      fetch_word = fetch_word | (head_word[65 * i +: 65] & {65{fetch_select[i]}});
  end

  tse_round_robin u_round_robin (
    .request (head_valid),
    .last    (fetch_tile),
    .any     (any_record),
    .grant   (next_tile)
  );

  always @(posedge clk)
    if (!rst_n) begin
      fetching     <= 1'b0;
      fetch_tile   <= 3'd7;
      fetch_select <= 8'd0;
    end else if (!fetching) begin
      if (any_record) begin
        fetching     <= 1'b1;
        fetch_tile   <= next_tile;
        fetch_select <= 8'd1 << next_tile;
      end
    end else if (fetched & fetch_word[64]) begin
      fetching <= 1'b0;
    end

  // Each queue is taken from by its own select bit and its own valid, so the pop stays within one wire of the centre.
  // fetch_select is one-hot while fetching, which makes this the same as fetched & fetch_select.
  assign take = {8{fetching & buffer_ready}} & fetch_select & head_valid;

  // WORD BUFFER
  // Registers the fetched word with its tile, so that the word mux and the beat mux fall in different cycles
  wire        word_valid;
  wire        word_taken;
  wire [67:0] buffered;

  tse_skid_buffer #(
    .WIDTH (68)
  ) u_word_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fetch_valid),
    .in_ready  (buffer_ready),
    .in_data   ({fetch_tile, fetch_word}),
    .out_valid (word_valid),
    .out_ready (word_taken),
    .out_data  (buffered)
  );

  wire [2:0]  word_tile = buffered[67:65];
  wire        word_last = buffered[64];
  wire [63:0] word      = buffered[63:0];

  // BEATS
  // The header word stays in the buffer until the header beat is out, then words go in pairs. The beat's contents
  // follow the state alone, so the word's valid steers only the handshake.
  reg [1:0]  state;
  reg        first_word;
  reg [63:0] low_word;

  wire         beat_ready;
  wire [1:0]   kind        = word[55:54];
  wire [7:0]   beat_count  = (kind == 2'd1) ? 8'd2 : 8'd10;
  wire [127:0] header_beat = {MARKER, beat_count, 6'd0, kind, 5'd0, word_tile, 72'd0};
  wire [127:0] data_beat   = {word, low_word};
  wire         push_header = (state == HEADER) & word_valid & beat_ready;
  wire         push_data   = (state == HIGH) & word_valid & beat_ready;
  wire         take_low    = (state == LOW) & word_valid;
  wire         beat_valid  = push_header | push_data;
  wire [128:0] beat        = (state == HEADER) ? {1'b0, header_beat} : {word_last, data_beat};

  assign word_taken = take_low | push_data;

  always @(posedge clk)
    if (!rst_n)
      state <= HEADER;
    else
      case (state)
        HEADER:
          if (push_header)
            state <= LOW;
        LOW:
          if (take_low)
            state <= HIGH;
        default:
          if (push_data)
            state <= word_last ? HEADER : LOW;
      endcase

  always @(posedge clk)
    if (push_header)
      first_word <= 1'b1;
    else if (take_low)
      first_word <= 1'b0;

  // The tile number goes into bits 58:56 of the record's first word
  always @(posedge clk)
    if (take_low)
      low_word <= first_word ? {word[63:59], word_tile, word[55:0]} : word;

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
  assign log_valid   = port_valid & port_reset_n;
  assign log_data    = port_beat[127:0];
  assign record_sent = record_sent_q;

endmodule
