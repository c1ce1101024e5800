`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int COMPARED = 64;       // bits compared once a chain is full
  localparam int MAX_CYCLES = 4096;

  // TEST MODE AND SHIFT CLOCK
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5.0 scan_clk = ~scan_clk;

`ifdef SCAN_SHIFT_TOP
  wce_top dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .m0_phy_full_clk (1'b0),
    .m0_phy_half_clk (1'b0),
    .m0_phy_rst_n    (1'b1),
    .m0_rate_half    (1'b0),
    .m0_rx_data      (128'd0),
    .m0_rx_valid     (1'b0),
    .m0_sideband     (),
    .m1_phy_full_clk (1'b0),
    .m1_phy_half_clk (1'b0),
    .m1_phy_rst_n    (1'b1),
    .m1_rate_half    (1'b0),
    .m1_rx_data      (128'd0),
    .m1_rx_valid     (1'b0),
    .m1_sideband     (),
    .m2_phy_full_clk (1'b0),
    .m2_phy_half_clk (1'b0),
    .m2_phy_rst_n    (1'b1),
    .m2_rate_half    (1'b0),
    .m2_rx_data      (128'd0),
    .m2_rx_valid     (1'b0),
    .m2_sideband     (),
    .m3_phy_full_clk (1'b0),
    .m3_phy_half_clk (1'b0),
    .m3_phy_rst_n    (1'b1),
    .m3_rate_half    (1'b0),
    .m3_rx_data      (128'd0),
    .m3_rx_valid     (1'b0),
    .m3_sideband     (),
    .db_data         (),
    .db_header       (),
    .db_valid        (),
    .db_credit       (1'b0),
    .status          (),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  wce_link dut (
    .phy_full_clk  (1'b0),
    .phy_half_clk  (1'b0),
    .phy_rst_n     (1'b1),
    .rate_half     (1'b0),
    .rx_data       (128'd0),
    .rx_valid      (1'b0),
    .sideband      (),
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .rel_ptr       (12'd0),
    .flit_read     (1'b0),
    .head_valid    (),
    .head_seq      (),
    .flit_data     (),
    .crc_errors    (),
    .refusals      (),
    .window_errors (),
    .rate_is_half  (),
    .link_up       (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so a chain that carries
  // another chain's bits is told apart from one that is merely inverted.
  int length [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;

  // Returns twice the offset at which the source pattern appears at the
  // sink, plus one when it appears inverted, or -1.
  function automatic int find_offset(input int source, input int sink);
    int result;
    bit match;
    result = -1;
    for (int offset = 0; offset + COMPARED <= cycles && result < 0; offset++) begin
      for (int polarity = 0; polarity < 2 && result < 0; polarity++) begin
        match = 1'b1;
        for (int index = cycles - COMPARED; index < cycles && match; index++) begin
          if (seen[sink][index] !== (sent[source][index - offset] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          result = 2 * offset + polarity;
        end
      end
    end
    return result;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;
    int offset;
    int failed;
    int source;
    int found;
    int given;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL scan_shift chain %0d: no +length%0d given against a chain length", chain, chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0103;
    end
    cycles = longest + COMPARED + 8;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles against at most %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    // Bit i is applied before rising edge i and read back after it, so a
    // chain of L flops returns it L - 1 samples later.
    for (int index = 0; index < cycles; index++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][index] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge scan_clk);
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][index] = scan_out[chain];
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = find_offset(chain, chain);
      offset = found < 0 ? -1 : found / 2;
      if (offset == length[chain] - 1 && found % 2 == 1) begin
        $display("PASS scan_shift chain %0d: pattern back inverted after %0d flops against %0d flops", chain,
                 offset + 1, length[chain]);
        continue;
      end
      if (offset == length[chain] - 1) begin
        $display("PASS scan_shift chain %0d: pattern back after %0d flops against %0d flops", chain, offset + 1,
                 length[chain]);
        continue;
      end
      failed++;
      if (offset >= 0) begin
        $display("FAIL scan_shift chain %0d: pattern back after %0d flops against %0d flops", chain, offset + 1,
                 length[chain]);
        continue;
      end
      source = -1;
      for (int other = 0; other < CHAINS; other++) begin
        if (other != chain && source < 0 && find_offset(other, chain) >= 0) begin
          source = other;
        end
      end
      if (source >= 0) begin
        $display("FAIL scan_shift chain %0d: scan_out carries the pattern of chain %0d against its own after %0d flops",
                 chain, source, length[chain]);
      end else begin
        $display("FAIL scan_shift chain %0d: pattern not found at scan_out against back after %0d flops", chain,
                 length[chain]);
      end
    end
    $display("scan_shift: %0d of %0d chains failed, %0d shift cycles", failed, CHAINS, cycles);
    $finish;
  end

endmodule
