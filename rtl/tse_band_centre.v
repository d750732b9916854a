// Centre end of one tile's inbound band channels: receive registers, passed on once the tile's reset has come back.
module tse_band_centre (
  input         clk,
  input         rst_n,

  // FROM THE FIRST STAGE
  input         return_n,
  input         job_ready,
  input         cfg_ready,
  input         cfg_rvalid,
  input         rec_valid,
  input  [64:0] rec_word,

  // TO THE CENTRE
  output        job_ready_seen,
  output        cfg_ready_seen,
  output        cfg_rvalid_seen,
  output        rec_valid_seen,
  output [64:0] rec_word_seen
);

  reg        return_q;
  reg        job_ready_q;
  reg        cfg_ready_q;
  reg        cfg_rvalid_q;
  reg        rec_valid_q;
  reg [64:0] rec_word_q;
  reg        current;

  // RECEIVE
  always @(posedge clk) begin
    return_q     <= return_n;
    job_ready_q  <= job_ready;
    cfg_ready_q  <= cfg_ready;
    cfg_rvalid_q <= cfg_rvalid;
    rec_valid_q  <= rec_valid;
    rec_word_q   <= rec_word;
  end

  // RESET ROUND TRIP
  // After a short core reset the band still brings in what the tile sent before its own reset. The tile's reset
  // turns back at the last stage and travels in with that traffic, so everything behind its first low cycle was sent
  // by the tile in or after its reset. Until then the inputs are held off.
  always @(posedge clk)
    if (!rst_n)
      current <= 1'b0;
    else if (!return_q)
      current <= 1'b1;

  assign job_ready_seen  = job_ready_q & current;
  assign cfg_ready_seen  = cfg_ready_q & current;
  assign cfg_rvalid_seen = cfg_rvalid_q & current;
  assign rec_valid_seen  = rec_valid_q & current;
  assign rec_word_seen   = rec_word_q;

endmodule
