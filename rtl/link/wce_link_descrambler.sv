// Per-lane descrambler, eight keystream steps a word.
module wce_link_descrambler #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [8*LANES-1:0] in_word,
  input  logic               in_valid,
  input  logic               in_marker,
  output logic [8*LANES-1:0] out_word,
  output logic               out_valid
);

  localparam logic [15:0] SEED_LANE0 = 16'hFFFF;

  // KEYSTREAM
  // Shifting left moves bit 15-k to the top at step k, so the key byte is
  // state[15:8] reversed and needs no gates.
  function automatic logic [7:0] key_byte(input logic [7:0] state_high);
    return {state_high[0], state_high[1], state_high[2], state_high[3], state_high[4], state_high[5], state_high[6], state_high[7]};
  endfunction

  // Eight steps of x^16 + x^5 + x^4 + x^3 + 1. Feedback k enters bit 0 at step
  // k + 1, so the later taps reach the earlier feedback bits.
  function automatic logic [15:0] advance_word(input logic [15:0] state);
    logic [7:0] feedback;
    feedback[0] = state[15] ^ state[4] ^ state[3] ^ state[2];
    feedback[1] = state[14] ^ state[3] ^ state[2] ^ state[1];
    feedback[2] = state[13] ^ state[2] ^ state[1] ^ state[0];
    feedback[3] = state[12] ^ state[1] ^ state[0] ^ feedback[0];
    feedback[4] = state[11] ^ state[0] ^ feedback[0] ^ feedback[1];
    feedback[5] = state[10] ^ feedback[0] ^ feedback[1] ^ feedback[2];
    feedback[6] = state[9] ^ feedback[1] ^ feedback[2] ^ feedback[3];
    feedback[7] = state[8] ^ feedback[2] ^ feedback[3] ^ feedback[4];
    return {state[7:0], feedback[0], feedback[1], feedback[2], feedback[3], feedback[4], feedback[5], feedback[6], feedback[7]};
  endfunction

  // LANE STATES
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_descramble
    logic [15:0] state;
    logic [7:0]  plain;

    always_ff @(posedge clk) begin
      if (in_marker) begin
        state <= SEED_LANE0 - 16'(lane);
      end else if (in_valid) begin
        state <= advance_word(state);
      end
    end

    always_ff @(posedge clk) begin
      plain <= in_word[8*lane +: 8] ^ key_byte(state[15:8]);
    end

    assign out_word[8*lane +: 8] = plain;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
