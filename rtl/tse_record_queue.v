// Four-entry record queue of one tile at the centre, filled from the band and emptied by the log merger.
module tse_record_queue (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [64:0] in_word,
  output        out_valid,
  output [64:0] out_word,
  input         take,
  output        credit
);

  // The tile end of the band starts with four credits, one an entry, so a word never arrives at a full queue
  reg [64:0] entry [0:3];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg        credit_q;

  // STORE
  always @(posedge clk)
    if (in_valid)
      entry[write_pointer[1:0]] <= in_word;

  always @(posedge clk)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 3'd1;
      if (take)
        read_pointer <= read_pointer + 3'd1;
    end

  // CREDIT
  always @(posedge clk)
    credit_q <= take;

  assign out_valid = write_pointer != read_pointer;
  assign out_word  = entry[read_pointer[1:0]];
  assign credit    = credit_q;

endmodule
