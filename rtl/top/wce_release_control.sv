// Classify, scoreboard and the one-cycle release loop around the release pointer.
module wce_release_control #(
  parameter int SLOTS = wce_pkg::WINDOW_SLOTS,
  localparam int INDEX_BITS = $clog2(SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // CLASSIFY
  input  logic [11:0]           fetch_seq,
  input  logic                  merge_valid,
  output logic                  write_valid,
  output logic [INDEX_BITS-1:0] write_slot,
  output logic                  duplicate_dropped,

  // RELEASE
  input  logic                  go,
  output logic                  release_now,
  output logic                  release_valid,   // the release registers hold a flit
  output logic [11:0]           rel_ptr,
  output logic [INDEX_BITS-1:0] read_slot,
  output logic                  read_enable,
  output logic                  select_bypass,
  output logic                  select_write,
  output logic                  select_forward,
  output logic                  select_bank1
);

  logic [INDEX_BITS-1:0] fetch_slot;
  logic [11:0]           fetch_distance;
  logic                  was_stored;
  logic                  is_head;
  logic                  is_head_plus1;
  logic                  is_head_plus2;
  logic                  beyond_head;
  logic                  beyond_head_plus1;
  logic                  stored;
  logic                  beyond_window;
  logic                  duplicate;
  logic                  bypass_hit;
  logic                  next_hit;
  logic [11:0]           rel_ptr_plus1;
  logic [11:0]           rel_ptr_plus2;
  logic [INDEX_BITS-1:0] head_slot;
  logic [INDEX_BITS-1:0] next_slot;
  logic                  head_ready;
  logic                  head_ready_next;
  logic [SLOTS-1:0]      scoreboard;
  logic                  clear_valid;
  logic [INDEX_BITS-1:0] clear_slot;
  logic                  written_valid;     // copy of the slices' write registers
  logic [INDEX_BITS-1:0] written_slot;
  logic                  forwarded_valid;   // copy of the slices' forward registers
  logic [INDEX_BITS-1:0] forwarded_slot;

  // LOOKUP AHEAD OF CLASSIFY
  // The flit on the flit_data pins is looked up a cycle early against the
  // pointer and its two successors, because the pointer moves by at most
  // one before the flit is classified.
  assign fetch_slot = fetch_seq[INDEX_BITS-1:0];
  assign fetch_distance = fetch_seq - rel_ptr;

  always_ff @(posedge clk) begin
    was_stored <= scoreboard[fetch_slot];
    is_head <= fetch_seq == rel_ptr;
    is_head_plus1 <= fetch_seq == rel_ptr_plus1;
    is_head_plus2 <= fetch_seq == rel_ptr_plus2;
    beyond_head <= fetch_distance >= 12'(SLOTS);
    beyond_head_plus1 <= (fetch_distance == 12'd0) || (fetch_distance > 12'(SLOTS));
    write_slot <= fetch_slot;
  end

  // CLASSIFY
  // A slot set by the previous classify is not yet in the lookup.
  assign stored = was_stored | (written_valid & (written_slot == write_slot));
  assign beyond_window = release_valid ? beyond_head_plus1 : beyond_head;
  assign duplicate = stored | beyond_window;
  assign write_valid = merge_valid & ~duplicate;

  // RELEASE LOOP
  assign head_slot = rel_ptr[INDEX_BITS-1:0];
  assign next_slot = rel_ptr_plus1[INDEX_BITS-1:0];
  assign bypass_hit = merge_valid & (release_valid ? is_head_plus1 : is_head);
  assign next_hit = merge_valid & (release_valid ? is_head_plus2 : is_head_plus1);
  assign release_now = (head_ready | bypass_hit) & go;
  assign head_ready_next = release_now ? (scoreboard[next_slot] | next_hit) : (head_ready | bypass_hit);

  // WINDOW READ
  // The next head is read every cycle, but only from a slot whose bit is
  // already set. A slot set later is taken from a slice register.
  assign read_slot = release_now ? next_slot : head_slot;
  assign read_enable = release_now ? scoreboard[next_slot] : head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ptr <= 12'd0;
      rel_ptr_plus1 <= 12'd1;
      rel_ptr_plus2 <= 12'd2;
      head_ready <= 1'b0;
      release_valid <= 1'b0;
      clear_valid <= 1'b0;
      clear_slot <= '0;
      duplicate_dropped <= 1'b0;
    end else begin
      if (release_now) begin
        rel_ptr <= rel_ptr_plus1;
        rel_ptr_plus1 <= rel_ptr_plus2;
        rel_ptr_plus2 <= rel_ptr_plus2 + 12'd1;
      end
      head_ready <= head_ready_next;
      release_valid <= release_now;
      clear_valid <= release_now;
      clear_slot <= head_slot;
      duplicate_dropped <= merge_valid & duplicate;
    end
  end

  // SCOREBOARD
  // The bit of a released slot clears one cycle late, which keeps the loop
  // off the 256 bit enables. Nothing can be stored there in that cycle: the
  // partitions accept against a pointer that lags by more than one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoreboard <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        scoreboard[i] <= (write_valid && write_slot == INDEX_BITS'(i)) || (scoreboard[i] && !(clear_valid && clear_slot == INDEX_BITS'(i)));
      end
    end
  end

  // RELEASE DATA SELECT
  // The macro returns the old word when a read meets a write, so a slot
  // written in the last two cycles comes from a slice register instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      forwarded_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
      forwarded_valid <= written_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= write_slot;
    forwarded_slot <= written_slot;
  end

  assign select_bypass = ~head_ready;
  assign select_write = written_valid & (written_slot == head_slot);
  assign select_forward = forwarded_valid & (forwarded_slot == head_slot);
  assign select_bank1 = rel_ptr[0];

  logic checks_armed;

  wce_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // CHECKS
  head_ready_matches : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    head_ready == scoreboard[head_slot]);

  no_set_on_clear : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(write_valid && clear_valid && write_slot == clear_slot));

endmodule
