// Tile decoder: posterior load, layered offset min-sum loop and decision history.
module tse_decoder #(
  parameter NOISE_LANES = 4
) (
  input                       clk,
  input                       rst_n,
  input                       scan_en,
  // FRAME START
  output                      load_ready,
  input                       frame_valid,
  input  [5:0]                cfg_iter_limit,
  input  [3:0]                cfg_offset,
  input                       cfg_early_stop,
  input  [767:0]              base_matrix,
  // CHANNEL LLRS
  input                       llr_valid,
  input  [5*NOISE_LANES-1:0]  llr,
  // FRAME END
  output                      frame_end,
  output                      frame_stopped,
  output [5:0]                frame_iterations,
  // HISTORY READ FOR CAPTURE
  input                       hist_ren,
  input  [5:0]                hist_raddr,
  output [63:0]               hist_rdata
);

  wire         load_start;
  wire         load_enable;
  wire [4:0]   load_column;
  wire [223:0] load_word;

  wire         post_read_enable;
  wire [4:0]   post_read_column;
  wire [223:0] posterior_read;
  wire [4:0]   forward_amount;
  wire [223:0] posterior_aligned;

  wire         array_enable;
  wire         array_clk;
  wire         state_read_enable;
  wire [6:0]   state_read_address;
  wire [47:0]  state_read_word;
  wire         swap;
  wire [4:0]   old_column;
  wire         old_use;
  wire         syndrome_first;
  wire         syndrome_valid;
  wire         unsatisfied;
  wire [4:0]   update_column;
  wire         update_first;
  wire         update_valid;
  wire         update_last;
  wire [223:0] message_word;

  wire         v2c_write_enable;
  wire [4:0]   v2c_write_column;
  wire [5:0]   v2c_write_tag;
  wire         v2c_read_enable;
  wire [4:0]   v2c_read_column;
  wire [229:0] v2c_read_word;

  wire [4:0]   new_column;
  wire [3:0]   writeback_offset;
  wire         add_valid;
  wire [223:0] sum_word;
  wire [4:0]   state_column;
  wire [47:0]  state_write_word;
  wire         state_write_enable;
  wire [6:0]   state_write_address;
  wire [4:0]   return_amount;
  wire [223:0] posterior_written;
  wire         writeback_enable;
  wire [4:0]   writeback_column;

  wire [31:0]  read_signs;
  wire [31:0]  writeback_signs;
  wire         history_write_enable;
  wire [5:0]   history_write_address;
  wire         history_save;
  wire         history_source_writeback;
  wire         compare_read_enable;
  wire [5:0]   compare_read_address;
  wire         compare_enable;
  wire         compare_high;
  wire         mismatch;

  // CONTROL
  tse_layer_ctrl #(
    .NOISE_LANES (NOISE_LANES)
  ) u_ctrl (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .load_ready               (load_ready),
    .frame_valid              (frame_valid),
    .load_start               (load_start),
    .cfg_iter_limit           (cfg_iter_limit),
    .cfg_offset               (cfg_offset),
    .cfg_early_stop           (cfg_early_stop),
    .base_matrix              (base_matrix),
    .frame_end                (frame_end),
    .frame_stopped            (frame_stopped),
    .frame_iterations         (frame_iterations),
    .post_read_enable         (post_read_enable),
    .post_read_column         (post_read_column),
    .forward_amount           (forward_amount),
    .array_enable             (array_enable),
    .state_read_enable        (state_read_enable),
    .state_read_address       (state_read_address),
    .swap                     (swap),
    .old_column               (old_column),
    .old_use                  (old_use),
    .syndrome_first           (syndrome_first),
    .syndrome_valid           (syndrome_valid),
    .unsatisfied              (unsatisfied),
    .update_column            (update_column),
    .update_first             (update_first),
    .update_valid             (update_valid),
    .update_last              (update_last),
    .v2c_write_enable         (v2c_write_enable),
    .v2c_write_column         (v2c_write_column),
    .v2c_write_tag            (v2c_write_tag),
    .v2c_read_enable          (v2c_read_enable),
    .v2c_read_column          (v2c_read_column),
    .v2c_read_tag             (v2c_read_word[229:224]),
    .new_column               (new_column),
    .writeback_offset         (writeback_offset),
    .add_valid                (add_valid),
    .state_column             (state_column),
    .state_write_enable       (state_write_enable),
    .state_write_address      (state_write_address),
    .return_amount            (return_amount),
    .writeback_enable         (writeback_enable),
    .writeback_column         (writeback_column),
    .history_write_enable     (history_write_enable),
    .history_write_address    (history_write_address),
    .history_save             (history_save),
    .history_source_writeback (history_source_writeback),
    .compare_read_enable      (compare_read_enable),
    .compare_read_address     (compare_read_address),
    .compare_enable           (compare_enable),
    .compare_high             (compare_high),
    .mismatch                 (mismatch)
  );

  // LOAD
  tse_load_assembler #(
    .NOISE_LANES (NOISE_LANES)
  ) u_load (
    .clk          (clk),
    .start        (load_start),
    .llr_valid    (llr_valid),
    .llr          (llr),
    .write_enable (load_enable),
    .write_column (load_column),
    .write_word   (load_word)
  );

  // POSTERIOR STORE
  tse_post_store u_post (
    .clk              (clk),
    .read_enable      (post_read_enable),
    .read_column      (post_read_column),
    .read_word        (posterior_read),
    .load_enable      (load_enable),
    .load_column      (load_column),
    .load_word        (load_word),
    .writeback_enable (writeback_enable),
    .writeback_column (writeback_column),
    .writeback_word   (posterior_written)
  );

  // SHIFTERS
  tse_shifter u_fwd (
    .clk      (clk),
    .data_in  (posterior_read),
    .amount   (forward_amount),
    .data_out (posterior_aligned)
  );

  tse_shifter u_ret (
    .clk      (clk),
    .data_in  (sum_word),
    .amount   (return_amount),
    .data_out (posterior_written)
  );

  // CHECK-NODE ARRAY
  tse_clock_gate u_cnu_gate (
    .clk       (clk),
    .enable    (array_enable),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  tse_cnu_array u_cnu (
    .clk            (array_clk),
    .fill_word      (state_read_word),
    .swap           (swap),
    .old_column     (old_column),
    .old_use        (old_use),
    .posterior_word (posterior_aligned),
    .syndrome_first (syndrome_first),
    .syndrome_valid (syndrome_valid),
    .unsatisfied    (unsatisfied),
    .update_column  (update_column),
    .update_first   (update_first),
    .update_valid   (update_valid),
    .update_last    (update_last),
    .message_word   (message_word),
    .new_column     (new_column),
    .offset         (writeback_offset),
    .stored_word    (v2c_read_word[223:0]),
    .add_valid      (add_valid),
    .sum_word       (sum_word),
    .state_column   (state_column),
    .state_word     (state_write_word)
  );

  tse_cn_state u_cnstate (
    .clk           (clk),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_word     (state_read_word),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_word    (state_write_word)
  );

  // V2C FIFO
  tse_v2c_fifo u_v2c (
    .clk          (clk),
    .write_enable (v2c_write_enable),
    .write_column (v2c_write_column),
    .write_word   ({v2c_write_tag, message_word}),
    .read_enable  (v2c_read_enable),
    .read_column  (v2c_read_column),
    .read_word    (v2c_read_word)
  );

  // DECISION HISTORY
  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign read_signs[lane] = posterior_read[7*lane+6];
      assign writeback_signs[lane] = posterior_written[7*lane+6];
    end
  endgenerate

  tse_history u_hist (
    .clk                  (clk),
    .capture_read_enable  (hist_ren),
    .capture_read_address (hist_raddr),
    .read_data            (hist_rdata),
    .read_signs           (read_signs),
    .writeback_signs      (writeback_signs),
    .source_writeback     (history_source_writeback),
    .save                 (history_save),
    .write_enable         (history_write_enable),
    .write_address        (history_write_address),
    .compare_read_enable  (compare_read_enable),
    .compare_read_address (compare_read_address),
    .compare_enable       (compare_enable),
    .compare_high         (compare_high),
    .mismatch             (mismatch)
  );

endmodule
