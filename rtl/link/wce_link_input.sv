// Receive word register at the south pins.
module wce_link_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic [127:0] word,
  output logic         word_valid
);

  always_ff @(posedge clk) begin
    word <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

endmodule
