// Side merge register for the flits of two neighbouring partitions.
module wce_merge_register
  import wce_pkg::*;
(
  input  logic                 clk,
  input  logic                 take_second,
  input  logic [SLOT_BITS-1:0] first_data,
  input  logic [SLOT_BITS-1:0] second_data,
  output logic [SLOT_BITS-1:0] merged_data
);

  always_ff @(posedge clk) begin
    merged_data <= take_second ? second_data : first_data;
  end

endmodule
