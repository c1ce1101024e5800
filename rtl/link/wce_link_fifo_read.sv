// Read side of the flit FIFO, in the core clock.
module wce_link_fifo_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][447:0] entries,
  input  logic [2:0]        write_gray,
  input  logic              flit_read,
  output logic [2:0]        read_gray,
  output logic              head_valid,
  output logic [11:0]       head_seq,
  output logic [447:0]      flit_data
);

  logic [2:0]   write_gray_sync;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   read_pointer_next;
  logic [447:0] head_entry;
  logic [3:0][11:0] entry_seqs;
  logic [11:0]  next_seq;
  logic         not_empty;
  logic         next_not_empty;
  logic         read_accept;
  logic         load_head;
  logic [11:0]  load_seq;
  logic         data_clock;

  // WRITE POINTER CROSSING
  wce_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_pointer[2] = write_gray_sync[2];
  assign write_pointer[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_pointer[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

  // HEAD SELECT
  assign head_entry = entries[read_pointer[1:0]];
  assign not_empty = (read_pointer != write_pointer);
  assign read_accept = flit_read & head_valid;
  assign read_pointer_next = read_pointer + 3'd1;

  // A read loads the head registers from the entry behind the head, so the
  // next head is at the pins in the cycle after the read.
  for (genvar n = 0; n < 4; n++) begin : gen_entry_seq
    assign entry_seqs[n] = entries[n][11:0];
  end

  assign next_seq = entry_seqs[read_pointer_next[1:0]];
  assign next_not_empty = (read_pointer_next != write_pointer);
  assign load_head = read_accept ? next_not_empty : not_empty;
  assign load_seq = read_accept ? next_seq : head_entry[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
      head_valid <= 1'b0;
      head_seq <= 12'd0;
    end else begin
      if (read_accept) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      head_valid <= load_head;
      if (load_head) begin
        head_seq <= load_seq;
      end
    end
  end

  // FLIT OUTPUT REGISTER
  wce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    flit_data <= head_entry;
  end

endmodule
