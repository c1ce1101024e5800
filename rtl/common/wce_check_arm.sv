// Enable for the design's assertions, high once a reset has acted.
module wce_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // From a random start state the checks would judge logic that no reset has
  // cleared yet, so they wait for the first clock edge in reset. The register
  // feeds only assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen;

endmodule
