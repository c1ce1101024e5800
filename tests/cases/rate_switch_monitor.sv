`timescale 1ns / 1ps

// PULSES AT ONE SWITCH OUTPUT
module rate_switch_pulses (
  input logic clock_out,     // module clock after the switch and the test mux
  input logic full_clock,    // phy_full_clk at the partition pin
  input logic half_clock,    // phy_half_clk at the partition pin
  input logic half_enabled
);

  logic out_value = 1'bx;
  real out_edge_ns = -1.0;
  real shortest_high_ps = 1.0e9;
  real shortest_low_ps = 1.0e9;
  real full_rise_ns = -1.0;
  real half_rise_ns = -1.0;
  real full_shortest_ps = 1.0e9;
  real full_longest_ps = 0.0;
  real half_shortest_ps = 1.0e9;
  real half_longest_ps = 0.0;
  logic half_value = 1'bx;
  int out_pulses = 0;
  int to_half = 0;
  int to_full = 0;

  // A pulse runs between two changes of known value. The first such change
  // only starts the count, because the clock was idle before it, and changes
  // to or from X at time zero are no edges.
  always @(clock_out) begin
    if ((clock_out === 1'b0 || clock_out === 1'b1) && clock_out !== out_value) begin
      if (out_edge_ns >= 0.0) begin
        out_pulses++;
        if (clock_out === 1'b0 && ($realtime - out_edge_ns) * 1000.0 < shortest_high_ps) begin
          shortest_high_ps = ($realtime - out_edge_ns) * 1000.0;
        end
        if (clock_out === 1'b1 && ($realtime - out_edge_ns) * 1000.0 < shortest_low_ps) begin
          shortest_low_ps = ($realtime - out_edge_ns) * 1000.0;
        end
      end
      if (out_value === 1'b0 || out_value === 1'b1) begin
        out_edge_ns = $realtime;
      end
      out_value = clock_out;
    end
  end

  // SIMULATED PERIODS AT THE PINS
  always @(posedge full_clock) begin
    real period_ps;
    if (full_rise_ns >= 0.0) begin
      period_ps = ($realtime - full_rise_ns) * 1000.0;
      if (period_ps < full_shortest_ps) begin
        full_shortest_ps = period_ps;
      end
      if (period_ps > full_longest_ps) begin
        full_longest_ps = period_ps;
      end
    end
    full_rise_ns = $realtime;
  end

  always @(posedge half_clock) begin
    real period_ps;
    if (half_rise_ns >= 0.0) begin
      period_ps = ($realtime - half_rise_ns) * 1000.0;
      if (period_ps < half_shortest_ps) begin
        half_shortest_ps = period_ps;
      end
      if (period_ps > half_longest_ps) begin
        half_longest_ps = period_ps;
      end
    end
    half_rise_ns = $realtime;
  end

  always @(half_enabled) begin
    if (half_value === 1'b0 && half_enabled === 1'b1) begin
      to_half++;
    end
    if (half_value === 1'b1 && half_enabled === 1'b0) begin
      to_full++;
    end
    half_value = half_enabled;
  end

  final begin
    $display("RATE_SWITCH pulses %m full_ps %0d %0d half_ps %0d %0d high_ps %0d low_ps %0d pulses %0d to_half %0d to_full %0d",
             int'(full_shortest_ps), int'(full_longest_ps), int'(half_shortest_ps), int'(half_longest_ps),
             int'(shortest_high_ps), int'(shortest_low_ps), out_pulses, to_half, to_full);
  end

endmodule

// RELEASES AT THE TOP
module rate_switch_releases (
  input logic clk,
  input logic rst_n,
  input logic release_valid,
  input logic duplicate_dropped
);

  int released = 0;
  int duplicates = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_valid === 1'b1) begin
      released++;
    end
    if (rst_n === 1'b1 && duplicate_dropped === 1'b1) begin
      duplicates++;
    end
  end

  final begin
    $display("RATE_SWITCH releases %0d duplicates %0d", released, duplicates);
  end

endmodule

// SENDER AND CHECKER COUNTS OF THE TESTBENCH
module rate_switch_bench_counts;

  final begin
    $display("RATE_SWITCH bench sent %0d checked %0d errors %0d",
             wce_top_tb.epoch_base + wce_top_tb.created, wce_top_tb.flits_done, wce_top_tb.errors);
  end

endmodule

bind wce_link rate_switch_pulses u_rate_switch_pulses (
  .clock_out    (`RATE_SWITCH_CLOCK),
  .full_clock   (phy_full_clk),
  .half_clock   (phy_half_clk),
  .half_enabled (`RATE_SWITCH_HALF)
);

bind wce_top rate_switch_releases u_rate_switch_releases (
  .clk               (clk),
  .rst_n             (rst_n),
  .release_valid     (release_valid),
  .duplicate_dropped (duplicate_dropped)
);

bind wce_top_tb rate_switch_bench_counts u_rate_switch_bench_counts ();
