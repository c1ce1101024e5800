// Chooses the FIFO to read in each cycle, the oldest fresh head first.
module wce_merge_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][11:0] head_seq,
  output logic [3:0]       flit_read,
  output logic             west_take_link1,   // side merge selects, cycle after the read
  output logic             east_take_link3,
  output logic [11:0]      fetch_seq,         // the flit on the flit_data pins
  output logic             merge_valid,       // a flit is in a merge register
  output logic             merge_east
);

  logic [3:0]       read_delay1;
  logic [3:0]       stale;
  logic [3:0]       eligible;
  logic [3:0][1:0]  tie_rank;
  logic [3:0]       wins;
  logic [1:0]       tie_first;
  logic [1:0]       winner;
  logic [11:0]      read_seq;

  // FRESH HEADS
  // A read in cycle T shows its next head in the boundary registers from
  // T+2, so a FIFO is not chosen again in the two cycles after its read.
  assign stale = flit_read | read_delay1;
  assign eligible = head_valid & ~stale;

  // OLDEST HEAD
  // Heads are ordered by the sign of their sequence difference. All heads
  // lie within about 2 W of each other, far less than half the number
  // space, so this is the order from the release pointer, except that a
  // copy behind the pointer comes first and leaves its FIFO sooner.
  function automatic logic older(input logic [11:0] first, input logic [11:0] second);
    return 1'((first - second) >> 11);
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      tie_rank[n] = 2'(n) - tie_first;
    end
    for (int n = 0; n < 4; n++) begin
      wins[n] = eligible[n];
      for (int m = 0; m < 4; m++) begin
        if (m != n) begin
          wins[n] = wins[n] & (~eligible[m] | older(head_seq[n], head_seq[m]) | ((head_seq[n] == head_seq[m]) & (tie_rank[n] < tie_rank[m])));
        end
      end
    end
  end

  always_comb begin
    winner = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if (wins[n]) begin
        winner = 2'(n);
      end
    end
  end

  // READ AND SIDE MERGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_read <= '0;
      read_delay1 <= '0;
      tie_first <= 2'd0;
      merge_valid <= 1'b0;
      merge_east <= 1'b0;
    end else begin
      flit_read <= wins;
      read_delay1 <= flit_read;
      if (wins != 4'd0) begin
        tie_first <= winner + 2'd1;
      end
      merge_valid <= read_delay1 != 4'd0;
      merge_east <= read_delay1[2] | read_delay1[3];
    end
  end

  // The head register of the chosen FIFO gives the sequence number two
  // cycles before the flit reaches the merge registers.
  always_ff @(posedge clk) begin
    read_seq <= head_seq[winner];
    fetch_seq <= read_seq;
  end

  assign west_take_link1 = read_delay1[1];
  assign east_take_link3 = read_delay1[3];

endmodule
