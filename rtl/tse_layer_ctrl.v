// Frame, layer and slot schedule of the decoder with the early-stop decision.
module tse_layer_ctrl #(
  parameter NOISE_LANES = 4
) (
  input              clk,
  input              rst_n,
  // FRAME
  output reg         load_ready,
  input              frame_valid,
  output             load_start,
  input      [5:0]   cfg_iter_limit,
  input      [3:0]   cfg_offset,
  input              cfg_early_stop,
  input      [767:0] base_matrix,
  output reg         frame_end,
  output reg         frame_stopped,
  output reg [5:0]   frame_iterations,
  // POSTERIOR READ
  output reg         post_read_enable,
  output     [4:0]   post_read_column,
  output     [4:0]   forward_amount,
  // CHECK-NODE ARRAY
  output             array_enable,
  output             state_read_enable,
  output     [6:0]   state_read_address,
  output reg         swap,
  output     [4:0]   old_column,
  output reg         old_use,
  output reg         syndrome_first,
  output reg         syndrome_valid,
  input              unsatisfied,
  output     [4:0]   update_column,
  output reg         update_first,
  output reg         update_valid,
  output reg         update_last,
  // V2C FIFO
  output reg         v2c_write_enable,
  output     [4:0]   v2c_write_column,
  output     [5:0]   v2c_write_tag,      // entry valid and shift of the column
  output             v2c_read_enable,
  output     [4:0]   v2c_read_column,
  input      [5:0]   v2c_read_tag,
  // WRITE SIDE
  output     [4:0]   new_column,
  output reg [3:0]   writeback_offset,
  output             add_valid,
  output     [4:0]   state_column,
  output reg         state_write_enable,
  output reg [6:0]   state_write_address,
  output reg [4:0]   return_amount,
  output reg         writeback_enable,
  output reg [4:0]   writeback_column,
  // HISTORY
  output reg         history_write_enable,
  output reg [5:0]   history_write_address,
  output reg         history_save,
  output reg         history_source_writeback,
  output reg         compare_read_enable,
  output reg [5:0]   compare_read_address,
  output reg         compare_enable,
  output reg         compare_high,
  input              mismatch
);

  localparam LOAD_CYCLES = (1024 + NOISE_LANES - 1) / NOISE_LANES;
  localparam [7:0] LOAD_LAST = LOAD_CYCLES[7:0] - 8'd1;

  // Frame settings
  reg  [5:0] limit;
  reg  [3:0] offset;
  reg        early_stop;

  // Schedule
  reg        loading;
  reg  [7:0] load_count;
  reg        decoding;
  reg  [5:0] cycle;              // slot within the layer, 0 to 41
  reg  [1:0] layer;
  reg  [5:0] iteration;
  reg        later_iteration;    // iteration 2 or later
  reg        final_iteration;
  reg  [1:0] history_row;        // row of d(iteration - 1)

  // Old state fill
  reg        fill_active;
  reg  [4:0] fill_column;
  reg  [1:0] fill_layer;

  // Read-side tokens, one stage per cycle after the posterior read
  reg        read1_slot;
  reg  [4:0] read1_column;
  reg  [5:0] read1_entry;
  reg        read2_slot;
  reg  [4:0] read2_column;
  reg  [5:0] read2_entry;
  reg        read3_slot;
  reg  [4:0] read3_column;
  reg  [5:0] read3_entry;
  reg        read4_slot;
  reg  [4:0] read4_column;
  reg  [5:0] read4_entry;
  reg  [4:0] read5_column;
  reg  [5:0] read5_entry;

  // Write-side tokens, one stage per cycle after the V2C read
  reg        write0_slot;
  reg  [4:0] write0_column;
  reg        write1_slot;
  reg  [4:0] write1_column;
  reg        write2_slot;
  reg  [4:0] write2_column;
  reg        write3_slot;
  reg  [4:0] write3_column;
  reg        write3_valid;
  reg        write4_slot;
  reg  [4:0] write4_column;
  reg        write4_valid;

  // Write-side settings of the layer being written back
  reg  [1:0] writeback_layer;
  reg  [1:0] writeback_row;
  reg        writeback_last;     // last layer of the frame: no posterior or state write
  reg        writeback_history;  // last layer of a frame at its limit: write d(limit)
  reg        stopped;

  // Early stop
  reg        unsatisfied_seen;
  reg        changed_seen;

  wire       start;
  wire       load_last;
  wire       layer_end;
  wire       layer_zero;
  wire       layer_three;
  wire       frame_done;
  wire       loading_next;
  wire       decoding_next;
  wire [5:0] cycle_next;
  wire [6:0] entry_index;
  wire [5:0] entry;
  wire       fill_needed;
  wire       fill_start;
  wire       compare_layer;
  wire       stop_now;
  wire       write_start;
  wire       read_history_write;
  wire       read_history_save;
  wire       final_history;

  // FRAME START
  assign start = load_ready & frame_valid;
  assign load_start = start;

  always @(posedge clk)
    if (start) begin
      limit <= cfg_iter_limit;
      offset <= cfg_offset;
      early_stop <= cfg_early_stop;
    end

  // SCHEDULE
  assign load_last = loading & (load_count == LOAD_LAST);
  assign layer_end = decoding & (cycle == 6'd41);
  assign layer_zero = (layer == 2'd0);
  assign layer_three = (layer == 2'd3);
  assign frame_done = layer_end & layer_three & writeback_last;
  assign loading_next = start | (loading & ~load_last);
  assign decoding_next = load_last | (decoding & ~frame_done);
  assign cycle_next = (load_last | layer_end) ? 6'd0 : cycle + 6'd1;

  always @(posedge clk)
    if (!rst_n) begin
      loading <= 1'b0;
      decoding <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      loading <= loading_next;
      decoding <= decoding_next;
      load_ready <= ~loading_next & ~decoding_next;
    end

  always @(posedge clk) begin
    load_count <= start ? 8'd1 : load_count + 8'd1;
    cycle <= cycle_next;
    if (load_last)
      layer <= 2'd0;
    else if (layer_end)
      layer <= layer + 2'd1;
  end

  always @(posedge clk)
    if (load_last) begin
      iteration <= 6'd1;
      later_iteration <= 1'b0;
      final_iteration <= (limit == 6'd1);
      history_row <= 2'd0;
    end else if (layer_end & layer_three) begin
      iteration <= iteration + 6'd1;
      later_iteration <= 1'b1;
      final_iteration <= (iteration + 6'd1 == limit);
      history_row <= history_row + 2'd1;
    end

  // FRAME END
  always @(posedge clk)
    if (!rst_n) begin
      frame_end <= 1'b0;
      frame_stopped <= 1'b0;
      frame_iterations <= 6'd0;
    end else begin
      frame_end <= frame_done;
      if (frame_done) begin
        frame_stopped <= stopped;
        frame_iterations <= iteration;
      end
    end

  // POSTERIOR READ
  always @(posedge clk)
    post_read_enable <= decoding_next & ~cycle_next[5];

  assign post_read_column = cycle[4:0];

  // READ-SIDE TOKENS
  // The base matrix is looked up one bit plane at a time, each a 128-way selection.
  assign entry_index = {layer, cycle[4:0]};

  genvar plane;
  genvar position;
  generate
    for (plane = 0; plane < 6; plane = plane + 1) begin : g_plane
      wire [127:0] bits;
      for (position = 0; position < 128; position = position + 1) begin : g_entry
        assign bits[position] = base_matrix[6*position+plane];
      end
      assign entry[plane] = bits[entry_index];
    end
  endgenerate

  // Slot valids are reset, so that no memory is written out of a pipeline cut by a reset.
  always @(posedge clk)
    if (!rst_n) begin
      read1_slot <= 1'b0;
      read2_slot <= 1'b0;
      read3_slot <= 1'b0;
      read4_slot <= 1'b0;
    end else begin
      read1_slot <= post_read_enable;
      read2_slot <= read1_slot;
      read3_slot <= read2_slot;
      read4_slot <= read3_slot;
    end

  always @(posedge clk) begin
    read1_column <= cycle[4:0];
    read1_entry <= entry;
    read2_column <= read1_column;
    read2_entry <= read1_entry;
    read3_column <= read2_column;
    read3_entry <= read2_entry;
    read4_column <= read3_column;
    read4_entry <= read3_entry;
    read5_column <= read4_column;
    read5_entry <= read4_entry;
  end

  assign forward_amount = read2_entry[4:0];
  assign old_column = read3_column;
  assign update_column = read5_column;
  assign v2c_write_column = read5_column;
  assign v2c_write_tag = read5_entry;

  // OLD STATE FILL
  // Word j of the next layer is read in slot 12 + j, 33 cycles before column j reaches its
  // R_old stage in the next layer, and the minima move to the active copy in slot 2 of that
  // layer. The last two reads fall in the next layer. Iteration 1 uses no old state.
  assign fill_needed = layer_three ? ~final_iteration : later_iteration;
  assign fill_start = decoding & (cycle == 6'd11) & fill_needed;

  always @(posedge clk)
    if (!rst_n)
      fill_active <= 1'b0;
    else
      fill_active <= fill_start | (fill_active & (fill_column != 5'd31));

  always @(posedge clk) begin
    fill_column <= fill_start ? 5'd0 : fill_column + 5'd1;
    if (fill_start)
      fill_layer <= layer + 2'd1;
    swap <= decoding & (cycle == 6'd1);
  end

  assign state_read_enable = fill_active;
  assign state_read_address = {fill_layer, fill_column};

  // READ-SIDE STAGES
  always @(posedge clk) begin
    old_use <= read2_slot & read2_entry[5] & later_iteration;
    syndrome_first <= (read3_column == 5'd0);
    syndrome_valid <= read3_slot & read3_entry[5];
    update_first <= (read4_column == 5'd0);
    update_valid <= read4_slot & read4_entry[5];
    update_last <= read4_slot & (read4_column == 5'd31);
  end

  // EARLY STOP
  // Every check must be satisfied by the signs its own layer reads, and layers 1 to 3 must
  // read the signs that layer 0 wrote into the history.
  assign compare_layer = early_stop & ~layer_zero;
  assign stop_now = early_stop & ~unsatisfied_seen & ~changed_seen;

  always @(posedge clk) begin
    if (decoding & (cycle == 6'd36))
      unsatisfied_seen <= unsatisfied | (unsatisfied_seen & ~layer_zero);
    changed_seen <= mismatch | (changed_seen & ~layer_zero);
    if (decoding & (cycle == 6'd37)) begin
      writeback_last <= layer_three & (final_iteration | stop_now);
      writeback_history <= layer_three & final_iteration & ~stop_now;
      stopped <= stop_now;
    end
  end

  // COMPARE READS
  // A pair of columns is read in the odd slot before its first column reaches the compare.
  always @(posedge clk) begin
    compare_read_enable <= decoding & ~cycle[5] & ~cycle[0] & compare_layer;
    compare_read_address <= {history_row, cycle[4:1]};
    compare_enable <= read1_slot & compare_layer;
    compare_high <= read1_column[0];
  end

  // WRITE-SIDE TOKENS
  assign write_start = read4_slot & (read4_column == 5'd31);

  always @(posedge clk)
    if (!rst_n) begin
      write0_slot <= 1'b0;
      write1_slot <= 1'b0;
      write2_slot <= 1'b0;
      write3_slot <= 1'b0;
      write4_slot <= 1'b0;
    end else begin
      write0_slot <= write_start | (write0_slot & (write0_column != 5'd31));
      write1_slot <= write0_slot;
      write2_slot <= write1_slot;
      write3_slot <= write2_slot;
      write4_slot <= write3_slot;
    end

  always @(posedge clk) begin
    write0_column <= write_start ? 5'd0 : write0_column + 5'd1;
    write1_column <= write0_column;
    write2_column <= write1_column;
    write3_column <= write2_column;
    write3_valid <= v2c_read_tag[5];
    write4_column <= write3_column;
    write4_valid <= write3_valid;
  end

  // The write side outlives its layer, so it keeps its own copy of the layer's settings.
  always @(posedge clk)
    if (write_start) begin
      writeback_layer <= layer;
      writeback_row <= history_row + 2'd1;
      writeback_offset <= offset;
    end

  assign v2c_read_enable = write0_slot;
  assign v2c_read_column = write0_column;
  assign new_column = write1_column;
  assign state_column = write2_column;
  assign add_valid = v2c_read_tag[5];
  assign array_enable = decoding | write1_slot | write2_slot;

  // WRITE-SIDE STAGES
  always @(posedge clk) begin
    state_write_address <= {writeback_layer, write2_column};
    return_amount <= 5'd0 - v2c_read_tag[4:0];
    writeback_column <= write4_column;
  end

  // MEMORY WRITE ENABLES
  always @(posedge clk)
    if (!rst_n) begin
      v2c_write_enable <= 1'b0;
      state_write_enable <= 1'b0;
      writeback_enable <= 1'b0;
      history_write_enable <= 1'b0;
    end else begin
      v2c_write_enable <= read4_slot;
      state_write_enable <= write2_slot & ~writeback_last;
      writeback_enable <= write4_slot & write4_valid & ~writeback_last;
      history_write_enable <= read_history_write | (final_history & write4_column[0]);
    end

  // HISTORY WRITES
  // Layer 0 writes the signs it reads as d(iteration - 1). The last layer of a frame at its
  // limit writes the signs of its write side as d(limit).
  assign read_history_write = read1_slot & read1_column[0] & layer_zero;
  assign read_history_save = read1_slot & ~read1_column[0] & layer_zero;
  assign final_history = write4_slot & writeback_history;

  always @(posedge clk) begin
    history_write_address <= final_history ? {writeback_row, write4_column[4:1]} : {history_row, read1_column[4:1]};
    history_save <= read_history_save | (final_history & ~write4_column[0]);
    history_source_writeback <= final_history;
  end

endmodule
