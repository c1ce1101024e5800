// Top level of the doorbell write-coalescing engine.
module wce_top #(
  parameter int WINDOW_SLOTS = wce_pkg::WINDOW_SLOTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // MODULE 0
  input  logic         m0_phy_full_clk,
  input  logic         m0_phy_half_clk,
  input  logic         m0_phy_rst_n,
  input  logic         m0_rate_half,
  input  logic [127:0] m0_rx_data,
  input  logic         m0_rx_valid,
  output logic [15:0]  m0_sideband,

  // MODULE 1
  input  logic         m1_phy_full_clk,
  input  logic         m1_phy_half_clk,
  input  logic         m1_phy_rst_n,
  input  logic         m1_rate_half,
  input  logic [127:0] m1_rx_data,
  input  logic         m1_rx_valid,
  output logic [15:0]  m1_sideband,

  // MODULE 2
  input  logic         m2_phy_full_clk,
  input  logic         m2_phy_half_clk,
  input  logic         m2_phy_rst_n,
  input  logic         m2_rate_half,
  input  logic [127:0] m2_rx_data,
  input  logic         m2_rx_valid,
  output logic [15:0]  m2_sideband,

  // MODULE 3
  input  logic         m3_phy_full_clk,
  input  logic         m3_phy_half_clk,
  input  logic         m3_phy_rst_n,
  input  logic         m3_rate_half,
  input  logic [127:0] m3_rx_data,
  input  logic         m3_rx_valid,
  output logic [15:0]  m3_sideband,

  // DOORBELL AND STATUS
  output logic [511:0] db_data,
  output logic [63:0]  db_header,
  output logic         db_valid,
  input  logic         db_credit,
  output logic [63:0]  status,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,     // chains 16 to 19 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(WINDOW_SLOTS);

  logic clk;
  logic rst_n;

  logic [3:0]                         link_flit_read;
  logic [3:0]                         link_head_valid;
  logic [3:0][11:0]                   link_head_seq;
  logic [3:0][wce_pkg::SLOT_BITS-1:0] link_flit_data;
  logic [3:0][11:0]                   link_rel_ptr;
  logic [3:0][15:0]                   link_crc_errors;
  logic [3:0][15:0]                   link_refusals;
  logic [3:0][15:0]                   link_window_errors;
  logic [3:0]                         link_rate_is_half;
  logic [3:0]                         link_link_up;
  logic [15:0]                        link_scan_out;

  logic [3:0]       head_valid;
  logic [3:0][11:0] head_seq;
  logic [3:0][15:0] crc_errors;
  logic [3:0][15:0] refusals;
  logic [3:0][15:0] window_errors;
  logic [3:0]       rate_is_half;
  logic [3:0]       link_up;

  logic                          west_take_link1;
  logic                          east_take_link3;
  logic [11:0]                   fetch_seq;
  logic                          merge_valid;
  logic                          merge_east;
  logic [wce_pkg::SLOT_BITS-1:0] west_data;
  logic [wce_pkg::SLOT_BITS-1:0] east_data;

  logic                          write_valid;
  logic [INDEX_BITS-1:0]         write_slot;
  logic                          duplicate_dropped;
  logic                          go;
  logic                          release_now;
  logic                          release_valid;
  logic [11:0]                   rel_ptr;
  logic [INDEX_BITS-1:0]         read_slot;
  logic                          read_enable;
  logic                          select_bypass;
  logic                          select_write;
  logic                          select_forward;
  logic                          select_bank1;
  logic [wce_pkg::SLOT_BITS-1:0] release_data;

  logic       credit_return;
  logic       config_status_select;
  logic       config_coalesce_enable;
  logic [2:0] config_value;
  logic [2:0] status_select;
  logic       coalesce_enable;
  logic [7:0] credits_unused;

  // CORE CLOCK AND RESET
  // The partitions take the raw core_rst_n and synchronize it themselves.
  wce_clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk)
  );

  wce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // LINK PARTITIONS
  wce_link u_link0 (
    .phy_full_clk  (m0_phy_full_clk),
    .phy_half_clk  (m0_phy_half_clk),
    .phy_rst_n     (m0_phy_rst_n),
    .rate_half     (m0_rate_half),
    .rx_data       (m0_rx_data),
    .rx_valid      (m0_rx_valid),
    .sideband      (m0_sideband),
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .rel_ptr       (link_rel_ptr[0]),
    .flit_read     (link_flit_read[0]),
    .head_valid    (link_head_valid[0]),
    .head_seq      (link_head_seq[0]),
    .flit_data     (link_flit_data[0]),
    .crc_errors    (link_crc_errors[0]),
    .refusals      (link_refusals[0]),
    .window_errors (link_window_errors[0]),
    .rate_is_half  (link_rate_is_half[0]),
    .link_up       (link_link_up[0]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*0 +: 4]),
    .scan_out      (link_scan_out[4*0 +: 4])
  );

  wce_link u_link1 (
    .phy_full_clk  (m1_phy_full_clk),
    .phy_half_clk  (m1_phy_half_clk),
    .phy_rst_n     (m1_phy_rst_n),
    .rate_half     (m1_rate_half),
    .rx_data       (m1_rx_data),
    .rx_valid      (m1_rx_valid),
    .sideband      (m1_sideband),
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .rel_ptr       (link_rel_ptr[1]),
    .flit_read     (link_flit_read[1]),
    .head_valid    (link_head_valid[1]),
    .head_seq      (link_head_seq[1]),
    .flit_data     (link_flit_data[1]),
    .crc_errors    (link_crc_errors[1]),
    .refusals      (link_refusals[1]),
    .window_errors (link_window_errors[1]),
    .rate_is_half  (link_rate_is_half[1]),
    .link_up       (link_link_up[1]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*1 +: 4]),
    .scan_out      (link_scan_out[4*1 +: 4])
  );

  wce_link u_link2 (
    .phy_full_clk  (m2_phy_full_clk),
    .phy_half_clk  (m2_phy_half_clk),
    .phy_rst_n     (m2_phy_rst_n),
    .rate_half     (m2_rate_half),
    .rx_data       (m2_rx_data),
    .rx_valid      (m2_rx_valid),
    .sideband      (m2_sideband),
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .rel_ptr       (link_rel_ptr[2]),
    .flit_read     (link_flit_read[2]),
    .head_valid    (link_head_valid[2]),
    .head_seq      (link_head_seq[2]),
    .flit_data     (link_flit_data[2]),
    .crc_errors    (link_crc_errors[2]),
    .refusals      (link_refusals[2]),
    .window_errors (link_window_errors[2]),
    .rate_is_half  (link_rate_is_half[2]),
    .link_up       (link_link_up[2]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*2 +: 4]),
    .scan_out      (link_scan_out[4*2 +: 4])
  );

  wce_link u_link3 (
    .phy_full_clk  (m3_phy_full_clk),
    .phy_half_clk  (m3_phy_half_clk),
    .phy_rst_n     (m3_phy_rst_n),
    .rate_half     (m3_rate_half),
    .rx_data       (m3_rx_data),
    .rx_valid      (m3_rx_valid),
    .sideband      (m3_sideband),
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .rel_ptr       (link_rel_ptr[3]),
    .flit_read     (link_flit_read[3]),
    .head_valid    (link_head_valid[3]),
    .head_seq      (link_head_seq[3]),
    .flit_data     (link_flit_data[3]),
    .crc_errors    (link_crc_errors[3]),
    .refusals      (link_refusals[3]),
    .window_errors (link_window_errors[3]),
    .rate_is_half  (link_rate_is_half[3]),
    .link_up       (link_link_up[3]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*3 +: 4]),
    .scan_out      (link_scan_out[4*3 +: 4])
  );

  assign scan_out = {4'd0, link_scan_out};

  for (genvar n = 0; n < 4; n++) begin : gen_boundary
    wce_link_boundary u_boundary (
      .clk                (clk),
      .rst_n              (rst_n),
      .link_head_valid    (link_head_valid[n]),
      .link_head_seq      (link_head_seq[n]),
      .link_crc_errors    (link_crc_errors[n]),
      .link_refusals      (link_refusals[n]),
      .link_window_errors (link_window_errors[n]),
      .link_rate_is_half  (link_rate_is_half[n]),
      .link_link_up       (link_link_up[n]),
      .link_rel_ptr       (link_rel_ptr[n]),
      .head_valid         (head_valid[n]),
      .head_seq           (head_seq[n]),
      .crc_errors         (crc_errors[n]),
      .refusals           (refusals[n]),
      .window_errors      (window_errors[n]),
      .rate_is_half       (rate_is_half[n]),
      .link_up            (link_up[n]),
      .rel_ptr            (rel_ptr)
    );
  end

  // MERGE
  wce_merge_control u_merge_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_seq        (head_seq),
    .flit_read       (link_flit_read),
    .west_take_link1 (west_take_link1),
    .east_take_link3 (east_take_link3),
    .fetch_seq       (fetch_seq),
    .merge_valid     (merge_valid),
    .merge_east      (merge_east)
  );

  wce_merge_register u_west_merge (
    .clk         (clk),
    .take_second (west_take_link1),
    .first_data  (link_flit_data[0]),
    .second_data (link_flit_data[1]),
    .merged_data (west_data)
  );

  wce_merge_register u_east_merge (
    .clk         (clk),
    .take_second (east_take_link3),
    .first_data  (link_flit_data[2]),
    .second_data (link_flit_data[3]),
    .merged_data (east_data)
  );

  // CLASSIFY AND RELEASE
  wce_release_control #(
    .SLOTS (WINDOW_SLOTS)
  ) u_release_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_seq         (fetch_seq),
    .merge_valid       (merge_valid),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .duplicate_dropped (duplicate_dropped),
    .go                (go),
    .release_now       (release_now),
    .release_valid     (release_valid),
    .rel_ptr           (rel_ptr),
    .read_slot         (read_slot),
    .read_enable       (read_enable),
    .select_bypass     (select_bypass),
    .select_write      (select_write),
    .select_forward    (select_forward),
    .select_bank1      (select_bank1)
  );

  // WINDOW
  wce_window #(
    .SLOTS (WINDOW_SLOTS)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_data      (west_data),
    .east_data      (east_data),
    .merge_east     (merge_east),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .read_slot      (read_slot),
    .read_enable    (read_enable),
    .select_bypass  (select_bypass),
    .select_write   (select_write),
    .select_forward (select_forward),
    .select_bank1   (select_bank1),
    .release_data   (release_data)
  );

  // COALESCER AND DOORBELL PORT
  wce_coalescer u_coalescer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .flit_valid             (release_valid),
    .flit                   (release_data),
    .coalesce_enable        (coalesce_enable),
    .credit_return          (credit_return),
    .config_status_select   (config_status_select),
    .config_coalesce_enable (config_coalesce_enable),
    .config_value           (config_value),
    .db_data                (db_data),
    .db_header              (db_header),
    .db_valid               (db_valid)
  );

  wce_credit u_credit (
    .clk            (clk),
    .rst_n          (rst_n),
    .db_credit      (db_credit),
    .release_now    (release_now),
    .credit_return  (credit_return),
    .beat_sent      (db_valid),
    .go             (go),
    .credits_unused (credits_unused)
  );

  // CONFIGURATION AND STATUS
  wce_config u_config (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .write_status_select   (config_status_select),
    .write_coalesce_enable (config_coalesce_enable),
    .value                 (config_value),
    .status_select         (status_select),
    .coalesce_enable       (coalesce_enable)
  );

  wce_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .release_event   (release_valid),
    .duplicate_event (duplicate_dropped),
    .beat_event      (db_valid),
    .rel_ptr         (rel_ptr),
    .coalesce_enable (coalesce_enable),
    .status_select   (status_select),
    .credits_unused  (credits_unused),
    .crc_errors      (crc_errors),
    .refusals        (refusals),
    .window_errors   (window_errors),
    .rate_is_half    (rate_is_half),
    .link_up         (link_up),
    .status          (status)
  );

  logic checks_armed;

  wce_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // CHECKS
  // Classify takes the slot from the head register, so the flit that
  // arrives must carry the same sequence number.
  head_matches_flit : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !merge_valid || write_slot == (merge_east ? east_data[INDEX_BITS-1:0] : west_data[INDEX_BITS-1:0]));

endmodule
