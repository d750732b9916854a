// Tile end of one record channel: rec_ready from a count of the free entries in the tile's queue at the centre.
module tse_record_credit (
  input  clk,
  input  rst_n,          // the last stage's copy of the reset
  input  tile_valid,     // rec_valid of the tile
  output tile_ready,     // rec_ready to the tile
  output take,           // a word moves into the band
  input  moved,          // last cycle's take, back from the stage register
  input  credit          // a queue entry freed at the centre
);

  reg [2:0] credits;      // free entries, four in the queue at reset
  reg       ready;
  reg       shown;

  // COUNT
  // A cycle with rec_ready high spends a credit, and the next cycle returns it if no word moved. The count then
  // never waits on rec_valid, which reaches only the one gate of take from the tile's pin.
  wire       refund       = shown & ~moved;
  wire [2:0] credits_next = credits - {2'd0, ready} + {2'd0, refund} + {2'd0, credit};

  always @(posedge clk)
    if (!rst_n) begin
      credits <= 3'd4;
      ready   <= 1'b0;
    end else begin
      credits <= credits_next;
      ready   <= credits_next != 3'd0;
    end

  always @(posedge clk)
    shown <= ready;

  assign tile_ready = ready;
  assign take       = tile_valid & ready;

endmodule
