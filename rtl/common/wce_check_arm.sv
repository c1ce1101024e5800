// Enable for the design's assertions, high once a reset has acted.
module wce_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // From a random start state the checks would judge logic that no reset has
  // cleared yet. A reset synchronizer that starts at random can hold its
  // output low for two edges on its own, so the checks wait for three edges
  // in reset in a row. These registers feed only assertions, so synthesis
  // removes them.
  logic [2:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen;

endmodule
