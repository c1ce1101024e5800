// Configuration registers written by in-band configuration flits.
module wce_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_status_select,
  input  logic       write_coalesce_enable,
  input  logic [2:0] value,
  output logic [2:0] status_select,
  output logic       coalesce_enable
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_select <= 3'd0;
      coalesce_enable <= 1'b1;
    end else begin
      if (write_status_select) begin
        status_select <= value;
      end
      if (write_coalesce_enable) begin
        coalesce_enable <= value[0];
      end
    end
  end

endmodule
