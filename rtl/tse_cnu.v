// One check-node unit: old message, variable-to-check value, minima and write-back sum of one check.
module tse_cnu (
  input             clk,
  // OLD STATE
  input             fill_sign,
  input      [15:0] fill_entry_in,     // entry of the next check up the chain
  output     [15:0] fill_entry_out,
  input             swap,
  input      [4:0]  old_column,
  input             old_use,
  // READ SIDE
  input      [6:0]  posterior,
  input             syndrome_first,
  input             syndrome_valid,
  output reg        syndrome,
  input      [4:0]  update_column,
  input             update_first,
  input             update_valid,
  input             update_last,
  output reg [6:0]  message,           // variable-to-check value Q
  output reg [17:0] settled,
  // WRITE SIDE
  input      [4:0]  new_column,
  input      [3:0]  offset,
  input      [6:0]  stored_message,
  input             add_valid,
  output reg [6:0]  sum
);

  // Stored entry: [4:0] min1, [9:5] min2, [14:10] index, [15] parity, after the offset and clamp.
  // Running and settled entry: [5:0] m1, [11:6] m2, [16:12] index, [17] parity, before them.
  localparam [17:0] START_ENTRY = {1'b0, 5'd0, 6'd63, 6'd63};

  reg  [15:0] next_entry;
  reg  [15:0] active_entry;
  reg  [31:0] signs;
  reg  [5:0]  old_message;
  reg  [5:0]  magnitude;
  reg  [17:0] running;
  reg  [4:0]  new_magnitude;

  wire [4:0]  old_magnitude;
  wire        old_negative;
  wire [5:0]  old_value;
  wire [7:0]  difference;
  wire [6:0]  reverse;
  wire [6:0]  distance;
  wire [17:0] base;
  wire        below_min1;
  wire        below_min2;
  wire [17:0] updated;
  wire [5:0]  chosen;
  wire        new_negative;
  wire [7:0]  addend;
  wire [7:0]  total;

  // Clamps a sum in -126 to +126 to -63 to +63.
  function [6:0] saturate;
    input [7:0] value;
    begin
      if (!value[7] && value[6])
        saturate = 7'd63;
      else if (value[7] && !(value[6] && (|value[5:0])))
        saturate = 7'b1000001;
      else
        saturate = value[6:0];
    end
  endfunction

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

  // OLD STATE COPIES
  // The next layer's words arrive in column order, 33 cycles ahead of their column's R_old
  // stage. Each brings this check's sign of its column, which reaches bit 0 of the sign shift
  // register exactly in that stage, and one check's entry, which moves down the chain and
  // reaches its own unit with the 32nd word. Both shift every cycle: the swap takes the entry
  // as it enters, so the minima alone need two copies.
  always @(posedge clk) begin
    next_entry <= fill_entry_in;
    signs <= {fill_sign, signs[31:1]};
    if (swap)
      active_entry <= fill_entry_in;
  end

  assign fill_entry_out = next_entry;

  // OLD MESSAGE
  assign old_magnitude = (old_column == active_entry[14:10]) ? active_entry[9:5] : active_entry[4:0];
  assign old_negative = active_entry[15] ^ signs[0];
  assign old_value = ({6{old_negative}} ^ {1'b0, old_magnitude}) + {5'd0, old_negative};

  always @(posedge clk)
    old_message <= old_use ? old_value : 6'd0;

  // VARIABLE-TO-CHECK VALUE
  assign difference = {posterior[6], posterior} - {{2{old_message[5]}}, old_message};
  assign reverse = {old_message[5], old_message} - posterior;
  assign distance = difference[7] ? reverse : difference[6:0];

  always @(posedge clk) begin
    message <= saturate(difference);
    magnitude <= distance[6] ? 6'd63 : distance[5:0];
  end

  // SYNDROME OF THE SIGNS READ
  always @(posedge clk)
    syndrome <= (syndrome & ~syndrome_first) ^ (syndrome_valid & posterior[6]);

  // MINIMA
  assign base = update_first ? START_ENTRY : running;
  assign below_min1 = update_valid & (magnitude < base[5:0]);
  assign below_min2 = update_valid & (magnitude < base[11:6]);
  assign updated[17] = base[17] ^ (update_valid & message[6]);
  assign updated[16:12] = below_min1 ? update_column : base[16:12];
  assign updated[11:6] = below_min1 ? base[5:0] : (below_min2 ? magnitude : base[11:6]);
  assign updated[5:0] = below_min1 ? magnitude : base[5:0];

  always @(posedge clk) begin
    running <= updated;
    if (update_last)
      settled <= updated;
  end

  // NEW MESSAGE MAGNITUDE
  assign chosen = (new_column == settled[16:12]) ? settled[11:6] : settled[5:0];

  always @(posedge clk)
    new_magnitude <= message_magnitude(chosen, offset);

  // WRITE-BACK SUM
  // The new message's sign is the parity against the stored value's own sign.
  assign new_negative = settled[17] ^ stored_message[6];
  assign addend = {8{new_negative}} ^ {3'd0, add_valid ? new_magnitude : 5'd0};
  assign total = {stored_message[6], stored_message} + addend + {7'd0, new_negative};

  always @(posedge clk)
    sum <= saturate(total);

endmodule
