package tmu_tb_model;

  localparam int SLOTS = 4;
  localparam int COMMS = 256;

  // command opcodes
  localparam logic [3:0] OPCODE_POST = 4'd0;
  localparam logic [3:0] OPCODE_FLUSH = 4'd1;
  localparam logic [3:0] OPCODE_RESTORE = 4'd2;
  localparam logic [3:0] OPCODE_COUNTER_LOAD = 4'd3;
  localparam logic [3:0] OPCODE_RESUME = 4'd4;
  localparam logic [3:0] OPCODE_PROBE = 4'd5;

  // referral kinds
  localparam logic [3:0] KIND_ARRIVAL = 4'd0;
  localparam logic [3:0] KIND_COMMAND = 4'd1;
  localparam logic [3:0] KIND_POSTED = 4'd2;
  localparam logic [3:0] KIND_UNEXPECTED = 4'd3;
  localparam logic [3:0] KIND_WILDCARD = 4'd4;
  localparam logic [3:0] KIND_FLUSH_DONE = 4'd5;

  // referral reasons
  localparam logic [3:0] REASON_FIRMWARE_MODE = 4'd0;
  localparam logic [3:0] REASON_BUCKET_FULL = 4'd1;
  localparam logic [3:0] REASON_WILDCARD_FULL = 4'd2;
  localparam logic [3:0] REASON_WILDCARD_UNEXPECTED = 4'd3;
  localparam logic [3:0] REASON_COUNTER_WINDOW = 4'd4;
  localparam logic [3:0] REASON_FLUSH_ENTRY = 4'd5;
  localparam logic [3:0] REASON_FLUSH_DONE = 4'd6;
  localparam logic [3:0] REASON_PROBE = 4'd7;
  localparam logic [3:0] REASON_RESUME_REFUSED = 4'd8;
  localparam logic [3:0] REASON_CONFIG_REFUSED = 4'd9;
  localparam logic [3:0] REASON_ILLEGAL = 4'd10;

  // queue field and row selectors
  localparam int QUEUE_POSTED = 0;
  localparam int QUEUE_UNEXPECTED = 1;
  localparam int QUEUE_WILDCARD = 2;

  typedef struct packed {
    logic valid;
    logic any_tag;
    logic [15:0] counter;
    logic [15:0] source;
    logic [15:0] tag;
    logic [13:0] handle;
  } slot_t;

  typedef struct packed {
    logic [31:0] barrier;
    logic [95:0] record;
  } flush_referral_t;

  // per-communicator state
  slot_t posted [COMMS][4][SLOTS];
  slot_t unexpected [COMMS][4][SLOTS];
  slot_t wildcard_row [COMMS][SLOTS];
  logic [15:0] posting_counter [COMMS];
  logic [15:0] arrival_counter [COMMS];
  int posted_quadrant [COMMS][4];
  int arrival_quadrant [COMMS][4];
  int wildcard_count [COMMS];
  logic [7:0] sequence_number [COMMS];
  bit firmware_mode [COMMS];
  bit flush_pending [COMMS];
  bit probe_mark [COMMS];

  // resume hold, one in each slice
  localparam int HOLD_LIMIT = 36;
  localparam int HOLD_CYCLES = 1024;
  localparam int HOLD_MARGIN = 16;
  localparam int HOLD_QUIET = 64;
  localparam int HOLD_BEHIND = 8;
  localparam int FLUSH_PASS_CYCLES = 2 * (9 * SLOTS + 1);

  localparam int END_RESUME = 0;
  localparam int END_REFERRAL = 1;
  localparam int END_FLUSH = 2;
  localparam int END_LIMIT = 3;
  localparam int END_TIMEOUT = 4;

  bit hold_holding [4];
  int hold_owner [4];
  int hold_started [4];
  logic [80:0] hold_ops [4][$];

  // After a hold ends, its replays and any operation of its last owner that was held behind them may still be in the
  // slice, and a probe of another communicator may then find the hold busy or idle. The bench keeps such probes, and
  // the last owner's packets, out of this window. It closes after HOLD_QUIET cycles with nothing of the slice
  // outstanding, or, while the output streams flow and the other slices have little outstanding, once the replays
  // must have issued. Only operations of the last
  // owner accepted within HOLD_BEHIND cycles of the end can have issued before the slice saw the end, and so be held
  // behind the replays; later ones pass the hold and do not keep the window open.
  bit hold_window [4];
  bit hold_pending [4];
  int hold_previous [4];
  int hold_busy_until [4];
  int hold_ended [4];
  bit hold_flowing [4];
  int hold_quiet [4];

  // expected and observed streams
  logic [47:0] expected_results [COMMS][$];
  logic [47:0] early_results [COMMS][$];
  logic [95:0] expected_referrals [COMMS][$];
  flush_referral_t expected_flush [COMMS][$];
  logic [80:0] deferred [COMMS][$];
  int referrals_pushed [COMMS];
  int referrals_taken [COMMS];
  logic [7:0] observed_sequence [COMMS];

  // what firmware sees
  logic [95:0] flushed [COMMS][$];
  int flushes_done [COMMS];
  int reason_seen [COMMS][16];
  logic [7:0] reason_sequence [COMMS][16];

  // statistics
  int reason_count [16];
  int origin_count [2];
  int resumes_accepted;
  int restores_accepted;
  int counter_loads_accepted;
  int flushes_accepted;
  int deferred_before_done;
  int deferred_after_done;
  int results_seen;
  int referrals_seen;
  int holds_started;
  int hold_ends [5];
  int operations_held;

  // communicators whose outcomes depend on timing, checked as a scoreboard
  bit loose [COMMS];
  logic [80:0] loose_ops [COMMS][$];
  bit loose_accounted [COMMS][$];
  int loose_post_index [COMMS][int];
  int loose_header_index [COMMS][int];
  int loose_last_referred [COMMS];
  int loose_resume_index [COMMS];
  int loose_probe_index [COMMS];
  int loose_resume_cycle [COMMS];
  int loose_probe_cycle [COMMS];
  int loose_latest_result [COMMS];

  int errors;
  int cycle;
  bit verbose;

  longint unsigned random_state;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed};
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic int slice_of(logic [7:0] comm);
    return int'(comm[7:6] ^ comm[5:4] ^ comm[3:2] ^ comm[1:0]);
  endfunction

  // op word: the command record, bit 80 set for a header
  function automatic logic [80:0] header_op(logic [63:0] header);
    logic [80:0] op;
    op = '0;
    op[80] = 1'b1;
    op[11:4] = header[53:46];
    op[25:12] = header[13:0];
    op[41:26] = header[29:14];
    op[57:42] = header[45:30];
    return op;
  endfunction

  function automatic logic [80:0] command_op(logic [79:0] command);
    return {1'b0, command};
  endfunction

  function automatic string describe_referral(logic [95:0] r);
    return $sformatf("comm %0d kind %0d reason %0d seq %0d opcode %0d queue %0d handle %h tag %h source %h counter %h any_tag %0d any_source %0d zero %0d",
                     r[87:80], r[67:64], r[71:68], r[79:72], r[91:88], r[93:92], r[13:0], r[29:14], r[45:30],
                     r[61:46], r[62], r[63], r[95:94]);
  endfunction

  function automatic string describe_expected(logic [95:0] r, logic [7:0] sequence_value);
    r[79:72] = sequence_value;
    return describe_referral(r);
  endfunction

  function automatic string describe_result(logic [47:0] r);
    return $sformatf("comm %0d origin %0d receive %h message %h zero %h", r[35:28], r[36], r[13:0], r[27:14], r[47:37]);
  endfunction

  function automatic void clear_statistics();
    for (int i = 0; i < 16; i++)
      reason_count[i] = 0;
    origin_count[0] = 0;
    origin_count[1] = 0;
    resumes_accepted = 0;
    restores_accepted = 0;
    counter_loads_accepted = 0;
    flushes_accepted = 0;
    deferred_before_done = 0;
    deferred_after_done = 0;
    results_seen = 0;
    referrals_seen = 0;
    holds_started = 0;
    for (int i = 0; i < 5; i++)
      hold_ends[i] = 0;
    operations_held = 0;
  endfunction

  function automatic void reset_model();
    for (int c = 0; c < COMMS; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < SLOTS; i++) begin
          posted[c][b][i] = '0;
          unexpected[c][b][i] = '0;
        end
        posted_quadrant[c][b] = 0;
        arrival_quadrant[c][b] = 0;
      end
      for (int i = 0; i < SLOTS; i++)
        wildcard_row[c][i] = '0;
      posting_counter[c] = '0;
      arrival_counter[c] = '0;
      wildcard_count[c] = 0;
      sequence_number[c] = '0;
      firmware_mode[c] = 1'b0;
      flush_pending[c] = 1'b0;
      probe_mark[c] = 1'b0;
      expected_results[c].delete();
      early_results[c].delete();
      expected_referrals[c].delete();
      expected_flush[c].delete();
      deferred[c].delete();
      referrals_pushed[c] = 0;
      referrals_taken[c] = 0;
      observed_sequence[c] = '0;
      flushed[c].delete();
      flushes_done[c] = 0;
      for (int r = 0; r < 16; r++) begin
        reason_seen[c][r] = 0;
        reason_sequence[c][r] = '0;
      end
      loose[c] = 1'b0;
      loose_ops[c].delete();
      loose_accounted[c].delete();
      loose_post_index[c].delete();
      loose_header_index[c].delete();
    end
    for (int s = 0; s < 4; s++) begin
      hold_holding[s] = 1'b0;
      hold_ops[s].delete();
      hold_window[s] = 1'b0;
      hold_pending[s] = 1'b0;
      hold_previous[s] = -1;
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int c = 0; c < COMMS; c++)
      total += expected_results[c].size() + early_results[c].size() + expected_referrals[c].size()
             + expected_flush[c].size() + deferred[c].size();
    for (int s = 0; s < 4; s++)
      total += hold_ops[s].size();
    return total;
  endfunction

  function automatic int outstanding_of(int comm);
    int slice;
    int held;
    slice = slice_of(comm[7:0]);
    held = hold_holding[slice] && hold_owner[slice] == comm ? hold_ops[slice].size() : 0;
    return expected_results[comm].size() + early_results[comm].size() + expected_referrals[comm].size()
         + expected_flush[comm].size() + deferred[comm].size() + held;
  endfunction

  function automatic int outstanding_in(int slice);
    int total;
    total = hold_ops[slice].size();
    for (int c = 0; c < COMMS; c++)
      if (slice_of(c[7:0]) == slice)
        total += expected_results[c].size() + early_results[c].size() + expected_referrals[c].size()
               + expected_flush[c].size() + deferred[c].size();
    return total;
  endfunction

  // rows
  function automatic slot_t row_slot(int queue, int comm, int bucket, int index);
    if (queue == QUEUE_POSTED)
      return posted[comm][bucket][index];
    if (queue == QUEUE_UNEXPECTED)
      return unexpected[comm][bucket][index];
    return wildcard_row[comm][index];
  endfunction

  function automatic void set_row_slot(int queue, int comm, int bucket, int index, slot_t value);
    if (queue == QUEUE_POSTED)
      posted[comm][bucket][index] = value;
    else if (queue == QUEUE_UNEXPECTED)
      unexpected[comm][bucket][index] = value;
    else
      wildcard_row[comm][index] = value;
  endfunction

  function automatic int row_used(int queue, int comm, int bucket);
    int used;
    used = 0;
    for (int i = 0; i < SLOTS; i++)
      if (row_slot(queue, comm, bucket, i).valid)
        used++;
    return used;
  endfunction

  function automatic void row_remove(int queue, int comm, int bucket, int index);
    for (int i = index; i < SLOTS - 1; i++)
      set_row_slot(queue, comm, bucket, i, row_slot(queue, comm, bucket, i + 1));
    set_row_slot(queue, comm, bucket, SLOTS - 1, '0);
  endfunction

  function automatic void row_append(int queue, int comm, int bucket, slot_t value);
    for (int i = 0; i < SLOTS; i++)
      if (!row_slot(queue, comm, bucket, i).valid) begin
        set_row_slot(queue, comm, bucket, i, value);
        return;
      end
    fail("model appended to a full row");
  endfunction

  function automatic int held_entries(int comm);
    int total;
    total = 0;
    for (int b = 0; b < 4; b++)
      total += row_used(QUEUE_POSTED, comm, b) + row_used(QUEUE_UNEXPECTED, comm, b);
    return total + row_used(QUEUE_WILDCARD, comm, 0);
  endfunction

  function automatic bit holds_unexpected(int comm);
    return arrival_quadrant[comm][0] != 0 || arrival_quadrant[comm][1] != 0
        || arrival_quadrant[comm][2] != 0 || arrival_quadrant[comm][3] != 0;
  endfunction

  function automatic bit posted_window_closed(int comm);
    logic [1:0] quadrant;
    quadrant = posting_counter[comm][15:14];
    return posted_quadrant[comm][quadrant + 2'd1] != 0 || posted_quadrant[comm][quadrant + 2'd2] != 0;
  endfunction

  function automatic bit arrival_window_closed(int comm);
    logic [1:0] quadrant;
    quadrant = arrival_counter[comm][15:14];
    return arrival_quadrant[comm][quadrant + 2'd1] != 0 || arrival_quadrant[comm][quadrant + 2'd2] != 0;
  endfunction

  // expected records
  function automatic logic [95:0] referral_record(logic [3:0] kind, logic [3:0] reason, logic [7:0] comm,
                                                  logic [63:0] fields, logic [3:0] opcode, logic [1:0] queue);
    logic [95:0] r;
    r = '0;
    r[63:0] = fields;
    r[67:64] = kind;
    r[71:68] = reason;
    r[87:80] = comm;
    r[91:88] = opcode;
    r[93:92] = queue;
    return r;
  endfunction

  function automatic logic [95:0] op_referral(logic [80:0] op, logic [3:0] reason);
    logic [7:0] comm;
    comm = op[11:4];
    if (op[80])
      return referral_record(KIND_ARRIVAL, reason, comm, {18'h0, op[57:42], op[41:26], op[25:12]}, 4'd0, 2'd0);
    return referral_record(KIND_COMMAND, reason, comm, {op[59], op[58], op[75:60], op[57:42], op[41:26], op[25:12]},
                           op[3:0], op[77:76]);
  endfunction

  function automatic logic [95:0] entry_referral(int queue, logic [7:0] comm, slot_t entry);
    logic [3:0] kind;
    kind = queue == QUEUE_POSTED ? KIND_POSTED : queue == QUEUE_UNEXPECTED ? KIND_UNEXPECTED : KIND_WILDCARD;
    return referral_record(kind, REASON_FLUSH_ENTRY, comm,
                           {queue == QUEUE_WILDCARD, entry.any_tag, entry.counter, entry.source, entry.tag, entry.handle},
                           4'd0, 2'd0);
  endfunction

  function automatic void push_result(int comm, logic [13:0] receive, logic [13:0] message, bit origin);
    logic [47:0] r;
    r = {11'h0, origin, comm[7:0], message, receive};
    if (early_results[comm].size() != 0) begin
      if (early_results[comm][0] !== r)
        fail($sformatf("result mismatch (taken early)\n  got      %s\n  expected %s",
                       describe_result(early_results[comm][0]), describe_result(r)));
      void'(early_results[comm].pop_front());
    end else
      expected_results[comm].push_back(r);
  endfunction

  function automatic void push_referral(int comm, logic [95:0] r);
    expected_referrals[comm].push_back(r);
    referrals_pushed[comm]++;
    sequence_number[comm]++;
    probe_mark[comm] = r[71:68] == REASON_PROBE;
  endfunction

  function automatic void start_flush(int comm);
    flush_referral_t entry;
    firmware_mode[comm] = 1'b1;
    flush_pending[comm] = 1'b1;
    probe_mark[comm] = 1'b0;
    entry.barrier = referrals_pushed[comm];
    for (int queue = 0; queue < 3; queue++)
      for (int b = 0; b < (queue == QUEUE_WILDCARD ? 1 : 4); b++)
        for (int i = 0; i < SLOTS; i++) begin
          slot_t value;
          value = row_slot(queue, comm, b, i);
          if (value.valid) begin
            entry.record = entry_referral(queue, comm[7:0], value);
            expected_flush[comm].push_back(entry);
            sequence_number[comm]++;
          end
          set_row_slot(queue, comm, b, i, '0);
        end
    entry.record = referral_record(KIND_FLUSH_DONE, REASON_FLUSH_DONE, comm[7:0], 64'h0, 4'd0, 2'd0);
    expected_flush[comm].push_back(entry);
    sequence_number[comm]++;
    for (int q = 0; q < 4; q++) begin
      posted_quadrant[comm][q] = 0;
      arrival_quadrant[comm][q] = 0;
    end
    wildcard_count[comm] = 0;
  endfunction

  function automatic void refer_and_flush(logic [80:0] op, logic [3:0] reason);
    push_referral(op[11:4], op_referral(op, reason));
    start_flush(op[11:4]);
  endfunction

  // operations
  function automatic void arrival(logic [80:0] op);
    int comm;
    int bucket;
    int posted_winner;
    int wildcard_winner;
    logic [15:0] source;
    logic [15:0] tag;
    slot_t value;
    logic [1:0] quadrant;
    comm = op[11:4];
    source = op[57:42];
    tag = op[41:26];
    bucket = source[1:0];

    if (firmware_mode[comm]) begin
      push_referral(comm, op_referral(op, REASON_FIRMWARE_MODE));
      return;
    end

    posted_winner = -1;
    for (int i = 0; i < SLOTS; i++) begin
      value = posted[comm][bucket][i];
      if (posted_winner < 0 && value.valid && value.source == source && (value.tag == tag || value.any_tag))
        posted_winner = i;
    end
    wildcard_winner = -1;
    for (int i = 0; i < SLOTS; i++) begin
      value = wildcard_row[comm][i];
      if (wildcard_winner < 0 && value.valid && (value.tag == tag || value.any_tag))
        wildcard_winner = i;
    end
    if (posted_winner >= 0 || wildcard_winner >= 0) begin
      bit take_posted;
      logic [15:0] difference;
      take_posted = posted_winner >= 0;
      if (posted_winner >= 0 && wildcard_winner >= 0) begin
        difference = posted[comm][bucket][posted_winner].counter - wildcard_row[comm][wildcard_winner].counter;
        take_posted = difference[15];
      end
      if (take_posted) begin
        value = posted[comm][bucket][posted_winner];
        row_remove(QUEUE_POSTED, comm, bucket, posted_winner);
      end else begin
        value = wildcard_row[comm][wildcard_winner];
        row_remove(QUEUE_WILDCARD, comm, 0, wildcard_winner);
        wildcard_count[comm]--;
      end
      posted_quadrant[comm][value.counter[15:14]]--;
      push_result(comm, value.handle, op[25:12], 1'b0);
      return;
    end

    if (row_used(QUEUE_UNEXPECTED, comm, bucket) == SLOTS) begin
      refer_and_flush(op, REASON_BUCKET_FULL);
      return;
    end
    if (arrival_window_closed(comm)) begin
      refer_and_flush(op, REASON_COUNTER_WINDOW);
      return;
    end
    value = '0;
    value.valid = 1'b1;
    value.counter = arrival_counter[comm];
    value.source = source;
    value.tag = tag;
    value.handle = op[25:12];
    row_append(QUEUE_UNEXPECTED, comm, bucket, value);
    quadrant = arrival_counter[comm][15:14];
    arrival_quadrant[comm][quadrant]++;
    arrival_counter[comm]++;
  endfunction

  function automatic void post(logic [80:0] op);
    int comm;
    int bucket;
    logic [15:0] source;
    logic [15:0] tag;
    slot_t value;
    logic [1:0] quadrant;
    comm = op[11:4];
    source = op[57:42];
    tag = op[41:26];
    bucket = source[1:0];

    if (firmware_mode[comm]) begin
      push_referral(comm, op_referral(op, REASON_FIRMWARE_MODE));
      return;
    end

    for (int i = 0; i < SLOTS; i++) begin
      value = unexpected[comm][bucket][i];
      if (value.valid && value.source == source && (value.tag == tag || op[58])) begin
        row_remove(QUEUE_UNEXPECTED, comm, bucket, i);
        arrival_quadrant[comm][value.counter[15:14]]--;
        push_result(comm, op[25:12], value.handle, 1'b1);
        return;
      end
    end

    if (row_used(QUEUE_POSTED, comm, bucket) == SLOTS) begin
      refer_and_flush(op, REASON_BUCKET_FULL);
      return;
    end
    if (posted_window_closed(comm)) begin
      refer_and_flush(op, REASON_COUNTER_WINDOW);
      return;
    end
    value = '0;
    value.valid = 1'b1;
    value.any_tag = op[58];
    value.counter = posting_counter[comm];
    value.source = source;
    value.tag = tag;
    value.handle = op[25:12];
    row_append(QUEUE_POSTED, comm, bucket, value);
    quadrant = posting_counter[comm][15:14];
    posted_quadrant[comm][quadrant]++;
    posting_counter[comm]++;
  endfunction

  function automatic void wildcard_post(logic [80:0] op);
    int comm;
    slot_t value;
    logic [1:0] quadrant;
    comm = op[11:4];

    if (firmware_mode[comm]) begin
      push_referral(comm, op_referral(op, REASON_FIRMWARE_MODE));
      return;
    end
    if (holds_unexpected(comm)) begin
      refer_and_flush(op, REASON_WILDCARD_UNEXPECTED);
      return;
    end
    if (row_used(QUEUE_WILDCARD, comm, 0) == SLOTS) begin
      refer_and_flush(op, REASON_WILDCARD_FULL);
      return;
    end
    if (posted_window_closed(comm)) begin
      refer_and_flush(op, REASON_COUNTER_WINDOW);
      return;
    end
    value = '0;
    value.valid = 1'b1;
    value.any_tag = op[58];
    value.counter = posting_counter[comm];
    value.source = op[57:42];
    value.tag = op[41:26];
    value.handle = op[25:12];
    row_append(QUEUE_WILDCARD, comm, 0, value);
    quadrant = posting_counter[comm][15:14];
    posted_quadrant[comm][quadrant]++;
    wildcard_count[comm]++;
    posting_counter[comm]++;
  endfunction

  function automatic void restore(logic [80:0] op);
    int comm;
    int queue;
    int bucket;
    slot_t value;
    logic [15:0] counter;
    comm = op[11:4];
    queue = op[77:76];
    bucket = op[43:42];
    counter = op[75:60];
    if (!firmware_mode[comm] || flush_pending[comm] || queue > 2 || row_used(queue, comm, bucket) == SLOTS) begin
      push_referral(comm, op_referral(op, REASON_CONFIG_REFUSED));
      return;
    end
    value = '0;
    value.valid = 1'b1;
    value.any_tag = op[58];
    value.counter = counter;
    value.source = op[57:42];
    value.tag = op[41:26];
    value.handle = op[25:12];
    row_append(queue, comm, bucket, value);
    if (queue == QUEUE_UNEXPECTED)
      arrival_quadrant[comm][counter[15:14]]++;
    else
      posted_quadrant[comm][counter[15:14]]++;
    if (queue == QUEUE_WILDCARD)
      wildcard_count[comm]++;
    restores_accepted++;
  endfunction

  function automatic void resolve(logic [80:0] op);
    int comm;
    comm = op[11:4];
    if (op[80]) begin
      arrival(op);
      return;
    end
    case (op[3:0])
      OPCODE_POST:
        if (op[59])
          wildcard_post(op);
        else
          post(op);
      OPCODE_FLUSH:
        if (flush_pending[comm])
          push_referral(comm, op_referral(op, REASON_CONFIG_REFUSED));
        else begin
          start_flush(comm);
          flushes_accepted++;
        end
      OPCODE_RESTORE:
        restore(op);
      OPCODE_COUNTER_LOAD:
        if (!firmware_mode[comm] || flush_pending[comm])
          push_referral(comm, op_referral(op, REASON_CONFIG_REFUSED));
        else begin
          posting_counter[comm] = op[75:60];
          arrival_counter[comm] = op[57:42];
          counter_loads_accepted++;
        end
      OPCODE_RESUME:
        if (firmware_mode[comm] && !flush_pending[comm] && probe_mark[comm] && op[19:12] == sequence_number[comm]) begin
          firmware_mode[comm] = 1'b0;
          probe_mark[comm] = 1'b0;
          resumes_accepted++;
        end else if (firmware_mode[comm]) begin
          // a refused resume while a flush is pending has no defined outcome, so stimulus never makes one
          if (flush_pending[comm])
            fail($sformatf("bench sent a resume to communicator %0d during its flush", comm));
          refer_and_flush(op, REASON_RESUME_REFUSED);
        end else
          push_referral(comm, op_referral(op, REASON_CONFIG_REFUSED));
      OPCODE_PROBE: begin
        if (firmware_mode[comm] && !flush_pending[comm])
          probe_hold(comm);
        push_referral(comm, op_referral(op, REASON_PROBE));
      end
      default:
        push_referral(comm, op_referral(op, REASON_ILLEGAL));
    endcase
  endfunction

  // resume hold
  function automatic bit data_op(logic [80:0] op);
    return op[80] || op[3:0] == OPCODE_POST;
  endfunction

  function automatic bit hold_replaying(int slice);
    if (hold_window[slice]
        && (hold_quiet[slice] >= HOLD_QUIET || (hold_flowing[slice] && cycle > hold_busy_until[slice]))) begin
      hold_window[slice] = 1'b0;
      hold_pending[slice] = 1'b0;
    end
    return hold_window[slice] && hold_pending[slice];
  endfunction

  function automatic bit hold_near_timeout(int slice);
    int age;
    age = cycle - hold_started[slice];
    return age >= HOLD_CYCLES - HOLD_MARGIN && age <= HOLD_CYCLES + HOLD_MARGIN;
  endfunction

  // a probe in firmware mode with no flush pending
  function automatic void probe_hold(int comm);
    int slice;
    slice = slice_of(comm[7:0]);
    if (hold_holding[slice]) begin
      if (hold_owner[slice] != comm && (hold_ops[slice].size() >= HOLD_LIMIT - 1 || hold_near_timeout(slice)))
        fail($sformatf("bench: probe of communicator %0d while the hold of communicator %0d may be ending", comm,
                       hold_owner[slice]));
      return;
    end
    if (hold_replaying(slice))
      fail($sformatf("bench: probe of communicator %0d while the hold of slice %0d may still replay", comm, slice));
    if (verbose)
      $display("cycle %0d hold of communicator %0d starts in slice %0d", cycle, comm, slice);
    hold_holding[slice] = 1'b1;
    hold_owner[slice] = comm;
    hold_started[slice] = cycle;
    hold_window[slice] = 1'b0;
    hold_pending[slice] = 1'b0;
    holds_started++;
  endfunction

  function automatic void end_hold(int slice, int reason);
    logic [80:0] held [$];
    int comm;
    comm = hold_owner[slice];
    held = hold_ops[slice];
    if (verbose)
      $display("cycle %0d hold of communicator %0d ends (%0d) with %0d held", cycle, comm, reason, held.size());
    hold_ops[slice].delete();
    hold_holding[slice] = 1'b0;
    hold_ends[reason]++;
    hold_window[slice] = 1'b1;
    hold_pending[slice] = held.size() != 0;
    hold_previous[slice] = comm;
    hold_ended[slice] = cycle;
    hold_flowing[slice] = 1'b1;
    hold_quiet[slice] = 0;
    foreach (held[i])
      resolve(held[i]);
    hold_busy_until[slice] = cycle + (held.size() != 0 ? 2 * held.size() + 6 : 3)
                           + (flush_pending[comm] ? FLUSH_PASS_CYCLES : 0);
  endfunction

  // Called at every edge before the operations accepted at it. A hold times out 1,024 cycles after its probe, and
  // an operation takes as long from the port to resolve as the probe did, so the count runs from the probe's
  // acceptance.
  function automatic void hold_tick(bit flowing);
    for (int s = 0; s < 4; s++) begin
      if (hold_holding[s] && cycle - hold_started[s] >= HOLD_CYCLES)
        end_hold(s, END_TIMEOUT);
      if (hold_window[s]) begin
        int waiting;
        int others;
        waiting = outstanding_in(s);
        others = 0;
        for (int o = 0; o < 4; o++)
          if (o != s)
            others += outstanding_in(o);
        // the slice's own operations leave at one a cycle; those of the other slices share the output streams
        if (!flowing || others > 6)
          hold_flowing[s] = 1'b0;
        hold_quiet[s] = waiting == 0 ? hold_quiet[s] + 1 : 0;
        void'(hold_replaying(s));
      end
    end
  endfunction

  // a configuration packet of the owner is never held, and ends the hold when it is a resume or is referred or
  // starts a flush
  function automatic void owner_packet(logic [80:0] op, int slice);
    int comm;
    int pushed;
    bit pending;
    comm = op[11:4];
    if (hold_near_timeout(slice))
      fail($sformatf("bench: packet of communicator %0d %0d cycles after its probe, at the hold's time-out", comm,
                     cycle - hold_started[slice]));
    pushed = referrals_pushed[comm];
    pending = flush_pending[comm];
    resolve(op);
    if (op[3:0] == OPCODE_RESUME)
      end_hold(slice, END_RESUME);
    else if (flush_pending[comm] && !pending)
      end_hold(slice, END_FLUSH);
    else if (referrals_pushed[comm] != pushed)
      end_hold(slice, END_REFERRAL);
  endfunction

  function automatic void evaluate(logic [80:0] op);
    int comm;
    int slice;
    comm = op[11:4];
    slice = slice_of(comm[7:0]);

    if (hold_holding[slice] && hold_owner[slice] == comm) begin
      if (!data_op(op)) begin
        owner_packet(op, slice);
        return;
      end
      hold_ops[slice].push_back(op);
      operations_held++;
      if (hold_ops[slice].size() == HOLD_LIMIT)
        end_hold(slice, END_LIMIT);
      return;
    end

    if (hold_window[slice] && hold_previous[slice] == comm && data_op(op) && cycle - hold_ended[slice] <= HOLD_BEHIND) begin
      hold_pending[slice] = 1'b1;
      hold_quiet[slice] = 0;
      if (hold_busy_until[slice] < cycle + 6)
        hold_busy_until[slice] = cycle + 6;
    end
    resolve(op);
  endfunction

  // configuration packets that meet a pending flush of their communicator can issue before or after its
  // flush-done pass, so they and every later operation of that communicator wait for the referral stream
  function automatic bit follows_flush(logic [80:0] op);
    return !op[80] && op[3:0] inside {OPCODE_FLUSH, OPCODE_RESTORE, OPCODE_COUNTER_LOAD, OPCODE_RESUME, OPCODE_PROBE};
  endfunction

  function automatic void accept(logic [80:0] op);
    int comm;
    comm = op[11:4];
    if (loose[comm]) begin
      loose_accept(op);
      return;
    end
    if (deferred[comm].size() != 0 || (flush_pending[comm] && follows_flush(op)))
      deferred[comm].push_back(op);
    else
      evaluate(op);
  endfunction

  function automatic void release_deferred(int comm);
    while (deferred[comm].size() != 0) begin
      if (flush_pending[comm] && follows_flush(deferred[comm][0]))
        break;
      deferred_after_done++;
      evaluate(deferred[comm].pop_front());
    end
  endfunction

  // scoreboard: every arrival and post comes back exactly once, as a result with a partner of its key, a referral
  // in its communicator's order or a flush entry
  function automatic void loose_begin(int comm);
    loose[comm] = 1'b1;
    loose_ops[comm].delete();
    loose_accounted[comm].delete();
    loose_post_index[comm].delete();
    loose_header_index[comm].delete();
    loose_last_referred[comm] = -1;
    loose_resume_index[comm] = 1 << 30;
    loose_latest_result[comm] = -1;
  endfunction

  // Back to exact prediction after a flush, in firmware mode with empty rows. The counters are not known, so the
  // communicator takes no further operations.
  function automatic void loose_end(int comm);
    int slice;
    foreach (loose_accounted[comm][i])
      if (!loose_accounted[comm][i]) begin
        fail($sformatf("communicator %0d: %s %0d of %0d never came back", comm, loose_ops[comm][i][80] ? "header" : "post",
                       i, loose_ops[comm].size()));
        break;
      end
    loose[comm] = 1'b0;
    for (int queue = 0; queue < 3; queue++)
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < SLOTS; i++)
          set_row_slot(queue, comm, b, i, '0);
    for (int q = 0; q < 4; q++) begin
      posted_quadrant[comm][q] = 0;
      arrival_quadrant[comm][q] = 0;
    end
    wildcard_count[comm] = 0;
    posting_counter[comm] = '0;
    arrival_counter[comm] = '0;
    firmware_mode[comm] = 1'b1;
    flush_pending[comm] = 1'b0;
    probe_mark[comm] = 1'b0;
    sequence_number[comm] = observed_sequence[comm];
    slice = slice_of(comm[7:0]);
    hold_window[slice] = 1'b1;
    hold_pending[slice] = 1'b1;
    hold_previous[slice] = comm;
    hold_flowing[slice] = 1'b0;
    hold_quiet[slice] = 0;
  endfunction

  function automatic void loose_accept(logic [80:0] op);
    int comm;
    comm = op[11:4];
    if (!data_op(op)) begin
      if (op[3:0] == OPCODE_RESUME) begin
        loose_resume_index[comm] = loose_ops[comm].size();
        loose_resume_cycle[comm] = cycle;
      end
      if (op[3:0] == OPCODE_PROBE) begin
        loose_probe_index[comm] = loose_ops[comm].size();
        loose_probe_cycle[comm] = cycle;
      end
      return;
    end
    if (op[80])
      loose_header_index[comm][int'(op[25:12])] = loose_ops[comm].size();
    else
      loose_post_index[comm][int'(op[25:12])] = loose_ops[comm].size();
    loose_ops[comm].push_back(op);
    loose_accounted[comm].push_back(1'b0);
  endfunction

  function automatic int loose_take(int comm, bit header, logic [13:0] handle, string what);
    int index;
    if (header ? !loose_header_index[comm].exists(int'(handle)) : !loose_post_index[comm].exists(int'(handle))) begin
      fail($sformatf("communicator %0d: %s names %s handle %h, which was never accepted", comm, what,
                     header ? "message" : "receive", handle));
      return -1;
    end
    index = header ? loose_header_index[comm][int'(handle)] : loose_post_index[comm][int'(handle)];
    if (loose_accounted[comm][index]) begin
      fail($sformatf("communicator %0d: %s names %s handle %h a second time", comm, what, header ? "message" : "receive",
                     handle));
      return -1;
    end
    loose_accounted[comm][index] = 1'b1;
    return index;
  endfunction

  function automatic void loose_result(logic [47:0] r);
    int comm;
    int post_index;
    int header_index;
    logic [80:0] posted_op;
    logic [80:0] header;
    comm = r[35:28];
    post_index = loose_take(comm, 1'b0, r[13:0], "a result");
    header_index = loose_take(comm, 1'b1, r[27:14], "a result");
    if (post_index < 0 || header_index < 0)
      return;
    posted_op = loose_ops[comm][post_index];
    header = loose_ops[comm][header_index];
    if (posted_op[57:42] != header[57:42] || (posted_op[41:26] != header[41:26] && !posted_op[58]))
      fail($sformatf("result pairs a post and a header of different keys: %s", describe_result(r)));
    if (r[36] != (header_index < post_index))
      fail($sformatf("result origin %0d, but the post is operation %0d and the header %0d: %s", r[36], post_index,
                     header_index, describe_result(r)));
    loose_latest_result[comm] = post_index > header_index ? post_index : header_index;
  endfunction

  function automatic void loose_referral(logic [95:0] r);
    int comm;
    int index;
    logic [3:0] kind;
    logic [3:0] reason;
    logic [80:0] op;
    comm = r[87:80];
    kind = r[67:64];
    reason = r[71:68];
    case (kind)
      KIND_ARRIVAL, KIND_COMMAND: begin
        if (kind == KIND_COMMAND && r[91:88] != OPCODE_POST)
          return;
        index = loose_take(comm, kind == KIND_ARRIVAL, r[13:0], "a referral");
        if (index < 0)
          return;
        op = loose_ops[comm][index];
        if (op[57:42] != r[45:30] || op[41:26] != r[29:14] || !(reason inside {REASON_FIRMWARE_MODE,
            REASON_BUCKET_FULL, REASON_WILDCARD_FULL, REASON_WILDCARD_UNEXPECTED, REASON_COUNTER_WINDOW}))
          fail($sformatf("referral does not carry its operation: %s", describe_referral(r)));
        if (index < loose_last_referred[comm])
          fail($sformatf("operation %0d referred after operation %0d of its communicator: %s", index,
                         loose_last_referred[comm], describe_referral(r)));
        loose_last_referred[comm] = index;
      end
      KIND_POSTED, KIND_UNEXPECTED: begin
        index = loose_take(comm, kind == KIND_UNEXPECTED, r[13:0], "a flush entry");
        if (index < 0)
          return;
        op = loose_ops[comm][index];
        if (op[57:42] != r[45:30] || op[41:26] != r[29:14] || reason != REASON_FLUSH_ENTRY)
          fail($sformatf("flush entry does not carry its operation: %s", describe_referral(r)));
      end
      KIND_FLUSH_DONE:
        flushes_done[comm]++;
      default:
        fail($sformatf("unexpected referral %s", describe_referral(r)));
    endcase
  endfunction

  // observed records
  function automatic void observe_result(logic [47:0] r);
    int comm;
    comm = r[35:28];
    results_seen++;
    origin_count[r[36]]++;
    if (verbose)
      $display("cycle %0d result %s", cycle, describe_result(r));
    if (loose[comm]) begin
      loose_result(r);
      return;
    end
    if (expected_results[comm].size() != 0) begin
      if (expected_results[comm][0] !== r)
        fail($sformatf("result mismatch\n  got      %s\n  expected %s", describe_result(r),
                       describe_result(expected_results[comm][0])));
      void'(expected_results[comm].pop_front());
    end else if (deferred[comm].size() != 0)
      early_results[comm].push_back(r);
    else
      fail($sformatf("unexpected result %s", describe_result(r)));
  endfunction

  function automatic void observe_referral(logic [95:0] r);
    int comm;
    logic [95:0] stripped;
    logic [3:0] reason;
    logic [7:0] expected_sequence;
    comm = r[87:80];
    reason = r[71:68];
    referrals_seen++;
    reason_count[reason]++;
    if (verbose)
      $display("cycle %0d referral %s", cycle, describe_referral(r));

    expected_sequence = observed_sequence[comm] + 8'd1;
    if (r[79:72] !== expected_sequence)
      fail($sformatf("referral sequence number %0d, expected %0d: %s", r[79:72], expected_sequence, describe_referral(r)));
    observed_sequence[comm] = r[79:72];
    reason_seen[comm][reason]++;
    reason_sequence[comm][reason] = r[79:72];
    stripped = r;
    stripped[79:72] = '0;
    if (loose[comm]) begin
      loose_referral(r);
      return;
    end

    if (reason == REASON_FLUSH_ENTRY || reason == REASON_FLUSH_DONE) begin
      if (expected_flush[comm].size() == 0) begin
        fail($sformatf("unexpected flush referral %s", describe_referral(r)));
        return;
      end
      if (referrals_taken[comm] < int'(expected_flush[comm][0].barrier))
        fail($sformatf("flush referral ahead of the referral that started the flush: %s", describe_referral(r)));
      if (expected_flush[comm][0].record !== stripped)
        fail($sformatf("flush referral mismatch\n  got      %s\n  expected %s", describe_referral(r),
                       describe_expected(expected_flush[comm][0].record, expected_sequence)));
      void'(expected_flush[comm].pop_front());
      if (reason == REASON_FLUSH_ENTRY)
        flushed[comm].push_back(r);
      if (expected_flush[comm].size() == 0) begin
        flush_pending[comm] = 1'b0;
        probe_mark[comm] = 1'b0;
        flushes_done[comm]++;
        release_deferred(comm);
      end
      return;
    end

    if (expected_referrals[comm].size() == 0 && deferred[comm].size() != 0) begin
      deferred_before_done++;
      evaluate(deferred[comm].pop_front());
    end
    if (expected_referrals[comm].size() == 0) begin
      fail($sformatf("unexpected referral %s", describe_referral(r)));
      return;
    end
    if (expected_referrals[comm][0] !== stripped)
      fail($sformatf("referral mismatch\n  got      %s\n  expected %s", describe_referral(r),
                     describe_expected(expected_referrals[comm][0], expected_sequence)));
    void'(expected_referrals[comm].pop_front());
    referrals_taken[comm]++;
  endfunction

  function automatic void report_outstanding();
    for (int s = 0; s < 4; s++)
      if (hold_ops[s].size() != 0)
        fail($sformatf("slice %0d: %0d operations of communicator %0d still held", s, hold_ops[s].size(), hold_owner[s]));
    for (int c = 0; c < COMMS; c++) begin
      if (loose[c])
        foreach (loose_accounted[c][i])
          if (!loose_accounted[c][i]) begin
            fail($sformatf("communicator %0d: operation %0d of the scoreboard never came back", c, i));
            break;
          end
      if (expected_results[c].size() != 0)
        fail($sformatf("communicator %0d: %0d results never came, first %s", c, expected_results[c].size(),
                       describe_result(expected_results[c][0])));
      if (early_results[c].size() != 0)
        fail($sformatf("communicator %0d: %0d results without an operation, first %s", c, early_results[c].size(),
                       describe_result(early_results[c][0])));
      if (expected_referrals[c].size() != 0)
        fail($sformatf("communicator %0d: %0d referrals never came, first %s", c, expected_referrals[c].size(),
                       describe_referral(expected_referrals[c][0])));
      if (expected_flush[c].size() != 0)
        fail($sformatf("communicator %0d: %0d flush referrals never came, first %s", c, expected_flush[c].size(),
                       describe_referral(expected_flush[c][0].record)));
      if (deferred[c].size() != 0)
        fail($sformatf("communicator %0d: %0d operations still wait for a flush-done referral", c, deferred[c].size()));
    end
  endfunction

  function automatic void report_statistics();
    $display("results %0d (origin 0: %0d, origin 1: %0d), referrals %0d", results_seen, origin_count[0], origin_count[1],
             referrals_seen);
    $display("referral reasons: firmware %0d bucket_full %0d wildcard_full %0d wildcard_unexpected %0d window %0d entry %0d done %0d probe %0d resume_refused %0d config_refused %0d illegal %0d",
             reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[4], reason_count[5],
             reason_count[6], reason_count[7], reason_count[8], reason_count[9], reason_count[10]);
    $display("accepted: flushes %0d restores %0d counter loads %0d resumes %0d; held for a flush: before done %0d, after done %0d",
             flushes_accepted, restores_accepted, counter_loads_accepted, resumes_accepted, deferred_before_done,
             deferred_after_done);
    $display("holds %0d, ended by resume %0d referral %0d flush %0d limit %0d time-out %0d; operations held %0d",
             holds_started, hold_ends[END_RESUME], hold_ends[END_REFERRAL], hold_ends[END_FLUSH], hold_ends[END_LIMIT],
             hold_ends[END_TIMEOUT], operations_held);
  endfunction

endpackage
