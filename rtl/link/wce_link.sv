// Link module partition: lane alignment, flit check and the FIFO to the core clock.
module wce_link #(
  parameter int WINDOW_SLOTS = wce_pkg::WINDOW_SLOTS
) (
  // SOUTH
  input  logic         phy_full_clk,
  input  logic         phy_half_clk,
  input  logic         phy_rst_n,
  input  logic         rate_half,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic [15:0]  sideband,

  // NORTH
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [11:0]  rel_ptr,
  input  logic         flit_read,
  output logic         head_valid,
  output logic [11:0]  head_seq,
  output logic [447:0] flit_data,
  output logic [15:0]  crc_errors,
  output logic [15:0]  refusals,
  output logic [15:0]  window_errors,
  output logic         rate_is_half,
  output logic         link_up,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         switch_clock;
  logic         half_enabled;
  logic         module_clock;
  logic         core_clock;
  logic         core_reset_n;
  logic         phy_reset_synced_n;
  logic         receive_reset_n;       // module clock, from phy_rst_n
  logic         module_core_reset_n;   // module clock, from core_rst_n
  logic [127:0] input_word;
  logic         input_valid;
  logic [127:0] aligned_word;
  logic         aligned_valid;
  logic         aligned_marker;
  logic         aligned;
  logic [127:0] plain_word;
  logic         plain_valid;
  logic [1:0]   word_index;
  logic         flit_complete;
  logic [447:0] flit;
  logic         crc_done;
  logic         crc_good;
  logic [11:0]  rel_ptr_sync;
  logic         core_ready;
  logic         fifo_room;
  logic         fifo_store;
  logic         fifo_commit;
  logic         count_crc_error;
  logic         count_refusal;
  logic         count_window_error;

  assign scan_out = 4'd0;

  // MODULE CLOCK
  wce_clock_switch u_clock_switch (
    .clk_full     (phy_full_clk),
    .clk_half     (phy_half_clk),
    .rst_n_raw    (phy_rst_n),
    .select_half  (rate_half),
    .clk_out      (switch_clock),
    .half_enabled (half_enabled)
  );

  wce_clock_mux u_module_clock_mux (
    .clk_functional (switch_clock),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (module_clock)
  );

  // CORE CLOCK
  wce_clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  // RESETS
  wce_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  wce_reset_sync u_core_reset_module_sync (
    .clk       (module_clock),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (module_core_reset_n)
  );

  // The PHY reset is synchronized on assertion as well as release, so the
  // receive pipeline never clears in the middle of a FIFO write or a sideband word.
  wce_sync #(
    .WIDTH (1)
  ) u_phy_reset_sync (
    .clk   (module_clock),
    .rst_n (1'b1),
    .d     (phy_rst_n),
    .q     (phy_reset_synced_n)
  );

  assign receive_reset_n = test_mode ? phy_rst_n : phy_reset_synced_n;

  // RECEIVE PIPELINE
  wce_link_input u_input (
    .clk        (module_clock),
    .rst_n      (receive_reset_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .word       (input_word),
    .word_valid (input_valid)
  );

  wce_link_deskew u_deskew (
    .clk        (module_clock),
    .rst_n      (receive_reset_n),
    .in_word    (input_word),
    .in_valid   (input_valid),
    .out_word   (aligned_word),
    .out_valid  (aligned_valid),
    .out_marker (aligned_marker),
    .aligned    (aligned)
  );

  wce_link_descrambler u_descrambler (
    .clk       (module_clock),
    .rst_n     (receive_reset_n),
    .in_word   (aligned_word),
    .in_valid  (aligned_valid),
    .in_marker (aligned_marker),
    .out_word  (plain_word),
    .out_valid (plain_valid)
  );

  wce_link_assembly u_assembly (
    .clk           (module_clock),
    .rst_n         (receive_reset_n),
    .word          (plain_word),
    .word_valid    (plain_valid),
    .word_index    (word_index),
    .flit_complete (flit_complete),
    .flit          (flit)
  );

  wce_link_crc u_crc (
    .clk        (module_clock),
    .rst_n      (receive_reset_n),
    .word       (plain_word),
    .word_valid (plain_valid),
    .word_index (word_index),
    .crc_done   (crc_done),
    .crc_good   (crc_good)
  );

  wce_link_check #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_check (
    .clk                (module_clock),
    .rst_n              (receive_reset_n),
    .flit_complete      (flit_complete),
    .header             (flit[15:0]),
    .fifo_room          (fifo_room),
    .rel_ptr_sync       (rel_ptr_sync),
    .crc_done           (crc_done),
    .crc_good           (crc_good),
    .core_ready         (core_ready),
    .fifo_store         (fifo_store),
    .fifo_commit        (fifo_commit),
    .sideband           (sideband),
    .count_crc_error    (count_crc_error),
    .count_refusal      (count_refusal),
    .count_window_error (count_window_error)
  );

  // FIFO TO THE CORE CLOCK
  wce_link_fifo u_fifo (
    .module_clk    (module_clock),
    .module_rst_n  (module_core_reset_n),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .store         (fifo_store),
    .flit          (flit),
    .commit        (fifo_commit),
    .room          (fifo_room),
    .flit_read     (flit_read),
    .head_valid    (head_valid),
    .head_seq      (head_seq),
    .flit_data     (flit_data)
  );

  // CORE SIDE STATE
  wce_link_release_pointer u_release_pointer (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .rel_ptr      (rel_ptr),
    .module_clk   (module_clock),
    .module_rst_n (module_core_reset_n),
    .rel_ptr_sync (rel_ptr_sync),
    .core_ready   (core_ready)
  );

  wce_link_status u_status (
    .module_clk         (module_clock),
    .module_rst_n       (module_core_reset_n),
    .count_crc_error    (count_crc_error),
    .count_refusal      (count_refusal),
    .count_window_error (count_window_error),
    .aligned            (aligned),
    .half_enabled       (half_enabled),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .crc_errors         (crc_errors),
    .refusals           (refusals),
    .window_errors      (window_errors),
    .rate_is_half       (rate_is_half),
    .link_up            (link_up)
  );

endmodule
