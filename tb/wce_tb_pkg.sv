package wce_tb_pkg;

  // SIZES
  localparam int WINDOW = 256;
  localparam int SEQ_SPACE = 4096;
  localparam int LANES = 16;

  // FLIT KINDS AND SIDEBAND KINDS
  localparam logic [3:0] KIND_IDLE = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;

  localparam logic [1:0] SB_IDLE = 2'd0;
  localparam logic [1:0] SB_ACK = 2'd1;
  localparam logic [1:0] SB_REFUSAL = 2'd2;
  localparam logic [1:0] SB_REPLAY = 2'd3;

  // TRAINING BYTES
  localparam logic [7:0] COMMA = 8'hBC;
  localparam logic [7:0] MARKER = 8'h7C;

  // REFERENCE VECTORS
  // zlib.crc32(bytes(range(60))), from python3 -c 'import zlib; print(hex(zlib.crc32(bytes(range(60)))))'
  localparam logic [31:0] CRC_OF_COUNT60 = 32'hB0EC7FEE;
  // First eight keystream bytes of lane 0 (seed 0xFFFF), from the interface's scramble_step in Python
  localparam logic [63:0] LANE0_KEYS = 64'h23F97C8AC128FFFF;
  localparam logic [15:0] LANE0_STATE8 = 16'h7580;

  // CRC AND SCRAMBLER
  function automatic logic [31:0] crc32_60(input logic [479:0] bytes);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 480; i++) begin
      if (crc[0] ^ bytes[i]) begin
        crc = (crc >> 1) ^ 32'hEDB88320;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] scramble_step(inout logic [15:0] state);
    logic [7:0] key;
    logic feedback;
    key = '0;
    for (int k = 0; k < 8; k++) begin
      key[k] = state[15];
      feedback = state[15] ^ state[4] ^ state[3] ^ state[2];
      state = {state[14:0], feedback};
    end
    return key;
  endfunction

  // FLIT HEADER
  function automatic logic [63:0] flit_header(input logic [11:0] seq, input logic [3:0] kind,
                                              input logic [7:0] queue, input logic [1:0] chunks,
                                              input logic [15:0] offset, input logic [21:0] tag);
    return {tag, offset, chunks, queue, kind, seq};
  endfunction

  function automatic logic [11:0] header_seq(input logic [63:0] header);
    return header[11:0];
  endfunction

  function automatic logic [3:0] header_kind(input logic [63:0] header);
    return header[15:12];
  endfunction

  function automatic logic [7:0] header_queue(input logic [63:0] header);
    return header[23:16];
  endfunction

  function automatic int header_chunks(input logic [63:0] header);
    return int'(header[25:24]);
  endfunction

  function automatic logic [15:0] header_offset(input logic [63:0] header);
    return header[41:26];
  endfunction

  function automatic logic [21:0] header_tag(input logic [63:0] header);
    return header[63:42];
  endfunction

  function automatic string sideband_name(input logic [1:0] kind);
    case (kind)
      SB_IDLE: return "idle";
      SB_ACK: return "ack";
      SB_REFUSAL: return "refusal";
      default: return "replay";
    endcase
  endfunction

endpackage
