// Reset synchronizer: asserted at once by the raw reset, released after two clock edges.
module wce_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the pin controls the reset directly in test mode
  assign rst_n = test_mode ? rst_n_raw : stage2;

endmodule
