// Lane alignment on the training marker, with an eight-word delay line per lane.
module wce_link_deskew #(
  parameter int LANES = 16,
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [8*LANES-1:0] in_word,
  input  logic               in_valid,
  output logic [8*LANES-1:0] out_word,
  output logic               out_valid,
  output logic               out_marker,
  output logic               aligned
);

  localparam logic [7:0] MARKER = 8'h7C;
  localparam int TAP_BITS = $clog2(DEPTH);

  logic [LANES-1:0]   seen;
  logic [LANES-1:0]   too_late;
  logic [8*LANES-1:0] lane_bytes;
  logic               all_seen;
  logic               all_seen_before;
  logic               align_event;
  logic               spread_ok;

  assign all_seen = &seen;
  assign align_event = all_seen & ~all_seen_before;
  assign spread_ok = ~|too_late;

  // PER-LANE MARKER SEARCH AND DELAY
  // A lane counts the words since its own marker until every lane has one.
  // The count is then its delay, so each lane's marker leaves on the same cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_align
    logic [DEPTH-1:0][7:0] history;
    logic [TAP_BITS:0]     delay_count;  // top bit set means the spread exceeds the line
    logic                  lane_seen;
    logic                  marker_hit;

    assign marker_hit = in_valid & ~lane_seen & (in_word[8*lane +: 8] == MARKER);

    always_ff @(posedge clk) begin
      history <= {history[DEPTH-2:0], in_word[8*lane +: 8]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !in_valid) begin
        lane_seen <= 1'b0;
        delay_count <= '0;
      end else if (marker_hit) begin
        lane_seen <= 1'b1;
        delay_count <= '0;
      end else if (lane_seen && !all_seen && !delay_count[TAP_BITS]) begin
        delay_count <= delay_count + 1'b1;
      end
    end

    assign seen[lane] = lane_seen;
    assign too_late[lane] = delay_count[TAP_BITS];
    assign lane_bytes[8*lane +: 8] = history[delay_count[TAP_BITS-1:0]];
  end

  // ALIGNMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      all_seen_before <= 1'b0;
      aligned <= 1'b0;
    end else begin
      all_seen_before <= all_seen;
      if (align_event) begin
        aligned <= spread_ok;
      end
    end
  end

  // OUTPUT REGISTER
  // out_valid follows aligned rather than in_valid. In the cycle in which
  // in_valid falls the line still holds the latest lane's last good byte.
  always_ff @(posedge clk) begin
    out_word <= lane_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= aligned;
      out_marker <= align_event & spread_ok;
    end
  end

endmodule
