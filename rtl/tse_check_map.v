// Unsatisfied-check map accumulated from the final decision row.
module tse_check_map (
  input          clk,
  input          clear,
  input          select,          // latch the entries of word_index for layer_pair
  input          layer_pair,      // 0 for layers 0 and 1, 1 for layers 2 and 3
  input  [3:0]   word_index,
  input          accumulate,      // fold decisions into the latched layer pair
  input  [63:0]  decisions,       // columns 2m (low half) and 2m + 1
  input  [767:0] base_matrix,
  output [127:0] check_map        // check 32l + c at bit 32l + c
);

  // ENTRIES
  // Candidate {pair, m} holds the word's two columns in both layers of the
  // pair: [12p +: 6] is column 2m of layer 2 * pair + p, [12p + 6 +: 6]
  // column 2m + 1.
  wire [23:0] candidate [0:31];
  genvar      index;

  generate
    for (index = 0; index < 32; index = index + 1) begin : g_candidate
      assign candidate[index] = {base_matrix[6*(64*(index / 16) + 32 + 2*(index % 16)) +: 12],
                                 base_matrix[6*(64*(index / 16) + 2*(index % 16)) +: 12]};
    end
  endgenerate

  reg        pair;
  reg [23:0] entries;

  always @(posedge clk)
    if (select) begin
      pair <= layer_pair;
      entries <= candidate[{layer_pair, word_index}];
    end

  // ROTATE
  // Check c of layer l takes bit (c + shift) mod 32 of the column, a right
  // rotation of the column by its shift.
  wire [63:0] part;
  genvar      half;

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_rotate
      wire [5:0]  low_entry = entries[12*half +: 6];
      wire [5:0]  high_entry = entries[12*half + 6 +: 6];
      wire [63:0] low_twice = {decisions[31:0], decisions[31:0]} >> low_entry[4:0];
      wire [63:0] high_twice = {decisions[63:32], decisions[63:32]} >> high_entry[4:0];
      wire [31:0] low_part = low_entry[5] ? low_twice[31:0] : 32'd0;
      wire [31:0] high_part = high_entry[5] ? high_twice[31:0] : 32'd0;

      assign part[32*half +: 32] = low_part ^ high_part;
    end
  endgenerate

  // ACCUMULATE
  genvar layer;

  generate
    for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
      reg [31:0] parity;

      always @(posedge clk)
        if (clear)
          parity <= 32'd0;
        else if (accumulate & (pair == (layer >= 2)))
          parity <= parity ^ part[32*(layer % 2) +: 32];

      assign check_map[32*layer +: 32] = parity;
    end
  endgenerate

endmodule
