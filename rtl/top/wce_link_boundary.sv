// Registers on the top side of one partition's north pins.
module wce_link_boundary (
  input  logic        clk,
  input  logic        rst_n,

  // PARTITION SIDE
  input  logic        link_head_valid,
  input  logic [11:0] link_head_seq,
  input  logic [15:0] link_crc_errors,
  input  logic [15:0] link_refusals,
  input  logic [15:0] link_window_errors,
  input  logic        link_rate_is_half,
  input  logic        link_link_up,
  output logic [11:0] link_rel_ptr,

  // TOP SIDE
  output logic        head_valid,
  output logic [11:0] head_seq,
  output logic [15:0] crc_errors,
  output logic [15:0] refusals,
  output logic [15:0] window_errors,
  output logic        rate_is_half,
  output logic        link_up,
  input  logic [11:0] rel_ptr
);

  logic [15:0] crc_errors_gray;
  logic [15:0] refusals_gray;
  logic [15:0] window_errors_gray;

  // Each bit is the parity of the Gray bits at and above it.
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] sum;
    sum = gray;
    sum = sum ^ (sum >> 1);
    sum = sum ^ (sum >> 2);
    sum = sum ^ (sum >> 4);
    sum = sum ^ (sum >> 8);
    return sum;
  endfunction

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_seq <= '0;
      crc_errors_gray <= '0;
      refusals_gray <= '0;
      window_errors_gray <= '0;
      rate_is_half <= 1'b0;
      link_up <= 1'b0;
      link_rel_ptr <= '0;
    end else begin
      head_valid <= link_head_valid;
      head_seq <= link_head_seq;
      crc_errors_gray <= link_crc_errors;
      refusals_gray <= link_refusals;
      window_errors_gray <= link_window_errors;
      rate_is_half <= link_rate_is_half;
      link_up <= link_link_up;
      link_rel_ptr <= rel_ptr;
    end
  end

  // BINARY COUNTERS
  // The conversion gets its own register stage, because the XOR tree may
  // be rebuilt as a 15-gate chain in synthesis.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      refusals <= '0;
      window_errors <= '0;
    end else begin
      crc_errors <= gray_to_binary(crc_errors_gray);
      refusals <= gray_to_binary(refusals_gray);
      window_errors <= gray_to_binary(window_errors_gray);
    end
  end

endmodule
