// Self-checking testbench of the neighbor table
`timescale 1ns/1ps

module nbr_table_tb;
  import nbr_tb_pkg::*;

  // Block ports
  logic         clk;
  logic         rst_n;
  logic [7:0]   lookup_valid;
  logic [95:0]  lookup_index;
  logic [7:0]   lookup_ready;
  logic [7:0]   resp_valid;
  logic [7:0]   resp_hit;
  logic [7:0]   resp_uncorrectable;
  logic [383:0] resp_mac;
  logic [63:0]  resp_egress;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  nbr_table dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_ready       (lookup_ready),
    .resp_valid         (resp_valid),
    .resp_hit           (resp_hit),
    .resp_uncorrectable (resp_uncorrectable),
    .resp_mac           (resp_mac),
    .resp_egress        (resp_egress),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  localparam int LATENCY_MIN = 11;
  localparam int LATENCY_ISOLATED_MAX = 18;
  localparam int LATENCY_BOUND = 19;
  localparam int TAGS = 64;
  localparam int READY_RISE_CYCLES = 300;

  // Run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    late_ns;
  int     max_errors;
  longint watchdog_cycles;

  // Run state
  int     eight;
  longint cycle;
  int     errors;
  string  first_error;
  bit     checks_on;
  bit     stopping;
  logic [63:0] random_state;

  // Clock
  initial begin
    clk = 1'b0;
    wait (started);
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Reporting

  task automatic finish_run();
    if (stopping)
      return;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  function automatic void error(string message);
    if (stopping)
      return;
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (first_error == "")
      first_error = $sformatf("(cycle %0d) %s", cycle, message);
    if (errors >= max_errors) begin
      stopping = 1'b1;
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Random numbers, independent of the simulator's generator

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [56:0] random_entry();
    logic [56:0] entry;
    entry[31:0] = random32();
    entry[47:32] = random32();
    entry[55:48] = random32();
    entry[56] = chance(85);
    return entry;
  endfunction

  function automatic int make_index(int bank, int row, int sram);
    return ((sram & 1) << 11) | ((row & 255) << 3) | (bank & 7);
  endfunction

  function automatic int random_index_in_bank(int bank);
    return make_index(bank, random_below(256), random_below(2));
  endfunction

  // ------------------------------------------------------------------
  // Table versions of the reference model

  typedef struct {
    logic [63:0] code;
    logic [56:0] data;
    int          outcome;
    longint      last_word;
    longint      header;
    int          previous;
  } version_t;

  version_t versions[$];
  int head_version[4096];
  int port_version[8][4096];

  function automatic int add_version(int index, logic [63:0] code, longint last_word);
    version_t version;
    decoded_t decoded = decode(code);
    version.code = code;
    version.data = decoded.data;
    version.outcome = decoded.outcome;
    version.last_word = last_word;
    version.header = NEVER;
    version.previous = head_version[index];
    versions.push_back(version);
    head_version[index] = versions.size() - 1;
    return versions.size() - 1;
  endfunction

  function automatic void reset_table();
    version_t version;
    decoded_t decoded = decode(encode('0));
    versions.delete();
    version.code = encode('0);
    version.data = decoded.data;
    version.outcome = decoded.outcome;
    version.last_word = -NEVER;
    version.header = -NEVER;
    version.previous = -1;
    versions.push_back(version);
    for (int i = 0; i < 4096; i++) begin
      head_version[i] = 0;
      for (int p = 0; p < 8; p++)
        port_version[p][i] = 0;
    end
  endfunction

  function automatic string version_text(int v);
    return $sformatf("v%0d(hit %0d unc %0d egress %02h mac %012h)", v,
                     versions[v].data[56] && versions[v].outcome != OUT_UNCORRECTABLE,
                     versions[v].outcome == OUT_UNCORRECTABLE, versions[v].data[55:48], versions[v].data[47:0]);
  endfunction

  // ------------------------------------------------------------------
  // Error counters of the reference model

  typedef struct {
    longint accept;
    longint answer;
    int     low[2];
    int     high[2];
  } event_t;

  typedef struct {
    int          command;
    logic [31:0] header;
    longint      last_word;
    longint      window_end;
    logic [31:0] value[2];
  } counter_check_t;

  event_t         events[$];
  counter_check_t counter_checks[$];
  int             counter_checks_done;
  bit             debug_counters;

  // Counter k at time t is base + N(t) - X - cleared, where N(t) counts the events read up to t, X is N at the
  // moment of the last load and cleared sums the clears since then. X is known only as a range.
  longint counter_base[2];
  longint load_low[2];
  longint load_high[2];
  longint cleared[2];
  longint expect_low[2];
  longint expect_high[2];

  function automatic longint saturate(longint value);
    return (value > COUNT_MAX) ? COUNT_MAX : (value < 0) ? 0 : value;
  endfunction

  function automatic void reset_counters();
    events.delete();
    counter_checks.delete();
    for (int k = 0; k < 2; k++) begin
      counter_base[k] = 0;
      load_low[k] = 0;
      load_high[k] = 0;
      cleared[k] = 0;
      expect_low[k] = 0;
      expect_high[k] = 0;
    end
  endfunction

  function automatic void add_event(longint accept, longint answer, int corrected_low, int corrected_high,
                                    int uncorrectable_low, int uncorrectable_high);
    event_t item;
    item.accept = accept;
    item.answer = answer;
    item.low[0] = corrected_low;
    item.high[0] = corrected_high;
    item.low[1] = uncorrectable_low;
    item.high[1] = uncorrectable_high;
    events.push_back(item);
  endfunction

  function automatic bit settled(longint limit);
    for (int p = 0; p < 8; p++)
      if (pending[p].size() > 0 && pending[p][0].accept < limit)
        return 1'b0;
    return 1'b1;
  endfunction

  // A command acts at one moment between its last word and the window end. The events answered before its last
  // word are surely read by then, and those accepted after the window end surely are not.
  function automatic void apply_counter_check(counter_check_t check);
    longint before_low[2];
    longint before_high[2];
    string name[2];
    name[0] = "corrected";
    name[1] = "uncorrectable";
    for (int k = 0; k < 2; k++) begin
      before_low[k] = 0;
      before_high[k] = 0;
    end
    foreach (events[i])
      for (int k = 0; k < 2; k++) begin
        if (events[i].answer <= check.last_word)
          before_low[k] += events[i].low[k];
        if (events[i].accept < check.window_end)
          before_high[k] += events[i].high[k];
      end
    for (int k = 0; k < 2; k++) begin
      longint value = longint'(check.value[k]);
      if (check.command == CMD_SET_COUNTERS) begin
        counter_base[k] = value;
        load_low[k] = before_low[k];
        load_high[k] = before_high[k];
        cleared[k] = 0;
        continue;
      end
      expect_low[k] = saturate(counter_base[k] + before_low[k] - load_high[k] - cleared[k]);
      expect_high[k] = saturate(counter_base[k] + before_high[k] - load_low[k] - cleared[k]);
      if (debug_counters)
        $display("counter check cycle %0d: command %0d last word %0d window end %0d: %s %0d, expected %0d to %0d",
                 cycle, check.command, check.last_word, check.window_end, name[k], value, expect_low[k],
                 expect_high[k]);
      if (value < expect_low[k] || value > expect_high[k])
        error($sformatf("counter command %08h: %s count %0d, expected %0d to %0d", check.header, name[k], value,
                        expect_low[k], expect_high[k]));
      if (check.command == CMD_CLEAR_COUNTERS) begin
        // A clear is a load of zero. Keep whichever account is tighter, and never carry a saturated count.
        if (value == COUNT_MAX || before_high[k] - before_low[k] <= load_high[k] - load_low[k]) begin
          counter_base[k] = 0;
          load_low[k] = before_low[k];
          load_high[k] = before_high[k];
          cleared[k] = 0;
        end else begin
          cleared[k] += value;
        end
      end
    end
    counter_checks_done++;
  endfunction

  function automatic void process_counter_checks(bit force_all);
    while (counter_checks.size() > 0) begin
      if (!force_all && !settled(counter_checks[0].window_end))
        break;
      apply_counter_check(counter_checks[0]);
      void'(counter_checks.pop_front());
    end
  endfunction

  // The last counter answer had exactly one allowed value
  function automatic bit counters_exact();
    return expect_low[0] == expect_high[0] && expect_low[1] == expect_high[1];
  endfunction

  // ------------------------------------------------------------------
  // Lookups of the reference model

  typedef struct {
    int     index;
    longint accept;
    bit     empty_queue;
    bit     port_idle;
    bit     access_waiting;
    int     older_other_banks;
  } lookup_t;

  lookup_t pending[8][$];
  int      pending_bank[8][8];
  int      max_outstanding[8];
  longint  last_response[8];
  longint  last_response_accept[8];
  bit      responded[8];
  logic    last_hit[8];
  logic    last_uncorrectable[8];
  logic [47:0] last_mac[8];
  logic [7:0]  last_egress[8];
  longint      entry_lookups[4096];

  // Statistics
  longint responses_total;
  longint window_start;
  longint window_end;
  longint window_responses[8];
  longint window_outstanding[8];
  int     empty_queue_latency_max;
  int     isolated_latency[8][8][8];
  longint raced_lookups;
  longint raced_old;
  longint raced_new;
  int     ingress_case_count;
  int     ingress_free_count;
  longint empty_queue_count;
  longint joined_empty_count;
  longint joined_empty_waiting_count;
  longint undecided_count;
  longint bound_count;
  longint bound_free_count;
  int     bound_free_latency_max;
  int     ingress_case_latency_max;
  longint lookups_accepted;

  // Turns. Port p meets bank b when the rotation count is b - p, so one launch that is known exactly gives the
  // phase of every port at every bank. The phase is learned again after each reset from the first lookup of an
  // idle port, and every later launch that is known exactly must fall on it.
  bit     rotation_known;
  int     rotation_phase;
  bit     turn_seen[8][8];
  longint turn_low[8][8];
  longint turn_high[8][8];

  function automatic int phase_of(longint value);
    return int'(((value % 8) + 8) % 8);
  endfunction

  function automatic int turn_phase(int p, int bank);
    return phase_of(rotation_phase + bank - p);
  endfunction

  // First turn of port p at the bank in this cycle or later
  function automatic longint first_turn(int p, int bank, longint from);
    return from + phase_of(turn_phase(p, bank) - from);
  endfunction

  function automatic void reset_turns();
    rotation_known = 1'b0;
    rotation_phase = 0;
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 8; b++) begin
        turn_seen[p][b] = 1'b0;
        turn_low[p][b] = -NEVER;
        turn_high[p][b] = -NEVER;
      end
  endfunction

  // A configuration access to the bank is between its last word and its answer header
  function automatic bit access_waits(int bank);
    foreach (answers[i])
      if (answers[i].command inside {CMD_READ, CMD_WRITE, CMD_WRITE_RAW} && answers[i].shown == 0 &&
          (answers[i].data[0] & 7) == bank)
        return 1'b1;
    return 1'b0;
  endfunction

  // Turn of a lookup answered in this cycle, and the latency rule for a lookup that joined an empty queue. The
  // turn is R - 11 when the port gave no response in the cycle before, and the first turn at or after the accept
  // when the lookup joined an empty queue. Otherwise only a range is known, from the first turn that the queue
  // allows to the last turn before R - 11. A lookup joined an empty queue if the previous lookup of its port and
  // bank had its turn before the accept. When that turn is only a range that holds the accept, the ports cannot
  // tell, which happens when the previous lookup joined a non-empty queue and its response directly followed the
  // one before it.
  function automatic void check_turn(int p, lookup_t item, bit held);
    int bank = item.index & 7;
    longint launch = cycle - LATENCY_MIN;
    longint first;
    longint low;
    longint high;
    longint bound;
    bit joined_empty;
    bit undecided;
    if (!rotation_known) begin
      if (!item.port_idle || held) begin
        undecided_count++;
        turn_seen[p][bank] = 1'b1;
        turn_low[p][bank] = item.accept;
        turn_high[p][bank] = launch;
        return;
      end
      rotation_known = 1'b1;
      rotation_phase = phase_of(launch - bank + p);
    end
    first = first_turn(p, bank, item.accept);
    low = first;
    high = launch - phase_of(launch - turn_phase(p, bank));
    joined_empty = !turn_seen[p][bank] || turn_high[p][bank] < item.accept;
    undecided = !joined_empty && turn_low[p][bank] < item.accept;
    if (turn_seen[p][bank] && turn_low[p][bank] + 8 > low)
      low = turn_low[p][bank] + 8;
    if (cycle < first + LATENCY_MIN)
      error($sformatf("port %0d index %03h accepted %0d: answered %0d, before its first turn %0d plus %0d", p,
                      item.index, item.accept, cycle, first, LATENCY_MIN));
    if (!held && phase_of(launch) != turn_phase(p, bank))
      error($sformatf("port %0d index %03h accepted %0d: answered %0d, so launched %0d, which is not a turn of the port at bank %0d (phase %0d)",
                      p, item.index, item.accept, cycle, launch, bank, turn_phase(p, bank)));
    if (joined_empty) begin
      joined_empty_count++;
      if (item.access_waiting)
        joined_empty_waiting_count++;
      bound = first + LATENCY_MIN;
      if (responded[p] && last_response[p] + 1 > bound)
        bound = last_response[p] + 1;
      if (cycle > bound)
        error($sformatf("port %0d index %03h accepted %0d into an empty queue (wait %0d, access to the bank waiting %0d): answered %0d, bound %0d",
                        p, item.index, item.accept, first - item.accept, item.access_waiting, cycle, bound));
      if (!held) begin
        empty_queue_count++;
        if (int'(cycle - item.accept) > empty_queue_latency_max)
          empty_queue_latency_max = int'(cycle - item.accept);
      end
      low = first;
      high = first;
    end else if (undecided) begin
      undecided_count++;
    end
    if (!held) begin
      low = launch;
      high = launch;
    end
    turn_seen[p][bank] = 1'b1;
    turn_low[p][bank] = low;
    turn_high[p][bank] = high;
  endfunction

  function automatic void accept_lookup(int p, int index, bit port_was_idle);
    lookup_t item;
    int bank = index & 7;
    item.index = index;
    item.accept = cycle;
    item.empty_queue = pending_bank[p][bank] == 0;
    item.port_idle = port_was_idle;
    item.access_waiting = access_waits(bank);
    item.older_other_banks = 0;
    foreach (pending[p][i])
      if ((pending[p][i].index & 7) != bank && !pending[p][i].empty_queue && pending[p][i].accept >= cycle - 4)
        item.older_other_banks++;
    if (pending[p].size() >= TAGS)
      error($sformatf("port %0d accepted a lookup with %0d already outstanding", p, pending[p].size()));
    pending[p].push_back(item);
    pending_bank[p][bank]++;
    entry_lookups[index]++;
    if (pending[p].size() > max_outstanding[p])
      max_outstanding[p] = pending[p].size();
    lookups_accepted++;
  endfunction

  function automatic void check_response(int p);
    lookup_t item;
    int latency;
    int bank;
    int v;
    int newer;
    int match;
    int allowed;
    int newest_allowed;
    int low[2];
    int high[2];
    string candidates;
    bit hit = s_resp_hit[p];
    bit uncorrectable = s_resp_uncorrectable[p];
    logic [47:0] mac = s_resp_mac[p*48 +: 48];
    logic [7:0] egress = s_resp_egress[p*8 +: 8];

    if (pending[p].size() == 0) begin
      error($sformatf("port %0d: response with no lookup outstanding", p));
      return;
    end
    item = pending[p].pop_front();
    bank = item.index & 7;
    pending_bank[p][bank]--;
    latency = int'(cycle - item.accept);

    // Latency
    if (latency < LATENCY_MIN)
      error($sformatf("port %0d index %03h: latency %0d below %0d", p, item.index, latency, LATENCY_MIN));
    if (item.port_idle) begin
      int phase = int'(item.accept % 8);
      if (latency > LATENCY_ISOLATED_MAX)
        error($sformatf("port %0d bank %0d: isolated lookup latency %0d above %0d", p, bank, latency,
                        LATENCY_ISOLATED_MAX));
      if (isolated_latency[p][bank][phase] >= 0 && isolated_latency[p][bank][phase] != latency)
        error($sformatf("port %0d bank %0d phase %0d: isolated lookup latency %0d, earlier %0d", p, bank, phase,
                        latency, isolated_latency[p][bank][phase]));
      isolated_latency[p][bank][phase] = latency;
    end
    if (item.empty_queue) begin
      longint bound = item.accept + LATENCY_BOUND;
      bound_count++;
      if (responded[p] && last_response[p] + 1 > bound)
        bound = last_response[p] + 1;
      if (cycle > bound)
        error($sformatf("port %0d index %03h accepted %0d into an empty queue: answered %0d, bound %0d", p,
                        item.index, item.accept, cycle, bound));
      if (!responded[p] || cycle > last_response[p] + 1) begin
        bound_free_count++;
        if (latency > bound_free_latency_max)
          bound_free_latency_max = latency;
        if (item.older_other_banks >= 3)
          ingress_free_count++;
      end
      if (item.older_other_banks >= 3) begin
        ingress_case_count++;
        if (latency > ingress_case_latency_max)
          ingress_case_latency_max = latency;
      end
    end

    check_turn(p, item, responded[p] && last_response[p] == cycle - 1);

    // Content, one of the versions that the entry may hold for this lookup
    v = head_version[item.index];
    newer = -1;
    match = -1;
    allowed = 0;
    newest_allowed = -1;
    candidates = "";
    for (int k = 0; k < 2; k++) begin
      low[k] = 1;
      high[k] = 0;
    end
    while (v >= 0 && v >= port_version[p][item.index]) begin
      bit version_hit;
      bit version_uncorrectable;
      if (newer >= 0 && item.accept >= versions[newer].header)
        break;
      if (cycle > versions[v].last_word) begin
        allowed++;
        if (newest_allowed < 0)
          newest_allowed = v;
        candidates = {candidates, " ", version_text(v)};
        version_uncorrectable = versions[v].outcome == OUT_UNCORRECTABLE;
        version_hit = versions[v].data[56] && !version_uncorrectable;
        if (hit == version_hit && uncorrectable == version_uncorrectable && mac == versions[v].data[47:0] &&
            egress == versions[v].data[55:48]) begin
          int corrected_event = versions[v].outcome == OUT_CORRECTED;
          int uncorrectable_event = versions[v].outcome == OUT_UNCORRECTABLE;
          match = v;
          if (corrected_event < low[0]) low[0] = corrected_event;
          if (corrected_event > high[0]) high[0] = corrected_event;
          if (uncorrectable_event < low[1]) low[1] = uncorrectable_event;
          if (uncorrectable_event > high[1]) high[1] = uncorrectable_event;
        end
      end
      newer = v;
      v = versions[v].previous;
    end
    if (match < 0) begin
      error($sformatf("port %0d index %03h accepted %0d: seen hit %0d unc %0d egress %02h mac %012h, expected%s",
                      p, item.index, item.accept, hit, uncorrectable, egress, mac, candidates));
    end else begin
      port_version[p][item.index] = match;
      if (high[0] > 0 || high[1] > 0)
        add_event(item.accept, cycle, low[0], high[0], low[1], high[1]);
      if (allowed > 1) begin
        raced_lookups++;
        if (match == newest_allowed)
          raced_new++;
        else
          raced_old++;
      end
    end

    responded[p] = 1'b1;
    last_response[p] = cycle;
    last_response_accept[p] = item.accept;
    last_hit[p] = hit;
    last_uncorrectable[p] = uncorrectable;
    last_mac[p] = mac;
    last_egress[p] = egress;
    responses_total++;
    if (cycle >= window_start && cycle < window_end)
      window_responses[p]++;
  endfunction

  // ------------------------------------------------------------------
  // Configuration agent of the reference model

  typedef struct {
    logic [31:0] data;
    bit          last;
  } word_t;

  typedef struct {
    int              words;
    logic [4:0][31:0] data;
    logic [4:0]      exact;
    int              command;
    int              version;
    longint          last_word;
    int              shown;
    int              taken;
    longint          header_seen;
    longint          counts_seen;
    logic [31:0]     value[2];
    logic [31:0]     seen[5];
  } answer_t;

  word_t       transmit[$];
  logic [31:0] packet[$];
  answer_t     answers[$];
  answer_t     last_answer;
  int          packets_answered;
  int          clears_answered;
  longint      clear_returned[2];
  int          corrupted_reads_answered;
  longint      answer_wait_max;
  longint      last_answer_wait;
  bit          out_hold;
  logic [31:0] out_hold_data;
  logic        out_hold_last;

  function automatic answer_t new_answer(logic [31:0] header, int status);
    answer_t answer;
    answer.words = 2;
    answer.data = '0;
    answer.data[0] = header;
    answer.data[1] = 32'(status);
    answer.exact = 5'b11111;
    for (int i = 0; i < 5; i++)
      answer.seen[i] = '0;
    answer.command = 0;
    answer.version = -1;
    answer.last_word = cycle;
    answer.shown = 0;
    answer.taken = 0;
    answer.header_seen = NEVER;
    answer.counts_seen = NEVER;
    answer.value[0] = '0;
    answer.value[1] = '0;
    return answer;
  endfunction

  function automatic answer_t notice_answer();
    answer_t answer = new_answer(NOTICE_WORD, 0);
    answer.words = NOTICE_WORDS;
    for (int i = 0; i < NOTICE_WORDS; i++)
      answer.data[i] = NOTICE_WORD;
    answer.command = -1;
    return answer;
  endfunction

  function automatic void execute_packet();
    logic [31:0] header = packet[0];
    int command = int'(header[23:20]);
    int index = int'(header[11:0]);
    answer_t answer;
    if (header[31:24] != MARKER) begin
      answer = new_answer(header, ST_BAD_HEADER);
    end else if (command < CMD_READ || command > CMD_SET_COUNTERS) begin
      answer = new_answer(header, ST_BAD_COMMAND);
    end else if (packet.size() != packet_words(command)) begin
      answer = new_answer(header, ST_BAD_LENGTH);
    end else begin
      answer = new_answer(header, ST_OK);
      answer.command = command;
      case (command)
        CMD_READ: begin
          version_t version = versions[head_version[index]];
          answer.words = 4;
          answer.data[1] = (version.outcome == OUT_CORRECTED) ? ST_CORRECTED :
                           (version.outcome == OUT_UNCORRECTABLE) ? ST_UNCORRECTABLE : ST_OK;
          answer.data[2] = version.data[31:0];
          answer.data[3] = {7'b0, version.data[56:32]};
        end
        CMD_WRITE: begin
          answer.version = add_version(index, encode({packet[2][24:0], packet[1]}), cycle);
        end
        CMD_WRITE_RAW: begin
          answer.version = add_version(index, {packet[2], packet[1]}, cycle);
        end
        CMD_READ_COUNTERS, CMD_CLEAR_COUNTERS: begin
          answer.words = 4;
          answer.exact = 5'b00011;
        end
        CMD_SET_COUNTERS: begin
          answer.value[0] = packet[1];
          answer.value[1] = packet[2];
        end
        default: ;
      endcase
    end
    answers.push_back(answer);
    packet.delete();
  endfunction

  function automatic void receive_word(logic [31:0] data, bit last);
    packet.push_back(data);
    if (last)
      execute_packet();
  endfunction

  // A word on cfg_out in this cycle
  function automatic void check_answer_word();
    int i;
    if (out_hold) begin
      if (!s_cfg_out_valid) begin
        error("cfg_out_valid fell before the word was taken");
        return;
      end
      if (s_cfg_out_data !== out_hold_data || s_cfg_out_last !== out_hold_last)
        error($sformatf("cfg_out word changed from %08h last %0d to %08h last %0d before it was taken",
                        out_hold_data, out_hold_last, s_cfg_out_data, s_cfg_out_last));
      return;
    end
    if (!s_cfg_out_valid)
      return;
    if (answers.size() == 0) begin
      error($sformatf("cfg_out word %08h with no answer due", s_cfg_out_data));
      return;
    end
    i = answers[0].taken;
    if ($isunknown({s_cfg_out_data, s_cfg_out_last})) begin
      error("cfg_out data or last unknown");
      return;
    end
    if (answers[0].exact[i] && s_cfg_out_data !== answers[0].data[i])
      error($sformatf("answer to %08h word %0d: seen %08h, expected %08h", answers[0].data[0], i, s_cfg_out_data,
                      answers[0].data[i]));
    if (s_cfg_out_last !== (i == answers[0].words - 1))
      error($sformatf("answer to %08h word %0d: last %0d, expected %0d", answers[0].data[0], i, s_cfg_out_last,
                      i == answers[0].words - 1));
    if (answers[0].shown <= i) begin
      answers[0].shown = i + 1;
      answers[0].seen[i] = s_cfg_out_data;
      if (i == 0) begin
        answers[0].header_seen = cycle;
        if (answers[0].version >= 0)
          versions[answers[0].version].header = cycle;
        if (answers[0].command >= 0 && cycle - answers[0].last_word > answer_wait_max)
          answer_wait_max = cycle - answers[0].last_word;
        last_answer_wait = cycle - answers[0].last_word;
      end
      if (i == 2 || i == 3) begin
        answers[0].value[i - 2] = s_cfg_out_data;
        answers[0].counts_seen = cycle;
      end
    end
  endfunction

  function automatic void take_answer_word();
    answer_t answer;
    if (answers.size() == 0)
      return;
    answers[0].taken++;
    if (answers[0].taken < answers[0].words)
      return;
    answer = answers.pop_front();
    last_answer = answer;
    if (answer.command >= 0)
      packets_answered++;
    if (answer.command == CMD_CLEAR_COUNTERS) begin
      clears_answered++;
      for (int k = 0; k < 2; k++)
        clear_returned[k] += longint'(answer.value[k]);
    end
    if (answer.command == CMD_READ && answer.seen[1] inside {ST_CORRECTED, ST_UNCORRECTABLE})
      corrupted_reads_answered++;
    if (answer.command == CMD_READ_COUNTERS || answer.command == CMD_CLEAR_COUNTERS ||
        answer.command == CMD_SET_COUNTERS) begin
      counter_check_t check;
      check.command = answer.command;
      check.header = answer.data[0];
      check.last_word = answer.last_word;
      check.window_end = (answer.command == CMD_SET_COUNTERS) ? answer.header_seen : answer.counts_seen;
      check.value[0] = answer.value[0];
      check.value[1] = answer.value[1];
      counter_checks.push_back(check);
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset sequence, counted in edges that sample rst_n low

  bit     reset_low;
  longint reset_first;
  longint reset_release;
  bit     reset_flushed;
  bit     ready_up[8];
  bit     cfg_ready_up;
  int     resets_done;
  int     reset_responses;
  int     reset_discarded;
  int     first_cycle_accepts;
  longint ready_rise[8];

  // At edge 4 everything accepted so far is lost, and the table and counters start again
  function automatic void flush();
    for (int p = 0; p < 8; p++)
      foreach (pending[p][i]) begin
        add_event(pending[p][i].accept, NEVER, 0, 1, 0, 1);
        reset_discarded++;
      end
    process_counter_checks(1'b1);
    for (int p = 0; p < 8; p++) begin
      pending[p].delete();
      for (int b = 0; b < 8; b++)
        pending_bank[p][b] = 0;
      responded[p] = 1'b0;
      for (int b = 0; b < 8; b++)
        for (int phase = 0; phase < 8; phase++)
          isolated_latency[p][b][phase] = -1;
    end
    reset_table();
    reset_counters();
    reset_turns();
    packet.delete();
    answers.delete();
    answers.push_back(notice_answer());
    out_hold = 1'b0;
    reset_flushed = 1'b1;
    checks_on = 1'b1;
    resets_done++;
  endfunction

  // ------------------------------------------------------------------
  // Sampling and per-cycle checks

  logic [7:0]   s_lookup_ready;
  logic [7:0]   s_resp_valid;
  logic [7:0]   s_resp_hit;
  logic [7:0]   s_resp_uncorrectable;
  logic [383:0] s_resp_mac;
  logic [63:0]  s_resp_egress;
  logic         s_cfg_in_ready;
  logic         s_cfg_out_valid;
  logic [31:0]  s_cfg_out_data;
  logic         s_cfg_out_last;
  logic [514:0] s_outputs;
  bit           ready_low_seen[8];

  function automatic logic [514:0] outputs_now();
    return {lookup_ready, resp_valid, resp_hit, resp_uncorrectable, resp_mac, resp_egress, cfg_in_ready,
            cfg_out_valid, cfg_out_data, cfg_out_last};
  endfunction

  function automatic void sample();
    s_lookup_ready = lookup_ready;
    s_resp_valid = resp_valid;
    s_resp_hit = resp_hit;
    s_resp_uncorrectable = resp_uncorrectable;
    s_resp_mac = resp_mac;
    s_resp_egress = resp_egress;
    s_cfg_in_ready = cfg_in_ready;
    s_cfg_out_valid = cfg_out_valid;
    s_cfg_out_data = cfg_out_data;
    s_cfg_out_last = cfg_out_last;
    s_outputs = outputs_now();
  endfunction

  function automatic void check_cycle();
    bit in_reset_quiet;
    if (!checks_on)
      return;
    if ($isunknown({s_lookup_ready, s_resp_valid, s_cfg_in_ready, s_cfg_out_valid})) begin
      error($sformatf("unknown ready or valid: lookup_ready %b resp_valid %b cfg_in_ready %b cfg_out_valid %b",
                      s_lookup_ready, s_resp_valid, s_cfg_in_ready, s_cfg_out_valid));
      return;
    end

    // Responses and held outputs
    for (int p = 0; p < 8; p++) begin
      if (s_resp_valid[p] && reset_first != NEVER && cycle > reset_first && cycle <= reset_first + 3)
        reset_responses++;
      if (s_resp_valid[p]) begin
        if ($isunknown({s_resp_hit[p], s_resp_uncorrectable[p], s_resp_mac[p*48 +: 48], s_resp_egress[p*8 +: 8]}))
          error($sformatf("port %0d: response with unknown bits", p));
        else
          check_response(p);
      end else if (responded[p]) begin
        if (s_resp_hit[p] !== last_hit[p] || s_resp_uncorrectable[p] !== last_uncorrectable[p] ||
            s_resp_mac[p*48 +: 48] !== last_mac[p] || s_resp_egress[p*8 +: 8] !== last_egress[p])
          error($sformatf("port %0d: outputs changed without resp_valid (hit %0d unc %0d egress %02h mac %012h)",
                          p, s_resp_hit[p], s_resp_uncorrectable[p], s_resp_egress[p*8 +: 8],
                          s_resp_mac[p*48 +: 48]));
      end else if (s_resp_hit[p] !== 1'b0 || s_resp_uncorrectable[p] !== 1'b0) begin
        error($sformatf("port %0d: hit or uncorrectable high before the first response after reset", p));
      end
    end

    // Ready through reset and initialization
    if (reset_first != NEVER && cycle >= reset_first + 3) begin
      for (int p = 0; p < 8; p++) begin
        if (!ready_up[p]) begin
          if (s_lookup_ready[p]) begin
            ready_rise[p] = cycle;
            if (reset_release == NEVER)
              error($sformatf("port %0d: lookup_ready high during reset", p));
            else if (cycle > reset_release + READY_RISE_CYCLES + 1)
              error($sformatf("port %0d: lookup_ready rose %0d cycles after reset release", p,
                              cycle - reset_release));
            ready_up[p] = 1'b1;
          end else if (reset_release != NEVER && cycle > reset_release + READY_RISE_CYCLES + 1) begin
            error($sformatf("port %0d: lookup_ready still low %0d cycles after reset release", p,
                            cycle - reset_release));
            ready_up[p] = 1'b1;
          end
        end
      end
      if (!cfg_ready_up) begin
        if (s_cfg_in_ready) begin
          if (reset_release == NEVER)
            error("cfg_in_ready high during reset");
          else if (cycle > reset_release + READY_RISE_CYCLES + 1)
            error($sformatf("cfg_in_ready rose %0d cycles after reset release", cycle - reset_release));
          cfg_ready_up = 1'b1;
        end else if (reset_release != NEVER && cycle > reset_release + READY_RISE_CYCLES + 1) begin
          error("cfg_in_ready still low 300 cycles after reset release");
          cfg_ready_up = 1'b1;
        end
      end
    end
    for (int p = 0; p < 8; p++)
      if (!s_lookup_ready[p] && ready_up[p])
        ready_low_seen[p] = 1'b1;

    // Configuration streams
    in_reset_quiet = reset_first != NEVER && cycle >= reset_first + 4 &&
                     (reset_release == NEVER || cycle <= reset_release);
    if (in_reset_quiet && s_cfg_out_valid)
      error("cfg_out_valid high during reset");
    else
      check_answer_word();
    if (s_cfg_in_ready) begin
      foreach (answers[i])
        if (answers[i].command >= 0) begin
          error($sformatf("cfg_in_ready high while the answer to %08h is due", answers[i].data[0]));
          break;
        end
    end
    process_counter_checks(1'b0);
  endfunction

  // Transfers at the edge that ends this cycle
  function automatic void commit();
    bit port_was_idle[8];
    for (int p = 0; p < 8; p++)
      port_was_idle[p] = pending[p].size() == 0;
    if (checks_on) begin
      for (int p = 0; p < 8; p++)
        if (lookup_valid[p] && s_lookup_ready[p]) begin
          accept_lookup(p, int'(lookup_index[p*12 +: 12]), port_was_idle[p]);
          if (cycle == ready_rise[p])
            first_cycle_accepts++;
        end
      if (cfg_in_valid && s_cfg_in_ready) begin
        receive_word(cfg_in_data, cfg_in_last);
        void'(transmit.pop_front());
      end
      out_hold = s_cfg_out_valid && !cfg_out_ready;
      out_hold_data = s_cfg_out_data;
      out_hold_last = s_cfg_out_last;
      if (s_cfg_out_valid && cfg_out_ready)
        take_answer_word();
    end
    if (!rst_n) begin
      if (!reset_low) begin
        reset_low = 1'b1;
        reset_first = cycle;
        reset_release = NEVER;
        reset_flushed = 1'b0;
        for (int p = 0; p < 8; p++)
          ready_up[p] = 1'b0;
        cfg_ready_up = 1'b0;
      end
    end else if (reset_low) begin
      reset_low = 1'b0;
      reset_release = cycle;
    end
    if (reset_first != NEVER && !reset_flushed && cycle == reset_first + 3)
      flush();
  endfunction

  function automatic void check_stable();
    logic [514:0] now = outputs_now();
    if (checks_on && now !== s_outputs)
      error($sformatf("outputs changed within the cycle (changed bits %h)", now ^ s_outputs));
  endfunction

  // ------------------------------------------------------------------
  // Stimulus

  int          port_rate[8];
  logic [7:0]  port_banks[8];
  int          hot_entries[$];
  int          hot_share;
  bit          fill_reorder;
  int          reorder_bank0_limit;
  int          cfg_rate;
  int          cfg_weight[9];
  int          cfg_entries[$];
  logic [7:0]  cfg_banks;
  int          in_gap;
  int          out_ready_percent;
  bit          manual_lookups;
  bit          manual_out_ready;
  bit          in_holding;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RAW = 2;
  localparam int KIND_RAW_SINGLE = 3;
  localparam int KIND_RAW_DOUBLE = 4;
  localparam int KIND_READ_COUNTERS = 5;
  localparam int KIND_CLEAR_COUNTERS = 6;
  localparam int KIND_SET_COUNTERS = 7;
  localparam int KIND_MALFORMED = 8;

  function automatic void traffic_off();
    for (int p = 0; p < 8; p++) begin
      port_rate[p] = 0;
      port_banks[p] = 8'hFF;
    end
    hot_entries.delete();
    hot_share = 0;
    fill_reorder = 1'b0;
    manual_lookups = 1'b0;
  endfunction

  function automatic void uniform_traffic(int rate);
    for (int p = 0; p < 8; p++) begin
      port_rate[p] = rate;
      port_banks[p] = 8'hFF;
    end
  endfunction

  function automatic void configuration_off();
    cfg_rate = 0;
    cfg_entries.delete();
    cfg_banks = 8'hFF;
    for (int k = 0; k < 9; k++)
      cfg_weight[k] = 0;
  endfunction

  function automatic int pick_bank(logic [7:0] banks);
    int choice;
    int count = $countones(banks);
    if (count == 0)
      return 0;
    choice = random_below(count);
    for (int b = 0; b < 8; b++)
      if (banks[b]) begin
        if (choice == 0)
          return b;
        choice--;
      end
    return 0;
  endfunction

  function automatic int pick_lookup_index(int p);
    if (hot_entries.size() > 0 && chance(hot_share))
      return hot_entries[random_below(hot_entries.size())];
    if (fill_reorder)
      return random_index_in_bank(pending_bank[p][0] < reorder_bank0_limit ? 0 : 1 + random_below(7));
    return random_index_in_bank(pick_bank(port_banks[p]));
  endfunction

  function automatic void drive_inputs();
    if (!manual_lookups)
      for (int p = 0; p < 8; p++) begin
        lookup_valid[p] = port_rate[p] > 0 && chance(port_rate[p]);
        lookup_index[p*12 +: 12] = 12'(pick_lookup_index(p));
      end
    if (cfg_rate > 0 && transmit.size() == 0 && chance(cfg_rate))
      random_packet();
    if (transmit.size() > 0 && (in_holding || !chance(in_gap))) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = transmit[0].data;
      cfg_in_last = transmit[0].last;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data = random32();
      cfg_in_last = random32() & 1;
    end
    if (!manual_out_ready)
      cfg_out_ready = chance(out_ready_percent);
    scan_in = random32();
  endfunction

  // The simulator expands a task or function at every call, so the work of a cycle runs in one process and the
  // tests only wait for it
  event cycle_done;
  bit   started = 1'b0;

  function automatic void before_edge();
    check_stable();
    commit();
    in_holding = cfg_in_valid && !s_cfg_in_ready && transmit.size() > 0;
  endfunction

  function automatic void after_edge();
    cycle++;
    sample();
    check_cycle();
    if (cycle >= watchdog_cycles) begin
      max_errors = 1;
      error($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    end
    drive_inputs();
  endfunction

  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      after_edge();
      ->cycle_done;
      #(late_ns);
      before_edge();
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) step();
  endtask

  // Packets

  function automatic void push_words(logic [31:0] words[$]);
    foreach (words[i]) begin
      word_t item;
      item.data = words[i];
      item.last = i == words.size() - 1;
      transmit.push_back(item);
    end
  endfunction

  function automatic logic [7:0] random_sequence();
    return random32();
  endfunction

  function automatic void send_read(int index);
    logic [31:0] words[$];
    words.push_back(header_word(CMD_READ, random_sequence(), index));
    push_words(words);
  endfunction

  function automatic void send_write(int index, logic [56:0] entry);
    logic [31:0] words[$];
    logic [31:0] high = random32();
    high[24:0] = entry[56:32];
    words.push_back(header_word(CMD_WRITE, random_sequence(), index));
    words.push_back(entry[31:0]);
    words.push_back(high);
    push_words(words);
  endfunction

  function automatic void send_write_raw(int index, logic [63:0] code);
    logic [31:0] words[$];
    words.push_back(header_word(CMD_WRITE_RAW, random_sequence(), index));
    words.push_back(code[31:0]);
    words.push_back(code[63:32]);
    push_words(words);
  endfunction

  function automatic void send_counter_command(int command);
    logic [31:0] words[$];
    words.push_back(header_word(command, random_sequence(), random_below(4096)));
    push_words(words);
  endfunction

  function automatic void send_set_counters(logic [31:0] corrected, logic [31:0] uncorrectable);
    logic [31:0] words[$];
    words.push_back(header_word(CMD_SET_COUNTERS, random_sequence(), random_below(4096)));
    words.push_back(corrected);
    words.push_back(uncorrectable);
    push_words(words);
  endfunction

  function automatic logic [63:0] flip_bits(logic [63:0] code, int count);
    int first = random_below(64);
    int second;
    code[first] = ~code[first];
    if (count > 1) begin
      do second = random_below(64); while (second == first);
      code[second] = ~code[second];
    end
    return code;
  endfunction

  // Malformed packet with a bad marker, an unknown command, or a length that its command does not take
  function automatic void send_malformed();
    logic [31:0] words[$];
    int command = 1 + random_below(6);
    int length;
    int form = random_below(4);
    logic [31:0] header = header_word(command, random_sequence(), random_below(4096));
    case (form)
      0: begin
        do header[31:24] = random32(); while (header[31:24] == MARKER);
        length = 1 + random_below(6);
      end
      1: begin
        int codes[$] = '{0, 7, 8, 9, 10, 11, 12, 13, 14, 15};
        header[23:20] = 4'(codes[random_below(codes.size())]);
        length = 1 + random_below(6);
      end
      2: begin
        do length = 1 + random_below(5); while (length == packet_words(command));
      end
      default: begin
        int codes[3] = '{CMD_WRITE, CMD_WRITE_RAW, CMD_SET_COUNTERS};
        header[23:20] = 4'(codes[random_below(3)]);
        length = 1;
      end
    endcase
    words.push_back(header);
    for (int i = 1; i < length; i++)
      words.push_back(chance(30) ? header_word(1 + random_below(6), random_sequence(), random_below(4096)) :
                      random32());
    push_words(words);
  endfunction

  function automatic int pick_cfg_index();
    if (cfg_entries.size() > 0)
      return cfg_entries[random_below(cfg_entries.size())];
    return random_index_in_bank(pick_bank(cfg_banks));
  endfunction

  function automatic void random_packet();
    int total = 0;
    int choice;
    int kind = 0;
    for (int k = 0; k < 9; k++)
      total += cfg_weight[k];
    if (total == 0)
      return;
    choice = random_below(total);
    for (int k = 0; k < 9; k++) begin
      if (choice < cfg_weight[k]) begin
        kind = k;
        break;
      end
      choice -= cfg_weight[k];
    end
    case (kind)
      KIND_READ: send_read(pick_cfg_index());
      KIND_WRITE: send_write(pick_cfg_index(), random_entry());
      KIND_RAW: send_write_raw(pick_cfg_index(), encode(random_entry()));
      KIND_RAW_SINGLE: send_write_raw(pick_cfg_index(), flip_bits(encode(random_entry()), 1));
      KIND_RAW_DOUBLE: send_write_raw(pick_cfg_index(), flip_bits(encode(random_entry()), 2));
      KIND_READ_COUNTERS: send_counter_command(CMD_READ_COUNTERS);
      KIND_CLEAR_COUNTERS: send_counter_command(CMD_CLEAR_COUNTERS);
      KIND_SET_COUNTERS: send_set_counters(random_below(1000), random_below(1000));
      default: send_malformed();
    endcase
  endfunction

  // Waiting

  function automatic bit lookups_idle();
    for (int p = 0; p < 8; p++)
      if (pending[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit configuration_idle();
    return transmit.size() == 0 && answers.size() == 0 && packet.size() == 0;
  endfunction

  task automatic wait_configuration(int limit);
    longint start = cycle;
    while (!configuration_idle()) begin
      if (cycle - start > limit) begin
        error($sformatf("configuration not done after %0d cycles: %0d words to send, %0d answers due", limit,
                        transmit.size(), answers.size()));
        return;
      end
      step();
    end
  endtask

  task automatic wait_lookups(int limit);
    longint start = cycle;
    while (!lookups_idle()) begin
      if (cycle - start > limit) begin
        string oldest = "";
        for (int p = 0; p < 8; p++)
          if (pending[p].size() > 0)
            oldest = {oldest, $sformatf(" port %0d: %0d outstanding, oldest index %03h accepted %0d;", p,
                                        pending[p].size(), pending[p][0].index, pending[p][0].accept)};
        error($sformatf("lookups not answered after %0d cycles:%s", limit, oldest));
        return;
      end
      step();
    end
  endtask

  // Stop all traffic and wait until every lookup and packet is answered
  task automatic drain(int limit);
    traffic_off();
    configuration_off();
    wait_configuration(limit);
    wait_lookups(limit);
    step();
  endtask

  task automatic wait_ready(int limit);
    longint start = cycle;
    while (!(ready_up[0] && ready_up[1] && ready_up[2] && ready_up[3] && ready_up[4] && ready_up[5] &&
             ready_up[6] && ready_up[7] && cfg_ready_up)) begin
      if (cycle - start > limit) begin
        error("ready did not rise");
        return;
      end
      step();
    end
  endtask

  // Reset, rst_n low at this many edges
  task automatic apply_reset(int edges);
    rst_n = 1'b0;
    run_cycles(edges);
    rst_n = 1'b1;
  endtask

  // Lookups of one entry on every port in one cycle, waiting for ready
  task automatic lookup_all_ports(int index);
    bit done[8];
    longint start = cycle;
    bit all;
    manual_lookups = 1'b1;
    lookup_valid = '0;
    for (int p = 0; p < 8; p++)
      done[p] = 1'b0;
    do begin
      for (int p = 0; p < 8; p++) begin
        lookup_valid[p] = !done[p];
        lookup_index[p*12 +: 12] = 12'(index);
        if (s_lookup_ready[p])
          done[p] = 1'b1;
      end
      step();
      all = 1'b1;
      for (int p = 0; p < 8; p++)
        all &= done[p];
      if (cycle - start > 1000) begin
        error("lookup_all_ports: ready stayed low");
        break;
      end
    end while (!all);
    lookup_valid = '0;
    manual_lookups = 1'b0;
  endtask

  // One lookup on one port in a cycle of the given phase (cycle modulo 8), or any cycle for phase -1
  task automatic lookup_at_phase(int p, int index, int phase);
    longint start = cycle;
    manual_lookups = 1'b1;
    lookup_valid = '0;
    while (!(s_lookup_ready[p] && (phase < 0 || int'(cycle % 8) == phase))) begin
      if (cycle - start > 1000) begin
        error($sformatf("port %0d: ready stayed low", p));
        break;
      end
      step();
    end
    lookup_valid[p] = 1'b1;
    lookup_index[p*12 +: 12] = 12'(index);
    step();
    lookup_valid = '0;
    manual_lookups = 1'b0;
  endtask

  // Writes random entries to the given indices, one packet at a time
  task automatic fill_entries(int indices[$]);
    foreach (indices[i]) begin
      send_write(indices[i], random_entry());
      wait_configuration(5000);
    end
  endtask

  task automatic fill_random_entries(int count, output int indices[$]);
    indices.delete();
    for (int i = 0; i < count; i++)
      indices.push_back(random_below(4096));
    fill_entries(indices);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_smoke();
    int index = random_below(4096);
    int other;
    logic [56:0] entry = random_entry();
    entry[56] = 1'b1;

    // Lone lookup of an empty entry
    lookup_at_phase(0, index, -1);
    wait_lookups(100);
    run_cycles(5);

    // Write, read back and look up on every port
    send_write(index, entry);
    wait_configuration(200);
    send_read(index);
    wait_configuration(200);
    lookup_all_ports(index);
    wait_lookups(200);
    for (int p = 0; p < 8; p++) begin
      other = make_index(p, random_below(256), random_below(2));
      lookup_at_phase(p, index, -1);
      wait_lookups(100);
      lookup_at_phase(p, other, -1);
      wait_lookups(100);
    end
  endtask

  task automatic test_workload();
    int fill_count = 4096;
    int measure = 8192;
    int warm = 1000;
    int config_cycles = 3000;
    longint waiting_before;
    int packets_before;
    int indices[$];
    real total_rate;
    real port_rate_min;
    void'($value$plusargs("fill=%d", fill_count));
    void'($value$plusargs("cycles=%d", measure));

    // Table filled first
    for (int i = 0; i < fill_count; i++)
      send_write((i * 2963) % 4096, random_entry());
    wait_configuration(fill_count * 40);

    // Warm-up, then the measured window
    uniform_traffic(100);
    run_cycles(warm);
    window_start = cycle;
    window_end = cycle + measure;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    run_cycles(measure);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    for (int p = 0; p < 8; p++)
      window_outstanding[p] = max_outstanding[p];

    // READs and WRITEs of every bank under the same load
    waiting_before = joined_empty_waiting_count;
    packets_before = packets_answered;
    answer_wait_max = 0;
    cfg_rate = 100;
    cfg_weight[KIND_READ] = 1;
    cfg_weight[KIND_WRITE] = 1;
    run_cycles(config_cycles);
    drain(2000);
    $display("workload: %0d READs and WRITEs under load, longest wait for an answer header %0d cycles",
             packets_answered - packets_before, answer_wait_max);
    $display("workload: %0d lookups joined an empty queue while an access to the bank waited",
             joined_empty_waiting_count - waiting_before);
    if (joined_empty_waiting_count == waiting_before)
      error("workload: no lookup joined an empty queue while an access to its bank waited");

    total_rate = 0.0;
    port_rate_min = 1.0e9;
    for (int p = 0; p < 8; p++) begin
      real rate = real'(window_responses[p]) / real'(measure);
      total_rate += rate;
      if (rate < port_rate_min)
        port_rate_min = rate;
      $display("port %0d: %0.4f lookups per cycle, at most %0d outstanding", p, rate, window_outstanding[p]);
    end
    $display("FIGURE lookups_per_cycle %0.4f", total_rate);
    $display("FIGURE port_lookups_per_cycle_min %0.4f", port_rate_min);
    $display("workload: %0d lookups joined an empty queue and were not held by the previous response",
             empty_queue_count);
    if (empty_queue_count == 0)
      error("workload: no lookup for the empty-queue latency");
  endtask

  task automatic test_latency();
    int targets[8];
    int pipeline_max = 0;
    int slot_wait_max = 0;
    int smallest_min = 1000;
    int smallest_max = 0;
    int target_list[$];
    for (int b = 0; b < 8; b++) begin
      targets[b] = make_index(b, random_below(256), random_below(2));
      target_list.push_back(targets[b]);
    end
    fill_entries(target_list);

    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 8; b++)
        for (int phase = 0; phase < 8; phase++) begin
          lookup_at_phase(p, targets[b], phase);
          wait_lookups(100);
        end

    $display("Smallest latency/spread over the 8 phases, port in rows, bank in columns");
    for (int p = 0; p < eight; p++) begin
      string line = $sformatf("port %0d:", p);
      for (int b = 0; b < eight; b++) begin
        int low = 1000;
        int high = 0;
        bit seen[8];
        for (int w = 0; w < eight; w++)
          seen[w] = 1'b0;
        for (int phase = 0; phase < eight; phase++) begin
          int latency = isolated_latency[p][b][phase];
          if (latency < 0) begin
            error($sformatf("latency table: port %0d bank %0d lacks phase %0d", p, b, phase));
            continue;
          end
          $display("LATENCY port %0d bank %0d phase %0d cycles %0d", p, b, phase, latency);
          if (latency < low) low = latency;
          if (latency > high) high = latency;
          if (latency >= LATENCY_MIN && latency <= LATENCY_ISOLATED_MAX) begin
            if (seen[latency - LATENCY_MIN])
              error($sformatf("latency table: port %0d bank %0d waits %0d in two phases", p, b,
                              latency - LATENCY_MIN));
            seen[latency - LATENCY_MIN] = 1'b1;
          end
        end
        line = {line, $sformatf(" %3d/%0d", low, high - low)};
        if (low > pipeline_max) pipeline_max = low;
        if (high - low > slot_wait_max) slot_wait_max = high - low;
        if (low < smallest_min) smallest_min = low;
        if (low > smallest_max) smallest_max = low;
      end
      $display("%s", line);
    end
    $display("FIGURE latency_pipeline_cycles %0d", pipeline_max);
    $display("FIGURE slot_wait_max_cycles %0d", slot_wait_max);
    $display("FIGURE latency_spread_cycles %0d", smallest_max - smallest_min);
  endtask

  // Counters read back exactly when nothing is in flight
  task automatic check_counters_exact(string where);
    drain(2000);
    send_counter_command(CMD_READ_COUNTERS);
    wait_configuration(500);
    drain(2000);
    if (!counters_exact())
      error($sformatf("%s: counter answer not exact (%0d..%0d, %0d..%0d)", where, expect_low[0], expect_high[0],
                      expect_low[1], expect_high[1]));
  endtask

  task automatic test_config();
    int indices[$];
    int single_entries[8];
    int double_entries[8];
    int error_entries[$];
    logic [56:0] entry;
    logic [63:0] code;

    // Reads and writes across banks, both SRAMs and the end rows
    for (int i = 0; i < 48; i++) begin
      int row = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 255 : random_below(256);
      indices.push_back(make_index(i % 8, row, (i / 8) % 2));
    end
    foreach (indices[i]) begin
      if (i % 4 == 3)
        send_write_raw(indices[i], encode(random_entry()));
      else
        send_write(indices[i], random_entry());
      send_read(indices[i]);
      wait_configuration(500);
    end
    foreach (indices[i])
      lookup_at_phase(i % 8, indices[i], -1);
    wait_lookups(200);
    send_read(random_below(4096));
    send_write(indices[0], '0);
    send_read(indices[0]);
    wait_configuration(500);

    // Single-bit errors in every bit position, data and check bits
    for (int b = 0; b < 64; b++) begin
      int index = make_index(b % 8, 100 + b / 8, (b / 4) % 2);
      entry = random_entry();
      code = encode(entry);
      code[b] = ~code[b];
      send_write_raw(index, code);
      send_read(index);
      wait_configuration(500);
      lookup_at_phase((b * 3) % 8, index, -1);
    end
    wait_lookups(200);
    check_counters_exact("single-bit errors");

    // Double-bit errors
    for (int i = 0; i < 40; i++) begin
      int index = make_index(i % 8, 140 + i / 8, i % 2);
      code = encode(random_entry());
      code = flip_bits(code, 2);
      send_write_raw(index, code);
      send_read(index);
      wait_configuration(500);
      lookup_at_phase(i % 8, index, -1);
    end

    // Stuck-zero and stuck-one words
    for (int i = 0; i < 4; i++) begin
      int index = make_index(i * 2, 200 + i, i % 2);
      send_write_raw(index, (i % 2 == 0) ? 64'h0 : ~64'h0);
      send_read(index);
      wait_configuration(500);
      for (int p = 0; p < 8; p++)
        lookup_at_phase(p, index, -1);
    end
    wait_lookups(200);
    send_counter_command(CMD_CLEAR_COUNTERS);
    check_counters_exact("double-bit and stuck errors");

    // Error entries in every bank
    for (int b = 0; b < 8; b++) begin
      single_entries[b] = make_index(b, 30 + b, b % 2);
      double_entries[b] = make_index(b, 60 + b, (b + 1) % 2);
      send_write_raw(single_entries[b], flip_bits(encode(random_entry()), 1));
      send_write_raw(double_entries[b], flip_bits(encode(random_entry()), 2));
      wait_configuration(500);
      error_entries.push_back(single_entries[b]);
      error_entries.push_back(double_entries[b]);
    end

    // Every port reads an error entry of a different bank in the same cycle, in both rotation directions
    for (int direction = 0; direction < 2; direction++)
      for (int k = 0; k < 8; k++) begin
        manual_lookups = 1'b1;
        lookup_valid = '0;
        wait_lookups(200);
        for (int p = 0; p < 8; p++) begin
          int bank = (direction == 0) ? (p + k) % 8 : (p + 8 - k) % 8;
          lookup_valid[p] = 1'b1;
          lookup_index[p*12 +: 12] = 12'(chance(50) ? single_entries[bank] : double_entries[bank]);
        end
        if (k % 2 == 0)
          send_read(error_entries[random_below(error_entries.size())]);
        step();
        lookup_valid = '0;
        manual_lookups = 1'b0;
      end
    check_counters_exact("simultaneous errors");

    // Clears and reads racing a stream of error events
    uniform_traffic(100);
    hot_entries = error_entries;
    hot_share = 60;
    cfg_rate = 100;
    cfg_weight[KIND_READ_COUNTERS] = 3;
    cfg_weight[KIND_CLEAR_COUNTERS] = 4;
    cfg_weight[KIND_READ] = 2;
    cfg_entries = error_entries;
    run_cycles(2500);
    drain(2000);
    send_counter_command(CMD_CLEAR_COUNTERS);
    check_counters_exact("clear racing events");

    // Loaded values and saturation
    send_set_counters(32'd1000, 32'd2000);
    wait_configuration(500);
    for (int p = 0; p < 8; p++)
      lookup_at_phase(p, error_entries[p], -1);
    check_counters_exact("set counters");
    send_set_counters(32'hFFFF_FFF0, 32'hFFFF_FFFA);
    wait_configuration(500);
    uniform_traffic(100);
    hot_entries = error_entries;
    hot_share = 100;
    run_cycles(40);
    drain(2000);
    check_counters_exact("saturation");
    if (expect_low[0] != COUNT_MAX || expect_low[1] != COUNT_MAX)
      error("saturation: counters did not reach FFFF_FFFF");
    uniform_traffic(100);
    hot_entries = error_entries;
    hot_share = 100;
    run_cycles(40);
    drain(2000);
    send_counter_command(CMD_CLEAR_COUNTERS);
    check_counters_exact("clear after saturation");

    // Loads racing error events
    uniform_traffic(100);
    hot_entries = error_entries;
    hot_share = 70;
    cfg_rate = 100;
    cfg_weight[KIND_SET_COUNTERS] = 2;
    cfg_weight[KIND_READ_COUNTERS] = 2;
    cfg_weight[KIND_CLEAR_COUNTERS] = 2;
    run_cycles(1000);
    drain(2000);
    send_counter_command(CMD_CLEAR_COUNTERS);
    wait_configuration(500);
    check_counters_exact("set racing events");
    $display("config: %0d counter answers checked", counter_checks_done);
  endtask

  task automatic test_race();
    int entries[$];
    entries.push_back(make_index(3, 17, 0));
    entries.push_back(make_index(3, 17, 1));
    entries.push_back(make_index(6, 200, 0));
    fill_entries(entries);
    uniform_traffic(100);
    hot_entries = entries;
    hot_share = 90;
    cfg_rate = 100;
    cfg_entries = entries;
    cfg_weight[KIND_WRITE] = 6;
    cfg_weight[KIND_RAW] = 2;
    cfg_weight[KIND_RAW_SINGLE] = 1;
    cfg_weight[KIND_READ] = 2;
    in_gap = 20;
    out_ready_percent = 80;
    run_cycles(3000);
    hot_share = 100;
    for (int p = 0; p < 8; p++)
      port_rate[p] = 50;
    run_cycles(2000);
    drain(2000);
    $display("race: %0d lookups in a write window, %0d returned the older entry, %0d the newest", raced_lookups,
             raced_old, raced_new);
    if (raced_lookups == 0)
      error("race: no lookup fell inside a write window");
  endtask

  task automatic test_saturate();
    longint port3_last;
    int best_phase[8];
    longint phase_start;
    int port3_count = 0;

    // All ports to bank 0, with writes and reads of bank 0 entries
    for (int p = 0; p < 8; p++) begin
      port_rate[p] = 100;
      port_banks[p] = 8'h01;
    end
    cfg_rate = 100;
    cfg_banks = 8'h01;
    cfg_weight[KIND_WRITE] = 4;
    cfg_weight[KIND_READ] = 2;
    cfg_weight[KIND_RAW] = 1;
    run_cycles(2000);
    drain(3000);
    for (int p = 0; p < 8; p++)
      if (!ready_low_seen[p])
        error($sformatf("saturate: lookup_ready of port %0d never fell", p));
    $display("saturate: %0d packets answered, longest wait for an answer header %0d cycles", packets_answered,
             answer_wait_max);

    // Reorder buffers full, with a slow bank 0 lookup at the head and other banks behind it
    for (int p = 0; p < 8; p++) begin
      port_rate[p] = 100;
      max_outstanding[p] = 0;
    end
    fill_reorder = 1'b1;
    cfg_rate = 100;
    cfg_banks = 8'h01;
    cfg_weight[KIND_WRITE] = 1;
    run_cycles(3000);
    drain(3000);
    begin
      int most = 0;
      for (int p = 0; p < 8; p++)
        if (max_outstanding[p] > most)
          most = max_outstanding[p];
      $display("saturate: at most %0d lookups outstanding on a port", most);
      if (most < TAGS)
        error($sformatf("saturate: no port reached %0d outstanding lookups (at most %0d)", TAGS, most));
    end

    // Phase of each port's quickest turn at bank 0
    for (int phase = 0; phase < 8; phase++) begin
      manual_lookups = 1'b1;
      lookup_valid = '0;
      wait_lookups(200);
      while (int'(cycle % 8) != phase)
        step();
      for (int p = 0; p < 8; p++) begin
        lookup_valid[p] = 1'b1;
        lookup_index[p*12 +: 12] = 12'(random_index_in_bank(0));
      end
      step();
      lookup_valid = '0;
    end
    wait_lookups(200);
    for (int p = 0; p < 8; p++) begin
      best_phase[p] = 0;
      for (int phase = 0; phase < 8; phase++)
        if (isolated_latency[p][0][phase] >= 0 &&
            isolated_latency[p][0][phase] < isolated_latency[p][0][best_phase[p]])
          best_phase[p] = phase;
    end

    // Seven ports send bank 0 one lookup per rotation into an empty queue, port 3 keeps its queue full, and
    // writes stream to bank 0
    cfg_rate = 100;
    cfg_banks = 8'h01;
    cfg_weight[KIND_WRITE] = 1;
    port3_last = NEVER;
    phase_start = cycle;
    while (cycle < phase_start + 3000) begin
      for (int p = 0; p < 8; p++) begin
        lookup_valid[p] = (p == 3) || int'(cycle % 8) == best_phase[p];
        lookup_index[p*12 +: 12] = 12'(random_index_in_bank(0));
        if (p != 3 && lookup_valid[p] && !s_lookup_ready[p])
          error($sformatf("starvation: port %0d not ready for its lookup", p));
      end
      step();
      for (int p = 0; p < 8; p++)
        if (p != 3 && s_resp_valid[p] && last_response[p] == cycle &&
            cycle - last_response_accept[p] != isolated_latency[p][0][best_phase[p]])
          error($sformatf("starvation: port %0d answered after %0d cycles, isolated %0d", p,
                          cycle - last_response_accept[p], isolated_latency[p][0][best_phase[p]]));
      if (s_resp_valid[3]) begin
        if (port3_last != NEVER && last_response_accept[3] <= port3_last - 12 && cycle - port3_last > 16)
          error($sformatf("starvation: port 3 waited %0d cycles between responses", cycle - port3_last));
        port3_last = cycle;
        port3_count++;
      end
    end
    manual_lookups = 1'b0;
    $display("starvation: port 3 answered %0d lookups in %0d cycles", port3_count, cycle - phase_start);
    if (port3_count < (cycle - phase_start) / 16 - 8)
      error($sformatf("starvation: port 3 answered only %0d lookups", port3_count));
    drain(3000);
    $display("starvation: %0d packets answered, longest wait for an answer header %0d cycles", packets_answered,
             answer_wait_max);
    test_yield();
  endtask

  // Configuration access against lookups that fill every turn at a bank
  localparam int YIELD_ACCESSES = 8;
  localparam int YIELD_BACKLOG = 8;
  localparam int YIELD_TAIL = 32;

  task automatic test_yield();
    int best[8][8];
    int idle_low[8];
    int idle_high[8];
    int idle_spread = 0;
    int idle_all_low = 1 << 30;
    int idle_all_high = 0;
    int spread[41];
    int above_low = 1 << 30;
    int above_high = -1;
    int checked = 0;
    logic [56:0] entry;
    traffic_off();
    configuration_off();
    manual_lookups = 1'b1;
    lookup_valid = '0;
    for (int k = 0; k <= 40; k++)
      spread[k] = 0;

    // Quickest phase of every port at every bank
    for (int b = 0; b < eight; b++)
      for (int phase = 0; phase < eight; phase++) begin
        wait_lookups(200);
        while (int'(cycle % 8) != phase)
          step();
        for (int p = 0; p < eight; p++) begin
          lookup_valid[p] = 1'b1;
          lookup_index[p*12 +: 12] = 12'(random_index_in_bank(b));
        end
        step();
        lookup_valid = '0;
      end
    wait_lookups(200);
    for (int p = 0; p < eight; p++)
      for (int b = 0; b < eight; b++) begin
        best[p][b] = 0;
        for (int phase = 0; phase < eight; phase++)
          if (isolated_latency[p][b][phase] < 0)
            error($sformatf("yield: port %0d bank %0d has no isolated latency for phase %0d", p, b, phase));
          else if (isolated_latency[p][b][phase] < isolated_latency[p][b][best[p][b]])
            best[p][b] = phase;
      end

    // Answer wait on an idle bank, WRITE and READ with the last word in every phase
    for (int b = 0; b < eight; b++) begin
      idle_low[b] = 1 << 30;
      idle_high[b] = 0;
      for (int k = 0; k < 16; k++) begin
        int index = make_index(b, random_below(256), k % 2);
        while (int'(cycle % 8) != k % 8)
          step();
        if (k < 8)
          send_write(index, random_entry());
        else
          send_read(index);
        wait_configuration(200);
        if (last_answer_wait < idle_low[b])
          idle_low[b] = int'(last_answer_wait);
        if (last_answer_wait > idle_high[b])
          idle_high[b] = int'(last_answer_wait);
      end
      if (idle_high[b] - idle_low[b] > idle_spread)
        idle_spread = idle_high[b] - idle_low[b];
      if (idle_low[b] < idle_all_low)
        idle_all_low = idle_low[b];
      if (idle_high[b] > idle_all_high)
        idle_all_high = idle_high[b];
    end

    // Seven ports fill their turns at bank b with lookups that joined an empty queue, and port x keeps a backlog,
    // so an access can only take the turn that port x gives up. Against an idle bank it waits for that turn and for
    // a fixed request path, which we bound by two rotations together. Only the turn wait varies, so every answer
    // wait under the pattern must lie within one rotation of the others.
    for (int b = 0; b < eight; b++)
      for (int x = 0; x < eight; x++) begin
        int targets[4];
        int access = 0;
        int x_count = 0;
        int yields = 0;
        int limit = idle_high[b] + 16;
        longint x_last = NEVER;
        longint send_at = NEVER;
        longint sent = NEVER;
        longint tail_end = NEVER;
        for (int k = 0; k < 4; k++)
          targets[k] = make_index(b, random_below(256), k % 2);
        wait_lookups(500);
        while (tail_end == NEVER || cycle < tail_end) begin
          for (int p = 0; p < eight; p++) begin
            lookup_valid[p] = (p == x) ? pending[x].size() < YIELD_BACKLOG : int'(cycle % 8) == best[p][b];
            lookup_index[p*12 +: 12] = 12'(targets[access < YIELD_ACCESSES ? random_below(4) : p % 4]);
            if (p != x && lookup_valid[p] && !s_lookup_ready[p])
              error($sformatf("yield: port %0d not ready for its lookup", p));
          end

          // One access at a time, WRITEs and a final READ, then every target looked up again in each rotation
          if (sent != NEVER) begin
            if (configuration_idle()) begin
              int above = int'(last_answer_wait) - idle_low[b];
              if (checked > 0 && (above - above_low > 7 + idle_spread || above_high - above > 7 + idle_spread)) begin
                error($sformatf("yield: bank %0d port %0d backlogged: access %0d to %03h answered %0d cycles above idle, earlier accesses %0d to %0d, more than one rotation apart",
                                b, x, access, targets[access % 4], above, above_low, above_high));
                tail_end = cycle;
              end
              if (above < above_low)
                above_low = above;
              if (above > above_high)
                above_high = above;
              spread[above < 0 ? 0 : above > 40 ? 40 : above]++;
              checked++;
              sent = NEVER;
              access++;
              if (access == YIELD_ACCESSES)
                tail_end = cycle + YIELD_TAIL;
            end else if (cycle - sent > limit + 16 ||
                         (answers.size() > 0 && answers[0].shown == 0 && cycle - answers[0].last_word >= limit)) begin
              error($sformatf("yield: bank %0d port %0d backlogged: access %0d to %03h not answered %0d cycles after its last word (idle %0d plus two rotations)",
                              b, x, access, targets[access % 4], limit, idle_high[b]));
              tail_end = cycle;
            end
          end else if (send_at != NEVER && cycle >= send_at) begin
            entry = random_entry();
            entry[56] = 1'b1;
            if (access == YIELD_ACCESSES - 1)
              send_read(targets[access % 4]);
            else
              send_write(targets[access % 4], entry);
            sent = cycle;
            send_at = NEVER;
          end
          step();

          // Port x gives up at most one turn per lookup, and the other ports none. Each access starts at another
          // count of port x responses and another phase, so the head of port x passes every queue position.
          if (s_resp_valid[x]) begin
            if (x_last != NEVER && cycle - x_last > 16)
              error($sformatf("yield: bank %0d: port %0d waited %0d cycles between responses", b, x,
                              cycle - x_last));
            if (x_last != NEVER)
              yields += int'((cycle - x_last - 1) / 8);
            x_last = cycle;
            x_count++;
            if (sent == NEVER && send_at == NEVER && access < YIELD_ACCESSES && x_count >= 6 &&
                x_count % 4 == access % 4)
              send_at = cycle + (access * 3) % 8;
          end
          for (int p = 0; p < eight; p++)
            if (p != x && s_resp_valid[p] && last_response[p] == cycle &&
                cycle - last_response_accept[p] != isolated_latency[p][b][best[p][b]])
              error($sformatf("yield: bank %0d: port %0d answered after %0d cycles, isolated %0d", b, p,
                              cycle - last_response_accept[p], isolated_latency[p][b][best[p][b]]));
        end
        lookup_valid = '0;
        if (yields < access)
          error($sformatf("yield: bank %0d port %0d: %0d accesses but port %0d gave up only %0d turns", b, x,
                          access, x, yields));
        wait_lookups(500);
        wait_configuration(500);
      end
    manual_lookups = 1'b0;
    begin
      string line = "";
      for (int k = 0; k <= 40; k++)
        if (spread[k] > 0)
          line = {line, $sformatf(" +%0d:%0d", k, spread[k])};
      $display("yield: idle answer wait %0d to %0d cycles over the banks, %0d accesses under the pattern, cycles above idle:%s",
               idle_all_low, idle_all_high, checked, line);
    end
  endtask

  task automatic test_protocol();
    int indices[$];
    fill_random_entries(64, indices);
    uniform_traffic(60);
    hot_entries = indices;
    hot_share = 30;
    in_gap = 30;
    out_ready_percent = 40;
    for (int i = 0; i < 400; i++) begin
      if (chance(50))
        send_malformed();
      else
        random_packet_of_any_kind(indices);
      wait_configuration(2000);
    end
    out_ready_percent = 100;
    in_gap = 0;
    for (int i = 0; i < 100; i++) begin
      send_malformed();
      if (chance(50))
        random_packet_of_any_kind(indices);
    end
    wait_configuration(5000);
    drain(2000);
    $display("protocol: %0d packets answered", packets_answered);
  endtask

  function automatic void random_packet_of_any_kind(int indices[$]);
    int index = indices[random_below(indices.size())];
    case (random_below(7))
      0: send_read(index);
      1: send_write(index, random_entry());
      2: send_write_raw(index, flip_bits(encode(random_entry()), random_below(3)));
      3: send_counter_command(CMD_READ_COUNTERS);
      4: send_counter_command(CMD_CLEAR_COUNTERS);
      5: send_set_counters(random32(), random32());
      default: send_read(random_below(4096));
    endcase
  endfunction

  // Reset starting in this cycle, then initialization and a check that the table and counters are clear
  task automatic reset_and_check(int edges, int indices[$]);
    apply_reset(edges);
    wait_ready(READY_RISE_CYCLES + 20);
    check_after_reset(indices);
  endtask

  // Entries written before the reset read as invalid, and the counters as zero
  task automatic check_after_reset(int indices[$]);
    send_read(indices[random_below(indices.size())]);
    send_counter_command(CMD_READ_COUNTERS);
    lookup_all_ports(indices[random_below(indices.size())]);
    run_cycles(30);
  endtask

  task automatic start_mixed_traffic(int indices[$]);
    uniform_traffic(100);
    hot_entries = indices;
    hot_share = 50;
    cfg_rate = 100;
    cfg_entries = indices;
    cfg_weight[KIND_READ] = 3;
    cfg_weight[KIND_WRITE] = 3;
    cfg_weight[KIND_RAW_SINGLE] = 1;
    cfg_weight[KIND_READ_COUNTERS] = 1;
    cfg_weight[KIND_CLEAR_COUNTERS] = 1;
    cfg_weight[KIND_SET_COUNTERS] = 1;
    cfg_weight[KIND_MALFORMED] = 1;
  endtask

  task automatic test_reset();
    int indices[$];
    int commands[6] = '{CMD_READ, CMD_WRITE, CMD_WRITE_RAW, CMD_READ_COUNTERS, CMD_CLEAR_COUNTERS, CMD_SET_COUNTERS};
    for (int row = 0; row < 256; row += 51)
      for (int b = 0; b < 8; b++)
        indices.push_back(make_index(b, row == 255 ? 255 : row, b % 2));
    for (int b = 0; b < 8; b++)
      indices.push_back(make_index(b, 255, (b + 1) % 2));

    // Reset alone in mid-traffic, lengths 3 to 6, with lookups offered through initialization
    for (int i = 0; i < 8; i++) begin
      drain(2000);
      fill_entries(indices);
      start_mixed_traffic(indices);
      out_ready_percent = 70;
      in_gap = 20;
      run_cycles(20 + random_below(200));
      reset_and_check(3 + (i % 4), indices);
      in_gap = 0;
      out_ready_percent = 100;
    end

    // A lone lookup accepted at every offset from the first reset edge, lengths 3 to 5
    for (int offset = -3; offset <= 16; offset++) begin
      int length = 3 + (offset + 3) % 3;
      int index = indices[(offset + 3) % indices.size()];
      drain(2000);
      send_write(index, random_entry());
      wait_configuration(500);
      if (offset >= 1) begin
        lookup_at_phase((offset + 3) % 8, index, -1);
        run_cycles(offset - 1);
        reset_and_check(length, indices);
      end else begin
        manual_lookups = 1'b1;
        lookup_valid = '0;
        rst_n = 1'b0;
        for (int k = 0; k < length; k++) begin
          lookup_valid = (k == -offset) ? 8'hFF : 8'h00;
          for (int p = 0; p < 8; p++)
            lookup_index[p*12 +: 12] = 12'(index);
          step();
        end
        lookup_valid = '0;
        manual_lookups = 1'b0;
        rst_n = 1'b1;
        wait_ready(READY_RISE_CYCLES + 20);
        check_after_reset(indices);
      end
    end

    // Reset at every word of every packet on cfg_in, with back-pressure on cfg_out
    foreach (commands[c])
      for (int word = 0; word < packet_words(commands[c]); word++) begin
        longint start;
        drain(2000);
        fill_entries(indices[0:7]);
        uniform_traffic(50);
        out_ready_percent = 50;
        send_any_packet(commands[c], indices);
        start = cycle;
        while (!(cfg_in_valid && s_cfg_in_ready && transmit.size() == packet_words(commands[c]) - word)) begin
          if (cycle - start > 500) begin
            error("reset test: packet word not reached");
            break;
          end
          step();
        end
        // Follow-on packets after the reset, so leftover words meet a parser that starts clean
        send_any_packet(commands[(c + 1) % 6], indices);
        reset_and_check(3 + random_below(2), indices);
        wait_configuration(2000);
        out_ready_percent = 100;
      end

    // Reset at every word of every answer on cfg_out, and of the reset notice
    foreach (commands[c])
      for (int word = 0; word < answer_words(commands[c]); word++) begin
        drain(2000);
        fill_entries(indices[0:7]);
        uniform_traffic(50);
        send_any_packet(commands[c], indices);
        hold_answer_at_word(word, 0);
        reset_and_check(3 + random_below(3), indices);
        manual_out_ready = 1'b0;
        out_ready_percent = 100;
        wait_configuration(2000);
      end
    for (int word = 0; word < NOTICE_WORDS; word++) begin
      drain(2000);
      manual_out_ready = 1'b1;
      cfg_out_ready = 1'b0;
      rst_n = 1'b0;
      run_cycles(3);
      rst_n = 1'b1;
      hold_answer_at_word(word, 1);
      reset_and_check(3, indices);
      manual_out_ready = 1'b0;
      wait_configuration(2000);
    end

    // Minimum length from random states
    for (int i = 0; i < 6; i++) begin
      start_mixed_traffic(indices);
      out_ready_percent = 50 + random_below(50);
      run_cycles(random_below(300));
      reset_and_check(3, indices);
    end
    drain(2000);
    $display("reset: %0d resets, %0d responses in the cycles before edge 4, %0d lookups discarded", resets_done,
             reset_responses, reset_discarded);
    $display("reset: %0d lookups offered in the first cycle of ready", first_cycle_accepts);
    if (reset_responses == 0 || reset_discarded == 0 || first_cycle_accepts == 0)
      error("reset: a reset case was not reached");
  endtask

  function automatic void send_any_packet(int command, int indices[$]);
    int index = indices[random_below(8)];
    case (command)
      CMD_READ: send_read(index);
      CMD_WRITE: send_write(index, random_entry());
      CMD_WRITE_RAW: send_write_raw(index, encode(random_entry()));
      CMD_SET_COUNTERS: send_set_counters(random32(), random32());
      default: send_counter_command(command);
    endcase
  endfunction

  // Hold cfg_out_ready low on a word of the first answer due, taking the words before it
  task automatic hold_answer_at_word(int word, bit notice);
    longint start = cycle;
    manual_out_ready = 1'b1;
    cfg_out_ready = 1'b0;
    forever begin
      if (answers.size() > 0 && (answers[0].command == -1) == notice && s_cfg_out_valid &&
          answers[0].taken == word) begin
        cfg_out_ready = 1'b0;
        break;
      end
      cfg_out_ready = s_cfg_out_valid && (answers.size() == 0 || (answers[0].command == -1) != notice ||
                                          answers[0].taken < word);
      if (cycle - start > 1000) begin
        error("reset test: answer word not reached");
        break;
      end
      step();
    end
    run_cycles(random_below(3));
  endtask

  task automatic test_hotbank();
    int indices[$];
    int hot = 5;
    fill_random_entries(128, indices);

    // Uniform lookups with configuration streaming to one bank
    uniform_traffic(100);
    hot_entries = indices;
    hot_share = 20;
    cfg_rate = 100;
    cfg_banks = 8'(1 << hot);
    cfg_weight[KIND_WRITE] = 4;
    cfg_weight[KIND_RAW] = 1;
    cfg_weight[KIND_READ] = 3;
    cfg_weight[KIND_READ_COUNTERS] = 1;
    run_cycles(4000);
    $display("hotbank: %0d packets answered, longest wait for an answer header %0d cycles", packets_answered,
             answer_wait_max);

    // Three older lookups for other banks ahead of a lookup for an empty bank queue
    traffic_off();
    manual_lookups = 1'b1;
    lookup_valid = '0;
    for (int i = 0; i < 100; i++) begin
      int banks[8][40];
      int length[8];
      int position[8];
      bit busy;
      int rounds = 1 + random_below(8);
      for (int p = 0; p < 8; p++) begin
        int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
        for (int k = 7; k > 0; k--) begin
          int j = random_below(k + 1);
          int t = order[k];
          order[k] = order[j];
          order[j] = t;
        end
        length[p] = rounds * 3 + 1;
        position[p] = 0;
        for (int k = 0; k < rounds * 3; k++)
          banks[p][k] = order[k % 3];
        banks[p][rounds * 3] = order[3];
      end
      wait_lookups(2000);
      do begin
        busy = 1'b0;
        for (int p = 0; p < 8; p++) begin
          lookup_valid[p] = position[p] < length[p];
          if (lookup_valid[p]) begin
            busy = 1'b1;
            lookup_index[p*12 +: 12] = 12'(random_index_in_bank(banks[p][position[p]]));
            if (s_lookup_ready[p])
              position[p]++;
          end
        end
        step();
      end while (busy);
      lookup_valid = '0;
    end
    manual_lookups = 1'b0;
    drain(3000);
    $display("hotbank: %0d lookups for an empty queue behind three others (%0d not held by an earlier response), latency at most %0d",
             ingress_case_count, ingress_free_count, ingress_case_latency_max);
    if (ingress_case_count == 0)
      error("hotbank: the ingress case never occurred");
    test_starve();
  endtask

  // Every port sends one bank one lookup per rotation, port x with a wait of 7 and the others with waits 0 to 6,
  // so every turn of the bank carries a lookup that joined an empty queue. Port x accepts each lookup one cycle
  // after the turn of its previous one. A READ, WRITE or WRITE_RAW of the bank must wait until the pattern stops,
  // and its last word is placed at each of the eight cycles of the pattern.
  localparam int STARVE_LEAD = 4;
  localparam int STARVE_HOLD = 6;

  task automatic test_starve();
    int cases = 0;
    int waiting_accepts = 0;
    traffic_off();
    configuration_off();
    manual_lookups = 1'b1;
    lookup_valid = '0;
    wait_lookups(500);
    wait_configuration(500);
    if (!rotation_known) begin
      lookup_at_phase(0, random_below(4096), -1);
      manual_lookups = 1'b1;
      wait_lookups(100);
    end
    if (!rotation_known)
      error("starve: rotation not known");

    for (int x = 0; x < eight; x++) begin
      int bank = (x + 7) % 8;
      int wait_of[8];
      int accept_phase[8];
      bit reached[8];
      for (int p = 0; p < eight; p++) begin
        wait_of[p] = (p == x) ? 7 : phase_of(p - x - 1);
        accept_phase[p] = phase_of(turn_phase(p, bank) - wait_of[p]);
      end
      for (int k = 0; k < eight; k++)
        reached[k] = 1'b0;

      for (int k = 0; k < eight; k++) begin
        int command = (k % 2 == 0) ? CMD_READ : (k % 4 == 1) ? CMD_WRITE : CMD_WRITE_RAW;
        int target = (bank == 2 && command == CMD_READ) ? 12'hbea : random_index_in_bank(bank);
        int words = packet_words(command);
        int x_waiting = 0;
        longint start;
        longint planned;
        longint last_word = NEVER;
        longint stop = NEVER;
        bit offered_x;
        wait_lookups(500);
        wait_configuration(500);
        start = cycle;
        planned = start + 8 * STARVE_LEAD;
        planned += phase_of(accept_phase[x] + k - planned);

        while (stop == NEVER || cycle < stop || !lookups_idle()) begin
          for (int p = 0; p < eight; p++) begin
            lookup_valid[p] = (stop == NEVER || cycle < stop) && phase_of(cycle) == accept_phase[p];
            lookup_index[p*12 +: 12] = 12'(random_index_in_bank(bank));
            if (lookup_valid[p] && !s_lookup_ready[p])
              error($sformatf("starve: port %0d not ready for its lookup", p));
          end
          offered_x = lookup_valid[x];

          // The packet goes out so that its last word is accepted in the planned cycle
          if (cycle == planned - words) begin
            logic [31:0] packet_words_out[$];
            logic [63:0] code = encode(random_entry());
            packet_words_out.push_back(header_word(command, (target == 12'hbea) ? 8'hA9 : random_sequence(), target));
            if (command != CMD_READ) begin
              packet_words_out.push_back(code[31:0]);
              packet_words_out.push_back(command == CMD_WRITE ? {random32() & 32'hFE00_0000 | 32'(code[56:32])} :
                                         code[63:32]);
            end
            push_words(packet_words_out);
          end
          step();

          if (last_word == NEVER && transmit.size() == 0 && answers.size() > 0 && cycle > planned - words) begin
            last_word = answers[answers.size() - 1].last_word;
            stop = last_word + 8 * STARVE_HOLD;
            reached[phase_of(last_word - accept_phase[x])] = 1'b1;
          end
          if (offered_x && pending[x].size() > 0 && pending[x][pending[x].size() - 1].accept == cycle - 1 &&
              pending[x][pending[x].size() - 1].access_waiting)
            x_waiting++;
          if (stop != NEVER && cycle <= stop && answers.size() > 0 && answers[0].header_seen == cycle)
            error($sformatf("starve: bank %0d: access %08h answered in cycle %0d while every turn of the bank was taken (last word %0d, pattern until %0d)",
                            bank, answers[0].data[0], cycle, last_word, stop));
          for (int p = 0; p < eight; p++)
            if (s_resp_valid[p] && last_response[p] == cycle && last_response_accept[p] >= start &&
                cycle - last_response_accept[p] != LATENCY_MIN + wait_of[p])
              error($sformatf("starve: bank %0d: port %0d accepted %0d with wait %0d answered %0d, after %0d cycles, expected %0d (access last word %0d)",
                              bank, p, last_response_accept[p], wait_of[p], cycle, cycle - last_response_accept[p],
                              LATENCY_MIN + wait_of[p], last_word));
          if (cycle - start > 8 * (STARVE_LEAD + STARVE_HOLD) + 200) begin
            error($sformatf("starve: bank %0d: pattern did not end", bank));
            break;
          end
        end

        // The access completes once the pattern stops, and a write reads back
        wait_configuration(300);
        if (last_answer.header_seen < stop)
          error($sformatf("starve: bank %0d: access %08h answered in cycle %0d, before the pattern stopped in %0d",
                          bank, last_answer.data[0], last_answer.header_seen, stop));
        if (x_waiting == 0)
          error($sformatf("starve: bank %0d: port %0d accepted no lookup while the access waited", bank, x));
        waiting_accepts += x_waiting;
        if (command != CMD_READ) begin
          send_read(target);
          wait_configuration(300);
        end
        cases++;
      end
      for (int k = 0; k < eight; k++)
        if (!reached[k])
          error($sformatf("starve: bank %0d: no access with its last word %0d cycles after an accept of port %0d", bank,
                          k, x));
    end
    lookup_valid = '0;
    manual_lookups = 1'b0;
    $display("starve: %0d accesses held by a full bank, %0d lookups of the wait-7 port accepted while one waited", cases,
             waiting_accepts);
  endtask

  // Random phases of every kind of traffic, with resets in between
  task automatic test_random();
    int indices[$];
    fill_random_entries(128, indices);
    for (int phase = 0; phase < 14; phase++) begin
      for (int p = 0; p < 8; p++) begin
        port_rate[p] = chance(20) ? 0 : random_below(101);
        port_banks[p] = chance(30) ? 8'(1 << random_below(8)) : chance(50) ? 8'hFF : 8'(random32() | 1);
      end
      hot_entries = indices;
      hot_share = random_below(60);
      fill_reorder = chance(15);
      cfg_rate = 30 + random_below(71);
      cfg_entries.delete();
      if (chance(50))
        cfg_entries = indices;
      cfg_banks = chance(50) ? 8'hFF : 8'(1 << random_below(8));
      for (int k = 0; k < 9; k++)
        cfg_weight[k] = random_below(4);
      in_gap = random_below(40);
      out_ready_percent = 30 + random_below(71);
      run_cycles(400 + random_below(1600));
      if (chance(30)) begin
        apply_reset(3 + random_below(3));
        wait_ready(READY_RISE_CYCLES + 20);
        configuration_off();
        traffic_off();
        fill_entries(indices[0:15]);
      end
    end
    drain(5000);
    send_counter_command(CMD_CLEAR_COUNTERS);
    check_counters_exact("random");
    $display("random: %0d resets, %0d packets answered, %0d counter answers checked", resets_done - 1,
             packets_answered, counter_checks_done);
  endtask

  // ------------------------------------------------------------------
  // Error counters against READ commands

  // Counter values read back when nothing else is in flight
  task automatic expect_counters(string where, longint corrected, longint uncorrectable);
    drain(2000);
    send_counter_command(CMD_READ_COUNTERS);
    wait_configuration(500);
    if (longint'(last_answer.seen[2]) != corrected || longint'(last_answer.seen[3]) != uncorrectable)
      error($sformatf("%s: counters %0d and %0d, expected %0d and %0d", where, last_answer.seen[2],
                      last_answer.seen[3], corrected, uncorrectable));
  endtask

  task automatic expect_read_status(int index, int status);
    send_read(index);
    wait_configuration(500);
    if (last_answer.seen[1] != 32'(status))
      error($sformatf("READ of %03h: status %0d, expected %0d", index, last_answer.seen[1], status));
  endtask

  function automatic longint lookups_of(int indices[$]);
    longint total = 0;
    foreach (indices[i])
      total += entry_lookups[indices[i]];
    return total;
  endfunction

  // A READ of an entry and lookups of it, the lookups offered this many cycles after the READ's header is
  // accepted, or before it when negative. read_first tells whether the READ's answer came before the response of
  // the lookup on the offset's port.
  task automatic read_beside_lookups(int index, int offset, bit all_ports, output bit read_first);
    int port = (offset + 64) % 8;
    wait_lookups(200);
    wait_configuration(500);
    if (offset < 0) begin
      if (all_ports)
        lookup_all_ports(index);
      else
        lookup_at_phase(port, index, -1);
      run_cycles(-offset - 1);
      send_read(index);
    end else begin
      send_read(index);
      while (transmit.size() > 0)
        step();
      run_cycles(offset);
      if (all_ports)
        lookup_all_ports(index);
      else
        lookup_at_phase(port, index, -1);
    end
    wait_configuration(500);
    wait_lookups(200);
    read_first = last_answer.header_seen < last_response[port];
  endtask

  task automatic test_counters();
    int single_entries[$];
    int double_entries[$];
    int single_hot[$];
    int double_hot[$];
    longint corrected;
    longint uncorrectable;
    int read_first_count = 0;
    int lookup_first_count = 0;
    logic [56:0] entry;

    // A corrupted entry of each kind in every bank
    for (int b = 0; b < 8; b++) begin
      single_entries.push_back(make_index(b, 40 + b, b % 2));
      double_entries.push_back(make_index(b, 80 + b, (b + 1) % 2));
      entry = random_entry();
      entry[56] = 1'b1;
      send_write_raw(single_entries[b], flip_bits(encode(entry), 1));
      send_write_raw(double_entries[b], flip_bits(encode(random_entry()), 2));
    end
    wait_configuration(2000);

    // READs leave the loaded counts as they are
    send_set_counters(32'd1000, 32'd2000);
    wait_configuration(500);
    expect_counters("counters loaded", 1000, 2000);
    for (int b = 0; b < 8; b++) begin
      expect_read_status(single_entries[b], ST_CORRECTED);
      expect_read_status(double_entries[b], ST_UNCORRECTABLE);
    end
    expect_counters("READs of corrupted entries", 1000, 2000);

    // Lookups of the same entries, one at a time and on every port at once
    for (int b = 0; b < 8; b++) begin
      lookup_at_phase(b, single_entries[b], -1);
      lookup_at_phase((b + 3) % 8, single_entries[b], -1);
      lookup_at_phase((b + 5) % 8, double_entries[b], -1);
    end
    expect_counters("lookups of corrupted entries", 1016, 2008);
    lookup_all_ports(single_entries[2]);
    lookup_all_ports(double_entries[6]);
    expect_counters("lookups on every port", 1024, 2016);

    // Every port on another bank in the same cycle, with a READ in flight
    wait_lookups(200);
    manual_lookups = 1'b1;
    for (int p = 0; p < 8; p++) begin
      lookup_valid[p] = 1'b1;
      lookup_index[p*12 +: 12] = 12'(p < 5 ? single_entries[(p + 3) % 8] : double_entries[(p + 3) % 8]);
    end
    if (s_lookup_ready !== 8'hFF)
      error($sformatf("counters: lookup_ready %b on idle ports", s_lookup_ready));
    send_read(single_entries[3]);
    step();
    lookup_valid = '0;
    manual_lookups = 1'b0;
    expect_counters("lookups of every bank", 1029, 2019);

    // Near the limit a READ adds nothing, and lookups stop at FFFF_FFFF
    send_set_counters(32'hFFFF_FFFE, 32'hFFFF_FFFE);
    wait_configuration(500);
    expect_read_status(single_entries[0], ST_CORRECTED);
    expect_read_status(double_entries[0], ST_UNCORRECTABLE);
    expect_counters("READs near the limit", 64'hFFFF_FFFE, 64'hFFFF_FFFE);
    lookup_at_phase(1, single_entries[0], -1);
    lookup_at_phase(2, double_entries[0], -1);
    expect_counters("lookups to the limit", COUNT_MAX, COUNT_MAX);
    lookup_all_ports(single_entries[1]);
    lookup_all_ports(double_entries[1]);
    expect_read_status(single_entries[1], ST_CORRECTED);
    expect_counters("lookups at the limit", COUNT_MAX, COUNT_MAX);

    // Loads at the limit while lookup events arrive
    uniform_traffic(100);
    hot_entries = {single_entries, double_entries};
    hot_share = 100;
    for (int i = 0; i < 16; i++) begin
      send_set_counters(32'hFFFF_FFFF - random_below(3), 32'hFFFF_FFFF - random_below(3));
      send_counter_command(CMD_READ_COUNTERS);
      wait_configuration(1000);
    end
    run_cycles(100);
    expect_counters("loads at the limit", COUNT_MAX, COUNT_MAX);

    // Clear at the limit
    send_counter_command(CMD_CLEAR_COUNTERS);
    wait_configuration(500);
    if (last_answer.seen[2] != 32'hFFFF_FFFF || last_answer.seen[3] != 32'hFFFF_FFFF)
      error($sformatf("clear at the limit returned %0d and %0d", last_answer.seen[2], last_answer.seen[3]));
    expect_counters("cleared", 0, 0);

    // READ and lookups of one entry at every offset between them, in both orders
    corrected = lookups_of(single_entries);
    uncorrectable = lookups_of(double_entries);
    for (int round = 0; round < 2; round++) begin
      int bank = (round == 0) ? 0 : 7;
      for (int offset = -16; offset <= 16; offset++) begin
        bit read_first;
        int index = (offset % 2 == 0) ? single_entries[bank] : double_entries[bank];
        read_beside_lookups(index, offset, offset % 3 == 0, read_first);
        if (read_first)
          read_first_count++;
        else
          lookup_first_count++;
      end
    end
    expect_counters("READs beside lookups", lookups_of(single_entries) - corrected,
                    lookups_of(double_entries) - uncorrectable);
    $display("counters: READ answered first %0d times, lookup first %0d times", read_first_count,
             lookup_first_count);
    if (read_first_count == 0 || lookup_first_count == 0)
      error("counters: READ and lookups were not answered in both orders");

    // Clears and reads among lookups and READs of the corrupted entries of one bank. Each event is counted once,
    // in a clear's answer or in the counters left at the end.
    send_counter_command(CMD_CLEAR_COUNTERS);
    wait_configuration(500);
    clears_answered = 0;
    clear_returned[0] = 0;
    clear_returned[1] = 0;
    corrupted_reads_answered = 0;
    corrected = lookups_of(single_entries);
    uncorrectable = lookups_of(double_entries);
    for (int round = 0; round < 2; round++) begin
      int bank = (round == 0) ? 3 : 6;
      single_hot = '{single_entries[bank]};
      double_hot = '{double_entries[bank]};
      for (int p = 0; p < 8; p++) begin
        port_rate[p] = 60;
        port_banks[p] = (p < 4) ? 8'(1 << bank) : 8'hFF;
      end
      hot_entries = {single_hot, double_hot};
      hot_share = 60;
      cfg_rate = 100;
      cfg_entries = {single_hot, double_hot};
      cfg_weight[KIND_READ] = 6;
      cfg_weight[KIND_READ_COUNTERS] = 2;
      cfg_weight[KIND_CLEAR_COUNTERS] = 2;
      run_cycles(1200);
      drain(2000);
    end
    corrected = lookups_of(single_entries) - corrected;
    uncorrectable = lookups_of(double_entries) - uncorrectable;
    send_counter_command(CMD_READ_COUNTERS);
    wait_configuration(500);
    $display("counters: %0d clears returned %0d and %0d, %0d and %0d left, for %0d and %0d lookup events and %0d READs of corrupted entries",
             clears_answered, clear_returned[0], clear_returned[1], last_answer.seen[2], last_answer.seen[3],
             corrected, uncorrectable, corrupted_reads_answered);
    if (clear_returned[0] + longint'(last_answer.seen[2]) != corrected ||
        clear_returned[1] + longint'(last_answer.seen[3]) != uncorrectable)
      error($sformatf("counters: cleared and left %0d and %0d, lookup events %0d and %0d",
                      clear_returned[0] + longint'(last_answer.seen[2]),
                      clear_returned[1] + longint'(last_answer.seen[3]), corrected, uncorrectable));
    if (clears_answered < 10 || corrupted_reads_answered < 20 || corrected == 0 || uncorrectable == 0)
      error("counters: too few clears, READs or lookup events under mixed traffic");
    $display("counters: %0d counter answers checked", counter_checks_done);
  endtask

  // One process per test keeps each generated function small
  bit test_started = 1'b0;
  bit test_finished = 1'b0;
  bit test_known;

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "smoke") begin
      test_smoke();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "race") begin
      test_race();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturate") begin
      test_saturate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "protocol") begin
      test_protocol();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hotbank") begin
      test_hotbank();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "counters") begin
      test_counters();
      test_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Main

  initial begin
    period_ns = 0.833;
    seed = 1;
    max_errors = 1;
    test_name = "smoke";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("test=%s", test_name));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    late_ns = $floor(period_ns * 300.0) / 1000.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // A bound held in a variable keeps the simulator from unrolling a loop
    eight = 8;
    cycle = -1;
    errors = 0;
    stopping = 1'b0;
    first_error = "";
    checks_on = 1'b0;
    reset_low = 1'b0;
    reset_first = NEVER;
    reset_release = NEVER;
    reset_flushed = 1'b1;
    resets_done = 0;
    reset_responses = 0;
    reset_discarded = 0;
    first_cycle_accepts = 0;
    cfg_ready_up = 1'b0;
    responses_total = 0;
    window_start = NEVER;
    window_end = NEVER;
    empty_queue_latency_max = 0;
    raced_lookups = 0;
    raced_old = 0;
    raced_new = 0;
    ingress_case_count = 0;
    ingress_free_count = 0;
    empty_queue_count = 0;
    joined_empty_count = 0;
    joined_empty_waiting_count = 0;
    undecided_count = 0;
    bound_count = 0;
    bound_free_count = 0;
    bound_free_latency_max = 0;
    ingress_case_latency_max = 0;
    lookups_accepted = 0;
    packets_answered = 0;
    answer_wait_max = 0;
    last_answer_wait = 0;
    counter_checks_done = 0;
    last_answer = new_answer('0, ST_OK);
    clears_answered = 0;
    clear_returned[0] = 0;
    clear_returned[1] = 0;
    corrupted_reads_answered = 0;
    for (int i = 0; i < 4096; i++)
      entry_lookups[i] = 0;
    out_hold = 1'b0;
    in_holding = 1'b0;
    in_gap = 0;
    out_ready_percent = 100;
    manual_out_ready = 1'b0;
    reorder_bank0_limit = 6;
    void'($value$plusargs("bank0_limit=%d", reorder_bank0_limit));
    debug_counters = $test$plusargs("debug_counters");
    for (int p = 0; p < 8; p++) begin
      max_outstanding[p] = 0;
      window_responses[p] = 0;
      window_outstanding[p] = 0;
      responded[p] = 1'b0;
      last_response[p] = -NEVER;
      last_response_accept[p] = -NEVER;
      ready_up[p] = 1'b0;
      ready_rise[p] = NEVER;
      ready_low_seen[p] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        pending_bank[p][b] = 0;
        for (int phase = 0; phase < 8; phase++)
          isolated_latency[p][b][phase] = -1;
      end
    end
    reset_counters();
    reset_table();
    reset_turns();
    traffic_off();
    configuration_off();

    // Code examples of the specification
    if (encode('0) !== 64'h0600_0000_0000_0000 ||
        encode({1'b1, 8'h05, 48'h0123_4567_89ab}) !== 64'h6905_0123_4567_89ab ||
        decode(64'h0).outcome != OUT_UNCORRECTABLE || decode(~64'h0).outcome != OUT_UNCORRECTABLE)
      error("reference code does not match the examples");

    // Inputs at rest, power-up reset
    rst_n = 1'b0;
    lookup_valid = '0;
    lookup_index = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    started = 1'b1;
    run_cycles(8);
    rst_n = 1'b1;
    wait_ready(READY_RISE_CYCLES + 20);
    wait_configuration(100);

    test_known = test_name inside {"smoke", "workload", "latency", "config", "race", "saturate", "protocol", "reset",
                                   "hotbank", "random", "counters"};
    if (!test_known)
      error($sformatf("unknown test %s", test_name));
    test_started = 1'b1;
    wait (test_finished);
    drain(5000);
    $display("%0d lookups accepted, %0d answered, %0d packets answered", lookups_accepted, responses_total,
             packets_answered);
    $display("%0d lookups accepted into an empty queue, %0d of them not held by the previous response, latency at most %0d",
             bound_count, bound_free_count, bound_free_latency_max);
    $display("%0d lookups joined an empty queue, %0d of them while an access to the bank waited, %0d not held by the previous response",
             joined_empty_count, joined_empty_waiting_count, empty_queue_count);
    $display("%0d lookups undecided between an empty and a non-empty queue", undecided_count);
    $display("FIGURE latency_empty_queue_max_cycles %0d", empty_queue_latency_max);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
