// Shared sizes and field positions of the doorbell write-coalescing engine.
package wce_pkg;

  // WINDOW
  localparam int WINDOW_SLOTS = 256;
  localparam int SEQ_BITS = 12;

  // FLIT HEADER
  localparam int HEADER_BITS = 64;
  localparam int DATA_BITS = 384;
  localparam int SLOT_BITS = 448;
  localparam int FLIT_BITS = 512;
  localparam int CHUNK_BITS = 128;

  localparam logic [3:0] KIND_IDLE = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;

  // SIDEBAND KINDS
  localparam logic [1:0] SB_IDLE = 2'd0;
  localparam logic [1:0] SB_ACK = 2'd1;
  localparam logic [1:0] SB_REFUSAL = 2'd2;
  localparam logic [1:0] SB_REPLAY = 2'd3;

endpackage
