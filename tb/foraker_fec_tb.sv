// ============================================================================
// foraker_fec_tb.sv    self-checking top-level testbench
// ============================================================================

module foraker_fec_tb;

  import fec_matrix_pkg::*;
  import fec_reference_pkg::*;

  localparam int      MAX_CODEWORDS = 384;
  localparam int      MAX_REPLIES   = 256;
  localparam realtime PMA_PERIOD    = 1.286;
  localparam realtime WATCHDOG      = 150000.0;
  localparam int      FULL_LENGTH   = MAX_INFO_WORDS;

  // lane count of dut, set to 1 together with the instance by the one-lane build
  localparam int      LANES         = 2;

  // Old words may still leave for a few PMA cycles after core_rst_n falls,
  // until the flush crosses into the PMA domain.
  localparam realtime RESET_WINDOW  = 16.0;

  // A PMA reset reaches ingress_ready through the flush handshake.
  localparam realtime PMA_FLUSH_TIME = 8.0;

  // departure tolerances
  localparam realtime EARLY_MARGIN  = 2.0;
  localparam realtime LATE_MARGIN   = 20.0;

  // Replies that may delay a due pair: the four queued ones, plus up to a
  // full egress FIFO of replies pushed just before the pair fell due.
  localparam int      REPLY_QUEUE   = 4;
  localparam int      FIFO_DEPTH    = 8;
  localparam realtime REPLY_DELAY   = (REPLY_QUEUE + FIFO_DEPTH) * PMA_PERIOD;

  // shortest legal core reset, two core_clk edges
  localparam realtime SHORT_RESET   = 1.1;
  localparam realtime EDGE_LEAD     = 0.05;
  localparam realtime PMA_LEAD      = 0.005;

  // least distance of a reset pin edge from a pma edge
  localparam realtime PIN_MARGIN    = 0.02;

  // longest wait of the framer on ingress_ready
  localparam int      READY_LIMIT   = 5000;

  // framer pacing inside a line slot
  localparam int      PACE_FAST     = 0;
  localparam int      PACE_HOLD     = 1;
  localparam int      PACE_LATE     = 2;
  localparam int      PACE_EVEN     = 3;
  localparam int      PACE_LAST     = 4;
  localparam int      PACE_LINE     = 5;
  localparam int      BURST_MARGIN  = 6;

  // information patterns
  localparam int      DATA_RANDOM   = 0;
  localparam int      DATA_ONES     = 1;
  localparam int      DATA_BLOCK    = 2;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic         core_clk        = 1'b0;
  logic         pma_clk         = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         pma_rst_n       = 1'b0;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [7:0]   scan_in         = 8'b0;
  logic [7:0]   scan_out;
  logic         ingress_valid   = 1'b0;
  logic         ingress_ready;
  logic [63:0]  ingress_data    = 64'b0;
  logic         ingress_start   = 1'b0;
  logic [3:0]   ingress_profile = 4'b0;
  logic [1:0]   ingress_type    = 2'b0;
  logic         egress_valid;
  logic [63:0]  egress_data;
  logic         egress_start;
  logic         egress_reply;

  foraker_fec dut (
    .core_clk        (core_clk),
    .pma_clk         (pma_clk),
    .core_rst_n      (core_rst_n),
    .pma_rst_n       (pma_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ingress_valid   (ingress_valid),
    .ingress_ready   (ingress_ready),
    .ingress_data    (ingress_data),
    .ingress_start   (ingress_start),
    .ingress_profile (ingress_profile),
    .ingress_type    (ingress_type),
    .egress_valid    (egress_valid),
    .egress_data     (egress_data),
    .egress_start    (egress_start),
    .egress_reply    (egress_reply)
  );

  // ==========================================================================
  // Clocks, options and random numbers
  // ==========================================================================

  real    core_period = 1.0;
  longint core_cycle  = 0;
  string  test_name   = "workload";
  int     seed        = 1;
  int     length_arg  = 0;
  bit     verbose     = 1'b0;
  bit     failed      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // A held pma_clk stops low
  bit pma_clock_held = 1'b0;

  initial begin
    #0.37;
    forever begin
      #(PMA_PERIOD / 2.0);
      if (!pma_clock_held || pma_clk)
        pma_clk = ~pma_clk;
    end
  end

  realtime core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_cycle     <= core_cycle + 1;
    core_edge_time  = $realtime;
  end

  function automatic realtime next_core_edge(realtime after);
    return core_edge_time + core_period * ($floor((after - core_edge_time) / core_period) + 1.0);
  endfunction

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic int legal_length(int length);
    if (length < MIN_INFO_WORDS)
      return MIN_INFO_WORDS;
    return (length > MAX_INFO_WORDS) ? MAX_INFO_WORDS : length;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL %s: at %0.3f ns: %s", test_name, $realtime, message);
    $finish;
  endfunction

  initial begin
    #WATCHDOG;
    fail("watchdog expired");
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int        codeword_total = 0;
  int        codeword_length   [MAX_CODEWORDS];
  realtime   codeword_time     [MAX_CODEWORDS];
  longint    codeword_cycle    [MAX_CODEWORDS];
  bit        codeword_optional [MAX_CODEWORDS];
  bit        codeword_closed   [MAX_CODEWORDS];
  bit        codeword_done     [MAX_CODEWORDS];
  int        codeword_taken    [MAX_CODEWORDS];
  codeword_t codeword_info     [MAX_CODEWORDS];
  codeword_t codeword_sent     [MAX_CODEWORDS];
  codeword_t codeword_received [MAX_CODEWORDS];

  int          reply_total = 0;
  int          reply_head  = 0;
  logic [63:0] reply_word     [MAX_REPLIES];
  bit          reply_optional [MAX_REPLIES];

  // coverage counts
  int checked_codewords = 0;
  int dropped_codewords = 0;
  int cut_codewords     = 0;
  int checked_pairs     = 0;
  int checked_lones     = 0;
  int checked_replies   = 0;
  int stray_words       = 0;
  int unknown_packets   = 0;
  int early_ends        = 0;
  int rejected_writes   = 0;
  int reset_count       = 0;

  // ==========================================================================
  // Ingress model
  // ==========================================================================

  int      profile_table [16];
  bit      in_codeword        = 1'b0;
  int      current            = 0;
  bit      reset_window       = 1'b0;
  bit      window_seen_low    = 1'b0;
  longint  window_start_cycle = 0;
  bit      core_reset_event   = 1'b0;
  bit      pma_reset_event    = 1'b0;
  realtime last_reset_time    = -1.0e9;
  realtime last_core_reset    = -1.0e9;
  realtime last_pma_reset     = -1.0e9;
  realtime core_release_time  = -1.0e9;
  realtime pma_release_time   = -1.0e9;

  initial
    foreach (profile_table[i])
      profile_table[i] = FULL_LENGTH;

  function automatic void close_codeword(int n);
    bit last_row_ok;
    if (codeword_closed[n])
      return;
    codeword_closed[n] = 1'b1;
    codeword_sent[n]   = encode(codeword_info[n], codeword_length[n], last_row_ok);
    if (!last_row_ok)
      fail($sformatf("reference codeword %0d fails the row 11 check", n));
    if (syndrome_errors(codeword_sent[n], codeword_length[n]) != 0)
      fail($sformatf("reference codeword %0d fails its own syndrome", n));
    if (n == current)
      in_codeword = 1'b0;
  endfunction

  function automatic void store_word(logic [63:0] data);
    int k;
    k = codeword_taken[current];
    codeword_info[current][k / 2][64 * (k % 2) +: 64] = data;
    codeword_taken[current] = k + 1;
    if (k + 1 == 2 * codeword_length[current])
      close_codeword(current);
  endfunction

  function automatic void open_codeword(logic [3:0] profile, logic [63:0] data);
    int n;
    n = codeword_total;
    if (n >= MAX_CODEWORDS)
      fail("too many codewords for the scoreboard");
    codeword_total       = n + 1;
    codeword_length[n]   = profile_table[profile];
    codeword_time[n]     = $realtime;
    codeword_cycle[n]    = core_cycle;
    codeword_optional[n] = reset_window;
    codeword_closed[n]   = 1'b0;
    codeword_done[n]     = 1'b0;
    codeword_taken[n]    = 0;
    for (int j = 0; j < SENT_WORDS; j++)
      codeword_info[n][j] = '0;
    current     = n;
    in_codeword = 1'b1;
    if (verbose)
      $display("%0.3f ns: codeword %0d taken in cycle %0d, L = %0d, flush window %0d", $realtime, n,
               core_cycle, codeword_length[n], reset_window);
    store_word(data);
  endfunction

  function automatic void take_word(logic start, logic [1:0] kind, logic [3:0] profile,
                                    logic [63:0] data);
    // early end
    if (in_codeword && start) begin
      early_ends++;
      close_codeword(current);
    end

    if (in_codeword) begin
      store_word(data);
      return;
    end

    if (!start) begin
      stray_words++;
      return;
    end

    case (kind)
      2'b00:
        open_codeword(profile, data);
      2'b01:
        if (int'(data[6:0]) >= MIN_INFO_WORDS && int'(data[6:0]) <= MAX_INFO_WORDS)
          profile_table[profile] = int'(data[6:0]);
        else
          rejected_writes++;
      2'b10: begin
        if (reply_total >= MAX_REPLIES)
          fail("too many replies for the scoreboard");
        reply_word[reply_total]     = {52'b0, profile, 1'b0, 7'(profile_table[profile])};
        reply_optional[reply_total] = reset_window;
        reply_total++;
      end
      default:
        unknown_packets++;
    endcase
  endfunction

  // Everything not yet out is allowed to vanish once a reset pin falls.
  function automatic void open_reset_window(bit core_reset);
    reset_count++;
    reset_window       = 1'b1;
    window_seen_low    = 1'b0;
    window_start_cycle = core_cycle;
    in_codeword        = 1'b0;
    for (int n = 0; n < codeword_total; n++)
      if (!codeword_done[n])
        codeword_optional[n] = 1'b1;
    for (int r = reply_head; r < reply_total; r++)
      reply_optional[r] = 1'b1;
    if (core_reset)
      foreach (profile_table[i])
        profile_table[i] = FULL_LENGTH;
  endfunction

  always @(posedge core_clk) begin
    // reset pins
    if (!core_rst_n && ingress_ready !== 1'b0)
      fail("ingress_ready high while core_rst_n is asserted");
    if ($realtime - core_release_time < 4.0 * core_period && ingress_ready !== 1'b0)
      fail("ingress_ready high within four cycles of the core reset release");
    if (!pma_rst_n && $realtime - last_pma_reset > PMA_FLUSH_TIME && ingress_ready !== 1'b0)
      fail("ingress_ready high while pma_rst_n is asserted");
    if ($realtime - pma_release_time < 4.0 * core_period && ingress_ready !== 1'b0)
      fail("ingress_ready high within four cycles of the pma reset release");

    if (core_reset_event || pma_reset_event) begin
      open_reset_window(core_reset_event);
      core_reset_event = 1'b0;
      pma_reset_event  = 1'b0;
    end

    // The window closes at the first ready after the flush has been seen.
    if (reset_window) begin
      if (!ingress_ready && core_cycle >= window_start_cycle + 6)
        window_seen_low = 1'b1;
      else if (ingress_ready && window_seen_low && core_rst_n && pma_rst_n)
        reset_window = 1'b0;
      if (!window_seen_low && core_cycle > window_start_cycle + 400)
        fail("ingress was never flushed after a reset");
    end

    // A start word held back inside a codeword already fixes the zero fill.
    if (ingress_valid && ingress_ready)
      take_word(ingress_start, ingress_type, ingress_profile, ingress_data);
    else if (ingress_valid && ingress_start && in_codeword)
      close_codeword(current);
  end

  always @(negedge core_rst_n) begin
    core_reset_event = 1'b1;
    last_reset_time  = $realtime;
    last_core_reset  = $realtime;
    #0.001;
    if (ingress_ready !== 1'b0)
      fail("ingress_ready still high after core_rst_n fell");
  end

  always @(negedge pma_rst_n) begin
    pma_reset_event = 1'b1;
    last_reset_time = $realtime;
    last_pma_reset  = $realtime;
    #0.001;
    if (egress_valid !== 1'b0)
      fail("egress_valid still high after pma_rst_n fell");
  end

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  // A core reset taken while pma_clk is held keeps ingress_ready low until
  // the pma side has clocked the flush request in, two edges after the
  // clock runs again.
  bit held_reset_open = 1'b0;
  int held_edges      = 0;

  always @(negedge core_rst_n)
    if (pma_clock_held) begin
      held_reset_open = 1'b1;
      held_edges      = 0;
    end

  always @(posedge pma_clk)
    if (held_reset_open) begin
      held_edges++;
      if (held_edges >= 2)
        held_reset_open = 1'b0;
    end

  always @(posedge core_clk)
    if (held_reset_open && ingress_ready !== 1'b0)
      fail("ingress_ready high before the pma side took the flush request of a core reset");

  always @(posedge pma_rst_n)
    pma_release_time = $realtime;

  // ==========================================================================
  // Egress checker
  // ==========================================================================

  bit        unit_active    = 1'b0;
  int        unit_first     = 0;
  int        unit_second    = -1;
  bit        pair_alive     = 1'b0;
  bit        lone_alive     = 1'b0;
  bit        pair_required  = 1'b0;
  int        unit_position  = 0;
  realtime   unit_time      = 0.0;
  realtime   last_word_time = 0.0;
  realtime   last_unit_end  = 0.0;
  int        replies_ahead  = 0;
  int        codeword_head  = 0;
  codeword_t lone_words;
  codeword_t pair_first_words;
  codeword_t pair_second_words;

  // After a PMA reset nothing old may leave, as egress_valid falls at once.
  function automatic bit stale_allowed();
    return $realtime - last_core_reset < RESET_WINDOW && last_pma_reset < last_core_reset;
  endfunction

  function automatic int sent_words(int n);
    return codeword_length[n] + PARITY_WORDS;
  endfunction

  // Info words can be checked as soon as the block has taken them, which
  // lets a late second codeword of a pair be judged while it still arrives.
  function automatic bit word_known(int n, int j);
    if (codeword_closed[n])
      return 1'b1;
    return j < codeword_length[n] && codeword_taken[n] >= 2 * j + 2;
  endfunction

  function automatic logic [63:0] expected_half(int n, int j, int half);
    if (codeword_closed[n])
      return codeword_sent[n][j][64 * half +: 64];
    return codeword_info[n][j][64 * half +: 64];
  endfunction

  function automatic void advance_head();
    while (codeword_head < codeword_total && codeword_done[codeword_head])
      codeword_head++;
  endfunction

  function automatic void finish_codeword(int n, codeword_t words);
    int errors;
    codeword_received[n] = words;
    errors = syndrome_errors(codeword_received[n], codeword_length[n]);
    if (errors != 0)
      fail($sformatf("codeword %0d on the egress has %0d rows with a non-zero syndrome", n, errors));
    codeword_done[n] = 1'b1;
    checked_codewords++;
    advance_head();
  endfunction

  function automatic void cut_unit();
    codeword_done[unit_first] = 1'b1;
    cut_codewords++;
    if (unit_second >= 0 && pair_alive) begin
      codeword_done[unit_second] = 1'b1;
      cut_codewords++;
    end
    unit_active = 1'b0;
    advance_head();
  endfunction

  function automatic void check_unit_word(logic [63:0] data);
    int          q;
    int          half;
    int          shorter;
    int          n;
    int          j;
    logic [63:0] lone_expected;
    logic [63:0] pair_expected;
    string       lone_text;
    string       pair_text;

    q         = unit_position / 2;
    half      = unit_position % 2;
    lone_text = "none";
    pair_text = "none";

    if (lone_alive) begin
      if (word_known(unit_first, q)) begin
        lone_expected = expected_half(unit_first, q, half);
        lone_text     = $sformatf("%h (codeword %0d word %0d)", lone_expected, unit_first, q);
        if (lone_expected == data)
          lone_words[q][64 * half +: 64] = data;
        else
          lone_alive = 1'b0;
      end else begin
        lone_text  = $sformatf("codeword %0d word %0d not yet taken on ingress", unit_first, q);
        lone_alive = 1'b0;
      end
    end

    if (pair_alive) begin
      shorter = sent_words(unit_first) < sent_words(unit_second) ? sent_words(unit_first)
                                                                 : sent_words(unit_second);
      if (q < 2 * shorter) begin
        n = (q % 2 == 0) ? unit_first : unit_second;
        j = q / 2;
      end else begin
        n = sent_words(unit_first) > shorter ? unit_first : unit_second;
        j = shorter + q - 2 * shorter;
      end
      if (word_known(n, j)) begin
        pair_expected = expected_half(n, j, half);
        pair_text     = $sformatf("%h (codeword %0d word %0d)", pair_expected, n, j);
        if (pair_expected != data)
          pair_alive = 1'b0;
        else if (n == unit_first)
          pair_first_words[j][64 * half +: 64] = data;
        else
          pair_second_words[j][64 * half +: 64] = data;
      end else begin
        pair_text  = $sformatf("codeword %0d word %0d not yet taken on ingress", n, j);
        pair_alive = 1'b0;
      end
    end

    if (!lone_alive && !pair_alive)
      fail($sformatf("egress word %0d of the pair headed by codeword %0d is %h, expected alone %s, paired %s",
                     unit_position, unit_first, data, lone_text, pair_text));
    unit_position++;
  endfunction

  function automatic void begin_unit(logic [63:0] data);
    realtime now;
    realtime earliest;
    realtime latest;
    bit      in_window;
    int      b;

    now       = $realtime;
    in_window = stale_allowed();

    // codewords dropped by a reset are passed over
    while (codeword_head < codeword_total
           && (codeword_done[codeword_head] || (!in_window && codeword_optional[codeword_head]))) begin
      if (!codeword_done[codeword_head]) begin
        codeword_done[codeword_head] = 1'b1;
        dropped_codewords++;
      end
      codeword_head++;
    end
    if (codeword_head >= codeword_total)
      fail($sformatf("codeword data on the egress (first word %h) with no codeword left to send", data));

    // Replies count against the departure, so that a pair held back by more
    // than the queued replies is seen.
    unit_first = codeword_head;
    if (!codeword_optional[unit_first]) begin
      earliest = codeword_time[unit_first] + DEPART_DELAY * core_period;
      latest   = (last_unit_end > earliest ? last_unit_end : earliest) + LATE_MARGIN + REPLY_DELAY;
      if (now < earliest - EARLY_MARGIN)
        fail($sformatf("codeword %0d left at %0.3f ns, before its departure time %0.3f ns",
                       unit_first, now, earliest));
      if (now > latest)
        fail($sformatf("codeword %0d left at %0.3f ns, later than %0.3f ns", unit_first, now, latest));

      // The margin makes sure the pair was due before the readout finished
      // the previous pair, when the FIFO held no reply.
      if (earliest + 2.0 * LATE_MARGIN < last_unit_end && replies_ahead > REPLY_QUEUE)
        fail($sformatf("%0d replies went ahead of the due pair headed by codeword %0d",
                       replies_ahead, unit_first));
    end

    // pairing by the join limit
    b             = unit_first + 1;
    unit_second   = -1;
    pair_required = 1'b0;
    if (b < codeword_total && codeword_optional[b] == codeword_optional[unit_first]
        && codeword_cycle[b] - codeword_cycle[unit_first] <= PAIR_JOIN_LIMIT) begin
      unit_second   = b;
      pair_required = !codeword_optional[unit_first];
    end

    if (verbose)
      $display("%0.3f ns: egress starts codeword %0d, partner %0d", now, unit_first, unit_second);

    unit_active   = 1'b1;
    unit_position = 0;
    unit_time     = now;
    pair_alive    = unit_second >= 0;
    lone_alive    = !pair_required;
    check_unit_word(data);
  endfunction

  function automatic void check_reply(logic [63:0] data);
    bit in_window;
    in_window = stale_allowed();
    while (reply_head < reply_total && reply_optional[reply_head]
           && (!in_window || reply_word[reply_head] != data))
      reply_head++;
    if (reply_head >= reply_total)
      fail($sformatf("reply %h on the egress with no profile read taken", data));
    if (reply_word[reply_head] != data)
      fail($sformatf("reply %h on the egress, expected %h", data, reply_word[reply_head]));
    reply_head++;
    replies_ahead++;
    checked_replies++;
  endfunction

  function automatic void egress_sample(logic valid, logic start, logic reply, logic [63:0] data);
    bit cut_allowed;

    cut_allowed = last_reset_time > unit_time - RESET_WINDOW;

    // end of a lone codeword or of a pair
    if (unit_active && lone_alive && unit_position == 2 * sent_words(unit_first)) begin
      if (pair_alive && valid && !start)
        lone_alive = 1'b0;
      else begin
        if (pair_alive && pair_required)
          fail($sformatf("codeword %0d left alone although codeword %0d started within the join limit",
                         unit_first, unit_second));
        unit_active = 1'b0;
        checked_lones++;
        finish_codeword(unit_first, lone_words);
      end
    end else if (unit_active && !lone_alive
                 && unit_position == 2 * (sent_words(unit_first) + sent_words(unit_second))) begin
      unit_active = 1'b0;
      checked_pairs++;
      finish_codeword(unit_first, pair_first_words);
      finish_codeword(unit_second, pair_second_words);
    end

    if (unit_active) begin
      if (!valid || start || reply) begin
        if (!cut_allowed)
          fail($sformatf("%s at egress word %0d of the pair headed by codeword %0d",
                         !valid ? "egress_valid gap" : "egress_start or egress_reply",
                         unit_position, unit_first));
        cut_unit();
      end else begin
        check_unit_word(data);
        last_word_time = $realtime;
        last_unit_end  = $realtime;
        replies_ahead  = 0;
        return;
      end
    end

    if (!valid)
      return;
    if (!start)
      fail($sformatf("egress word %h without egress_start outside a pair", data));
    if (reply)
      check_reply(data);
    else begin
      begin_unit(data);
      last_unit_end = $realtime;
      replies_ahead = 0;
    end
    last_word_time = $realtime;
  endfunction

  always @(posedge pma_clk) begin
    if (!pma_rst_n && egress_valid !== 1'b0)
      fail("egress_valid high while pma_rst_n is asserted");
    if ($realtime - pma_release_time < 2.0 * PMA_PERIOD && egress_valid !== 1'b0)
      fail("egress_valid high within two cycles of the pma reset release");
    egress_sample(egress_valid, egress_start, egress_reply, egress_data);
  end

  // ==========================================================================
  // Framer
  // ==========================================================================

  int     framer_table [16];
  longint next_slot    = 0;
  longint last_taken   = 0;
  longint slot_start   = 0;
  int     data_pattern = DATA_RANDOM;
  int     data_column  = 0;

  initial
    foreach (framer_table[i])
      framer_table[i] = FULL_LENGTH;

  // The framer changes its pins a tenth of a cycle after the edge. In a task
  // the simulator runs non-blocking assignments as blocking ones.
  task automatic settle();
    #(core_period * 0.1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    settle();
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
      settle();
    end
  endtask

  function automatic void late_word(string label, longint offered, longint latest);
    if (latest == offered)
      fail($sformatf("%s offered in cycle %0d is not taken in that cycle", label, offered));
    else
      fail($sformatf("%s offered in cycle %0d is not taken by cycle %0d, the latest the pacing contract allows",
                     label, offered, latest));
  endfunction

  // A word given a latest cycle fails the test if it is still held then.
  task automatic put_word(logic start, logic [1:0] kind, logic [3:0] profile, logic [63:0] data,
                          longint latest = -1, string label = "");
    logic [63:0] noise;
    int          waited;
    longint      offered;
    noise           = random64();
    ingress_valid   = 1'b1;
    ingress_start   = start;
    ingress_type    = start ? kind : noise[1:0];
    ingress_profile = start ? profile : noise[5:2];
    ingress_data    = data;
    waited          = 0;
    @(posedge core_clk);
    offered = core_cycle;
    while (ingress_ready !== 1'b1) begin
      if (latest >= 0 && core_cycle >= latest)
        late_word(label, offered, latest);
      waited++;
      if (waited > READY_LIMIT)
        fail($sformatf("ingress_ready low for %0d cycles", READY_LIMIT));
      @(posedge core_clk);
    end
    if (latest >= 0 && core_cycle > latest)
      late_word(label, offered, latest);
    last_taken = core_cycle;
    settle();
    ingress_valid = 1'b0;
    ingress_start = noise[6];
    ingress_data  = random64();
  endtask

  task automatic write_profile(int index, int length);
    logic [63:0] data;
    data      = random64();
    data[6:0] = 7'(length);
    put_word(1'b1, 2'b01, 4'(index), data);
    if (length >= MIN_INFO_WORDS && length <= MAX_INFO_WORDS)
      framer_table[index] = length;
  endtask

  task automatic read_profile(int index);
    put_word(1'b1, 2'b10, 4'(index), random64());
  endtask

  task automatic unknown_packet();
    put_word(1'b1, 2'b11, 4'(random_range(0, 15)), random64());
  endtask

  task automatic stray_word();
    put_word(1'b0, 2'b00, 4'b0, random64());
  endtask

  // Block column c is ingress words 4c to 4c + 3.
  function automatic logic [63:0] info_word(int k);
    case (data_pattern)
      DATA_ONES:  return '1;
      DATA_BLOCK: return (k / 4 == data_column) ? random64() : 64'b0;
      default:    return random64();
    endcase
  endfunction

  // One codeword in its line slot. The slot counts from the cycle in which
  // the start word is taken, and the next start may come at its end. A word
  // count below 2L leaves the codeword to be ended by the next start word.
  // PACE_LAST offers the last word in the last cycle of the slot.
  task automatic send_codeword(int profile, int pacing = PACE_FAST, int words = -1);
    int     total;
    longint start;
    longint last_word;
    total = (words < 0) ? 2 * framer_table[profile] : words;

    put_word(1'b1, 2'b00, 4'(profile), info_word(0));
    start      = last_taken;
    slot_start = start;
    next_slot  = start + line_cycles(framer_table[profile]);
    last_word  = next_slot - 1 - ((pacing == PACE_LAST) ? 0 : BURST_MARGIN);

    if (pacing == PACE_HOLD || pacing == PACE_LAST)
      wait_until(last_word - total);
    for (int k = 1; k < total; k++) begin
      if (pacing == PACE_EVEN)
        wait_until(start + longint'(k) * (last_word - start) / total);
      put_word(1'b0, 2'b00, 4'b0, info_word(k));
    end
  endtask

  // at the earliest start the pacing allows, or after a pause
  task automatic slot_codeword(int profile, int pacing = PACE_FAST, int words = -1);
    if (pacing == PACE_LATE)
      wait_until(next_slot + random_range(1, 200));
    else
      wait_until(next_slot);
    send_codeword(profile, pacing, words);
  endtask

  // Information words at once, in a late burst or at line pace, the last two
  // ending reserve cycles early to leave room for configuration words. A word
  // must be taken by the latest cycle that the pacing contract allows from the
  // start word as taken, or with on_time in the cycle it is offered.
  task automatic send_paced(int profile, int pacing, int reserve = 0, bit on_time = 1'b0);
    int     length;
    int     last_index;
    int     n;
    longint start;
    longint last_word;
    longint line_lag;
    longint offer;
    longint latest;

    length     = framer_table[profile];
    last_index = 2 * length - 1;
    n          = codeword_total;
    wait_until(next_slot);
    put_word(1'b1, 2'b00, 4'(profile), info_word(0), on_time ? next_slot : -1,
             $sformatf("codeword %0d start word", n));
    start      = last_taken;
    slot_start = start;
    next_slot  = start + line_cycles(length);
    last_word  = next_slot - 1 - reserve;

    for (int k = 1; k <= last_index; k++) begin
      line_lag = (1286 * (last_index - k)) / 1000;
      case (pacing)
        PACE_LINE: offer = last_word - line_lag;
        PACE_LAST: offer = last_word - (last_index - k);
        default:   offer = core_cycle;
      endcase
      latest = on_time ? offer : next_slot - 1 - ((LANES == 1) ? line_lag : 0);
      wait_until(offer);
      put_word(1'b0, 2'b00, 4'b0, info_word(k), latest,
               $sformatf("codeword %0d word %0d (start word taken in cycle %0d)", n, k, start));
    end
  endtask

  // ==========================================================================
  // Resets and drain
  // ==========================================================================

  task automatic start_block();
    core_rst_n = 1'b0;
    pma_rst_n  = 1'b0;
    wait_cycles(8);
    #0.3;
    core_rst_n = 1'b1;
    #0.41;
    pma_rst_n = 1'b1;
    wait_cycles(2);
    while (ingress_ready !== 1'b1)
      wait_cycles(1);
    if (core_cycle > 200)
      fail("ingress_ready took too long to rise after the first reset");
    next_slot = core_cycle;
  endtask

  // Pulses are placed between clock edges, as the pins are asynchronous.
  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    foreach (framer_table[i])
      framer_table[i] = FULL_LENGTH;
    wait_cycles(cycles);
    #0.45;
    core_rst_n = 1'b1;
  endtask

  // The shortest legal pulse holds core_rst_n low over exactly two core edges
  // and between two pma edges, so that only the held flush request can carry
  // it into the pma domain.
  task automatic short_core_reset();
    realtime lead;
    int      tries;
    tries = 0;
    do begin
      @(posedge pma_clk);
      lead = core_edge_time + core_period - $realtime;
      tries++;
      if (tries > 200)
        fail("no clock phase found for the short core reset");
    end while (lead < EDGE_LEAD + 0.03 || lead > PMA_PERIOD - SHORT_RESET + EDGE_LEAD - 0.03);
    #(lead - EDGE_LEAD);
    core_rst_n = 1'b0;
    foreach (framer_table[i])
      framer_table[i] = FULL_LENGTH;
    #(SHORT_RESET);
    core_rst_n = 1'b1;
  endtask

  // core_rst_n falls just ahead of a pma edge
  task automatic core_reset_at_pma_edge(int cycles);
    @(posedge pma_clk);
    #(PMA_PERIOD - PMA_LEAD);
    core_rst_n = 1'b0;
    foreach (framer_table[i])
      framer_table[i] = FULL_LENGTH;
    wait_cycles(cycles);
    #0.45;
    core_rst_n = 1'b1;
  endtask

  // core_rst_n low over two core edges with pma_clk held low around it
  task automatic core_reset_pma_held(realtime hold);
    @(posedge core_clk);
    pma_clock_held = 1'b1;
    #0.3;
    core_rst_n = 1'b0;
    foreach (framer_table[i])
      framer_table[i] = FULL_LENGTH;
    repeat (2) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    #(hold);
    pma_clock_held = 1'b0;
  endtask

  task automatic pulse_pma_reset(int cycles);
    @(posedge pma_clk);
    #0.21;
    pma_rst_n = 1'b0;
    repeat (cycles) @(posedge pma_clk);
    @(posedge core_clk);
    #0.45;
    pma_rst_n = 1'b1;
  endtask

  // pma_rst_n low over exactly two pma edges, falling fall_lead and rising
  // rise_lead ahead of a core edge, with a start word offered in the core
  // cycle of the rise. ingress_ready must be low at every core edge from the
  // fall up to the first one after the rise.
  task automatic pma_reset_with_start(int profile, realtime fall_lead, realtime rise_lead);
    realtime pma_edge;
    realtime fall_time;
    realtime rise_time;
    realtime rise_edge;
    int      n;
    int      checked;

    while (ingress_ready !== 1'b1)
      wait_cycles(1);
    @(posedge pma_clk);
    pma_edge  = $realtime;
    fall_time = next_core_edge(pma_edge + fall_lead + PIN_MARGIN) - fall_lead;
    rise_edge = next_core_edge(pma_edge + 2.0 * PMA_PERIOD + rise_lead + PIN_MARGIN);
    rise_time = rise_edge - rise_lead;
    n         = codeword_total;
    checked   = checked_codewords;
    if (verbose)
      $display("pma_rst_n low from %0.3f ns to %0.3f ns over pma edges %0.3f and %0.3f ns, core edge %0.3f ns",
               fall_time, rise_time, pma_edge + PMA_PERIOD, pma_edge + 2.0 * PMA_PERIOD, rise_edge);

    fork
      begin
        #(fall_time - $realtime);
        pma_rst_n = 1'b0;
        #(rise_time - fall_time);
        pma_rst_n = 1'b1;
      end

      begin
        #(fall_time - $realtime);
        do begin
          @(posedge core_clk);
          if (ingress_ready !== 1'b0 && $realtime > rise_time)
            fail($sformatf("ingress_ready high at the first core edge, %0.3f ns after pma_rst_n rose at %0.3f ns",
                           $realtime - rise_time, rise_time));
          else if (ingress_ready !== 1'b0)
            fail($sformatf("ingress_ready high at the core edge %0.3f ns after pma_rst_n fell at %0.3f ns",
                           $realtime - fall_time, fall_time));
        end while ($realtime < rise_edge - 0.001);
      end

      begin
        while ($realtime < rise_edge - core_period - 0.001)
          @(posedge core_clk);
        settle();
        send_codeword(profile);
      end
    join

    if (codeword_total != n + 1 || codeword_optional[n])
      fail($sformatf("start word offered as pma_rst_n rose at %0.3f ns taken in cycle %0d, before the flush ended",
                     rise_time, slot_start));
    drain();
    if (checked_codewords != checked + 1)
      fail($sformatf("codeword %0d, started after pma_rst_n rose at %0.3f ns, did not leave", n, rise_time));
  endtask

  task automatic wait_pair_word(int position);
    longint limit;
    limit = core_cycle + 4 * DEPART_DELAY + 4000;
    while (!(unit_active && !lone_alive && unit_position >= position)) begin
      @(posedge pma_clk);
      if (core_cycle > limit)
        fail($sformatf("no pair reached egress word %0d", position));
    end
  endtask

  function automatic bit all_out();
    if (in_codeword)
      return 1'b0;
    for (int n = codeword_head; n < codeword_total; n++)
      if (!codeword_done[n] && !codeword_optional[n])
        return 1'b0;
    for (int r = reply_head; r < reply_total; r++)
      if (!reply_optional[r])
        return 1'b0;
    return !unit_active;
  endfunction

  task automatic drain();
    longint limit;
    limit = core_cycle + 2 * DEPART_DELAY + 2000;
    while (!all_out()) begin
      wait_cycles(1);
      if (core_cycle > limit)
        fail($sformatf("egress stalled with codeword %0d of %0d and reply %0d of %0d outstanding",
                       codeword_head, codeword_total, reply_head, reply_total));
    end
    wait_cycles(64);
    next_slot = core_cycle;
  endtask

  task automatic expect_count(int count, int least, string what);
    if (count < least)
      fail($sformatf("only %0d %s, the test needs %0d", count, what, least));
  endtask

  function automatic real mean_spacing(int first, int last);
    return real'(codeword_cycle[last] - codeword_cycle[first]) / real'(last - first);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_workload();
    int count;
    count = 24;
    for (int i = 0; i < count; i++)
      slot_codeword(0);
    drain();
    expect_count(checked_codewords, count, "codewords checked");
    expect_count(checked_pairs, count / 2, "pairs");
    $display("FIGURE codeword_cycles %0.3f", mean_spacing(0, count - 1));
  endtask

  task automatic run_densest();
    int length;
    int count;
    length = (length_arg > 0) ? length_arg : densest_length();
    count  = 16;
    $display("densest profile L = %0d, line slot %0d cycles", length, line_cycles(length));
    write_profile(5, length);
    read_profile(5);
    wait_cycles(2);
    next_slot = core_cycle;
    for (int i = 0; i < count; i++)
      slot_codeword(5, i % 4 == 3 ? PACE_EVEN : PACE_FAST);
    drain();
    expect_count(checked_codewords, count, "codewords checked");
    $display("FIGURE densest_codeword_cycles %0.3f", mean_spacing(0, count - 1));
  endtask

  task automatic run_profiles();
    int order [13] = '{1, 1, 0, 0, 1, 0, 0, 1, 3, 4, 4, 3, 0};
    write_profile(1, MIN_INFO_WORDS);
    write_profile(3, MIN_INFO_WORDS + 1);
    write_profile(4, MAX_INFO_WORDS - 1);
    wait_cycles(2);
    next_slot = core_cycle;
    foreach (order[i])
      slot_codeword(order[i]);
    drain();

    // odd codeword after a pair, then a read with no traffic
    for (int i = 0; i < 3; i++)
      slot_codeword(i == 1 ? 1 : 0);
    drain();
    read_profile(4);
    drain();

    // all-ones information, then one block in a column of rows 0 and 11
    data_pattern = DATA_ONES;
    slot_codeword(0);
    slot_codeword(1);
    data_pattern = DATA_BLOCK;
    data_column  = outer_rows_column(INFO_COLS);
    slot_codeword(0);
    data_column  = outer_rows_column(8);
    slot_codeword(0);
    data_column  = outer_rows_column((MIN_INFO_WORDS + 1) / 2);
    slot_codeword(1);
    data_pattern = DATA_RANDOM;
    drain();

    expect_count(checked_codewords, 21, "codewords checked");
    expect_count(checked_lones, 3, "lone codewords");
  endtask

  task automatic run_config();
    int     lengths [16];
    int     partner_lead [2] = '{12, 60};
    int     reads;
    longint first;

    // reads with no traffic, beyond the reply queue depth
    for (int i = 0; i < 16; i++)
      read_profile(i);
    drain();

    // writes, then reads back
    lengths = '{MIN_INFO_WORDS, MIN_INFO_WORDS + 1, 57, 77, 113, 114, 64, 99,
                41, 100, 55, 71, 88, 60, 112, 45};
    foreach (lengths[i])
      write_profile(i, legal_length(lengths[i]));
    foreach (lengths[i])
      read_profile(i);

    // out-of-range writes leave the entry as it was
    write_profile(3, 0);
    write_profile(3, MIN_INFO_WORDS - 1);
    write_profile(4, MAX_INFO_WORDS + 1);
    write_profile(4, 127);
    read_profile(3);
    read_profile(4);
    drain();

    // a write just before a start word is seen, one just after is not
    write_profile(7, legal_length(50));
    send_codeword(7);
    write_profile(7, legal_length(90));
    read_profile(7);
    slot_codeword(7);
    slot_codeword(2);
    read_profile(2);
    slot_codeword(7);
    drain();
    read_profile(7);
    drain();

    // A short head and a full partner, then reads for the rest of the
    // partner's slot. In the second round the partner's parity is still being
    // written when the pair falls due behind the replies.
    write_profile(0, FULL_LENGTH);
    write_profile(1, MIN_INFO_WORDS);
    reads = 0;
    foreach (partner_lead[r]) begin
      drain();
      slot_codeword(1);
      first = slot_start;
      wait_until(first + DEPART_DELAY - 2 * FULL_LENGTH - partner_lead[r]);
      send_codeword(0);
      while (core_cycle + 2 < slot_start + line_cycles(FULL_LENGTH)) begin
        read_profile(reads % 16);
        reads++;
      end
    end
    drain();
    expect_count(reads, 2 * (REPLY_QUEUE + FIFO_DEPTH), "reads behind the pairs");

    expect_count(checked_replies, 37 + reads, "replies");
    expect_count(rejected_writes, 4, "rejected writes");
    expect_count(checked_codewords, 8, "codewords checked");
  endtask

  task automatic run_malformed();
    int     cut_words [4] = '{96, 96, 112, 112};
    int     port_waits;
    longint cut_cycle;

    // stray words and unknown packets before any codeword
    for (int i = 0; i < 5; i++)
      stray_word();
    for (int i = 0; i < 3; i++)
      unknown_packet();
    slot_codeword(0);

    // early ends by a profile write, a read and an unknown packet
    slot_codeword(0, PACE_FAST, 57);
    write_profile(9, legal_length(60));
    slot_codeword(9, PACE_FAST, 100);
    read_profile(9);
    slot_codeword(0, PACE_FAST, 2 * FULL_LENGTH - 1);
    unknown_packet();
    for (int i = 0; i < 4; i++)
      stray_word();

    // early ends by a codeword start at the end of the slot
    slot_codeword(9, PACE_FAST, 1);
    slot_codeword(0, PACE_FAST, 2 * FULL_LENGTH - 1);
    slot_codeword(9);
    drain();

    // stray words between codewords
    for (int i = 0; i < 4; i++) begin
      slot_codeword(i % 2 == 0 ? 0 : 9);
      stray_word();
      stray_word();
      unknown_packet();
    end
    drain();

    expect_count(early_ends, 5, "early ends");
    expect_count(stray_words, 13, "stray words");
    expect_count(unknown_packets, 8, "unknown packets");
    expect_count(checked_codewords, 11, "codewords checked");

    // A late burst, then a codeword of one word ended at once by a profile
    // write, at each offset. The zero fill then meets the solver's reads of
    // the burst, which holds one lane while the other runs ahead.
    for (int gap = 0; gap < 24; gap++) begin
      write_profile(1, MIN_INFO_WORDS);
      slot_codeword(1, PACE_LAST);
      wait_cycles(gap);
      send_codeword(1, PACE_FAST, 1);
    end
    write_profile(1, MIN_INFO_WORDS);
    drain();

    expect_count(early_ends, 29, "early ends");
    expect_count(checked_codewords, 59, "codewords checked");

    // Start word waiting at the port through a zero fill. A cut leaves 96
    // words or more, as a longer fill would still be writing the partner when
    // the pair reads it. One lane falls behind a fill this late in the slot,
    // as behind a late burst.
    if (LANES > 1) begin
      port_waits = 0;
      foreach (cut_words[i]) begin
        drain();
        slot_codeword(0);

        // partner cut in the last cycle of its slot
        slot_codeword(0, PACE_FAST, cut_words[i]);
        wait_until(next_slot - 1);
        if (i % 2 == 0)
          read_profile(9);
        else
          write_profile(9, legal_length(60));
        cut_cycle = last_taken;

        // next start word at once, its other words held late
        send_codeword(0, PACE_HOLD);
        if (slot_start == cut_cycle + 1)
          port_waits++;
        slot_codeword(0);
      end
      drain();

      expect_count(port_waits, $size(cut_words), "start words taken right behind a cut");
      expect_count(early_ends, 33, "early ends");
      expect_count(checked_codewords, 75, "codewords checked");
    end
  endtask

  task automatic run_core_reset();
    longint start;

    // mid-traffic, with a pair on the egress and a codeword half taken
    write_profile(2, legal_length(77));
    wait_cycles(2);
    next_slot = core_cycle;
    start     = core_cycle;
    fork
      for (int i = 0; i < 6; i++)
        slot_codeword(i == 4 ? 2 : 0);
      begin
        wait_until(start + 2 * line_cycles(FULL_LENGTH) + 30);
        pulse_core_reset(6);
      end
    join
    drain();
    expect_count(cut_codewords, 1, "codewords cut by the reset");

    // access in the first cycle after the release
    write_profile(2, legal_length(77));
    read_profile(2);
    drain();
    pulse_core_reset(5);
    read_profile(2);
    slot_codeword(2);
    slot_codeword(0);
    slot_codeword(0);
    drain();

    // shortest legal reset while a pair leaves
    fork
      for (int i = 0; i < 6; i++)
        slot_codeword(0);
      begin
        wait_pair_word(120);
        short_core_reset();
      end
    join
    drain();

    // shortest reset with a start word offered as it ends
    short_core_reset();
    for (int i = 0; i < 4; i++)
      slot_codeword(0);
    drain();

    // core_rst_n falling just ahead of a pma edge while a pair leaves
    fork
      for (int i = 0; i < 6; i++)
        slot_codeword(0, i == 1 ? PACE_HOLD : PACE_FAST);
      begin
        wait_pair_word(60);
        core_reset_at_pma_edge(3);
      end
    join
    drain();

    expect_count(reset_count, 5, "resets");
    expect_count(checked_codewords, 17, "codewords checked");
    expect_count(cut_codewords, 5, "codewords cut by the resets");
    expect_count(checked_replies, 2, "replies");

    // shortest reset while a pair leaves and pma_clk stands for 40 ns
    fork
      for (int i = 0; i < 6; i++)
        slot_codeword(0);
      begin
        wait_pair_word(120);
        core_reset_pma_held(40.0);
      end
    join
    drain();
    for (int i = 0; i < 2; i++)
      slot_codeword(0);
    drain();

    expect_count(reset_count, 6, "resets");
    expect_count(cut_codewords, 6, "codewords cut by the resets");
    expect_count(checked_codewords, 21, "codewords checked");
  endtask

  task automatic run_pma_reset();
    // mid-pair, while the framer keeps sending
    fork
      for (int i = 0; i < 7; i++)
        slot_codeword(0);
      begin
        wait_pair_word(200);
        pulse_pma_reset(5);
      end
    join
    drain();
    expect_count(cut_codewords, 1, "codewords cut by the reset");

    // access in the first cycle after the release
    write_profile(6, legal_length(66));
    read_profile(6);
    drain();
    pulse_pma_reset(4);
    read_profile(6);
    slot_codeword(6);
    slot_codeword(0);
    drain();

    // 1 us reset with the framer offering a codeword throughout
    fork
      for (int i = 0; i < 8; i++)
        slot_codeword(0);
      begin
        wait_cycles(line_cycles(FULL_LENGTH) + 100);
        pulse_pma_reset(int'(1000.0 / PMA_PERIOD));
      end
    join
    drain();

    expect_count(reset_count, 3, "resets");
    expect_count(checked_codewords, 10, "codewords checked");
    expect_count(checked_replies, 2, "replies");
  endtask

  // Shortest codewords at their own slot first, then a framer that offers
  // every word as soon as ingress_ready allows.
  task automatic run_backlog();
    int first;
    write_profile(1, MIN_INFO_WORDS);
    wait_cycles(2);
    next_slot = core_cycle;
    for (int i = 0; i < 8; i++)
      slot_codeword(1);
    drain();

    // Five reads after every pair head, so that more replies wait than may
    // go ahead of the next pair.
    first = codeword_total;
    for (int i = 0; i < 18; i++) begin
      send_codeword(i < 6 ? 1 : (i < 12 ? 0 : i % 2));
      if (i % 2 == 0)
        for (int r = 0; r <= REPLY_QUEUE; r++)
          read_profile(r);
    end
    drain();
    expect_count(checked_codewords, 26, "codewords checked");
    expect_count(checked_replies, 45, "replies");
    $display("FIGURE backlog_codeword_cycles %0.3f", mean_spacing(first, codeword_total - 1));
  endtask

  task automatic run_late_burst();
    write_profile(1, MIN_INFO_WORDS);
    wait_cycles(2);
    next_slot = core_cycle;

    // second codeword held late in its slot, then burst
    slot_codeword(0);
    slot_codeword(0, PACE_HOLD);

    // sixteen profile writes between the two
    slot_codeword(0);
    for (int i = 0; i < 16; i++)
      write_profile(8 + i % 8, legal_length(60 + i));
    slot_codeword(0, PACE_HOLD);

    // both held, mixed lengths, and a late start that leaves one alone
    slot_codeword(0, PACE_HOLD);
    slot_codeword(0, PACE_HOLD);
    slot_codeword(1, PACE_HOLD);
    slot_codeword(1, PACE_HOLD);
    slot_codeword(0);
    slot_codeword(1, PACE_HOLD);
    slot_codeword(1);
    slot_codeword(0, PACE_HOLD);
    slot_codeword(0, PACE_LATE);
    slot_codeword(0, PACE_HOLD);
    drain();

    // partner started at the join limit, last word in the last slot cycle
    for (int i = 0; i < 4; i++) begin
      slot_codeword(i % 2);
      wait_until(slot_start + PAIR_JOIN_LIMIT);
      send_codeword(i % 2, PACE_LAST);
    end
    drain();
    expect_count(checked_pairs, 10, "pairs");
  endtask

  // Random lengths, pacings and packets. With resets, profile writes are left
  // out, as a write taken just before a PMA reset may or may not land.
  task automatic run_random(bit with_resets);
    int count;
    int pacing;
    int kind;

    for (int i = 0; i < 4; i++)
      write_profile(10 + i, random_range(MIN_INFO_WORDS, MAX_INFO_WORDS));
    wait_cycles(2);
    next_slot = core_cycle;
    count     = 18;

    fork
      for (int i = 0; i < count; i++) begin
        pacing = random_range(0, 3);
        slot_codeword(10 + random_range(0, 3), pacing);

        // packets in the rest of the slot
        for (int k = random_range(0, 3); k > 0 && core_cycle + 8 < next_slot; k--) begin
          kind = random_range(with_resets ? 2 : 0, 5);
          case (kind)
            0:       write_profile(10 + random_range(0, 3), random_range(MIN_INFO_WORDS, MAX_INFO_WORDS));
            1:       write_profile(10 + random_range(0, 3), random_range(0, 127));
            2:       unknown_packet();
            3:       read_profile(random_range(0, 15));
            default: stray_word();
          endcase
        end

        // a pause long enough to leave the last codeword alone
        if (random_range(0, 5) == 0)
          next_slot += DEPART_DELAY + line_cycles(FULL_LENGTH);
      end

      if (with_resets)
        for (int r = 0; r < 3; r++) begin
          wait_cycles(random_range(800, 2500));
          if (random_range(0, 1) == 0)
            pulse_core_reset(random_range(2, 8));
          else
            pulse_pma_reset(random_range(2, 8));
        end
    join
    drain();
    if (with_resets) begin
      expect_count(reset_count, 3, "resets");
      expect_count(checked_codewords, count / 2, "codewords checked");
    end else
      expect_count(checked_codewords, count, "codewords checked");
  endtask

  // Every information word at its latest cycle under the one-lane pacing, and
  // every start word in the first cycle of its slot
  task automatic run_line_rate();
    int  profile;
    int  length;
    int  count;
    real spacing;

    profile = 0;
    length  = FULL_LENGTH;
    count   = 12;
    if (length_arg > 0) begin
      profile = 5;
      length  = legal_length(length_arg);
      write_profile(profile, length);
      wait_cycles(2);
    end
    $display("line rate at L = %0d, line slot %0d cycles", length, line_cycles(length));

    next_slot = core_cycle;
    for (int i = 0; i < count; i++)
      send_paced(profile, PACE_LINE, 0, 1'b1);
    drain();

    expect_count(checked_codewords, count, "codewords checked");
    expect_count(checked_pairs, count / 2, "pairs");
    spacing = mean_spacing(0, count - 1);
    if (spacing != real'(line_cycles(length)))
      fail($sformatf("mean start spacing %0.3f cycles, not the line slot of %0d", spacing, line_cycles(length)));
    $display("FIGURE line_rate_cycles %0.3f", spacing);
  endtask

  // A full head and a short partner that fills its slot late, then profile
  // reads in the partner's last cycles while the pair leaves. More reads than
  // the reply queue holds must hold the framer before the next start word is
  // taken, never after it.
  task automatic run_reply_hold();
    int read_counts [2] = '{6, 12};

    write_profile(1, FULL_LENGTH);
    write_profile(2, 48);
    wait_cycles(2);
    next_slot = core_cycle;

    foreach (read_counts[r]) begin
      send_paced(1, PACE_FAST);
      send_paced(2, (LANES == 1) ? PACE_LINE : PACE_LAST, read_counts[r]);
      for (int i = 0; i < read_counts[r]; i++)
        read_profile(i % 16);
      send_paced(1, PACE_FAST);
      send_paced(1, PACE_FAST);
      drain();
    end

    expect_count(checked_codewords, 8, "codewords checked");
    expect_count(checked_pairs, 4, "pairs");
    expect_count(checked_replies, 18, "replies");
  endtask

  // Short PMA resets at many phases of the rise against core_clk
  task automatic run_pma_short_reset();
    int      count;
    realtime fall_lead;
    realtime rise_lead;

    count = 40;
    write_profile(1, MIN_INFO_WORDS);
    drain();
    for (int i = 0; i < count; i++) begin
      fall_lead = 0.005 + 0.295 * real'((23 * i) % count) / real'(count - 1);
      rise_lead = 0.005 + 0.295 * real'((17 * i) % count) / real'(count - 1);
      pma_reset_with_start(i % 2, fall_lead, rise_lead);
    end

    expect_count(reset_count, count, "resets");
    expect_count(checked_codewords, count, "codewords checked");
    if (dropped_codewords != 0 || cut_codewords != 0)
      fail($sformatf("%0d codewords dropped and %0d cut by the resets", dropped_codewords, cut_codewords));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length_arg));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random64());

    if (table_errors() != 0)
      fail("the per-column and per-bank lists of fec_matrix_pkg disagree with H_SHIFT");

    start_block();
    case (test_name)
      "workload":        run_workload();
      "densest":         run_densest();
      "profiles":        run_profiles();
      "config":          run_config();
      "malformed":       run_malformed();
      "core_reset":      run_core_reset();
      "pma_reset":       run_pma_reset();
      "backlog":         run_backlog();
      "late_burst":      run_late_burst();
      "line_rate":       run_line_rate();
      "reply_hold":      run_reply_hold();
      "pma_short_reset": run_pma_short_reset();
      "random":          run_random(1'b0);
      "resets":          run_random(1'b1);
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d codewords checked (%0d pairs, %0d alone), %0d dropped, %0d cut, %0d replies",
             test_name, checked_codewords, checked_pairs, checked_lones, dropped_codewords,
             cut_codewords, checked_replies);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
