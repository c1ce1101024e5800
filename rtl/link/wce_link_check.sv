// Acceptance of checked flits and the sideband word to the PHY.
module wce_link_check #(
  parameter int WINDOW_SLOTS = wce_pkg::WINDOW_SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flit_complete,
  input  logic [15:0] header,
  input  logic        fifo_room,
  input  logic [11:0] rel_ptr_sync,
  input  logic        crc_done,
  input  logic        crc_good,
  input  logic        core_ready,
  output logic        fifo_store,
  output logic        fifo_commit,
  output logic [15:0] sideband,
  output logic        count_crc_error,
  output logic        count_refusal,
  output logic        count_window_error
);

  localparam int SEQ_VALUES = 1 << wce_pkg::SEQ_BITS;

  logic [11:0] distance;
  logic [3:0]  header_kind;
  logic [11:0] flit_seq;
  logic        sequenced_kind;
  logic        sequenced;
  logic        in_window;
  logic        released;
  logic        stored;
  logic [11:0] last_accepted;
  logic [1:0]  reply_kind;
  logic [11:0] reply_seq;
  logic        accept;
  logic        crc_error;
  logic        refusal;
  logic        window_error;
  logic        sideband_ready;
  logic        sideband_rfd;
  logic [1:0]  sideband_kind;
  logic [11:0] sideband_seq;

  // WINDOW POSITION
  // The pointer is sampled three cycles before the decision. It only moves
  // forward between core resets, so an older sample refuses more, never less.
  assign header_kind = header[15:12];
  assign distance = header[11:0] - rel_ptr_sync;
  assign sequenced_kind = (header_kind == wce_pkg::KIND_WRITE) || (header_kind == wce_pkg::KIND_CONFIG);

  // Idle flits are never stored, so their FIFO entry clock stays off.
  assign fifo_store = flit_complete & sequenced_kind;

  always_ff @(posedge clk) begin
    if (flit_complete) begin
      flit_seq <= header[11:0];
      sequenced <= sequenced_kind;
      in_window <= (32'(distance) < WINDOW_SLOTS);
      released <= (32'(distance) >= SEQ_VALUES - WINDOW_SLOTS);
      stored <= fifo_room;
    end
  end

  // DECISION
  always_comb begin
    reply_kind = wce_pkg::SB_IDLE;
    reply_seq = 12'd0;
    accept = 1'b0;
    crc_error = 1'b0;
    refusal = 1'b0;
    window_error = 1'b0;
    if (crc_done) begin
      if (!crc_good) begin
        reply_kind = wce_pkg::SB_REPLAY;
        reply_seq = last_accepted;
        crc_error = 1'b1;
      end else if (!sequenced) begin
        reply_kind = wce_pkg::SB_IDLE;
      end else if (!core_ready) begin
        reply_kind = wce_pkg::SB_REFUSAL;
        reply_seq = flit_seq;
        refusal = 1'b1;
      end else if (in_window && stored) begin
        reply_kind = wce_pkg::SB_ACK;
        reply_seq = flit_seq;
        accept = 1'b1;
      end else if (in_window) begin
        reply_kind = wce_pkg::SB_REFUSAL;
        reply_seq = flit_seq;
        refusal = 1'b1;
      end else if (released) begin
        reply_kind = wce_pkg::SB_ACK;
        reply_seq = flit_seq;
      end else begin
        reply_kind = wce_pkg::SB_REFUSAL;
        reply_seq = flit_seq;
        window_error = 1'b1;
      end
    end
  end

  // The write pointer is not cleared by this reset, so a flit decided in the
  // cycle the reset takes effect must not be committed without its ack.
  assign fifo_commit = accept & rst_n;

  // SIDEBAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sideband_kind <= wce_pkg::SB_IDLE;
      sideband_rfd <= 1'b0;
      sideband_seq <= 12'd0;
      last_accepted <= 12'd0;
      count_crc_error <= 1'b0;
      count_refusal <= 1'b0;
      count_window_error <= 1'b0;
    end else begin
      sideband_kind <= reply_kind;
      sideband_rfd <= fifo_room;
      sideband_seq <= reply_seq;
      count_crc_error <= crc_error;
      count_refusal <= refusal;
      count_window_error <= window_error;
      if (accept) begin
        last_accepted <= flit_seq;
      end
    end
  end

  // core_ready is kept through a PHY reset, so the sender does not restart.
  always_ff @(posedge clk) begin
    sideband_ready <= core_ready;
  end

  assign sideband = {sideband_kind, sideband_rfd, sideband_ready, sideband_seq};

endmodule
