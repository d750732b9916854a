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
  reg [3:0]  read_select;            // read_pointer, one-hot
  reg        filled;
  reg        credit_q;

  // STORE
  always @(posedge clk)
    if (in_valid)
      entry[write_pointer[1:0]] <= in_word;

  // POINTERS
  // The output's valid and the read mux come straight from registers, since the merger's take loops back to them
  wire [2:0] write_next = write_pointer + {2'd0, in_valid};
  wire [2:0] read_next  = read_pointer + {2'd0, take};

  always @(posedge clk)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      read_select   <= 4'b0001;
      filled        <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      filled        <= write_next != read_next;
      if (take)
        read_select <= {read_select[2:0], read_select[3]};
    end

  // CREDIT
  always @(posedge clk)
    credit_q <= take;

  assign out_valid = filled;
  assign out_word  = (entry[0] & {65{read_select[0]}})
                   | (entry[1] & {65{read_select[1]}})
                   | (entry[2] & {65{read_select[2]}})
                   | (entry[3] & {65{read_select[3]}});
  assign credit    = credit_q;

endmodule
