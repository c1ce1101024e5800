// Four flit entries of the FIFO, each behind its own clock gate.
module wce_link_fifo_storage (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [3:0]        entry_write,
  input  logic [447:0]      write_data,
  output logic [3:0][447:0] entries
);

  for (genvar entry = 0; entry < 4; entry++) begin : entry_store
    logic         entry_clock;
    logic [447:0] entry_data;

    wce_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

endmodule
