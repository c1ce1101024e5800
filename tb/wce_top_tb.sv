module wce_top_tb;

  import wce_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING = 16384;
  localparam int AWAITING = 64;
  localparam int FORCED = 32;
  localparam int MAX_ERRORS = 20;
  localparam int PPM_WINDOW = 10000;    // core cycles in each window of the ppm run

  localparam int ANSWER_EITHER = 0;
  localparam int ANSWER_ACK = 1;
  localparam int ANSWER_REFUSAL = 2;
  localparam int ANSWER_REPLAY = 3;

  localparam int CREDIT_FREE = 0;
  localparam int CREDIT_STALL = 1;
  localparam int CREDIT_LIMIT = 2;
  localparam int CREDIT_SINGLE = 3;

  typedef struct {
    logic [511:0] bits;
    int id;             // flit store entry, -1 for idle and crafted flits
    bit by_id;          // forced entry that is built from the store when it is sent
    bit sequenced;
    bit corrupt;
    bit crafted;        // answers are checked but never reach the sender
    bit spare;          // extra copy of a stored flit, sent to make a duplicate
    int expected;
  } copy_t;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real run_limit_ns = 30000.0;
  real tick = 1.0;      // time unit of the bench's own limits, one core_clk period
  bit settings_done = 1'b0;
  bit checks_on = 1'b0;
  bit random_inputs = 1'b0;
  int errors = 0;
  int ppm_windows = 20;

  // CLOCKS
  logic core_clk = 1'b0;
  logic phy_full_clk [4] = '{default: 1'b0};
  logic phy_half_clk [4] = '{default: 1'b0};
  logic scan_clk = 1'b0;
  int nominal_core_ps = 1000;
  int core_period_ps = 1000;
  int core_start_ps = 250;
  int module_period_ps [4] = '{default: 1000};
  int module_start_ps [4] = '{default: 100};
  int module_ppm [4] = '{default: 0};    // word clock frequency offset, parts per million
  int full_high_ps = 0;                  // high phase of every phy_full_clk, 0 for half its period
  int core_cycle = 0;

  // DUT PORTS
  logic core_rst_n = 1'b0;
  logic phy_rst_n [4] = '{default: 1'b0};
  logic rate_half [4] = '{default: 1'b0};
  logic [127:0] rx_data [4] = '{default: '0};
  logic rx_valid [4] = '{default: 1'b0};
  logic [15:0] sideband [4];
  logic [511:0] db_data;
  logic [63:0] db_header;
  logic db_valid;
  logic db_credit = 1'b0;
  logic [63:0] status;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  wce_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .m0_phy_full_clk (phy_full_clk[0]),
    .m0_phy_half_clk (phy_half_clk[0]),
    .m0_phy_rst_n    (phy_rst_n[0]),
    .m0_rate_half    (rate_half[0]),
    .m0_rx_data      (rx_data[0]),
    .m0_rx_valid     (rx_valid[0]),
    .m0_sideband     (sideband[0]),
    .m1_phy_full_clk (phy_full_clk[1]),
    .m1_phy_half_clk (phy_half_clk[1]),
    .m1_phy_rst_n    (phy_rst_n[1]),
    .m1_rate_half    (rate_half[1]),
    .m1_rx_data      (rx_data[1]),
    .m1_rx_valid     (rx_valid[1]),
    .m1_sideband     (sideband[1]),
    .m2_phy_full_clk (phy_full_clk[2]),
    .m2_phy_half_clk (phy_half_clk[2]),
    .m2_phy_rst_n    (phy_rst_n[2]),
    .m2_rate_half    (rate_half[2]),
    .m2_rx_data      (rx_data[2]),
    .m2_rx_valid     (rx_valid[2]),
    .m2_sideband     (sideband[2]),
    .m3_phy_full_clk (phy_full_clk[3]),
    .m3_phy_half_clk (phy_half_clk[3]),
    .m3_phy_rst_n    (phy_rst_n[3]),
    .m3_rate_half    (rate_half[3]),
    .m3_rx_data      (rx_data[3]),
    .m3_rx_valid     (rx_valid[3]),
    .m3_sideband     (sideband[3]),
    .db_data         (db_data),
    .db_header       (db_header),
    .db_valid        (db_valid),
    .db_credit       (db_credit),
    .status          (status),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return int'($urandom % 1000) < per_mille;
  endfunction

  function automatic logic [383:0] random_data();
    logic [383:0] data;
    for (int i = 0; i < 12; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic real core_ns();
    return real'(core_period_ps) / 1000.0;
  endfunction

  function automatic real full_ns(input int m);
    return real'(module_period_ps[m]) / 1000.0;
  endfunction

  // CORE AND MODULE CLOCKS
  initial begin : core_clock
    wait (settings_done);
    #(real'(core_start_ps) / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
    end
  end

  // A clock off its nominal rate by a few ppm has a period a fraction of a picosecond longer, so
  // each edge is placed from the number of edges since the first and rounded to the simulator's
  // step. Adding up rounded half periods would lose the offset.
  function automatic real offset_half_ns(input int period_ps, input int ppm);
    return real'(period_ps) / 2000.0 * 1.0e6 / (1.0e6 + real'(ppm));
  endfunction

  initial begin : scan_clock
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // FLIT STORE
  // Flits are kept by a number (id) that runs on across epochs; an epoch starts at sequence 0
  // after every restart.
  logic [447:0] flit_body [RING];
  bit flit_acked [RING];
  bit flit_sent [RING];
  bit flit_resend [RING];
  real flit_resend_after [RING];
  int flit_last_module [RING];
  bit flit_hold [RING];
  bit flit_strict [RING];
  bit flit_must_ack [RING];
  int flit_corrupt_left [RING];
  int flit_force_module [RING];
  int flit_replays [RING];
  logic [11:0] flit_replay_seq [RING];
  real flit_first_complete [RING];
  real flit_ack_complete [RING];
  real flit_ack_time [RING];
  int flit_ack_module [RING];
  real flit_first_word [RING];   // first ack word seen for the flit, whether the sender saw it or not
  real flit_delivered [RING];

  int epoch = 0;
  int epoch_base = 0;
  int created = 0;
  int oldest_unacked = 0;
  int first_unsent = 0;
  int resend_count = 0;
  bit sender_active = 1'b0;
  real sender_start_time = 0.0;
  real last_progress = 0.0;

  function automatic int ring_slot(input int id);
    return id % RING;
  endfunction

  function automatic int id_at(input int index);
    return epoch_base + index;
  endfunction

  function automatic logic [63:0] header_at(input int index);
    return flit_body[ring_slot(id_at(index))][63:0];
  endfunction

  function automatic bit is_current(input int id);
    return id >= epoch_base && id < epoch_base + created;
  endfunction

  function automatic int new_flit(input logic [447:0] body);
    int id;
    int place;
    id = epoch_base + created;
    place = ring_slot(id);
    body[11:0] = 12'(created);
    flit_body[place] = body;
    flit_acked[place] = 1'b0;
    flit_sent[place] = 1'b0;
    flit_resend[place] = 1'b0;
    flit_resend_after[place] = 0.0;
    flit_last_module[place] = -1;
    flit_hold[place] = 1'b0;
    flit_strict[place] = 1'b0;
    flit_must_ack[place] = 1'b0;
    flit_corrupt_left[place] = 0;
    flit_force_module[place] = -1;
    flit_replays[place] = 0;
    flit_replay_seq[place] = '0;
    flit_first_complete[place] = -1.0;
    flit_ack_complete[place] = -1.0;
    flit_ack_time[place] = -1.0;
    flit_ack_module[place] = -1;
    flit_first_word[place] = -1.0;
    flit_delivered[place] = -1.0;
    created++;
    if (created - doorbell_index > RING - 1024) begin
      fail("flit store of the bench overflowed");
    end
    return id;
  endfunction

  // TRAFFIC GENERATOR
  bit traffic_enable = 1'b0;
  int traffic_limit = -1;
  int traffic_chunks_min = 3;
  int traffic_chunks_max = 3;
  int traffic_zero_rate = 0;
  int traffic_config_rate = 0;
  int traffic_coalesce_share = 0;   // tenths of the configuration flits that write coalesce_enable
  int traffic_run_min = 8;
  int traffic_run_max = 32;
  int traffic_queues = 8;
  int traffic_tag_change_rate = 0;
  int traffic_next_offset = -1;
  logic [7:0] traffic_queue = '0;
  logic [21:0] traffic_tag = '0;
  logic [15:0] traffic_offset = '0;
  int traffic_run_left = 0;
  bit swap_pairs = 1'b0;
  int double_crc_requests = 0;
  int double_crc_module = 0;

  function automatic void set_traffic(input int chunks_min, input int chunks_max, input int zero_rate,
                                      input int config_rate, input int run_min, input int run_max,
                                      input int queues, input int tag_change_rate);
    traffic_chunks_min = chunks_min;
    traffic_chunks_max = chunks_max;
    traffic_zero_rate = zero_rate;
    traffic_config_rate = config_rate;
    traffic_run_min = run_min;
    traffic_run_max = run_max;
    traffic_queues = queues;
    traffic_tag_change_rate = tag_change_rate;
    traffic_run_left = 0;
  endfunction

  function automatic int new_config_flit(input logic [7:0] address, input logic [63:0] value);
    logic [447:0] body;
    body = {random_data(), 64'd0};
    body[63:0] = flit_header(12'd0, KIND_CONFIG, address, 2'($urandom), 16'($urandom), 22'($urandom));
    body[127:64] = value;
    return new_flit(body);
  endfunction

  function automatic int generate_flit();
    logic [447:0] body;
    logic [7:0] address;
    int chunks;
    int id;
    int pick;
    body = {random_data(), 64'd0};
    if (chance(traffic_config_rate)) begin
      pick = rand_range(0, 9);
      if (pick < traffic_coalesce_share) begin
        address = 8'h01;
      end else if (pick < 8) begin
        address = 8'h00;
      end else begin
        address = 8'(rand_range(2, 255));
      end
      body[63:0] = flit_header(12'd0, KIND_CONFIG, address, 2'($urandom), 16'($urandom), 22'($urandom));
    end else begin
      if (traffic_run_left <= 0) begin
        traffic_queue = 8'(rand_range(0, traffic_queues - 1));
        traffic_tag = 22'($urandom);
        traffic_offset = (traffic_next_offset >= 0) ? 16'(traffic_next_offset) : 16'($urandom);
        traffic_next_offset = -1;
        traffic_run_left = rand_range(traffic_run_min, traffic_run_max);
      end else if (chance(traffic_tag_change_rate)) begin
        traffic_tag = 22'($urandom);
      end
      chunks = chance(traffic_zero_rate) ? 0 : rand_range(traffic_chunks_min, traffic_chunks_max);
      body[63:0] = flit_header(12'd0, KIND_WRITE, traffic_queue, 2'(chunks), traffic_offset, traffic_tag);
      traffic_offset = traffic_offset + 16'(chunks);
      traffic_run_left--;
    end
    id = new_flit(body);
    if (double_crc_requests > 0) begin
      double_crc_requests--;
      flit_corrupt_left[ring_slot(id)] = 2;
      flit_force_module[ring_slot(id)] = double_crc_module;
    end
    return id;
  endfunction

  // SENDER
  int bad_crc_rate = 0;      // per mille of flit copies sent with a bad CRC
  int bad_idle_rate = 0;
  int ignore_rate = 0;       // answers that the sender model does not see
  int copy_other_rate = 0;   // copies repeated at once on another module
  int old_copy_rate = 0;     // copies of flits released long ago
  int window_blocked = 0;
  int old_copies = 0;
  int other_copies = 0;
  int ignored_answers = 0;
  int double_crc_done = 0;
  int double_crc_between = 0;
  int copies_again = 0;           // copies of flits that were sent before
  int extra_duplicates = 0;       // crafted copies that the top must drop as duplicates
  real crafted_from [4] = '{default: 0.0};
  real crafted_until [4] = '{default: 0.0};
  int crafted_next_seq = 0;

  copy_t forced_copy [4*FORCED];
  int forced_head [4] = '{default: 0};
  int forced_count [4] = '{default: 0};

  function automatic void push_forced(input int m, input copy_t entry);
    if (forced_count[m] >= FORCED) begin
      fail($sformatf("bench: forced queue of module %0d is full", m));
      return;
    end
    forced_copy[m*FORCED + (forced_head[m] + forced_count[m]) % FORCED] = entry;
    forced_count[m]++;
  endfunction

  function automatic copy_t pop_forced(input int m);
    copy_t entry;
    entry = forced_copy[m*FORCED + forced_head[m]];
    forced_head[m] = (forced_head[m] + 1) % FORCED;
    forced_count[m]--;
    return entry;
  endfunction

  function automatic copy_t crafted_copy(input logic [447:0] body, input int expected);
    copy_t entry;
    entry.bits = {64'd0, body};
    entry.id = -1;
    entry.by_id = 1'b0;
    entry.sequenced = 1'b1;
    entry.corrupt = 1'b0;
    entry.crafted = 1'b1;
    entry.spare = 1'b0;
    entry.expected = expected;
    return entry;
  endfunction

  function automatic copy_t stored_entry(input int id);
    copy_t entry;
    entry.bits = '0;
    entry.id = id;
    entry.by_id = 1'b1;
    entry.sequenced = 1'b1;
    entry.corrupt = 1'b0;
    entry.crafted = 1'b0;
    entry.spare = 1'b0;
    entry.expected = ANSWER_EITHER;
    return entry;
  endfunction

  function automatic copy_t idle_copy();
    copy_t entry;
    logic [63:0] header;
    header = {$urandom, $urandom};
    header[15:12] = chance(500) ? KIND_IDLE : 4'(rand_range(3, 15));
    entry.bits = {64'd0, random_data(), header};
    entry.id = -1;
    entry.by_id = 1'b0;
    entry.sequenced = 1'b0;
    entry.corrupt = chance(bad_idle_rate);
    entry.crafted = 1'b0;
    entry.spare = 1'b0;
    entry.expected = ANSWER_EITHER;
    return entry;
  endfunction

  function automatic copy_t copy_of(input int id, input int m);
    copy_t entry;
    int place;
    int index;
    place = ring_slot(id);
    index = id - epoch_base;
    entry = stored_entry(id);
    entry.by_id = 1'b0;
    entry.bits = {64'd0, flit_body[place]};
    if (!flit_acked[place] && index >= oldest_unacked + WINDOW) begin
      fail($sformatf("bench: sender broke the window rule with index %0d, oldest unacknowledged %0d", index, oldest_unacked));
    end
    if (flit_sent[place]) begin
      copies_again++;
    end
    flit_sent[place] = 1'b1;
    flit_last_module[place] = m;
    if (flit_corrupt_left[place] > 0) begin
      entry.corrupt = 1'b1;
      flit_corrupt_left[place]--;
      if (flit_corrupt_left[place] == 0) begin
        double_crc_done++;
      end
    end else begin
      entry.corrupt = chance(bad_crc_rate);
    end
    return entry;
  endfunction

  function automatic void mark_resend(input int id, input real after);
    int place;
    place = ring_slot(id);
    if (!sender_active || !is_current(id) || flit_acked[place]) begin
      return;
    end
    if (!flit_resend[place]) begin
      flit_resend[place] = 1'b1;
      flit_resend_after[place] = after;
      resend_count++;
    end else if (after > flit_resend_after[place]) begin
      flit_resend_after[place] = after;
    end
  endfunction

  function automatic int pick_resend(input int m);
    int place;
    if (resend_count == 0) begin
      return -1;
    end
    for (int i = oldest_unacked; i < created; i++) begin
      place = ring_slot(id_at(i));
      if (flit_resend[place] && !flit_acked[place] && !flit_hold[place] && $realtime >= flit_resend_after[place]
          && (flit_force_module[place] < 0 || flit_force_module[place] == m)) begin
        flit_resend[place] = 1'b0;
        resend_count--;
        return id_at(i);
      end
    end
    return -1;
  endfunction

  function automatic bit can_create();
    return sender_active && traffic_enable && (traffic_limit < 0 || created < traffic_limit) && created < oldest_unacked + WINDOW;
  endfunction

  function automatic bit sendable(input int index, input int m);
    int place;
    place = ring_slot(id_at(index));
    return index < created && !flit_sent[place] && !flit_hold[place]
           && (flit_force_module[place] < 0 || flit_force_module[place] == m)
           && index < oldest_unacked + WINDOW;
  endfunction

  function automatic int pick_fresh(input int m);
    int id;
    while (first_unsent < created && flit_sent[ring_slot(id_at(first_unsent))]) begin
      first_unsent++;
    end
    for (int i = first_unsent; i < created && i < oldest_unacked + WINDOW; i++) begin
      if (sendable(i, m)) begin
        // swapped neighbours: the odd member of a pair leaves first
        if (swap_pairs && i % 2 == 0) begin
          if (i + 1 >= created && can_create()) begin
            void'(generate_flit());
          end
          if (sendable(i + 1, m)) begin
            return id_at(i + 1);
          end
        end
        return id_at(i);
      end
    end
    if (!can_create()) begin
      return -1;
    end
    id = generate_flit();
    if (swap_pairs && (id - epoch_base) % 2 == 0 && can_create()) begin
      return generate_flit();
    end
    if (!sendable(id - epoch_base, m)) begin
      return -1;
    end
    return id;
  endfunction

  function automatic int pick_old();
    int high;
    int low;
    high = released_index_at($realtime - 40.0 * tick);
    low = created - WINDOW + 8;
    if (low < 0) begin
      low = 0;
    end
    if (high < low) begin
      return -1;
    end
    old_copies++;
    return id_at(rand_range(low, high));
  endfunction

  function automatic copy_t sender_pick(input int m);
    copy_t entry;
    copy_t forced;
    logic [447:0] body;
    int id;
    entry = idle_copy();
    if (phy_drain[m]) begin
      return entry;
    end

    // crafted writes with numbers that would be new after a restart, in every slot of a window
    if ($realtime >= crafted_from[m] && $realtime < crafted_until[m]) begin
      body = {random_data(), flit_header(12'(crafted_next_seq % 16), KIND_WRITE, 8'(rand_range(0, 7)), 2'd3,
                                         16'($urandom), 22'($urandom))};
      crafted_next_seq++;
      return crafted_copy(body, ANSWER_EITHER);
    end
    while (forced_count[m] > 0) begin
      forced = pop_forced(m);
      if (!forced.by_id) begin
        return forced;
      end
      if (is_current(forced.id)) begin
        entry = copy_of(forced.id, m);
        entry.spare = forced.spare;
        return entry;
      end
    end
    if (!sender_active) begin
      return entry;
    end
    if (traffic_enable && created >= oldest_unacked + WINDOW) begin
      window_blocked++;
    end
    id = pick_resend(m);
    if (id < 0 && chance(old_copy_rate)) begin
      id = pick_old();
    end
    if (id < 0) begin
      id = pick_fresh(m);
    end
    if (id < 0) begin
      return entry;
    end
    entry = copy_of(id, m);
    if (chance(copy_other_rate) && flit_force_module[ring_slot(id)] < 0) begin
      other_copies++;
      push_forced((m + rand_range(1, 3)) % 4, stored_entry(id));
    end
    return entry;
  endfunction

  function automatic void sender_ack(input int id, input int m, input real complete);
    int place;
    place = ring_slot(id);
    if (!sender_active || !is_current(id) || flit_acked[place]) begin
      return;
    end
    flit_acked[place] = 1'b1;
    flit_ack_time[place] = $realtime;
    flit_ack_complete[place] = complete;
    flit_ack_module[place] = m;
    last_progress = $realtime;
    if (flit_resend[place]) begin
      flit_resend[place] = 1'b0;
      resend_count--;
    end
    while (oldest_unacked < created && flit_acked[ring_slot(id_at(oldest_unacked))]) begin
      oldest_unacked++;
    end
  endfunction

  function automatic void sender_go_back(input int m);
    int place;
    for (int i = oldest_unacked; i < created; i++) begin
      place = ring_slot(id_at(i));
      if (flit_sent[place] && !flit_acked[place] && flit_last_module[place] == m) begin
        mark_resend(id_at(i), $realtime);
      end
    end
  endfunction

  function automatic void sender_stop();
    copy_t keep [FORCED];
    int kept;
    sender_active = 1'b0;
    epoch++;
    epoch_base = epoch_base + created;
    created = 0;
    oldest_unacked = 0;
    first_unsent = 0;
    resend_count = 0;
    for (int m = 0; m < 4; m++) begin
      kept = 0;
      while (forced_count[m] > 0) begin
        keep[kept] = pop_forced(m);
        if (keep[kept].crafted) begin
          kept++;
        end
      end
      for (int k = 0; k < kept; k++) begin
        push_forced(m, keep[k]);
      end
    end
  endfunction

  function automatic void sender_start();
    later_acks = 0;
    extra_duplicates = 0;
    repeat_acks = 0;
    sender_active = 1'b1;
    sender_start_time = $realtime;
    last_progress = $realtime;
    doorbell_new_epoch();
  endfunction

  // PHY MODEL
  bit phy_up [4] = '{default: 1'b0};
  bit phy_start [4] = '{default: 1'b0};
  bit phy_half [4] = '{default: 1'b0};
  bit phy_drain [4] = '{default: 1'b0};
  bit phy_trained [4] = '{default: 1'b0};
  bit sideband_settled [4] = '{default: 1'b1};
  bit resend_on_train [4] = '{default: 1'b0};
  int phy_cycle [4] = '{default: 0};
  int phy_base [4] = '{default: 16};
  int skew_limit [4] = '{default: 7};
  int delay_len [4] = '{default: 0};
  int lane_skew [64];
  int lane_skew_max [4] = '{default: 0};
  logic [15:0] lane_state [64];
  logic [127:0] word_ring [64];
  int words_made [4] = '{default: 0};
  copy_t delay_copy [16];
  int delay_count [4] = '{default: 0};
  copy_t transit_copy [64];
  int transit_done [64];
  int transit_head [4] = '{default: 0};
  int transit_count [4] = '{default: 0};
  int comma_words = 16;
  int phy_quiet [4] = '{default: 0};     // module clocks left with rx_valid low before training
  int lock_cut [4] = '{default: -1};
  int lock_losses [4] = '{default: 0};
  bit same_base = 1'b0;
  int injected_crc [4] = '{default: 0};
  bit reset_noise [4] = '{default: 1'b0};   // words with rx_valid high while phy_rst_n is low
  bit quiet_least = 1'b0;                  // rx_valid rises at the first clock the PHY may raise it
  bit first_after_train [4] = '{default: 1'b0};
  int watch_module = -1;                   // module and release of a core reset whose first module
  real watch_release = -1.0;               // clock must carry a crafted flit at the pins
  int first_cycle_accesses = 0;
  bit ack_after_train = 1'b0;              // the first flit after training must be acknowledged
  int first_acks_checked = 0;

  function automatic real module_clock_ns(input int m);
    return (phy_half[m] ? 2.0 : 1.0) * full_ns(m);
  endfunction

  function automatic void add_crc(inout copy_t entry);
    int position;
    entry.bits[479:448] = $urandom;
    entry.bits[511:480] = crc32_60(entry.bits[479:0]);
    if (entry.corrupt) begin
      position = rand_range(0, 511);
      entry.bits[position] = ~entry.bits[position];
    end
  endfunction

  function automatic void phy_begin_training(input int m);
    int low_lane;
    int high_lane;
    phy_start[m] = 1'b0;
    phy_up[m] = 1'b1;
    phy_trained[m] = 1'b0;
    phy_cycle[m] = 0;
    words_made[m] = 0;
    transit_head[m] = 0;
    transit_count[m] = 0;
    delay_count[m] = 0;
    phy_base[m] = same_base ? comma_words : comma_words + rand_range(0, 3);
    low_lane = rand_range(0, 15);
    high_lane = (low_lane + rand_range(1, 15)) % 16;
    for (int i = 0; i < LANES; i++) begin
      if (i == low_lane) begin
        lane_skew[m*16 + i] = 0;
      end else if (i == high_lane) begin
        lane_skew[m*16 + i] = skew_limit[m];
      end else begin
        lane_skew[m*16 + i] = rand_range(0, skew_limit[m]);
      end
    end
    lane_skew_max[m] = skew_limit[m];
    sideband_settled[m] = !phy_half[m];
  endfunction

  function automatic void phy_down(input int m);
    phy_up[m] = 1'b0;
    phy_trained[m] = 1'b0;
    delay_count[m] = 0;
    transit_count[m] = 0;
    for (int k = 0; k < awaiting_count[m]; k++) begin
      awaiting_optional[m*AWAITING + (awaiting_head[m] + k) % AWAITING] = 1'b1;
    end
  endfunction

  function automatic bit phy_holds_flits(input int m);
    for (int k = 0; k < delay_count[m]; k++) begin
      if (delay_copy[m*4 + k].sequenced) begin
        return 1'b1;
      end
    end
    for (int k = 0; k < transit_count[m]; k++) begin
      if (transit_copy[m*16 + (transit_head[m] + k) % 16].sequenced) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void phy_make_flit(input int m);
    copy_t picked;
    copy_t sent;
    int k;
    int tail;
    k = words_made[m];
    if (k == 0) begin
      phy_trained[m] = 1'b1;
      first_after_train[m] = 1'b1;
      if (resend_on_train[m]) begin
        resend_on_train[m] = 1'b0;
        sender_go_back(m);
      end
    end
    picked = sender_pick(m);
    add_crc(picked);

    // the delay line stands for the skew of this module behind the others
    delay_copy[m*4 + delay_count[m]] = picked;
    delay_count[m]++;
    if (delay_count[m] > delay_len[m]) begin
      sent = delay_copy[m*4];
      for (int i = 1; i < delay_count[m]; i++) begin
        delay_copy[m*4 + i - 1] = delay_copy[m*4 + i];
      end
      delay_count[m]--;
    end else begin
      sent = idle_copy();
      sent.corrupt = 1'b0;
      add_crc(sent);
    end

    for (int w = 0; w < 4; w++) begin
      word_ring[m*16 + (k + w) % 16] = sent.bits[128*w +: 128];
    end
    words_made[m] = k + 4;
    tail = m*16 + (transit_head[m] + transit_count[m]) % 16;
    transit_copy[tail] = sent;
    transit_done[tail] = phy_base[m] + lane_skew_max[m] + 1 + k + 3;
    transit_count[m]++;
  endfunction

  function automatic void phy_step(input int m);
    logic [127:0] word;
    logic [7:0] lane_byte;
    logic [15:0] state;
    int position;
    int data_word;
    int head;
    // The PHY holds rx_valid low for at least 8 module clocks after phy_rst_n rises or the lock is lost.
    if (phy_quiet[m] > 0) begin
      phy_quiet[m]--;
      phy_start[m] = phy_quiet[m] == 0;
    end
    if (phy_start[m]) begin
      phy_begin_training(m);
    end
    if (!phy_up[m]) begin
      rx_valid[m] = random_inputs ? 1'($urandom) : reset_noise[m];
      rx_data[m] = (random_inputs || reset_noise[m]) ? {$urandom, $urandom, $urandom, $urandom} : '0;
      return;
    end

    // lock lost with the oldest flit in transit cut after lock_cut words on its latest lane
    if (lock_cut[m] >= 0 && transit_count[m] > 0 && phy_cycle[m] == transit_done[m*16 + transit_head[m]] - 3 + lock_cut[m]) begin
      lock_cut[m] = -1;
      lock_losses[m]++;
      phy_up[m] = 1'b0;
      phy_trained[m] = 1'b0;
      delay_count[m] = 0;
      transit_count[m] = 0;
      resend_on_train[m] = 1'b1;
      phy_quiet[m] = rand_range(1, 10);
      rx_valid[m] = 1'b0;
      rx_data[m] = '0;
      return;
    end

    for (int i = 0; i < LANES; i++) begin
      position = phy_cycle[m] - phy_base[m] - lane_skew[m*16 + i];
      if (position < 0) begin
        lane_byte = COMMA;
      end else if (position == 0) begin
        lane_byte = MARKER;
        lane_state[m*16 + i] = 16'hFFFF - 16'(i);
      end else begin
        data_word = position - 1;
        if (data_word >= words_made[m]) begin
          phy_make_flit(m);
        end
        state = lane_state[m*16 + i];
        lane_byte = word_ring[m*16 + data_word % 16][8*i +: 8] ^ scramble_step(state);
        lane_state[m*16 + i] = state;
      end
      word[8*i +: 8] = lane_byte;
    end
    rx_data[m] = word;
    rx_valid[m] = 1'b1;

    while (transit_count[m] > 0 && transit_done[m*16 + transit_head[m]] <= phy_cycle[m]) begin
      head = m*16 + transit_head[m];
      flit_complete(m, transit_copy[head]);
      transit_head[m] = (transit_head[m] + 1) % 16;
      transit_count[m]--;
    end
    phy_cycle[m]++;

    if (phy_drain[m] && !phy_holds_flits(m)) begin
      phy_up[m] = 1'b0;
      phy_trained[m] = 1'b0;
    end
  endfunction

  // SIDEBAND MONITOR
  // Answers are matched in order to the flits that completed at the pins, one word for every
  // sequenced or bad flit.
  int awaiting_id [4*AWAITING];
  logic [11:0] awaiting_seq [4*AWAITING];
  int awaiting_expected [4*AWAITING];
  bit awaiting_optional [4*AWAITING];
  bit awaiting_ignore [4*AWAITING];
  bit awaiting_crafted [4*AWAITING];
  bit awaiting_spare [4*AWAITING];
  int spares_in_flight = 0;
  int repeat_acks = 0;           // acks of flits that were acknowledged before, in this epoch
  real awaiting_complete [4*AWAITING];
  real awaiting_deadline [4*AWAITING];
  bit awaiting_released [4*AWAITING];
  int awaiting_head [4] = '{default: 0};
  int awaiting_count [4] = '{default: 0};

  logic [15:0] previous_word [4] = '{default: '0};
  bit ready_seen [4] = '{default: 1'b0};
  bit ready_reported [4] = '{default: 1'b0};
  bit idle_reported [4] = '{default: 1'b0};
  // Acks seen since the last module reset, newest first, each marked by whether it was surely a
  // FIFO write (the first ack of a flit), surely not one (a copy released before it arrived) or
  // either.
  localparam int HISTORY = 8;
  localparam int WRITE_EITHER = 0;
  localparam int WRITE_SURE = 1;
  localparam int WRITE_NOT = 2;
  logic [11:0] ack_history [4*HISTORY];
  int ack_history_kind [4*HISTORY];
  int ack_history_count [4] = '{default: 0};
  int ack_words [4] = '{default: 0};
  int refusal_words [4] = '{default: 0};
  int replay_words [4] = '{default: 0};
  real last_ack_time [4] = '{default: 0.0};
  int predicted_refusals = 0;
  int predictions [4] = '{default: 0};
  bit drop_ack_armed [4] = '{default: 1'b0};
  bit drop_ack_fired [4] = '{default: 1'b0};
  int dropped_id = -1;
  real drop_resend_delay = 0.0;
  int dropped_resend_acks = 0;
  real phy_reset_fall [4] = '{default: 0.0};
  real core_reset_fall = 0.0;
  real core_reset_rise = -1.0;
  int core_resets = 0;
  int ready_rises [4] = '{default: 0};   // rises of core_ready timed to the edge
  bit stall_predict = 1'b0;
  int later_acks = 0;            // acks of copies after the first, in this epoch
  int later_index [4096];
  real later_limit [4096];
  bit later_released [4096];
  real recent_complete [16] = '{default: -1000.0};
  int recent_module [16] = '{default: 0};
  int recent_next = 0;

  function automatic bit in_core_reset_window(input int m);
    if (!core_rst_n) begin
      return $realtime >= core_reset_fall + 8.0 * full_ns(m);
    end
    return core_reset_rise >= 0.0 && $realtime >= core_reset_rise && $realtime <= core_reset_rise + 40.0 * full_ns(m);
  endfunction

  function automatic bit light_traffic(input int m);
    int total;
    int mine;
    total = 0;
    mine = 0;
    for (int k = 0; k < 16; k++) begin
      if (recent_complete[k] > $realtime - 40.0 * tick) begin
        total++;
        if (recent_module[k] == m) begin
          mine++;
        end
      end
    end
    return total <= 6 && mine <= 2;
  endfunction

  // What the acceptance table says of a copy, where the bench knows enough to tell.
  function automatic int predict(input int m, input copy_t entry);
    int index;
    int released;
    int place;
    if (entry.corrupt) begin
      return ANSWER_REPLAY;
    end
    if (entry.crafted && entry.expected != ANSWER_EITHER) begin
      return entry.expected;
    end
    if (in_core_reset_window(m)) begin
      return ANSWER_REFUSAL;
    end
    if (entry.crafted || !sender_active || !is_current(entry.id)) begin
      return ANSWER_EITHER;
    end
    place = ring_slot(entry.id);
    index = entry.id - epoch_base;
    released = released_index_at($realtime - 40.0 * tick);
    if (index <= released && created - index <= WINDOW) begin
      return ANSWER_ACK;
    end
    if (flit_must_ack[place]) begin
      return ANSWER_ACK;
    end
    if (stall_predict && credits_out_zero_since >= 0.0 && $realtime - credits_out_zero_since > 40.0 * tick
        && index >= max_delivered_index + 6 + WINDOW) begin
      return ANSWER_REFUSAL;
    end
    if (light_traffic(m) && index - (released + 1) < WINDOW - 8 && $realtime - sender_start_time > 100.0 * tick) begin
      return ANSWER_ACK;
    end
    return ANSWER_EITHER;
  endfunction

  function automatic void flit_complete(input int m, input copy_t entry);
    int item;
    int place;
    if (!entry.sequenced && !entry.corrupt) begin
      return;
    end
    if (entry.corrupt) begin
      injected_crc[m]++;
    end
    if (awaiting_count[m] >= AWAITING) begin
      fail($sformatf("module %0d: more than %0d flits await an answer", m, AWAITING));
      return;
    end
    item = m*AWAITING + (awaiting_head[m] + awaiting_count[m]) % AWAITING;
    awaiting_count[m]++;
    awaiting_id[item] = entry.sequenced ? entry.id : -1;
    awaiting_seq[item] = entry.bits[11:0];
    awaiting_expected[item] = predict(m, entry);
    predictions[awaiting_expected[item]]++;
    awaiting_optional[item] = 1'b0;
    awaiting_crafted[item] = entry.crafted;
    awaiting_spare[item] = entry.spare;
    awaiting_ignore[item] = entry.sequenced && !entry.crafted && chance(ignore_rate);
    awaiting_complete[item] = $realtime;
    awaiting_deadline[item] = $realtime + 17.5 * module_clock_ns(m);
    awaiting_released[item] = entry.sequenced && !entry.crafted && is_current(entry.id)
                              && created - (entry.id - epoch_base) <= WINDOW
                       && entry.id - epoch_base <= released_index_at($realtime - 40.0 * tick);
    if (awaiting_expected[item] == ANSWER_REFUSAL && stall_predict) begin
      predicted_refusals++;
    end
    if (entry.crafted && m == watch_module && watch_release >= $realtime - 0.5 * module_clock_ns(m)
        && watch_release < $realtime + 0.5 * module_clock_ns(m)) begin
      first_cycle_accesses++;
    end
    if (entry.sequenced && !entry.crafted && first_after_train[m]) begin
      first_after_train[m] = 1'b0;
      if (ack_after_train && sender_active && is_current(entry.id) && awaiting_expected[item] == ANSWER_EITHER
          && entry.id - epoch_base - (released_index_at($realtime - 40.0 * tick) + 1) < WINDOW - 8) begin
        awaiting_expected[item] = ANSWER_ACK;
        first_acks_checked++;
      end
    end
    if (entry.sequenced) begin
      recent_complete[recent_next] = $realtime;
      recent_module[recent_next] = m;
      recent_next = (recent_next + 1) % 16;
      if (entry.id >= 0 && is_current(entry.id)) begin
        place = ring_slot(entry.id);
        if (flit_first_complete[place] < 0.0) begin
          flit_first_complete[place] = $realtime;
        end
      end
    end
  endfunction

  function automatic void awaiting_pop(input int m);
    if (awaiting_spare[m*AWAITING + awaiting_head[m]]) begin
      spares_in_flight--;
    end
    awaiting_head[m] = (awaiting_head[m] + 1) % AWAITING;
    awaiting_count[m]--;
  endfunction

  function automatic void answer_lost(input int item);
    if (awaiting_id[item] >= 0 && !awaiting_crafted[item]) begin
      mark_resend(awaiting_id[item], $realtime);
    end
  endfunction

  function automatic void clear_pending(input int m);
    while (awaiting_count[m] > 0) begin
      answer_lost(m*AWAITING + awaiting_head[m]);
      awaiting_pop(m);
    end
  endfunction

  function automatic void note_ack(input int m, input logic [11:0] seq, input int write_kind);
    for (int k = HISTORY - 1; k > 0; k--) begin
      ack_history[m*HISTORY + k] = ack_history[m*HISTORY + k - 1];
      ack_history_kind[m*HISTORY + k] = ack_history_kind[m*HISTORY + k - 1];
    end
    ack_history[m*HISTORY] = seq;
    ack_history_kind[m*HISTORY] = write_kind;
    if (ack_history_count[m] < HISTORY) begin
      ack_history_count[m]++;
    end
  endfunction

  // The replay request names the last flit written to the FIFO by this module since its reset, or
  // 0 before the first.
  function automatic bit replay_seq_known(input int m, input logic [11:0] seq);
    int entry;
    for (int k = 0; k < ack_history_count[m]; k++) begin
      entry = m*HISTORY + k;
      if (ack_history_kind[entry] != WRITE_NOT) begin
        if (ack_history[entry] == seq) begin
          return 1'b1;
        end
        if (ack_history_kind[entry] == WRITE_SURE) begin
          return 1'b0;
        end
      end
    end
    return ack_history_count[m] == HISTORY || seq == 12'd0;
  endfunction

  function automatic void take_answer(input int m, input int item, input logic [1:0] kind, input logic [11:0] seq);
    int id;
    int place;
    bit fresh;
    bit fresh_first;
    real timeout;
    id = awaiting_id[item];
    place = (id >= 0) ? ring_slot(id) : 0;
    fresh = id >= 0 && !awaiting_crafted[item] && is_current(id) && !flit_acked[place];
    fresh_first = id >= 0 && !awaiting_crafted[item] && is_current(id) && flit_first_word[place] < 0.0;
    timeout = awaiting_complete[item] + 48.0 * module_clock_ns(m);
    if (awaiting_ignore[item]) begin
      ignored_answers++;
    end

    case (kind)
      SB_REPLAY: begin
        replay_words[m]++;
        if (!replay_seq_known(m, seq)) begin
          fail($sformatf("module %0d: replay request names seq %0d, which is not the last flit this module wrote to its FIFO", m, seq));
        end
        if (id >= 0 && is_current(id) && flit_force_module[place] == m) begin
          if (flit_replays[place] == 1 && flit_replay_seq[place] != seq) begin
            double_crc_between++;
          end
          flit_replays[place]++;
          flit_replay_seq[place] = seq;
        end
        if (!awaiting_ignore[item]) begin
          sender_go_back(m);
        end else if (id >= 0) begin
          mark_resend(id, timeout);
        end
      end
      SB_ACK: begin
        ack_words[m]++;
        last_ack_time[m] = $realtime;
        if (awaiting_crafted[item]) begin
          note_ack(m, seq, (awaiting_expected[item] == ANSWER_ACK) ? WRITE_NOT : WRITE_EITHER);
        end else if (awaiting_released[item]) begin
          note_ack(m, seq, WRITE_NOT);
        end else if (fresh_first) begin
          note_ack(m, seq, WRITE_SURE);
        end else begin
          note_ack(m, seq, WRITE_EITHER);
        end
        if (awaiting_expected[item] == ANSWER_REFUSAL) begin
          fail($sformatf("module %0d: ack for seq %0d, where the acceptance table gives a refusal (flit completed at %0.3f ns)",
                         m, seq, awaiting_complete[item]));
        end
        if (id == dropped_id && id >= 0) begin
          dropped_resend_acks++;
        end
        if (id >= 0 && !awaiting_crafted[item] && is_current(id) && flit_acked[place]) begin
          repeat_acks++;
        end
        if (awaiting_spare[item]) begin
          last_progress = $realtime;
        end
        if (id >= 0 && !awaiting_crafted[item] && is_current(id)) begin
          if (flit_first_word[place] < 0.0) begin
            flit_first_word[place] = $realtime;
          end else if (later_acks < 4096) begin
            later_index[later_acks] = id - epoch_base;
            later_limit[later_acks] = awaiting_deadline[item];
            later_released[later_acks] = awaiting_released[item];
            later_acks++;
          end
        end
        if (id >= 0 && !awaiting_crafted[item]) begin
          if (drop_ack_armed[m] && fresh) begin
            drop_ack_armed[m] = 1'b0;
            drop_ack_fired[m] = 1'b1;
            dropped_id = id;
            mark_resend(id, $realtime + drop_resend_delay);
          end else if (awaiting_ignore[item]) begin
            mark_resend(id, timeout);
          end else begin
            sender_ack(id, m, awaiting_complete[item]);
          end
        end
      end
      default: begin
        refusal_words[m]++;
        if (awaiting_expected[item] == ANSWER_ACK) begin
          fail($sformatf("module %0d: refusal for seq %0d, where the acceptance table gives an ack (flit completed at %0.3f ns)",
                         m, seq, awaiting_complete[item]));
        end
        if (id >= 0 && !awaiting_crafted[item]) begin
          mark_resend(id, awaiting_ignore[item] ? timeout : $realtime);
        end
      end
    endcase
  endfunction

  function automatic void sideband_word(input int m, input logic [15:0] word);
    logic [1:0] kind;
    logic [11:0] seq;
    int item;
    bit found;
    kind = word[15:14];
    seq = word[11:0];
    forever begin
      if (awaiting_count[m] == 0) begin
        fail($sformatf("module %0d: %s seq %0d with no flit awaiting an answer", m, sideband_name(kind), seq));
        return;
      end
      item = m*AWAITING + awaiting_head[m];
      if (awaiting_expected[item] == ANSWER_REPLAY) begin
        found = kind == SB_REPLAY;
      end else if (kind == SB_REPLAY) begin
        found = awaiting_optional[item];
      end else begin
        found = seq == awaiting_seq[item];
      end
      if (found) begin
        awaiting_pop(m);
        take_answer(m, item, kind, seq);
        return;
      end
      if (!awaiting_optional[item]) begin
        fail($sformatf("module %0d: %s seq %0d, where the oldest flit awaiting an answer is seq %0d%s (completed at %0.3f ns)",
                       m, sideband_name(kind), seq, awaiting_seq[item],
                       (awaiting_expected[item] == ANSWER_REPLAY) ? " with a bad CRC" : "",
                       awaiting_complete[item]));
        awaiting_pop(m);
        answer_lost(item);
        return;
      end
      awaiting_pop(m);
      answer_lost(item);
    end
  endfunction

  function automatic void sender_control();
    bit all_ready;
    bit any_low;
    all_ready = 1'b1;
    any_low = 1'b0;
    for (int k = 0; k < 4; k++) begin
      all_ready = all_ready & ready_seen[k];
      any_low = any_low | !ready_seen[k];
    end
    if (sender_active && any_low) begin
      sender_stop();
    end else if (!sender_active && all_ready) begin
      sender_start();
    end
  endfunction

  // CORE READY TIMING
  // The release of core_rst_n reaches the module clock at the second edge through the
  // synchronizer, or at once in test mode, where resets follow their pins. core_ready then stays
  // low over the next 64 edges, so the registered sideband shows it high from edge 67 (65 in test
  // mode) at the earliest, counting the first module clock edge after the release as edge 1.
  localparam int READY_SETTLE = 64;
  localparam int READY_LATEST = 72;

  int ready_edges [4] = '{default: 0};   // module clock edges since core_rst_n rose
  bit ready_exact [4] = '{default: 1'b0};
  real module_edge_time [4] = '{default: -1.0};

  function automatic void note_core_release();
    for (int m = 0; m < 4; m++) begin
      ready_edges[m] = 0;
      ready_exact[m] = !phy_half[m] && !rate_half[m] && sideband_settled[m] && $realtime - module_edge_time[m] > 0.02;
    end
  endfunction

  function automatic void check_ready_rise(input int m);
    int earliest;
    earliest = (test_mode ? 0 : 2) + READY_SETTLE + 1;
    if (!ready_exact[m]) begin
      // A release within 20 ps of an edge may be taken on either side of it.
      if ($realtime < core_reset_rise + real'(earliest - 2) * module_clock_ns(m)) begin
        fail($sformatf("module %0d: core_ready rose %0.1f ns after the core reset ended, sooner than %0d module clocks",
                       m, $realtime - core_reset_rise, earliest - 1));
      end
      return;
    end
    if (ready_edges[m] < earliest) begin
      fail($sformatf("module %0d: core_ready rose at module clock edge %0d after the core reset ended, edge %0d is the earliest",
                     m, ready_edges[m], earliest));
    end
    if (ready_edges[m] > READY_LATEST) begin
      fail($sformatf("module %0d: core_ready rose at module clock edge %0d after the core reset ended, later than edge %0d",
                     m, ready_edges[m], READY_LATEST));
    end
    ready_rises[m]++;
  endfunction

  function automatic void sideband_sample(input int m);
    logic [15:0] word;
    real period;
    int item;
    word = sideband[m];
    period = full_ns(m);
    if (!checks_on) begin
      previous_word[m] = word;
      ready_seen[m] = 1'b0;
      return;
    end

    // core_ready
    if (word[12] != ready_seen[m]) begin
      if (!word[12] && core_rst_n && $realtime - core_reset_fall > 30.0 * tick) begin
        fail($sformatf("module %0d: core_ready fell with no core reset", m));
      end
      if (word[12] && !core_rst_n) begin
        fail($sformatf("module %0d: core_ready rose while core_rst_n is low", m));
      end
      if (word[12] && core_rst_n) begin
        check_ready_rise(m);
      end
      ready_seen[m] = word[12];
      ready_reported[m] = 1'b0;
      sender_control();
    end
    if (word[12] && !core_rst_n && $realtime > core_reset_fall + 8.0 * period && !ready_reported[m]) begin
      ready_reported[m] = 1'b1;
      fail($sformatf("module %0d: core_ready still high %0.1f ns into a core reset", m, $realtime - core_reset_fall));
    end
    if (!word[12] && core_rst_n && !ready_reported[m]
        && (ready_exact[m] ? ready_edges[m] > READY_LATEST : $realtime > core_reset_rise + real'(READY_LATEST + 1) * module_clock_ns(m))) begin
      ready_reported[m] = 1'b1;
      fail($sformatf("module %0d: core_ready still low %0d module clocks after the core reset ended", m, ready_edges[m]));
    end

    // module reset
    // In test mode the reset acts at the first edge, with no synchronizer.
    if (!phy_rst_n[m] && $realtime > phy_reset_fall[m] + (test_mode ? 2.0 : 8.0) * period && word[15:13] != 3'b000
        && !idle_reported[m]) begin
      idle_reported[m] = 1'b1;
      fail($sformatf("module %0d: sideband %h during a module reset, where idle with rfd low is required", m, word));
    end

    // answers and their deadline
    // At full rate each sample is one module clock. At half rate and while the clock switches, a
    // word is sampled more than once, and only a change makes a new one.
    if (word[15:14] != SB_IDLE && (sideband_settled[m] || word != previous_word[m])) begin
      sideband_word(m, word);
    end
    previous_word[m] = word;
    while (awaiting_count[m] > 0 && $realtime > awaiting_deadline[m*AWAITING + awaiting_head[m]]) begin
      item = m*AWAITING + awaiting_head[m];
      if (!awaiting_optional[item]) begin
        fail($sformatf("module %0d: no sideband word for seq %0d within 16 module clocks of its last word (at %0.3f ns)",
                       m, awaiting_seq[item], awaiting_complete[item]));
      end
      awaiting_pop(m);
      answer_lost(item);
    end
  endfunction

  for (genvar m = 0; m < 4; m++) begin : traffic_module
    initial begin : full_clock
      int high_ps;
      real origin;
      real half;
      longint edges;
      wait (settings_done);
      #(real'(module_start_ps[m]) / 1000.0);
      high_ps = (full_high_ps > 0) ? full_high_ps : module_period_ps[m] / 2;
      if (module_ppm[m] != 0) begin
        origin = $realtime;
        edges = 0;
        half = offset_half_ns(module_period_ps[m], module_ppm[m]);
        forever begin
          phy_full_clk[m] = (edges % 2 == 0);
          edges++;
          #(origin + real'(edges) * half - $realtime);
        end
      end
      forever begin
        phy_full_clk[m] = 1'b1;
        #(real'(high_ps) / 1000.0);
        phy_full_clk[m] = 1'b0;
        #(real'(module_period_ps[m] - high_ps) / 1000.0);
      end
    end

    // The half-rate clock is offset by a quarter period, so none of its edges meets a falling
    // edge of the full-rate clock, on which the sideband is sampled.
    initial begin : half_clock
      real origin;
      real half;
      longint edges;
      wait (settings_done);
      #(real'(module_start_ps[m] + module_period_ps[m] / 4) / 1000.0);
      if (module_ppm[m] != 0) begin
        origin = $realtime;
        edges = 0;
        half = offset_half_ns(2 * module_period_ps[m], module_ppm[m]);
        forever begin
          phy_half_clk[m] = (edges % 2 == 0);
          edges++;
          #(origin + real'(edges) * half - $realtime);
        end
      end
      forever begin
        phy_half_clk[m] = 1'b1;
        #(real'(module_period_ps[m]) / 1000.0);
        phy_half_clk[m] = 1'b0;
        #(real'(module_period_ps[m]) / 1000.0);
      end
    end

    always @(posedge phy_full_clk[m]) begin
      module_edge_time[m] = $realtime;
      if (core_rst_n && ready_edges[m] < 1000) begin
        ready_edges[m]++;
      end
      if (core_rst_n && $realtime - core_reset_rise < 0.02) begin
        ready_exact[m] = 1'b0;
      end
    end

    always @(negedge phy_full_clk[m]) begin
      sideband_sample(m);
      if (!phy_half[m]) begin
        phy_step(m);
      end
    end

    always @(negedge phy_half_clk[m]) begin
      if (phy_half[m]) begin
        phy_step(m);
      end
    end
  end

  // DOORBELL CHECKER
  bit core_in_reset = 1'b0;
  bit doorbell_live = 1'b0;
  int doorbell_index = 0;
  int doorbell_chunk = 0;
  bit doorbell_coalesce = 1'b1;
  int doorbell_beats = 0;
  int total_beats = 0;
  int flits_done = 0;
  int max_delivered_index = -1;
  real ack_prefix [8] = '{default: 0.0};
  real ack_prefix_running = 0.0;
  int latency_checks = 0;
  int latency_group_checks = 0;
  real latency_worst = 0.0;
  real released_time [64];
  int released_at [64];
  int released_next = 0;
  int released_fill = 0;
  int released_floor = -1;

  function automatic int released_index_at(input real when);
    int e;
    for (int k = 1; k <= released_fill; k++) begin
      e = (released_next - k + 64) % 64;
      if (released_time[e] <= when) begin
        return released_at[e];
      end
    end
    return released_floor;
  endfunction

  function automatic void note_released(input int index);
    if (released_fill == 64) begin
      released_floor = released_at[released_next];
    end
    released_time[released_next] = $realtime;
    released_at[released_next] = index;
    released_next = (released_next + 1) % 64;
    if (released_fill < 64) begin
      released_fill++;
    end
  endfunction

  function automatic void doorbell_new_epoch();
    doorbell_live = 1'b1;
    doorbell_index = 0;
    doorbell_chunk = 0;
    doorbell_coalesce = 1'b1;
    doorbell_beats = 0;
    max_delivered_index = -1;
    ack_prefix_running = 0.0;
    released_fill = 0;
    released_floor = -1;
  endfunction

  function automatic void pass_flit(input int index);
    real acked;
    acked = flit_ack_time[ring_slot(id_at(index))];
    if (acked < 0.0) begin
      acked = 1.0e18;
    end
    if (acked > ack_prefix_running) begin
      ack_prefix_running = acked;
    end
    ack_prefix[index % 8] = ack_prefix_running;
  endfunction

  function automatic bit continues(input int index, input logic [7:0] queue, input logic [21:0] tag, input logic [15:0] offset);
    logic [63:0] header;
    if (index >= created) begin
      return 1'b0;
    end
    header = header_at(index);
    return doorbell_coalesce && header_kind(header) == KIND_WRITE && header_chunks(header) > 0
           && header_queue(header) == queue && header_tag(header) == tag && header_offset(header) == offset;
  endfunction

  function automatic void doorbell_skip_barriers();
    logic [63:0] header;
    logic [63:0] value;
    while (doorbell_live && doorbell_chunk == 0 && doorbell_index < created) begin
      header = header_at(doorbell_index);
      if (header_kind(header) == KIND_WRITE && header_chunks(header) > 0) begin
        break;
      end
      if (header_kind(header) == KIND_CONFIG) begin
        value = flit_body[ring_slot(id_at(doorbell_index))][127:64];
        if (header_queue(header) == 8'h01) begin
          doorbell_coalesce = value[0];
        end
      end
      pass_flit(doorbell_index);
      doorbell_index++;
    end
  endfunction

  function automatic bit doorbell_done();
    doorbell_skip_barriers();
    return doorbell_live && doorbell_index >= created && doorbell_chunk == 0;
  endfunction

  function automatic string chunk_origin(input logic [127:0] chunk);
    logic [63:0] header;
    int low;
    int high;
    low = doorbell_index - 600;
    high = doorbell_index + 600;
    if (low < 0) begin
      low = 0;
    end
    if (high > created) begin
      high = created;
    end
    for (int i = low; i < high; i++) begin
      header = header_at(i);
      for (int c = 0; c < 3; c++) begin
        if (flit_body[ring_slot(id_at(i))][64 + 128*c +: 128] == chunk) begin
          return $sformatf(" (the chunk is chunk %0d of seq %0d, index %0d)", c, header_seq(header), i);
        end
      end
    end
    return " (the chunk belongs to no flit near the expected one)";
  endfunction

  // A flit that arrives in order and ends a run reaches the doorbell port within
  //   16 module clocks to its answer and FIFO write, 2 for the write pointer register and sampling,
  //   6 core cycles for the pointer synchronizer with its phase, the head registers and the merge choice,
  //   9 core cycles after the FIFO read,
  //   and 1 core cycle for each older head that arrived on another module at the same time,
  // counted from its last word at the pins: 18 module clocks and 15 to 18 core cycles (33 to 36 ns at full rate).
  function automatic void latency_check(input int index);
    int place;
    int other_place;
    int group;
    real bound;
    real latency;
    place = ring_slot(id_at(index));
    if (flit_ack_complete[place] < 0.0 || flit_ack_module[place] < 0 || phy_half[flit_ack_module[place]]) begin
      return;
    end
    if (credit_mode != CREDIT_FREE || credit_chance < 1000 || credits_granted - beats_received < 2
        || core_period_ps != nominal_core_ps) begin
      return;
    end
    if (index + 1 < created) begin
      other_place = ring_slot(id_at(index + 1));
      if (flit_first_complete[other_place] >= 0.0) begin
        return;
      end
    end
    group = 0;
    for (int j = 1; j <= 3 && index - j >= 0; j++) begin
      other_place = ring_slot(id_at(index - j));
      if (flit_ack_time[other_place] < 0.0 || flit_ack_time[other_place] > flit_ack_complete[place] - 20.0 * tick) begin
        if (flit_ack_time[other_place] < 0.0 || flit_ack_time[other_place] > flit_ack_time[place] + 2.0 * tick
            || flit_ack_module[other_place] == flit_ack_module[place]) begin
          return;
        end
        group++;
      end
    end
    if (index >= 4 && ack_prefix[(index - 4) % 8] > flit_ack_complete[place] - 20.0 * tick) begin
      return;
    end
    bound = 18.0 * full_ns(flit_ack_module[place]) + real'(15 + group) * core_ns();
    latency = $realtime - flit_ack_complete[place];
    latency_checks++;
    if (group > 0) begin
      latency_group_checks++;
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency > bound) begin
      fail($sformatf("seq %0d ended a run and reached the doorbell port %0.2f ns after its last word at the pins, bound %0.2f ns",
                     index % SEQ_SPACE, latency, bound));
    end
  endfunction

  function automatic void flit_done(input int index);
    flits_done++;
    flit_delivered[ring_slot(id_at(index))] = $realtime;
    latency_check(index);
    pass_flit(index);
  endfunction

  function automatic void check_beat();
    logic [63:0] header;
    logic [63:0] flit;
    logic [127:0] expected_chunk;
    logic [127:0] seen_chunk;
    logic [15:0] offset;
    logic [7:0] queue;
    logic [21:0] tag;
    int count;
    int index;
    int chunk;
    int flits;
    header = db_header;
    count = int'(header[26:24]);
    doorbell_beats++;
    total_beats++;
    last_progress = $realtime;
    if (!doorbell_live) begin
      fail($sformatf("beat %h after a core reset, before any flit was sent", header));
      return;
    end
    doorbell_skip_barriers();
    if (doorbell_index >= created) begin
      fail($sformatf("beat %h with no flit left to deliver", header));
      return;
    end

    // beat header
    index = doorbell_index;
    chunk = doorbell_chunk;
    flit = header_at(index);
    offset = header_offset(flit) + 16'(chunk);
    queue = header_queue(flit);
    tag = header_tag(flit);
    if (count < 1 || count > 4) begin
      fail($sformatf("beat header %h has chunk count %0d", header, count));
      return;
    end
    if (header[15:0] != offset || header[23:16] != queue || header[49:28] != tag || header[27] != (count == 4)) begin
      fail($sformatf("beat header %h: expected offset %h queue %h tag %h full %0d, opened by seq %0d",
                     header, offset, queue, tag, count == 4, header_seq(flit)));
    end

    // chunks in stream order
    flits = 0;
    for (int k = 0; k < count; k++) begin
      if (chunk == header_chunks(flit)) begin
        if (!continues(index + 1, queue, tag, offset + 16'(k))) begin
          fail($sformatf("beat header %h takes %0d chunks, but the flit after seq %0d does not continue it",
                         header, count, header_seq(flit)));
          doorbell_index = index + 1;
          doorbell_chunk = 0;
          flit_done(index);
          return;
        end
        flit_done(index);
        index++;
        chunk = 0;
        flit = header_at(index);
      end
      if (k == 0 || chunk == 0) begin
        flits++;
      end
      expected_chunk = flit_body[ring_slot(id_at(index))][64 + 128*chunk +: 128];
      seen_chunk = db_data[128*k +: 128];
      if (seen_chunk != expected_chunk) begin
        fail($sformatf("beat chunk %0d: expected chunk %0d of seq %0d, saw %h%s",
                       k, chunk, header_seq(flit), seen_chunk, chunk_origin(seen_chunk)));
      end
      chunk++;
    end
    for (int k = count; k < 4; k++) begin
      if (db_data[128*k +: 128] != '0) begin
        fail($sformatf("beat chunk %0d beyond the count of %0d is not zero", k, count));
      end
    end
    if (header[61:50] != header_seq(flit) || int'(header[63:62]) != flits - 1) begin
      fail($sformatf("beat header %h: expected last seq %0d and %0d flits", header, header_seq(flit), flits));
    end

    // where the beat ends
    if (chunk < header_chunks(flit)) begin
      if (count != 4) begin
        fail($sformatf("beat of %0d chunks ends inside seq %0d", count, header_seq(flit)));
      end
      doorbell_index = index;
      doorbell_chunk = chunk;
    end else begin
      flit_done(index);
      if (count < 4 && flit_strict[ring_slot(id_at(index))] && index + 1 < created && flit_strict[ring_slot(id_at(index + 1))]
          && continues(index + 1, queue, tag, offset + 16'(count))) begin
        fail($sformatf("beat of %0d chunks closed after seq %0d, although the next flit continues it and was released behind it",
                       count, header_seq(flit)));
      end
      doorbell_index = index + 1;
      doorbell_chunk = 0;
    end
    note_released(index);
    max_delivered_index = index;
  endfunction

  // QUEUE MANAGER
  int credit_mode = CREDIT_FREE;
  int credit_cap = 32;
  int credit_chance = 1000;
  int credit_limit = 0;
  int credits_granted = 0;
  int beats_received = 0;
  real credits_out_zero_since = -1.0;
  int posedges_since_release = 0;
  real credit_in_reset_until = 0.0;   // credits offered while core_rst_n is low, which must be ignored
  real status_zero_from = 0.0;
  real status_zero_until = 0.0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        credits_granted = 0;
        beats_received = 0;
        doorbell_live = 1'b0;
      end
      posedges_since_release = 0;
    end else begin
      core_in_reset = 1'b0;
      if (posedges_since_release < 1000) begin
        posedges_since_release++;
      end
    end
  end

  always @(negedge core_clk) begin
    logic credit;
    if (checks_on && db_valid) begin
      if (core_in_reset) begin
        fail($sformatf("db_valid high during a core reset (header %h)", db_header));
      end else begin
        beats_received++;
        if (beats_received > credits_granted) begin
          fail($sformatf("beat %0d left with only %0d credits returned since the reset", beats_received, credits_granted));
        end
        check_beat();
      end
    end

    // The interface allows the first credit in the third cycle after the reset is released.
    credit = 1'b0;
    if (random_inputs) begin
      credit = 1'($urandom);
    end else if (!core_rst_n && $realtime < credit_in_reset_until) begin
      credit = 1'b1;
    end else if (core_rst_n && posedges_since_release >= 2) begin
      case (credit_mode)
        CREDIT_FREE: credit = credits_granted - beats_received < credit_cap && chance(credit_chance);
        CREDIT_LIMIT: credit = credits_granted < credit_limit;
        CREDIT_SINGLE: credit = credits_granted == beats_received;
        default: credit = 1'b0;
      endcase
    end
    db_credit = credit;
    if (credit && !random_inputs && core_rst_n) begin
      credits_granted++;
    end
    if (checks_on && $realtime >= status_zero_from && $realtime < status_zero_until && status != 64'd0) begin
      fail($sformatf("status is %h %0.1f ns after core_rst_n fell, where the cleared word 0 is required", status,
                     $realtime - core_reset_fall));
    end
    if (credits_granted != beats_received) begin
      credits_out_zero_since = -1.0;
    end else if (credits_out_zero_since < 0.0) begin
      credits_out_zero_since = $realtime;
    end

    // progress, not judged while credits are withheld on purpose
    if (credit_mode != CREDIT_FREE) begin
      last_progress = $realtime;
    end
    if (checks_on && sender_active && (oldest_unacked < created || !doorbell_done()) && $realtime - last_progress > 4000.0 * tick) begin
      last_progress = $realtime;
      fail($sformatf("no acknowledgement or beat for 4000 core cycles with %0d flits created, %0d acknowledged in order, %0d delivered",
                     created, oldest_unacked, doorbell_index));
    end
  end

  // STATUS
  int base_crc [4] = '{default: 0};
  int base_refusals [4] = '{default: 0};
  int base_window [4] = '{default: 0};
  int base_replay_words [4] = '{default: 0};
  int base_refusal_words [4] = '{default: 0};
  int base_injected [4] = '{default: 0};
  int window_expected [4] = '{default: -1};

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic read_status(input int select, output logic [63:0] value);
    int id;
    int index;
    real limit;
    id = new_config_flit(8'h00, 64'(select));
    index = id - epoch_base;
    limit = $realtime + 3000.0 * tick;
    while ($realtime < limit && is_current(id) && oldest_unacked <= index) begin
      @(negedge core_clk);
    end
    if (!is_current(id) || oldest_unacked <= index) begin
      fail($sformatf("status read of word %0d: the configuration flit was not acknowledged", select));
    end
    wait_cycles(80);
    value = status;
  endtask

  // Every ack after the first one of a flit is a FIFO write unless the flit had been released when
  // the copy was checked. A copy counts surely when some flit up to it was not yet written at the
  // latest time of the check, and not at all when the flit was released 40 core cycles before it arrived.
  function automatic void duplicate_bounds(output int low, output int high);
    real first_written [RING];
    real latest;
    latest = 0.0;
    for (int i = 0; i < created; i++) begin
      if (flit_first_word[ring_slot(id_at(i))] > latest) begin
        latest = flit_first_word[ring_slot(id_at(i))];
      end
      first_written[i % RING] = latest;
    end
    low = extra_duplicates;
    high = extra_duplicates;
    for (int k = 0; k < later_acks; k++) begin
      if (!later_released[k]) begin
        high++;
        if (first_written[later_index[k] % RING] > later_limit[k]) begin
          low++;
        end
      end
    end
  endfunction

  task automatic read_baseline(input bit after_reset);
    logic [63:0] word;
    for (int m = 0; m < 4; m++) begin
      read_status(2 + m, word);
      if (after_reset && word != 0) begin
        fail($sformatf("status word %0d is %h after the reset, before any flit was refused or bad", 2 + m, word));
      end
      base_crc[m] = int'(word[15:0]);
      base_refusals[m] = int'(word[31:16]);
      base_window[m] = int'(word[47:32]);
      base_replay_words[m] = replay_words[m];
      base_refusal_words[m] = refusal_words[m];
      base_injected[m] = injected_crc[m];
      window_expected[m] = -1;
    end
  endtask

  task automatic check_module_counters(input string label, input bit crc_exact);
    logic [63:0] word;
    logic [15:0] crc;
    logic [15:0] refusals;
    logic [15:0] window;
    for (int m = 0; m < 4; m++) begin
      read_status(2 + m, word);
      crc = word[15:0] - 16'(base_crc[m]);
      refusals = word[31:16] - 16'(base_refusals[m]);
      window = word[47:32] - 16'(base_window[m]);
      if (crc != 16'(replay_words[m] - base_replay_words[m])) begin
        fail($sformatf("%s: module %0d counted %0d CRC errors, %0d replay requests were seen", label, m, crc,
                       replay_words[m] - base_replay_words[m]));
      end
      if (crc_exact && crc != 16'(injected_crc[m] - base_injected[m])) begin
        fail($sformatf("%s: module %0d counted %0d CRC errors, %0d bad flits were sent", label, m, crc,
                       injected_crc[m] - base_injected[m]));
      end
      if (refusals + window != 16'(refusal_words[m] - base_refusal_words[m])) begin
        fail($sformatf("%s: module %0d counted %0d refusals and %0d window errors, %0d refusal words were seen", label, m,
                       refusals, window, refusal_words[m] - base_refusal_words[m]));
      end
      if (window_expected[m] >= 0 && window != 16'(window_expected[m])) begin
        fail($sformatf("%s: module %0d counted %0d window errors, expected %0d", label, m, window, window_expected[m]));
      end
      if (word[63:48] != 0) begin
        fail($sformatf("%s: status word %0d has bits above 47 set: %h", label, 2 + m, word));
      end
      $display("INFO %s: module %0d counted %0d CRC errors, %0d refusals, %0d window errors", label, m, crc, refusals, window);
    end

  endtask

  task automatic check_status(input string label, input bit duplicates_zero, input bit crc_exact);
    logic [63:0] word;
    logic [3:0] link_mask;
    logic [3:0] rate_mask;
    int saved_mode;
    int low;
    int high;

    duplicate_bounds(low, high);
    read_status(0, word);
    if (word[63:32] < 32'(low) || word[63:32] > 32'(high)) begin
      fail($sformatf("%s: status word 0 counts %0d duplicates, the acknowledgements seen allow %0d to %0d", label,
                     word[63:32], low, high));
    end
    if (word[31:0] != 32'(created)) begin
      fail($sformatf("%s: status word 0 counts %0d releases, the sender created %0d flits", label, word[31:0], created));
    end
    if (duplicates_zero && word[63:32] != 0) begin
      fail($sformatf("%s: status word 0 counts %0d duplicates, none were sent", label, word[63:32]));
    end
    $display("INFO %s: %0d releases, %0d duplicates dropped at the top (%0d to %0d allowed)", label, word[31:0], word[63:32],
             low, high);

    read_status(1, word);
    doorbell_skip_barriers();
    for (int m = 0; m < 4; m++) begin
      link_mask[m] = phy_up[m] && phy_trained[m];
      rate_mask[m] = phy_half[m];
    end
    if (word[63:32] != 32'(doorbell_beats) || word[20] != doorbell_coalesce || word[19:16] != link_mask
        || word[15:12] != rate_mask || word[11:0] != 12'(created) || word[31:21] != 0) begin
      fail($sformatf("%s: status word 1 is %h, expected %0d beats, coalesce_enable %0d, link_up %b, rate_is_half %b, pointer %0d",
                     label, word, doorbell_beats, doorbell_coalesce, link_mask, rate_mask, created % SEQ_SPACE));
    end

    check_module_counters(label, crc_exact);

    // credits are compared with the count held still
    saved_mode = credit_mode;
    credit_mode = CREDIT_STALL;
    wait_cycles(10);
    read_status(6, word);
    if (word != 64'(credits_granted - beats_received)) begin
      fail($sformatf("%s: status word 6 is %h, the queue manager holds %0d credits out", label, word,
                     credits_granted - beats_received));
    end
    credit_mode = saved_mode;

    read_status(7, word);
    if (word != 0) begin
      fail($sformatf("%s: status word 7 is %h", label, word));
    end
    for (int m = 0; m < 4; m++) begin
      if (ack_words[m] == 0) begin
        fail($sformatf("%s: module %0d never acknowledged a flit", label, m));
      end
      if (ready_rises[m] == 0) begin
        fail($sformatf("%s: module %0d showed no rise of core_ready that could be timed to the edge", label, m));
      end
      if (phy_up[m] && !previous_word[m][13]) begin
        fail($sformatf("%s: module %0d shows rfd low with its FIFO empty", label, m));
      end
    end
  endtask

  // TEST STEPS
  task automatic drain(input string label);
    real limit;
    traffic_enable = 1'b0;
    limit = $realtime + 8000.0 * tick;
    while ($realtime < limit && !(sender_active && oldest_unacked == created && doorbell_done())) begin
      @(negedge core_clk);
    end
    if (!(sender_active && oldest_unacked == created && doorbell_done())) begin
      fail($sformatf("%s: traffic did not drain (%0d flits created, %0d acknowledged in order, %0d delivered)",
                     label, created, oldest_unacked, doorbell_index));
    end
    wait_cycles(40);
  endtask

  task automatic wait_sender(input string label);
    real limit;
    limit = $realtime + 3000.0 * tick;
    while ($realtime < limit && !sender_active) begin
      @(negedge core_clk);
    end
    if (!sender_active) begin
      fail($sformatf("%s: core_ready did not rise on all modules", label));
      finish_run();
    end
  endtask

  task automatic wait_trained(input int m);
    real limit;
    limit = $realtime + 2000.0 * tick;
    while ($realtime < limit && !phy_trained[m]) begin
      @(negedge core_clk);
    end
    if (!phy_trained[m]) begin
      fail($sformatf("module %0d did not start training", m));
      finish_run();
    end
  endtask

  task automatic wait_ack(input int m);
    int count;
    real limit;
    count = ack_words[m];
    limit = $realtime + 2000.0 * tick;
    while ($realtime < limit && ack_words[m] == count) begin
      @(negedge phy_full_clk[m]);
    end
    if (ack_words[m] == count) begin
      fail($sformatf("module %0d gave no acknowledgement", m));
    end
  endtask

  // Start times avoid the core clock edges by a few picoseconds, so the bench never changes a
  // reset in the same step as an edge that samples it.
  task automatic wait_until(input real when);
    real phase;
    real period;
    period = core_ns();
    phase = (when - real'(core_start_ps) / 1000.0) / period;
    phase = (phase - real'(int'(phase - 0.5))) * period;
    if (phase < 0.003 || period - phase < 0.003 || (phase > period / 2.0 - 0.003 && phase < period / 2.0 + 0.003)) begin
      when = when + 0.007;
    end
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // In test mode the resets reach the flops without a synchronizer, so their edges are kept a
  // nanosecond after a falling edge of scan_clk.
  task automatic clear_of_edges();
    if (test_mode) begin
      @(negedge scan_clk);
      #(1.0);
    end
  endtask

  // Keeps a release of core_rst_n 50 ps clear of every module clock edge, so that the rise of
  // core_ready can be timed to the edge.
  task automatic avoid_module_edges();
    bit near;
    do begin
      near = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if ($realtime - module_edge_time[m] < 0.05 || module_edge_time[m] + full_ns(m) - $realtime < 0.05) begin
          near = 1'b1;
        end
      end
      if (near) begin
        #(0.1);
      end
    end while (near);
  endtask

  task automatic core_reset(input real length);
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_resets++;
    #(length);
    clear_of_edges();
    avoid_module_edges();
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    note_core_release();
  endtask

  task automatic module_reset(input int m, input real length);
    clear_of_edges();
    phy_rst_n[m] = 1'b0;
    phy_reset_fall[m] = $realtime;
    idle_reported[m] = 1'b0;
    phy_down(m);
    #(length);
    clear_of_edges();
    phy_rst_n[m] = 1'b1;
    clear_pending(m);
    ack_history_count[m] = 0;

    // at half rate the switch first returns from the full leg
    if (phy_half[m]) begin
      #(24.0);
    end
    resend_on_train[m] = 1'b1;
    phy_quiet[m] = quiet_least ? 9 : rand_range(9, 12);
  endtask

  task automatic all_resets(input real length, input bit start_checks);
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_resets++;
    for (int m = 0; m < 4; m++) begin
      phy_rst_n[m] = 1'b0;
      phy_reset_fall[m] = $realtime;
      idle_reported[m] = 1'b0;
      phy_down(m);
    end
    #(length / 2.0);
    checks_on = checks_on | start_checks;
    #(length / 2.0);
    if (start_checks) begin
      avoid_module_edges();
    end
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    note_core_release();
    for (int m = 0; m < 4; m++) begin
      phy_rst_n[m] = 1'b1;
      clear_pending(m);
      ack_history_count[m] = 0;
      resend_on_train[m] = 1'b1;
      phy_quiet[m] = rand_range(9, 12);
    end
  endtask

  task automatic rate_change(input int m, input bit half, input bit quick);
    real limit;
    phy_drain[m] = 1'b1;
    limit = $realtime + 500.0 * tick;
    while ($realtime < limit && phy_up[m]) begin
      @(negedge phy_full_clk[m]);
    end
    if (phy_up[m]) begin
      fail($sformatf("module %0d did not drain for its rate change", m));
    end

    // quick: the rate moves 17 ns after rx_valid fell, with the last flits still in the receive pipeline
    if (quick) begin
      #(17.0);
    end else begin
      #(20.0 * module_clock_ns(m));
    end
    for (int k = 0; k < awaiting_count[m]; k++) begin
      awaiting_optional[m*AWAITING + (awaiting_head[m] + k) % AWAITING] = 1'b1;
    end
    sideband_settled[m] = 1'b0;
    rate_half[m] = half;
    phy_half[m] = half;
    #(30.0);
    phy_drain[m] = 1'b0;
    resend_on_train[m] = 1'b1;
    phy_start[m] = 1'b1;
    wait_trained(m);
  endtask

  task automatic bring_up(input bit random_start);
    if (random_start) begin
      // Every reset is released and the inputs are random for 60 ns, so the resets of minimum
      // length start from a state that the design reached by itself.
      random_inputs = 1'b1;
      core_rst_n = 1'b1;
      for (int m = 0; m < 4; m++) begin
        phy_rst_n[m] = 1'b1;
      end
      for (int k = 0; k < 8; k++) begin
        #(7.3);
        for (int m = 0; m < 4; m++) begin
          rate_half[m] = 1'($urandom);
        end
        scan_in = 20'($urandom);
      end
      random_inputs = 1'b0;
      for (int m = 0; m < 4; m++) begin
        rate_half[m] = 1'b0;
      end
      scan_in = '0;
      all_resets(24.0, 1'b1);
    end else begin
      #(30.0);
      checks_on = 1'b1;
      for (int m = 0; m < 4; m++) begin
        phy_rst_n[m] = 1'b1;
        phy_quiet[m] = same_base ? 9 : rand_range(9, 12);
        if (!same_base) begin
          #(0.37);
        end
      end
      #(3.0);
      avoid_module_edges();
      core_rst_n = 1'b1;
      core_reset_rise = $realtime;
      note_core_release();
    end
    wait_sender("bring-up");
    for (int m = 0; m < 4; m++) begin
      wait_trained(m);
    end
    wait_cycles(100);
    read_baseline(1'b1);
  endtask

  // Flits first+1 onwards are stored while the first is held back, so the whole batch is
  // released in consecutive cycles and every beat must be as full as the rules allow.
  task automatic batch(input int count);
    int first;
    int acked;
    real limit;
    drain("before a batch");
    first = created;
    for (int k = 0; k < count; k++) begin
      void'(generate_flit());
    end
    flit_hold[ring_slot(id_at(first))] = 1'b1;
    for (int k = 2; k < count; k++) begin
      flit_strict[ring_slot(id_at(first + k))] = 1'b1;
    end
    limit = $realtime + 4000.0 * tick;
    acked = 0;
    while ($realtime < limit && acked < count - 1) begin
      @(negedge core_clk);
      acked = 0;
      for (int k = 1; k < count; k++) begin
        acked += int'(flit_acked[ring_slot(id_at(first + k))]);
      end
    end
    if (acked < count - 1) begin
      fail("batch: the stored flits were not all acknowledged");
    end
    wait_cycles(40);
    flit_hold[ring_slot(id_at(first))] = 1'b0;
    drain("batch");
  endtask

  task automatic four_heads(input int bursts);
    int order [4];
    int swap;
    int other;
    int id;
    traffic_enable = 1'b0;
    for (int b = 0; b < bursts; b++) begin
      drain("four heads");
      for (int m = 0; m < 4; m++) begin
        order[m] = m;
      end
      for (int m = 3; m > 0; m--) begin
        other = rand_range(0, m);
        swap = order[m];
        order[m] = order[other];
        order[other] = swap;
      end

      // created in the middle of a flit on module 0, so all four leave in the same slot
      while (phy_cycle[0] % 4 != 2) begin
        @(negedge phy_full_clk[0]);
      end
      for (int k = 0; k < 4; k++) begin
        id = generate_flit();
        flit_force_module[ring_slot(id)] = order[k];
      end
      #(60.0);
    end
    drain("four heads");
  endtask

  task automatic crafted_inflight(input int count, input int low_seq);
    logic [447:0] body;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < count; k++) begin
        body = {random_data(), flit_header(12'(low_seq + k), KIND_WRITE, 8'(rand_range(0, 7)), 2'd3, 16'($urandom),
                                           22'($urandom))};
        push_forced(m, crafted_copy(body, ANSWER_EITHER));
      end
    end
  endtask

  task automatic core_reset_inflight(input real length);
    real fall;
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_resets++;
    fall = $realtime;

    // flits sent as the reset starts and within the sixteen module clocks the sender may take to stop,
    // with sequence numbers that would be new after the restart
    crafted_inflight(1, 0);
    #(12.0);
    crafted_inflight(1, 2);
    wait_until(fall + length - 6.0);
    crafted_inflight(2, 4);
    wait_until(fall + length);
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    note_core_release();
  endtask

  // RUNS
  task automatic run_workload();
    int start_cycle;
    int start_flits;
    real start_ns;
    int cycles;
    int flits;
    int figure;
    set_traffic(3, 3, 0, 0, 16, 64, 8, 0);
    credit_cap = 64;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    wait_cycles(1000);
    start_cycle = core_cycle;
    start_flits = flits_done;
    start_ns = $realtime;
    wait_cycles(5000);
    cycles = core_cycle - start_cycle;
    flits = flits_done - start_flits;
    figure = flits * 1000 / cycles;
    $display("INFO workload: %0d flits delivered in %0d core cycles, %0d beats in all", flits, cycles, total_beats);
    $display("FIGURE steady_start_ns %0d", int'(start_ns));
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    $display("FIGURE flits_per_kcycle %0d", figure);
    if (figure < 990) begin
      fail($sformatf("workload delivered %0d flits per 1000 core cycles, at least 990 are required", figure));
    end
    drain("workload");
    check_status("workload", 1'b1, 1'b1);
  endtask

  task automatic run_replay();
    set_traffic(1, 3, 20, 10, 4, 40, 16, 20);
    traffic_coalesce_share = 2;
    credit_cap = 32;
    credit_chance = 900;
    bring_up(1'b0);
    bad_crc_rate = 20;
    bad_idle_rate = 10;
    ignore_rate = 30;
    copy_other_rate = 30;
    old_copy_rate = 20;
    traffic_limit = SEQ_SPACE + 400;
    traffic_enable = 1'b1;
    while (created < traffic_limit && errors == 0) begin
      wait_cycles(100);
    end
    drain("replay");
    bad_crc_rate = 0;
    bad_idle_rate = 0;
    ignore_rate = 0;
    copy_other_rate = 0;
    old_copy_rate = 0;
    $display("INFO replay: %0d flits, %0d old copies, %0d copies on another module, %0d answers ignored",
             created, old_copies, other_copies, ignored_answers);
    if (old_copies == 0 || other_copies == 0 || ignored_answers == 0 || replay_words.sum() == 0) begin
      fail("replay: a fault kind was never exercised");
    end

    // Lock lost on every module with the flit in transit cut after 0 to 3 words. A cut flit gives
    // no sideband word, and every flit that ended before the cut still gets its own.
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    bad_crc_rate = 10;
    traffic_enable = 1'b1;
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 4; m++) begin
        lock_cut[m] = (k + m) % 4;
        while (lock_cut[m] >= 0) begin
          @(negedge phy_full_clk[m]);
        end
        wait_trained(m);
        #(real'(rand_range(10, 60)));
      end
    end
    bad_crc_rate = 0;
    drain("lock losses");
    for (int m = 0; m < 4; m++) begin
      if (lock_losses[m] != 8) begin
        fail($sformatf("replay: module %0d lost its lock %0d times, 8 were planned", m, lock_losses[m]));
      end
    end
    check_status("replay", 1'b0, 1'b1);
  endtask

  task automatic run_refusal();
    int refusals_before;
    int predicted_before;
    int next;
    logic [447:0] body;
    set_traffic(3, 3, 0, 0, 8, 32, 8, 0);
    credit_cap = 64;
    bring_up(1'b0);

    // full FIFOs, with core_clk slower than the four modules together
    refusals_before = refusal_words.sum();
    core_period_ps = nominal_core_ps * 14 / 10;
    traffic_enable = 1'b1;
    #(2000.0);
    core_period_ps = nominal_core_ps;
    $display("INFO refusal: %0d refusals with core_clk slowed", refusal_words.sum() - refusals_before);
    if (refusal_words.sum() == refusals_before) begin
      fail("refusal: no flit was refused at a full FIFO");
    end
    drain("full FIFO");

    // a full window, with credits withheld long enough to carry each window error count past 1024
    credit_mode = CREDIT_STALL;
    wait_cycles(200);
    stall_predict = 1'b1;
    predicted_before = predicted_refusals;
    traffic_enable = 1'b1;
    #(5500.0);
    stall_predict = 1'b0;
    $display("INFO refusal: %0d refusals predicted beyond the window", predicted_refusals - predicted_before);
    if (predicted_refusals - predicted_before < 10) begin
      fail("refusal: no flit beyond a full window was sent");
    end
    credit_mode = CREDIT_FREE;
    #(400.0);
    drain("full window");
    check_module_counters("refusal", 1'b1);

    // window edges on every module, with rel_ptr at rest: d = W - 4 to W + 3 and 4096 - W - 4 to
    // 4096 - W + 3, the in-window ones from real flits that every module must take
    read_baseline(1'b0);
    wait_cycles(100);
    next = created;
    for (int k = 0; k < WINDOW; k++) begin
      void'(generate_flit());
      flit_hold[ring_slot(id_at(next + k))] = 1'b1;
      flit_must_ack[ring_slot(id_at(next + k))] = k >= WINDOW - 4;
    end
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 4; k++) begin
        push_forced(m, stored_entry(id_at(next + WINDOW - 4 + k)));
        body = {random_data(), flit_header(12'(next + WINDOW + k), KIND_WRITE, 8'd1, 2'd3, 16'($urandom), 22'($urandom))};
        push_forced(m, crafted_copy(body, ANSWER_REFUSAL));
        body = {random_data(), flit_header(12'(next + SEQ_SPACE - WINDOW - 4 + k), KIND_WRITE, 8'd1, 2'd3, 16'($urandom),
                                           22'($urandom))};
        push_forced(m, crafted_copy(body, ANSWER_REFUSAL));
        if (next >= WINDOW) begin
          push_forced(m, crafted_copy(flit_body[ring_slot(id_at(next - WINDOW + k))], ANSWER_ACK));
        end
      end
      body = {random_data(), flit_header(12'(next + 2048 + m), KIND_CONFIG, 8'd1, 2'd3, 16'($urandom), 22'($urandom))};
      push_forced(m, crafted_copy(body, ANSWER_REFUSAL));
      window_expected[m] = 9;
    end
    #(300.0);
    for (int k = WINDOW - 4; k < WINDOW; k++) begin
      if (!flit_acked[ring_slot(id_at(next + k))]) begin
        fail($sformatf("refusal: the flit at d = %0d was not acknowledged", k));
      end
    end
    for (int k = 0; k < WINDOW - 4; k++) begin
      flit_hold[ring_slot(id_at(next + k))] = 1'b0;
    end
    drain("window edge");
    check_status("refusal", 1'b0, 1'b1);
  endtask

  task automatic run_coalesce();
    logic [63:0] word;
    credit_cap = 250;
    bring_up(1'b0);

    // contiguous three-chunk flits
    set_traffic(3, 3, 0, 0, 5, 40, 4, 0);
    batch(150);

    // one, two and zero chunks, tag and queue changes
    set_traffic(1, 3, 80, 0, 2, 12, 3, 100);
    batch(150);

    // configuration among writes
    set_traffic(0, 3, 50, 60, 2, 20, 3, 30);
    traffic_coalesce_share = 4;
    batch(120);
    void'(new_config_flit(8'h01, 64'h0));
    set_traffic(3, 3, 0, 0, 10, 40, 2, 0);
    batch(60);
    read_status(1, word);
    if (word[20] != 1'b0) begin
      fail("coalesce: status word 1 shows coalesce_enable set after it was cleared");
    end
    void'(new_config_flit(8'h01, 64'h1));

    // offsets across the 16-bit wrap
    set_traffic(1, 3, 0, 0, 30, 30, 1, 0);
    traffic_next_offset = 16'hFFF3;
    batch(40);

    // streaming with few credits
    set_traffic(0, 3, 40, 30, 2, 20, 4, 30);
    credit_cap = 6;
    credit_chance = 600;
    traffic_enable = 1'b1;
    #(1500.0);
    drain("streaming");
    credit_cap = 64;
    credit_chance = 1000;

    // single flits, each ending its run
    set_traffic(1, 3, 0, 0, 1, 1, 8, 0);
    for (int k = 0; k < 40; k++) begin
      void'(generate_flit());
      #(70.0);
    end
    drain("single flits");
    $display("INFO coalesce: %0d latency checks, worst %0.2f ns", latency_checks, latency_worst);
    if (latency_checks < 30) begin
      fail($sformatf("coalesce: only %0d flits qualified for the latency check", latency_checks));
    end
    check_status("coalesce", 1'b1, 1'b1);
  endtask

  task automatic run_credit();
    int beats_before;
    logic [63:0] word;
    set_traffic(3, 3, 0, 0, 8, 40, 4, 0);
    credit_cap = 8;
    bring_up(1'b0);

    // stalls under in-order traffic
    traffic_enable = 1'b1;
    for (int k = 0; k < 6; k++) begin
      credit_mode = CREDIT_FREE;
      wait_cycles(rand_range(100, 300));
      credit_mode = CREDIT_STALL;
      wait_cycles(rand_range(50, 400));
    end
    credit_mode = CREDIT_FREE;
    drain("credit stalls");

    // exactly one credit
    credit_mode = CREDIT_STALL;
    set_traffic(3, 3, 0, 0, 100, 100, 1, 0);
    for (int k = 0; k < 40; k++) begin
      void'(generate_flit());
    end
    #(400.0);
    if (credits_granted != beats_received || oldest_unacked != created) begin
      fail("credit: the held traffic did not use up the credits");
    end
    beats_before = doorbell_beats;
    credit_mode = CREDIT_LIMIT;
    credit_limit = credits_granted + 1;
    wait_cycles(300);
    if (doorbell_beats != beats_before + 1) begin
      fail($sformatf("credit: one credit was returned and %0d beats left", doorbell_beats - beats_before));
    end
    credit_mode = CREDIT_SINGLE;
    drain("one credit at a time");

    // a core reset while the port holds beats, then one credit in the third cycle
    credit_mode = CREDIT_STALL;
    for (int k = 0; k < 40; k++) begin
      void'(generate_flit());
    end
    #(400.0);
    credit_limit = 1;
    core_reset(30.0);
    credit_mode = CREDIT_LIMIT;
    wait_sender("credit reset");
    read_status(6, word);
    if (word != 64'd1) begin
      fail($sformatf("credit: status word 6 is %h after one credit in the third cycle after the reset", word));
    end
    for (int k = 0; k < 8; k++) begin
      void'(generate_flit());
    end
    #(400.0);
    if (doorbell_beats != 1) begin
      fail($sformatf("credit: %0d beats left on the credit of the third cycle", doorbell_beats));
    end
    credit_mode = CREDIT_FREE;
    credit_cap = 32;
    drain("after the reset");
    read_baseline(1'b0);
    check_status("credit", 1'b1, 1'b1);
  endtask

  task automatic run_reset();
    int first_epoch;
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    credit_cap = 32;
    bring_up(1'b0);
    first_epoch = epoch;
    traffic_enable = 1'b1;
    #(300.0);

    // a module reset that drops an acknowledgement, with the resend held back to the window limit
    drop_resend_delay = 700.0;
    drop_ack_armed[1] = 1'b1;
    while (!drop_ack_fired[1]) begin
      @(negedge phy_full_clk[1]);
    end
    module_reset(1, 30.0);
    wait_trained(1);
    #(1000.0);
    if (window_blocked == 0 || dropped_resend_acks == 0) begin
      fail($sformatf("reset: the dropped acknowledgement did not hold the window (%0d) or its resend was not acknowledged (%0d)",
                     window_blocked, dropped_resend_acks));
    end

    // every module reset alone
    for (int m = 0; m < 4; m++) begin
      #(real'(rand_range(100, 200)));
      module_reset(m, real'(rand_range(24, 40)));
      wait_trained(m);
    end
    #(300.0);
    if (epoch != first_epoch) begin
      fail("reset: the sender restarted its numbering after module resets alone");
    end

    // core resets with flits in flight; duplicates before the last one must not be counted after it
    copy_other_rate = 40;
    core_reset_inflight(30.0);
    wait_sender("core reset");
    #(400.0);
    copy_other_rate = 0;
    core_reset_inflight(24.0);
    wait_sender("second core reset");
    #(300.0);
    drain("reset");
    read_baseline(1'b0);
    traffic_enable = 1'b1;
    #(300.0);
    drain("after the resets");
    check_status("reset", 1'b1, 1'b1);
  endtask

  task automatic run_reset_min_core();
    real reference;
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    credit_cap = 32;
    bring_up(1'b1);
    traffic_enable = 1'b1;
    #(200.0);
    for (int k = 0; k < 12; k++) begin
      wait_ack(k % 4);
      reference = last_ack_time[k % 4];
      wait_until(reference + (real'(k) + real'((k * 37) % 100) / 100.0) * core_ns());
      core_reset_inflight(24.0);
      wait_sender("core reset sweep");
      #(120.0);
    end
    for (int k = 0; k < 2; k++) begin
      wait_ack(k);
      wait_until(last_ack_time[k] + real'(3 + 5 * k) + 0.41);
      all_resets(24.0, 1'b0);
      wait_sender("all resets");
      for (int m = 0; m < 4; m++) begin
        wait_trained(m);
      end
      #(150.0);
    end
    drain("core reset sweep");
    read_baseline(1'b0);
    traffic_enable = 1'b1;
    #(200.0);
    drain("after the sweep");
    check_status("reset_min_core", 1'b1, 1'b1);
  endtask

  task automatic run_reset_min_module();
    real reference;
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    credit_cap = 32;
    bring_up(1'b1);
    traffic_enable = 1'b1;
    #(200.0);
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 6; k++) begin
        wait_ack(m);
        reference = last_ack_time[m];
        wait_until(reference + (real'(k) + real'((k * 29 + m * 13) % 100) / 100.0) * full_ns(m));
        module_reset(m, 24.0);
        wait_trained(m);
        #(40.0);
      end
    end
    wait_ack(2);
    wait_until(last_ack_time[2] + 2.63);
    all_resets(24.0, 1'b0);
    wait_sender("all resets");
    #(150.0);
    drain("module reset sweep");
    read_baseline(1'b0);
    traffic_enable = 1'b1;
    #(200.0);
    drain("after the sweep");
    check_status("reset_min_module", 1'b1, 1'b1);
  endtask

  task automatic run_rate();
    logic [63:0] word;
    logic [3:0] rate_mask;
    set_traffic(1, 3, 10, 0, 4, 30, 8, 10);
    credit_cap = 32;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    #(200.0);
    for (int m = 0; m < 4; m++) begin
      rate_change(m, 1'b1, m % 2 == 1);
      #(500.0);
      read_status(1, word);
      for (int k = 0; k < 4; k++) begin
        rate_mask[k] = phy_half[k];
      end
      if (word[15:12] != rate_mask || word[19:16] != 4'hF) begin
        fail($sformatf("rate: status word 1 shows rate_is_half %b and link_up %b, expected %b and 1111",
                       word[15:12], word[19:16], rate_mask));
      end
      rate_change(m, 1'b0, m % 2 == 0);
      #(200.0);
    end
    rate_change(1, 1'b1, 1'b0);
    rate_change(2, 1'b1, 1'b1);
    #(600.0);
    rate_change(1, 1'b0, 1'b1);
    rate_change(2, 1'b0, 1'b0);

    // a module reset at half rate
    rate_change(3, 1'b1, 1'b0);
    #(200.0);
    module_reset(3, 24.0);
    wait_trained(3);
    #(300.0);
    rate_change(3, 1'b0, 1'b0);
    #(200.0);
    drain("rate");
    check_status("rate", 1'b1, 1'b0);
  endtask

  task automatic run_reorder();
    copy_t bad_idle;
    set_traffic(3, 3, 0, 0, 8, 40, 8, 0);
    credit_cap = 64;
    bring_up(1'b0);

    // swapped neighbours at full load
    swap_pairs = 1'b1;
    traffic_enable = 1'b1;
    #(2500.0);
    traffic_enable = 1'b0;
    drain("swapped neighbours");
    swap_pairs = 1'b0;

    // four heads ready in one cycle
    set_traffic(1, 3, 0, 0, 2, 8, 4, 0);
    four_heads(30);
    $display("INFO reorder: %0d latency checks, %0d with heads on other modules, worst %0.2f ns",
             latency_checks, latency_group_checks, latency_worst);
    if (latency_group_checks < 15) begin
      fail($sformatf("reorder: only %0d bursts of four qualified for the latency check", latency_group_checks));
    end

    // two bad copies of one flit on one module, with a later flit accepted there in between
    set_traffic(1, 3, 0, 0, 4, 30, 8, 0);
    traffic_enable = 1'b1;
    for (int k = 0; k < 8; k++) begin
      double_crc_module = k % 4;
      double_crc_requests = 1;
      #(250.0);
    end
    drain("double CRC errors");

    // one bad idle flit a module, so every CRC count is odd and each counter bit is seen
    for (int m = 0; m < 4; m++) begin
      bad_idle = idle_copy();
      bad_idle.corrupt = 1'b1;
      push_forced(m, bad_idle);
    end
    #(100.0);
    $display("INFO reorder: %0d flits sent twice with a bad CRC, %0d with a flit accepted in between",
             double_crc_done, double_crc_between);
    if (double_crc_done < 8 || double_crc_between < 6) begin
      fail("reorder: the double CRC errors were not exercised");
    end
    check_status("reorder", 1'b0, 1'b1);
  endtask

  // Holds back the next flit and fills the window behind it, then sends copies of the stored
  // flits until exactly count more have been acknowledged. With rel_ptr held, every such copy is
  // written to a FIFO and dropped at the top as a duplicate.
  int held_index = -1;

  task automatic duplicate_burst(input int count, input int stored);
    int first_repeat;
    int acked;
    int target;
    int module_next;
    real limit;
    copy_t copy;
    drain("before the duplicates");
    held_index = created;
    for (int k = 0; k < stored; k++) begin
      void'(generate_flit());
    end
    flit_hold[ring_slot(id_at(held_index))] = 1'b1;
    limit = $realtime + 2000.0;
    acked = 0;
    while ($realtime < limit && acked < stored - 1) begin
      @(negedge core_clk);
      acked = 0;
      for (int k = 1; k < stored; k++) begin
        acked += int'(flit_acked[ring_slot(id_at(held_index + k))]);
      end
    end
    if (acked < stored - 1) begin
      fail("duplicates: the flits behind the held one were not all acknowledged");
    end

    first_repeat = repeat_acks;
    target = first_repeat + count;
    module_next = 0;
    limit = $realtime + 4.0 * real'(count) + 2000.0;
    while ($realtime < limit && repeat_acks < target) begin
      while (spares_in_flight < 64 && repeat_acks + spares_in_flight < target) begin
        copy = stored_entry(id_at(held_index + rand_range(1, stored - 1)));
        copy.spare = 1'b1;
        push_forced(module_next, copy);
        module_next = (module_next + 1) % 4;
        spares_in_flight++;
      end
      @(negedge core_clk);
    end
    if (repeat_acks != target) begin
      fail($sformatf("duplicates: %0d copies were acknowledged, %0d were planned", repeat_acks - first_repeat, count));
    end
    wait_cycles(100);
  endtask

  // The duplicate counter is taken to 65535, the top of its low half, then a core reset must
  // clear it and three more duplicates must read as three.
  task automatic run_duplicates();
    logic [63:0] word;
    set_traffic(3, 3, 0, 0, 8, 32, 8, 0);
    credit_cap = 64;
    bring_up(1'b0);

    // status_select 0 keeps word 0 on the status port while rel_ptr is held
    read_status(0, word);
    duplicate_burst(65535, WINDOW / 2);
    if (status[63:32] != 32'd65535) begin
      fail($sformatf("duplicates: status word 0 counts %0d duplicates, 65535 were sent", status[63:32]));
    end
    $display("INFO duplicates: %0d duplicates counted before the core reset", status[63:32]);

    // the held flits are lost with the reset
    core_reset(30.0);
    wait_sender("duplicates");
    wait_cycles(20);
    if (status != 64'd0) begin
      fail($sformatf("duplicates: status word 0 is %h after the core reset", status));
    end
    duplicate_burst(3, 8);
    if (status[63:32] != 32'd3) begin
      fail($sformatf("duplicates: status word 0 counts %0d duplicates after the core reset, 3 were sent", status[63:32]));
    end
    flit_hold[ring_slot(id_at(held_index))] = 1'b0;
    drain("duplicates");
    read_baseline(1'b0);
    check_status("duplicates", 1'b0, 1'b1);
  endtask

  // Test mode: every clock root takes scan_clk and the resets follow their pins, which is all
  // that the interface promises. This run holds the block to its functional rules with scan_clk
  // as every clock, and the bench's own clocks in phase with it. The block is then synchronous,
  // and the four modules are one partition placed four times, so an isolated flit must take the
  // same number of cycles to its answer and to the doorbell port on every module.
  task automatic run_test_mode();
    int id;
    int place;
    int answer;
    int delivery;
    int answer_reference;
    int delivery_reference;
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    credit_cap = 32;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    #(300.0 * tick);
    drain("test mode traffic");

    // isolated flits on every module
    set_traffic(3, 3, 0, 0, 1, 1, 8, 0);
    answer_reference = -1;
    delivery_reference = -1;
    for (int k = 0; k < 6; k++) begin
      for (int m = 0; m < 4; m++) begin
        id = generate_flit();
        place = ring_slot(id);
        flit_force_module[place] = m;
        drain("isolated flit");
        answer = int'((flit_ack_time[place] - flit_ack_complete[place]) / tick);
        delivery = int'((flit_delivered[place] - flit_ack_complete[place]) / tick);
        if (answer_reference < 0) begin
          answer_reference = answer;
          delivery_reference = delivery;
          $display("INFO test_mode: an isolated flit is answered %0d cycles and delivered %0d cycles after its last word",
                   answer, delivery);
        end
        if (answer != answer_reference || delivery != delivery_reference) begin
          fail($sformatf("test_mode: an isolated flit on module %0d was answered after %0d cycles and delivered after %0d, the first one on module 0 after %0d and %0d",
                         m, answer, delivery, answer_reference, delivery_reference));
        end
      end
    end

    // every module reset alone, then a core reset, in mid-traffic
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    traffic_enable = 1'b1;
    for (int m = 0; m < 4; m++) begin
      #(real'(rand_range(20, 40)) * tick);
      module_reset(m, 60.0);
      wait_trained(m);
    end
    #(100.0 * tick);
    core_reset_inflight(60.0);
    wait_sender("test mode core reset");
    #(200.0 * tick);
    drain("test mode resets");
    read_baseline(1'b0);
    traffic_enable = 1'b1;
    #(200.0 * tick);
    drain("after the test mode resets");
    check_status("test_mode", 1'b1, 1'b1);
  endtask

  // Word clocks a few ppm off core_clk, under full load. The flit slots of the four modules
  // slide past each other, so the merge meets every alignment of their heads, and any loss of read
  // cycles shows as refusals that grow from window to window.
  task automatic run_ppm();
    int start_cycle;
    int start_flits;
    int start_refusals [4];
    int start_replays;
    int start_again;
    int cycles;
    int flits;
    int refusals [4];
    int window_refusals;
    int total_refusals;
    int first_half;
    int last_half;
    int lowest;
    int figure;
    set_traffic(3, 3, 0, 0, 16, 64, 8, 0);
    credit_cap = 64;
    bring_up(1'b0);
    traffic_enable = 1'b1;
    wait_cycles(1000);
    total_refusals = 0;
    first_half = 0;
    last_half = 0;
    lowest = 1000;
    for (int w = 0; w < ppm_windows; w++) begin
      start_cycle = core_cycle;
      start_flits = flits_done;
      for (int m = 0; m < 4; m++) begin
        start_refusals[m] = refusal_words[m];
      end
      start_replays = replay_words.sum();
      start_again = copies_again;
      wait_cycles(PPM_WINDOW);
      cycles = core_cycle - start_cycle;
      flits = flits_done - start_flits;
      window_refusals = 0;
      for (int m = 0; m < 4; m++) begin
        refusals[m] = refusal_words[m] - start_refusals[m];
        window_refusals += refusals[m];
      end
      figure = flits * 1000 / cycles;
      if (figure < lowest) begin
        lowest = figure;
      end
      total_refusals += window_refusals;
      if (w < ppm_windows / 2) begin
        first_half += window_refusals;
      end else begin
        last_half += window_refusals;
      end
      $display("PPM window %0d: core cycles %0d to %0d, %0d flits per 1000 cycles, %0d refusals (modules %0d %0d %0d %0d), %0d replay requests, %0d copies sent again",
               w, start_cycle, core_cycle, figure, window_refusals, refusals[0], refusals[1], refusals[2], refusals[3],
               replay_words.sum() - start_replays, copies_again - start_again);
    end
    $display("FIGURE ppm_refusals %0d", total_refusals);
    $display("FIGURE ppm_refusals_first_half %0d", first_half);
    $display("FIGURE ppm_refusals_last_half %0d", last_half);
    $display("FIGURE ppm_lowest_flits_per_kcycle %0d", lowest);
    // Above one flit a core cycle in all, the link must refuse some, so refusals are not judged.
    if (module_ppm.sum() > 0) begin
      $display("INFO ppm: offsets add up to %0d ppm, more than one flit a core cycle, so refusals are not judged", module_ppm.sum());
    end else if (total_refusals > 0) begin
      fail($sformatf("ppm: %0d flits refused under full load with the four modules at no more than one flit a core cycle (%0d in the first half of the windows, %0d in the second)",
                     total_refusals, first_half, last_half));
    end
    if (lowest < 990) begin
      fail($sformatf("ppm: a window delivered %0d flits per 1000 core cycles, at least 990 are required", lowest));
    end
    drain("ppm");
    check_status("ppm", 1'b1, 1'b1);
  endtask

  // Two heads of one sequence number in one cycle, with the module read last set beforehand. The
  // copy that round-robin must not take carries other data, so the beat shows which one was read.
  task automatic run_tie();
    int id;
    int place;
    int winner;
    int loser;
    int ties;
    logic [447:0] body;
    set_traffic(1, 3, 0, 0, 1, 1, 8, 0);
    credit_cap = 32;
    bring_up(1'b0);
    ties = 0;
    for (int last = 0; last < 4; last++) begin
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          // one flit read alone from the module given, then idle cycles
          drain("tie");
          id = generate_flit();
          flit_force_module[ring_slot(id)] = last;
          drain("tie");
          wait_cycles(rand_range(0, 30));

          winner = -1;
          for (int step = 1; step <= 4 && winner < 0; step++) begin
            if ((last + step) % 4 == a || (last + step) % 4 == b) begin
              winner = (last + step) % 4;
            end
          end
          loser = (winner == a) ? b : a;

          // both copies leave their modules in the same slot
          id = generate_flit();
          place = ring_slot(id);
          flit_hold[place] = 1'b1;
          body = flit_body[place];
          body[447:64] = ~body[447:64];
          while (phy_cycle[0] % 4 != 2) begin
            @(negedge phy_full_clk[0]);
          end
          #(0.3);
          push_forced(winner, stored_entry(id));
          push_forced(loser, crafted_copy(body, ANSWER_EITHER));
          extra_duplicates++;
          ties++;
          drain("tie");
          flit_hold[place] = 1'b0;
        end
      end
    end
    $display("INFO tie: %0d ties of two heads after a read of each module", ties);
    check_status("tie", 1'b0, 1'b1);
  endtask

  // One reset alone at its minimum length in mid-traffic, eight times, each followed by the first
  // access that the interface allows: for a module reset, rx_valid in the ninth module clock after
  // it ends; for the core reset, a flit at the pins in the first module clock after it ends, which
  // must be refused, and a credit in the third core cycle, which must count. The PHY drives words
  // with rx_valid high during a module reset, and the queue manager credits during the core reset,
  // both of which must be ignored.
  task automatic module_reset_alone(input int m, input int k);
    real start;
    wait_ack(m);
    wait_until(last_ack_time[m] + (real'(k) + real'((k * 29 + m * 13) % 100) / 100.0) * full_ns(m));
    start = $realtime;
    fork
      module_reset(m, 24.0);
      begin
        #(4.0 * full_ns(m));
        reset_noise[m] = 1'b1;
        #(24.0 - 5.5 * full_ns(m));
        reset_noise[m] = 1'b0;
      end
    join
    wait_trained(m);
  endtask

  task automatic core_reset_alone(input int k);
    int mm;
    int p;
    int first_done;
    int done;
    real period;
    real release_at;
    real last_negedge;
    mm = k % 4;
    period = full_ns(mm);
    @(negedge phy_full_clk[mm]);
    last_negedge = $realtime;
    #(0.1);

    // the negedge at which phy_cycle is D drives the last word of a flit that the next posedge samples
    p = phy_cycle[mm];
    first_done = phy_base[mm] + lane_skew_max[mm] + 4;
    done = p + 30;
    done = done + ((first_done - done) % 4 + 4) % 4;
    release_at = last_negedge + real'(done - p + 1) * period + (0.05 + 0.05 * real'(k)) * period;
    wait_until(release_at - 24.0);
    release_at = $realtime + 24.0;
    watch_module = mm;
    watch_release = release_at;
    crafted_from[mm] = release_at - 12.0;
    crafted_until[mm] = release_at + 2.0;
    credit_in_reset_until = release_at - 1.0;
    status_zero_from = $realtime + 2.5 * core_ns();
    status_zero_until = release_at + 60.0;
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_resets++;
    #(24.0);
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    note_core_release();
    wait_sender("core reset alone");
  endtask

  task automatic run_reset_alone();
    string reset_name;
    int target;
    if (!$value$plusargs("reset=%s", reset_name)) begin
      reset_name = "core_rst_n";
    end
    target = -2;
    if (reset_name == "core_rst_n") begin
      target = -1;
    end
    for (int m = 0; m < 4; m++) begin
      if (reset_name == $sformatf("m%0d_phy_rst_n", m)) begin
        target = m;
      end
    end
    if (target < -1) begin
      fail($sformatf("reset_alone: no reset named %s", reset_name));
      finish_run();
    end
    set_traffic(1, 3, 20, 0, 4, 30, 8, 10);
    credit_cap = 32;
    bring_up(1'b0);
    quiet_least = 1'b1;
    ack_after_train = 1'b1;
    traffic_enable = 1'b1;
    #(200.0);
    for (int k = 0; k < 8; k++) begin
      if (target < 0) begin
        core_reset_alone(k);
      end else begin
        module_reset_alone(target, k);
      end
      #(real'(rand_range(120, 200)));
    end
    drain("reset alone");
    read_baseline(1'b0);
    traffic_enable = 1'b1;
    #(200.0);
    drain("after the resets");
    if (target < 0) begin
      $display("INFO reset_alone %s: 8 resets of 24 ns, %0d with a flit at the pins in the first module clock after it",
               reset_name, first_cycle_accesses);
    end else begin
      $display("INFO reset_alone %s: 8 resets of 24 ns, %0d with the first flit after training checked for an ack",
               reset_name, first_acks_checked);
    end
    if (target < 0 && first_cycle_accesses < 8) begin
      fail($sformatf("reset_alone: %0d of 8 core resets had a flit at the pins in the first module clock after them",
                     first_cycle_accesses));
    end
    if (target >= 0 && first_acks_checked < 4) begin
      fail($sformatf("reset_alone: only %0d first flits after a module reset could be checked for an ack", first_acks_checked));
    end
    check_status("reset_alone", 1'b1, 1'b1);
  endtask

  // RUN SELECTION
  task automatic configure_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($urandom(seed));
    nominal_core_ps = int'(period_ns * 1000.0);
    core_period_ps = nominal_core_ps;
    core_start_ps = 250;
    for (int m = 0; m < 4; m++) begin
      module_period_ps[m] = rand_range(998, 1002);
      module_start_ps[m] = 90 + 230 * m + rand_range(0, 60);
      skew_limit[m] = rand_range(3, 7);
      delay_len[m] = 0;
    end
    case (test_name)
      "workload": begin
        for (int m = 0; m < 4; m++) begin
          module_period_ps[m] = 1000;
        end
      end
      "replay": begin
        skew_limit = '{7, 7, 4, 7};
        delay_len = '{0, 1, 2, 1};
      end
      "duplicates": begin
        run_limit_ns = 120000.0;
        for (int m = 0; m < 4; m++) begin
          module_period_ps[m] = 1000;
        end
      end
      "test_mode": begin
        // Test mode selects scan_clk for every clock root, so the bench's clocks are lined up with it.
        test_mode = 1'b1;
        nominal_core_ps = 10000;
        core_period_ps = 10000;
        core_start_ps = 5000;
        tick = 10.0;
        run_limit_ns = 300000.0;
        for (int m = 0; m < 4; m++) begin
          module_period_ps[m] = 10000;
          module_start_ps[m] = 5000;
        end
      end
      "ppm": begin
        // Within the link's tolerance. +ppm0= to +ppm3= move a module's offset.
        if (!$value$plusargs("windows=%d", ppm_windows)) begin
          ppm_windows = 20;
        end
        run_limit_ns = real'((ppm_windows + 3) * PPM_WINDOW) * tick + 20000.0;
        module_ppm = '{0, -50, -100, -200};
        void'($value$plusargs("ppm0=%d", module_ppm[0]));
        void'($value$plusargs("ppm1=%d", module_ppm[1]));
        void'($value$plusargs("ppm2=%d", module_ppm[2]));
        void'($value$plusargs("ppm3=%d", module_ppm[3]));
        for (int m = 0; m < 4; m++) begin
          module_period_ps[m] = 1000;
        end
      end
      "tie": begin
        // Every module clock in one phase, so flits sent in one slot reach the merge in one cycle
        same_base = 1'b1;
        for (int m = 0; m < 4; m++) begin
          module_period_ps[m] = 1000;
          module_start_ps[m] = 110;
          skew_limit[m] = 7;
        end
      end
      "reorder": begin
        same_base = 1'b1;
        for (int m = 0; m < 4; m++) begin
          module_period_ps[m] = 1000;
          module_start_ps[m] = 110 + 50 * m;
          skew_limit[m] = 7;
        end
      end
      default: begin
      end
    endcase
    if ($value$plusargs("full_high_ps=%d", full_high_ps)) begin
      $display("INFO phy_full_clk high for %0d ps in every period", full_high_ps);
    end
    $display("INFO run %s, seed %0d, core_clk %0d ps, module clocks %0d %0d %0d %0d ps, offsets %0d %0d %0d %0d ppm", test_name,
             seed, core_period_ps, module_period_ps[0], module_period_ps[1], module_period_ps[2], module_period_ps[3],
             module_ppm[0], module_ppm[1], module_ppm[2], module_ppm[3]);
    if (crc32_60(count_bytes()) != CRC_OF_COUNT60) begin
      fail($sformatf("bench CRC-32 gives %h for bytes 0 to 59, zlib gives %h", crc32_60(count_bytes()), CRC_OF_COUNT60));
    end
    if (lane0_keys() != LANE0_KEYS) begin
      fail($sformatf("bench scrambler gives keys %h for lane 0, the Python gives %h", lane0_keys(), LANE0_KEYS));
    end
  endtask

  function automatic logic [479:0] count_bytes();
    logic [479:0] bytes;
    for (int i = 0; i < 60; i++) begin
      bytes[8*i +: 8] = 8'(i);
    end
    return bytes;
  endfunction

  function automatic logic [63:0] lane0_keys();
    logic [63:0] keys;
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 0; i < 8; i++) begin
      keys[8*i +: 8] = scramble_step(state);
    end
    if (state != LANE0_STATE8) begin
      keys = '0;
    end
    return keys;
  endfunction

  task automatic finish_run();
    $display("INFO %s: %0d flits delivered, %0d beats, %0d core resets, %0d errors", test_name, flits_done, total_beats,
             core_resets, errors);
    $display("INFO %s: answers %0d ack, %0d refusal, %0d replay; predicted %0d ack, %0d refusal, %0d replay, %0d either",
             test_name, ack_words.sum(), refusal_words.sum(), replay_words.sum(), predictions[ANSWER_ACK],
             predictions[ANSWER_REFUSAL], predictions[ANSWER_REPLAY], predictions[ANSWER_EITHER]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin : run
    configure_run();
    settings_done = 1'b1;
    case (test_name)
      "workload": run_workload();
      "replay": run_replay();
      "refusal": run_refusal();
      "coalesce": run_coalesce();
      "credit": run_credit();
      "reset": run_reset();
      "reset_min_core": run_reset_min_core();
      "reset_min_module": run_reset_min_module();
      "rate": run_rate();
      "reorder": run_reorder();
      "duplicates": run_duplicates();
      "test_mode": run_test_mode();
      "ppm": run_ppm();
      "tie": run_tie();
      "reset_alone": run_reset_alone();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (settings_done);
    #(run_limit_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, run_limit_ns));
    finish_run();
  end

endmodule
