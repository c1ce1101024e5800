// Event counters and the status port register.
module wce_status (
  input  logic             clk,
  input  logic             rst_n,

  // TOP EVENTS AND STATE
  input  logic             release_event,
  input  logic             duplicate_event,
  input  logic             beat_event,
  input  logic [11:0]      rel_ptr,
  input  logic             coalesce_enable,
  input  logic [2:0]       status_select,
  input  logic [7:0]       credits_unused,

  // MODULES
  input  logic [3:0][15:0] crc_errors,
  input  logic [3:0][15:0] refusals,
  input  logic [3:0][15:0] window_errors,
  input  logic [3:0]       rate_is_half,
  input  logic [3:0]       link_up,

  output logic [63:0]      status
);

  logic [31:0] releases;
  logic [31:0] duplicates;
  logic [31:0] beats;
  logic [1:0]  module_index;
  logic [15:0] module_crc_errors;
  logic [15:0] module_refusals;
  logic [15:0] module_window_errors;
  logic [63:0] word;

  // TOP COUNTERS
  wce_event_counter u_releases (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (release_event),
    .count    (releases)
  );

  wce_event_counter u_duplicates (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (duplicate_event),
    .count    (duplicates)
  );

  wce_event_counter u_beats (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (beat_event),
    .count    (beats)
  );

  // MODULE COUNTERS
  assign module_index = status_select[1:0] - 2'd2;
  assign module_crc_errors = crc_errors[module_index];
  assign module_refusals = refusals[module_index];
  assign module_window_errors = window_errors[module_index];

  // STATUS WORD
  always_comb begin
    case (status_select)
      3'd0: word = {duplicates, releases};
      3'd1: word = {beats, 11'd0, coalesce_enable, link_up, rate_is_half, rel_ptr};
      3'd2, 3'd3, 3'd4, 3'd5: word = {16'd0, module_window_errors, module_refusals, module_crc_errors};
      3'd6: word = {56'd0, credits_unused};
      default: word = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 64'd0;
    end else begin
      status <= word;
    end
  end

endmodule
