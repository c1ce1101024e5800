// CRC-32 of a flit, one 128-bit word a cycle.
module wce_link_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] word,
  input  logic         word_valid,
  input  logic [1:0]   word_index,
  output logic         crc_done,
  output logic         crc_good
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // Running the register over the whole flit, CRC field included, leaves this
  // value (before the final inversion) exactly when the field is right.
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // MASKS FROM THE BIT-SERIAL RECURRENCE
  function automatic logic [31:0] zero_step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'd0);
  endfunction

  // Bit j of the word is shifted in as bit j of the message, so it is followed
  // by 127 - j zero steps.
  function automatic logic [127:0] data_mask(input logic [4:0] crc_bit);
    logic [31:0]  column;
    logic [127:0] mask;
    column = POLYNOMIAL;
    for (int j = 127; j >= 0; j--) begin
      mask[j] = column[crc_bit];
      column = zero_step(column);
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input logic [4:0] crc_bit);
    logic [31:0] column;
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int step = 0; step < 128; step++) begin
        column = zero_step(column);
      end
      mask[i] = column[crc_bit];
    end
    return mask;
  endfunction

  logic [31:0] word_term;
  logic [31:0] word_term_q;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] crc_state;
  logic [31:0] crc_base;
  logic [31:0] crc_next;

  assign crc_base = term_first ? INITIAL : crc_state;

  // XOR TREES
  // The word's own term is registered before it meets the state, so neither
  // stage holds more than one 64-input tree.
  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : crc_tree
    localparam logic [127:0] DATA_MASK = data_mask(5'(crc_bit));
    localparam logic [31:0] STATE_MASK = state_mask(5'(crc_bit));

    assign word_term[crc_bit] = ^(word & DATA_MASK);
    assign crc_next[crc_bit] = (^(crc_base & STATE_MASK)) ^ word_term_q[crc_bit];
  end

  // WORD TERM STAGE
  always_ff @(posedge clk) begin
    word_term_q <= word_term;
    term_first <= (word_index == 2'd0);
    term_last <= (word_index == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= word_valid;
    end
  end

  // STATE STAGE
  always_ff @(posedge clk) begin
    crc_state <= crc_next;
    crc_good <= (crc_next == RESIDUE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_done <= 1'b0;
    end else begin
      crc_done <= term_valid & term_last;
    end
  end

endmodule
