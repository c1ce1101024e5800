// 32-bit event counter built from two 16-bit halves.
module wce_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;   // low is all ones

  // The carry into the high half comes from a flag kept one event ahead,
  // so no carry chain runs through all 32 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (event_in) begin
      low <= low + 16'd1;
      high <= high + 16'(low_full);
      low_full <= low == 16'hfffe;
    end
  end

  assign count = {high, low};

endmodule
