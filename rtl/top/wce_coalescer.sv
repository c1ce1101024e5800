// Packs released writes to one queue into 512-bit beats for the doorbell port.
module wce_coalescer
  import wce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // RELEASED FLIT
  input  logic                 flit_valid,
  input  logic [SLOT_BITS-1:0] flit,
  input  logic                 coalesce_enable,
  output logic                 credit_return,

  // CONFIGURATION
  output logic                 config_status_select,
  output logic                 config_coalesce_enable,
  output logic [2:0]           config_value,

  // DOORBELL PORT
  output logic [511:0]         db_data,
  output logic [63:0]          db_header,
  output logic                 db_valid
);

  logic [11:0] flit_seq;
  logic [3:0]  flit_kind;
  logic [7:0]  flit_queue;
  logic [1:0]  flit_count;
  logic [15:0] flit_offset;
  logic [21:0] flit_tag;
  logic [15:0] flit_end;
  logic        is_write;
  logic        is_config;
  logic        has_chunks;

  logic [1:0]  open_count;    // chunks in the open beat, 0 when none is open
  logic [15:0] open_offset;
  logic [7:0]  open_queue;
  logic [21:0] open_tag;
  logic [11:0] open_seq;
  logic [1:0]  open_flits;    // flits in the open beat, less one
  logic [15:0] open_end;

  logic        continues;
  logic [2:0]  total;
  logic [1:0]  remainder;
  logic        fills;
  logic        fills_exactly;
  logic        opens_fresh;
  logic        opens_rest;
  logic        leaves_open;
  logic        emit_alone;
  logic        emit;
  logic [2:0]  beat_count;
  logic [11:0] beat_seq;
  logic [1:0]  beat_flits;
  logic [63:0] beat_header;
  logic [2:0]  take_open;
  logic [11:0] take_flit;     // beat chunk p from flit chunk j, bit 3p+j
  logic [8:0]  keep_flit;     // open chunk q from flit chunk j, bit 3q+j

  logic                       place_emit;
  logic [63:0]                place_header;
  logic [2:0]                 place_take_open;
  logic [11:0]                place_take_flit;
  logic [8:0]                 place_keep_flit;
  logic [2:0][CHUNK_BITS-1:0] place_chunks;
  logic [2:0][CHUNK_BITS-1:0] open_chunks;
  logic [3:0][CHUNK_BITS-1:0] beat_chunks;
  logic [2:0][CHUNK_BITS-1:0] open_chunks_next;

  // FLIT HEADER
  assign flit_seq = flit[11:0];
  assign flit_kind = flit[15:12];
  assign flit_queue = flit[23:16];
  assign flit_count = flit[25:24];
  assign flit_offset = flit[41:26];
  assign flit_tag = flit[63:42];
  assign flit_end = flit_offset + 16'(flit_count);
  assign is_write = flit_valid & (flit_kind == KIND_WRITE);
  assign is_config = flit_valid & (flit_kind == KIND_CONFIG);
  assign has_chunks = is_write & (flit_count != 2'd0);

  // BEAT DECISION
  assign continues = has_chunks & coalesce_enable & (open_count != 2'd0) & (flit_queue == open_queue) & (flit_tag == open_tag) & (flit_offset == open_end);
  assign total = {1'b0, open_count} + {1'b0, flit_count};
  assign remainder = total[1:0];
  assign fills = continues & total[2];
  assign fills_exactly = fills & (remainder == 2'd0);
  assign opens_fresh = has_chunks & ~continues;
  assign opens_rest = fills & (remainder != 2'd0);
  assign leaves_open = opens_fresh | (continues & (remainder != 2'd0));
  assign emit_alone = (open_count != 2'd0) & ~continues;
  assign emit = fills | emit_alone;

  // BEAT HEADER
  assign beat_count = fills ? 3'd4 : {1'b0, open_count};
  assign beat_seq = fills ? flit_seq : open_seq;
  assign beat_flits = fills ? open_flits + 2'd1 : open_flits;
  assign beat_header = emit ? {beat_flits, beat_seq, open_tag, fills, beat_count, open_queue, open_offset} : 64'd0;

  // CHUNK PLACEMENT
  // Beat chunk p takes open chunk p below the open count, and flit chunk
  // p - open_count when the flit fills the beat. A remainder moves to the
  // bottom of the next beat.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      take_open[p] = emit & (3'(p) < {1'b0, open_count});
    end
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        take_flit[3*p + j] = fills & (3'(p) == 3'(j) + {1'b0, open_count});
      end
    end
    for (int q = 0; q < 3; q++) begin
      for (int j = 0; j < 3; j++) begin
        keep_flit[3*q + j] = (opens_fresh & (j == q) & (3'(q) < {1'b0, flit_count}))
                           | (continues & ~fills & (3'(q) == 3'(j) + {1'b0, open_count}) & (3'(q) < total))
                           | (opens_rest & (3'(q) + 3'd4 == 3'(j) + {1'b0, open_count}) & (3'(q) < {1'b0, remainder}));
      end
    end
  end

  // OPEN BEAT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 2'd0;
    end else if (opens_fresh) begin
      open_count <= flit_count;
    end else if (continues) begin
      open_count <= remainder;
    end else begin
      open_count <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (opens_fresh) begin
      open_offset <= flit_offset;
      open_queue <= flit_queue;
      open_tag <= flit_tag;
      open_flits <= 2'd0;
    end else if (fills) begin
      open_offset <= open_offset + 16'd4;
      open_flits <= 2'd0;
    end else if (continues) begin
      open_flits <= open_flits + 2'd1;
    end
    if (has_chunks) begin
      open_seq <= flit_seq;
      open_end <= flit_end;
    end
  end

  // A flit that opens no beat gives back the credit reserved at its release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= flit_valid & ~opens_fresh & ~opens_rest;
    end
  end

  // PLACEMENT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_emit <= 1'b0;
      place_take_open <= '0;
      place_take_flit <= '0;
      place_keep_flit <= '0;
      config_status_select <= 1'b0;
      config_coalesce_enable <= 1'b0;
    end else begin
      place_emit <= emit;
      place_take_open <= take_open;
      place_take_flit <= take_flit;
      place_keep_flit <= keep_flit;
      config_status_select <= is_config & (flit_queue == 8'h00);
      config_coalesce_enable <= is_config & (flit_queue == 8'h01);
    end
  end

  always_ff @(posedge clk) begin
    place_header <= beat_header;
    place_chunks <= flit[HEADER_BITS +: DATA_BITS];
  end

  assign config_value = place_chunks[0][2:0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      beat_chunks[p] = '0;
      if (p < 3) begin
        beat_chunks[p] = place_take_open[p] ? open_chunks[p] : '0;
      end
      for (int j = 0; j < 3; j++) begin
        beat_chunks[p] = beat_chunks[p] | (place_take_flit[3*p + j] ? place_chunks[j] : '0);
      end
    end
    for (int q = 0; q < 3; q++) begin
      open_chunks_next[q] = open_chunks[q];
      for (int j = 0; j < 3; j++) begin
        if (place_keep_flit[3*q + j]) begin
          open_chunks_next[q] = place_chunks[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    open_chunks <= open_chunks_next;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid <= 1'b0;
    end else begin
      db_valid <= place_emit;
    end
  end

  always_ff @(posedge clk) begin
    db_header <= place_header;
    db_data <= beat_chunks;
  end

  logic checks_armed;

  wce_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // RUN END LATENCY
  // A beat left open leaves three cycles after its last flit when the next
  // flit does not continue it, and a beat filled exactly leaves two cycles
  // after. With two cycles from the FIFO read to classify and at most one
  // more to release, a run end is on the port within 7 cycles of its read.
  run_end_open : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !($past(leaves_open, 3) && !$past(continues, 2)) || (db_valid && db_header[61:50] == $past(flit_seq, 3)));

  run_end_full : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !$past(fills_exactly, 2) || (db_valid && db_header[61:50] == $past(flit_seq, 2)));

endmodule
