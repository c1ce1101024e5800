// Glitch-free switch between the full-rate and half-rate PHY word clocks.
module wce_clock_switch (
  input  logic clk_full,
  input  logic clk_half,
  input  logic rst_n_raw,
  input  logic select_half,
  output logic clk_out,
  output logic half_enabled
);

  logic want_half;
  logic full_request;
  logic half_request;
  logic full_stage1;
  logic half_stage1;
  logic full_enable;
  logic half_enable;
  logic full_gated;
  logic half_gated;

  // LEG REQUESTS
  // A reset selects the full leg through the same handshake, so the module
  // clock keeps running and the reset synchronizers behind it see edges.
  assign want_half = rst_n_raw & select_half;
  assign full_request = ~want_half & ~half_enable;
  assign half_request = want_half & ~full_enable;

  // ENABLE SYNCHRONIZERS
  // Falling-edge stages change each enable only while its clock is low.
  always_ff @(negedge clk_full) begin
    full_stage1 <= full_request;
    full_enable <= full_stage1;
  end

  always_ff @(negedge clk_half) begin
    half_stage1 <= half_request;
    half_enable <= half_stage1;
  end

  // LEG GATES AND COMBINE
  AND2x2_ASAP7_75t_R u_full_gate (
    .A (clk_full),
    .B (full_enable),
    .Y (full_gated)
  );

  AND2x2_ASAP7_75t_R u_half_gate (
    .A (clk_half),
    .B (half_enable),
    .Y (half_gated)
  );

  OR2x2_ASAP7_75t_R u_combine (
    .A (full_gated),
    .B (half_gated),
    .Y (clk_out)
  );

  assign half_enabled = half_enable;

endmodule
