// Collects four descrambled words into the stored part of a flit.
module wce_link_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] word,
  input  logic         word_valid,
  output logic [1:0]   word_index,
  output logic         flit_complete,
  output logic [447:0] flit
);

  logic [2:0][127:0] previous;  // [0] is the last word, [2] three words back

  always_ff @(posedge clk) begin
    previous <= {previous[1:0], word};
  end

  // WORD POSITION
  // A gap in word_valid restarts the count, which drops a partly received flit.
  always_ff @(posedge clk) begin
    if (!rst_n || !word_valid) begin
      word_index <= 2'd0;
    end else begin
      word_index <= word_index + 2'd1;
    end
  end

  assign flit_complete = word_valid & (word_index == 2'd3);

  // The link word and CRC in the top half of word 3 are not stored.
  assign flit = {word[63:0], previous[0], previous[1], previous[2]};

endmodule
