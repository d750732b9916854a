// One register stage on the band channels of one tile: its valid, credit and reset bits out, its handshakes and records in.
module tse_band_stage (
  input          clk,

  // OUTBOUND, toward the tile
  input          reset_in_n,
  output         reset_out_n,
  input          job_valid_in,
  output         job_valid_out,
  input          cfg_valid_in,
  output         cfg_valid_out,
  input          credit_in,
  output         credit_out,

  // INBOUND, toward the centre
  input          return_in_n,
  output         return_out_n,
  input          job_ready_in,
  output         job_ready_out,
  input          cfg_ready_in,
  input          cfg_rvalid_in,
  output         cfg_ready_out,
  output         cfg_rvalid_out,
  input          rec_valid_in,
  input  [64:0]  rec_in,
  output         rec_valid_out,
  output [64:0]  rec_out
);

  // Every register loads in every cycle, so no enable or reset crosses the hop in front of it. The stages of
  // different tiles can hold equal values and are kept apart in synthesis, since each is placed on its own tile's path.
  reg         reset_q;
  reg         job_valid_q;
  reg         cfg_valid_q;
  reg         credit_q;
  reg         return_q;
  reg         job_ready_q;
  reg         cfg_ready_q;
  reg         cfg_rvalid_q;
  reg         rec_valid_q;
  reg [64:0]  rec_q;

  // OUTBOUND
  (* keep *)
  always @(posedge clk) begin
    reset_q     <= reset_in_n;
    job_valid_q <= job_valid_in;
    cfg_valid_q <= cfg_valid_in;
    credit_q    <= credit_in;
  end

  // INBOUND
  (* keep *)
  always @(posedge clk) begin
    return_q     <= return_in_n;
    job_ready_q  <= job_ready_in;
    cfg_ready_q  <= cfg_ready_in;
    cfg_rvalid_q <= cfg_rvalid_in;
    rec_valid_q  <= rec_valid_in;
    rec_q        <= rec_in;
  end

  assign reset_out_n    = reset_q;
  assign job_valid_out  = job_valid_q;
  assign cfg_valid_out  = cfg_valid_q;
  assign credit_out     = credit_q;
  assign return_out_n   = return_q;
  assign job_ready_out  = job_ready_q;
  assign cfg_ready_out  = cfg_ready_q;
  assign cfg_rvalid_out = cfg_rvalid_q;
  assign rec_valid_out  = rec_valid_q;
  assign rec_out        = rec_q;

endmodule
