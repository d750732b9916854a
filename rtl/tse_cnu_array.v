// Check-node array: 32 check-node units with their old-state copies and settled sets.
module tse_cnu_array (
  input              clk,                // gated
  // OLD STATE
  input      [47:0]  fill_word,          // next layer's state word, in the cycle after its read
  input              swap,
  input      [4:0]   old_column,
  input              old_use,
  // READ SIDE
  input      [223:0] posterior_word,     // aligned to the checks
  input              syndrome_first,
  input              syndrome_valid,
  output             unsatisfied,
  input      [4:0]   update_column,
  input              update_first,
  input              update_valid,
  input              update_last,
  output     [223:0] message_word,
  // WRITE SIDE
  input      [4:0]   new_column,
  input      [3:0]   offset,
  input      [223:0] stored_word,
  input              add_valid,
  output     [223:0] sum_word,
  input      [4:0]   state_column,
  output reg [47:0]  state_word
);

  wire [527:0] chain;               // entry of check c at [16c +: 16], the fill word's at the top
  wire [31:0]  syndromes;
  wire [575:0] settled_entries;
  wire [31:0]  stored_signs;
  wire [17:0]  state_entry;

  // Message magnitude from a minimum: offset, then clamp to 31.
  function [4:0] message_magnitude;
    input [5:0] minimum;
    input [3:0] offset_value;
    reg   [6:0] reduced;
    begin
      reduced = {1'b0, minimum} - {3'd0, offset_value};
      if (reduced[6])
        message_magnitude = 5'd0;
      else if (reduced[5])
        message_magnitude = 5'd31;
      else
        message_magnitude = reduced[4:0];
    end
  endfunction

  assign chain[527:512] = fill_word[47:32];

  // UNITS
  genvar check;
  generate
    for (check = 0; check < 32; check = check + 1) begin : g_unit
      tse_cnu u_unit (
        .clk            (clk),
        .fill_sign      (fill_word[check]),
        .fill_entry_in  (chain[16*check+16 +: 16]),
        .fill_entry_out (chain[16*check +: 16]),
        .swap           (swap),
        .old_column     (old_column),
        .old_use        (old_use),
        .posterior      (posterior_word[7*check +: 7]),
        .syndrome_first (syndrome_first),
        .syndrome_valid (syndrome_valid),
        .syndrome       (syndromes[check]),
        .update_column  (update_column),
        .update_first   (update_first),
        .update_valid   (update_valid),
        .update_last    (update_last),
        .message        (message_word[7*check +: 7]),
        .settled        (settled_entries[18*check +: 18]),
        .new_column     (new_column),
        .offset         (offset),
        .stored_message (stored_word[7*check +: 7]),
        .add_valid      (add_valid),
        .sum            (sum_word[7*check +: 7])
      );
      assign stored_signs[check] = stored_word[7*check+6];
    end
  endgenerate

  assign unsatisfied = |syndromes;

  // STATE WORD
  // Word j of a layer holds column j's signs of every check and check j's entry.
  genvar plane;
  genvar unit;
  generate
    for (plane = 0; plane < 18; plane = plane + 1) begin : g_plane
      wire [31:0] bits;
      for (unit = 0; unit < 32; unit = unit + 1) begin : g_unit
        assign bits[unit] = settled_entries[18*unit+plane];
      end
      assign state_entry[plane] = bits[state_column];
    end
  endgenerate

  always @(posedge clk) begin
    state_word[31:0] <= stored_signs;
    state_word[36:32] <= message_magnitude(state_entry[5:0], offset);
    state_word[41:37] <= message_magnitude(state_entry[11:6], offset);
    state_word[47:42] <= state_entry[17:12];
  end

endmodule
