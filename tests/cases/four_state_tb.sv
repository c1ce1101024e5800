`timescale 1ns / 1ps

module four_state_tb;

  localparam real RESET_NS = 24.0;          // minimum low time of both resets
  localparam real CHECK_FROM_NS = 16.0;
  localparam real CHECK_UNTIL_NS = 324.0;
  localparam real SAMPLE_NS = 0.1;
  localparam real SAMPLE_OFFSET_NS = 0.03;  // keeps every sample off the clock edges
  localparam int GROUPS = 7;

  // CLOCKS
  logic core_clk = 1'b0;
  logic [3:0] phy_full_clk = '0;
  logic [3:0] phy_half_clk = '0;
  logic scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  for (genvar m = 0; m < 4; m++) begin : gen_module_clocks
    initial begin
      #(0.1 + 0.25 * m);
      forever begin
        phy_full_clk[m] = 1'b1;
        #0.5;
        phy_full_clk[m] = 1'b0;
        #0.5;
      end
    end

    initial begin
      #(0.35 + 0.25 * m);
      forever begin
        phy_half_clk[m] = 1'b1;
        #1.0;
        phy_half_clk[m] = 1'b0;
        #1.0;
      end
    end
  end

  // RESETS AND QUIET INPUTS
  logic core_rst_n = 1'b0;
  logic [3:0] phy_rst_n = '0;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    phy_rst_n = '1;
  end

  logic [15:0] sideband [4];
  logic [511:0] db_data;
  logic [63:0] db_header;
  logic db_valid;
  logic [63:0] status;
  logic [19:0] scan_out;

  wce_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .m0_phy_full_clk (phy_full_clk[0]),
    .m0_phy_half_clk (phy_half_clk[0]),
    .m0_phy_rst_n    (phy_rst_n[0]),
    .m0_rate_half    (1'b0),
    .m0_rx_data      (128'd0),
    .m0_rx_valid     (1'b0),
    .m0_sideband     (sideband[0]),
    .m1_phy_full_clk (phy_full_clk[1]),
    .m1_phy_half_clk (phy_half_clk[1]),
    .m1_phy_rst_n    (phy_rst_n[1]),
    .m1_rate_half    (1'b0),
    .m1_rx_data      (128'd0),
    .m1_rx_valid     (1'b0),
    .m1_sideband     (sideband[1]),
    .m2_phy_full_clk (phy_full_clk[2]),
    .m2_phy_half_clk (phy_half_clk[2]),
    .m2_phy_rst_n    (phy_rst_n[2]),
    .m2_rate_half    (1'b0),
    .m2_rx_data      (128'd0),
    .m2_rx_valid     (1'b0),
    .m2_sideband     (sideband[2]),
    .m3_phy_full_clk (phy_full_clk[3]),
    .m3_phy_half_clk (phy_half_clk[3]),
    .m3_phy_rst_n    (phy_rst_n[3]),
    .m3_rate_half    (1'b0),
    .m3_rx_data      (128'd0),
    .m3_rx_valid     (1'b0),
    .m3_sideband     (sideband[3]),
    .db_data         (db_data),
    .db_header       (db_header),
    .db_valid        (db_valid),
    .db_credit       (1'b0),
    .status          (status),
    .scan_clk        (scan_clk),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  // db_data and db_header are data, undefined while db_valid is low. Every
  // other output must be 0 or 1 from the last third of the reset on.
  string group_name [GROUPS] = '{"db_valid", "m0_sideband", "m1_sideband", "m2_sideband", "m3_sideband",
                                 "status", "scan_out"};
  int group_width [GROUPS] = '{1, 16, 16, 16, 16, 64, 20};
  int unknown_samples [GROUPS];
  real first_unknown_ns [GROUPS];
  int first_unknown_bit [GROUPS];
  int samples = 0;

  function automatic logic [63:0] group_value(input int group);
    case (group)
      0: return {63'd0, db_valid};
      1: return {48'd0, sideband[0]};
      2: return {48'd0, sideband[1]};
      3: return {48'd0, sideband[2]};
      4: return {48'd0, sideband[3]};
      5: return status;
      default: return {44'd0, scan_out};
    endcase
  endfunction

  task automatic sample();
    logic [63:0] value;
    for (int group = 0; group < GROUPS; group++) begin
      value = group_value(group);
      for (int bit_index = 0; bit_index < group_width[group]; bit_index++) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          if (unknown_samples[group] == 0) begin
            first_unknown_ns[group] = $realtime;
            first_unknown_bit[group] = bit_index;
          end
          unknown_samples[group]++;
          break;
        end
      end
    end
    samples++;
  endtask

  // SAMPLING AND VERDICT
  initial begin
    int failed;
    for (int group = 0; group < GROUPS; group++) begin
      unknown_samples[group] = 0;
    end
    #(CHECK_FROM_NS + SAMPLE_OFFSET_NS);
    while ($realtime < CHECK_UNTIL_NS) begin
      sample();
      #(SAMPLE_NS);
    end

    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown_samples[group] > 0) begin
        failed++;
        $display("FAIL four_state %s: bit %0d unknown from %0.2f ns, in %0d of %0d samples against known from %0.1f ns",
                 group_name[group], first_unknown_bit[group], first_unknown_ns[group], unknown_samples[group],
                 samples, CHECK_FROM_NS);
      end else begin
        $display("PASS four_state %s: %0d bits known in %0d samples against known from %0.1f ns",
                 group_name[group], group_width[group], samples, CHECK_FROM_NS);
      end
    end
    $display("four_state: %0d of %0d output groups unknown, resets released at %0.1f ns, checked %0.1f to %0.1f ns",
             failed, GROUPS, RESET_NS, CHECK_FROM_NS, CHECK_UNTIL_NS);
    $finish;
  end

endmodule
