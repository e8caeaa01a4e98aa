module tmu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tmu_tb_model::*;

  localparam int ERROR_LIMIT = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int READY_LIMIT = CLEAR_CYCLES + 32;
  localparam int STALL_LIMIT = 4000;
  localparam int IDLE_LATENCY = 12;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_BUCKET = 2;
  localparam int TRAFFIC_RANDOM = 3;

  typedef struct packed {
    logic [31:0] at;
    logic [79:0] data;
  } item_t;

  logic clk;
  logic rst_n;
  logic hdr_valid;
  logic [63:0] hdr_data;
  logic hdr_ready;
  logic cmd_valid;
  logic [79:0] cmd_data;
  logic cmd_ready;
  logic res_valid;
  logic [47:0] res_data;
  logic res_ready;
  logic ref_valid;
  logic [95:0] ref_data;
  logic ref_ready;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tmu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // stimulus
  item_t header_items [$];
  item_t command_items [$];
  int traffic;
  int result_ready_percent;
  int referral_ready_percent;
  int resume_hold;
  bit touched [COMMS];

  // monitor
  bit reset_checks;
  bit in_reset;
  int resets;
  int reset_length;
  int lost_operations;
  int reset_edge_results;
  int reset_edge_referrals;
  int release_edges;
  int ready_edges;
  bit ready_seen;
  int watchdog_limit;
  int quiet_edges;
  int header_accepts;
  int command_accepts;
  int result_transfers;
  int referral_transfers;
  int last_header_accept;
  int last_command_accept;
  int last_result_transfer;
  int last_referral_transfer;
  int window_start;
  int window_end;
  int window_headers;
  int window_commands;
  bit record_accepts;
  int accept_cycles [$];
  int latency_comm = -1;
  int latency_accept [int];
  int latency_count;
  int latency_worst;
  int latency_from;
  bit previous_rst_n;
  bit previous_res_valid;
  bit previous_res_ready;
  bit previous_ref_valid;
  bit previous_ref_ready;
  logic [47:0] previous_res_data;
  logic [95:0] previous_ref_data;
  bit finishing;

  // workload and bucket traffic
  int stream_mix;
  int stream_total;
  int stream_posts;
  int stream_posts_accepted;
  int stream_headers;
  int stream_headers_accepted;
  int stream_lag;
  logic [7:0] stream_comm;

  // random traffic and its firmware
  logic [7:0] random_comms [12];
  int random_header_percent;
  int random_command_percent;
  bit agent_enabled;
  int agent_state [COMMS];
  int agent_probes [COMMS];
  logic [7:0] agent_sequence [COMMS];
  logic [95:0] agent_entries [COMMS][$];

  // firmware that answers a probe's referral with a resume
  logic [7:0] answer_comms [$];
  int answer_delay [COMMS];
  int answer_probes [COMMS];
  int answer_at [COMMS];
  logic [7:0] answer_sequence [COMMS];

  // firmware of the rate case: a probe at each flush-done, a resume at the probe's referral
  bit rate_enabled;
  logic [7:0] rate_comms [4];
  int rate_state [4];
  int rate_attempts [4];
  int rate_flushes [4];
  int rate_probes [4];
  int rate_refusals [4];
  int rate_probe_cycle [4];
  int rate_referral_cycle [4];

  // records
  function automatic logic [63:0] header_record(logic [7:0] comm, logic [15:0] source, logic [15:0] tag, logic [13:0] handle);
    logic [63:0] h;
    h = {random32(), random32()};
    h[13:0] = handle;
    h[29:14] = tag;
    h[45:30] = source;
    h[53:46] = comm;
    return h;
  endfunction

  function automatic logic [79:0] command_record(logic [3:0] opcode, logic [7:0] comm);
    logic [79:0] c;
    logic [31:0] upper;
    upper = random32();
    c = {upper[15:0], random32(), random32()};
    c[3:0] = opcode;
    c[11:4] = comm;
    return c;
  endfunction

  function automatic logic [79:0] post_command(logic [7:0] comm, logic [15:0] source, logic [15:0] tag, logic [13:0] handle,
                                              bit any_tag);
    logic [79:0] c;
    c = command_record(OPCODE_POST, comm);
    c[25:12] = handle;
    c[41:26] = tag;
    c[57:42] = source;
    c[58] = any_tag;
    c[59] = 1'b0;
    return c;
  endfunction

  function automatic logic [79:0] wildcard_command(logic [7:0] comm, logic [15:0] tag, logic [13:0] handle, bit any_tag);
    logic [79:0] c;
    c = command_record(OPCODE_POST, comm);
    c[25:12] = handle;
    c[41:26] = tag;
    c[58] = any_tag;
    c[59] = 1'b1;
    return c;
  endfunction

  function automatic logic [79:0] restore_command(logic [7:0] comm, int queue, logic [15:0] source, logic [15:0] tag,
                                                 logic [13:0] handle, logic [15:0] counter, bit any_tag);
    logic [79:0] c;
    c = command_record(OPCODE_RESTORE, comm);
    c[25:12] = handle;
    c[41:26] = tag;
    c[57:42] = source;
    c[58] = any_tag;
    c[75:60] = counter;
    c[77:76] = queue[1:0];
    return c;
  endfunction

  function automatic logic [79:0] counter_load_command(logic [7:0] comm, logic [15:0] posting, logic [15:0] arrival);
    logic [79:0] c;
    c = command_record(OPCODE_COUNTER_LOAD, comm);
    c[57:42] = arrival;
    c[75:60] = posting;
    return c;
  endfunction

  function automatic logic [79:0] resume_command(logic [7:0] comm, logic [7:0] sequence_value);
    logic [79:0] c;
    c = command_record(OPCODE_RESUME, comm);
    c[19:12] = sequence_value;
    return c;
  endfunction

  function automatic logic [7:0] comm_in_slice(int slice, int index);
    int found;
    found = 0;
    for (int c = 0; c < COMMS; c++)
      if (slice_of(c[7:0]) == slice) begin
        if (found == index)
          return c[7:0];
        found++;
      end
    return 8'h0;
  endfunction

  // end of a run
  function automatic void finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    report_statistics();
    if (errors != 0)
      report_outstanding();
    $display("resets %0d, headers %0d, commands %0d, results %0d, referrals %0d, last cycle %0d", resets, header_accepts,
             command_accepts, result_transfers, referral_transfers, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish(0);
  endfunction

  function automatic void reset_agent();
    for (int c = 0; c < COMMS; c++) begin
      agent_state[c] = 0;
      agent_probes[c] = 0;
      agent_entries[c].delete();
    end
    answer_comms.delete();
  endfunction

  // workload: post j goes to slice j mod 4 and its header follows stream_lag posts later
  function automatic logic [7:0] stream_comm_of(int index);
    if (stream_mix == 1)
      return comm_in_slice(index % 4, 20 + (index / 4) % 2);
    return comm_in_slice(index % 4, 30);
  endfunction

  function automatic logic [15:0] stream_source_of(int index);
    return 16'((index / 4) % 16);
  endfunction

  function automatic void generate_workload_command();
    item_t item;
    if (stream_posts >= stream_total)
      return;
    item.at = '0;
    item.data = post_command(stream_comm_of(stream_posts), stream_source_of(stream_posts), stream_posts[15:0],
                             stream_posts[13:0], 1'b0);
    command_items.push_back(item);
    stream_posts++;
  endfunction

  function automatic void generate_workload_header();
    item_t item;
    if (stream_headers >= stream_total)
      return;
    if (stream_posts_accepted < stream_headers + stream_lag && stream_posts_accepted < stream_total)
      return;
    if (stream_posts_accepted <= stream_headers)
      return;
    item.at = '0;
    item.data = {16'h0, header_record(stream_comm_of(stream_headers), stream_source_of(stream_headers),
                                      stream_headers[15:0], stream_headers[13:0] ^ 14'h2AAA)};
    header_items.push_back(item);
    stream_headers++;
  endfunction

  // bucket: posts and headers of one row, at most three posts ahead of the headers
  function automatic void generate_bucket_command();
    item_t item;
    if (stream_posts >= stream_total || stream_posts >= stream_headers_accepted + 3)
      return;
    item.at = '0;
    if (stream_mix == 3)
      item.data = wildcard_command(stream_comm, stream_posts[15:0], stream_posts[13:0], 1'b0);
    else
      item.data = post_command(stream_comm, 16'h0005, stream_posts[15:0], stream_posts[13:0], 1'b0);
    command_items.push_back(item);
    stream_posts++;
  endfunction

  function automatic void generate_bucket_header();
    item_t item;
    if (stream_headers >= stream_total)
      return;
    if (stream_mix != 2 && stream_posts_accepted <= stream_headers)
      return;
    if (stream_mix == 2 && stream_headers >= stream_posts_accepted + 3)
      return;
    item.at = '0;
    item.data = {16'h0, header_record(stream_comm, stream_mix == 3 ? 16'(stream_headers % 7) : 16'h0005,
                                      stream_headers[15:0], stream_headers[13:0] ^ 14'h1555)};
    header_items.push_back(item);
    stream_headers++;
  endfunction

  function automatic void generate_bucket_post_after_header();
    item_t item;
    if (stream_posts >= stream_total || stream_headers_accepted <= stream_posts)
      return;
    item.at = '0;
    item.data = post_command(stream_comm, 16'h0005, stream_posts[15:0], stream_posts[13:0], 1'b0);
    command_items.push_back(item);
    stream_posts++;
  endfunction

  // random traffic
  function automatic logic [15:0] random_source();
    if (random_below(16) == 0)
      return 16'(random32());
    return 16'(random_below(8));
  endfunction

  function automatic logic [15:0] random_tag();
    if (random_below(16) == 0)
      return 16'(random32());
    return 16'(random_below(4));
  endfunction

  // half the traffic aims at entries that the model holds, so that matches are common
  function automatic bit held_key(int queue, logic [7:0] comm, output logic [15:0] source, output logic [15:0] tag);
    int bucket;
    int used;
    slot_t entry;
    bucket = random_below(4);
    used = row_used(queue, comm, bucket);
    if (used == 0)
      return 1'b0;
    entry = row_slot(queue, comm, bucket, random_below(used));
    source = entry.source;
    tag = entry.tag;
    return 1'b1;
  endfunction

  function automatic logic [7:0] pick_comm();
    logic [7:0] comm;
    int start;
    comm = random_comms[random_below(12)];
    if (!firmware_mode[comm] || random_below(20) == 0)
      return comm;
    start = random_below(12);
    for (int k = 0; k < 12; k++) begin
      comm = random_comms[(start + k) % 12];
      if (!firmware_mode[comm])
        return comm;
    end
    return comm;
  endfunction

  function automatic bit resume_allowed(logic [7:0] comm, bit header_stays);
    if (flush_pending[comm] || deferred[comm].size() != 0)
      return 1'b0;
    if (header_stays && hdr_data[53:46] == comm)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit agent_command(bit header_stays, output logic [79:0] data);
    for (int index = 0; index < 12; index++) begin
      logic [7:0] comm;
      comm = random_comms[index];
      case (agent_state[comm])
        0:
          if (agent_enabled && firmware_mode[comm] && !flush_pending[comm] && deferred[comm].size() == 0
              && probe_allowed(comm) && random_below(8) == 0) begin
            while (flushed[comm].size() != 0) begin
              logic [95:0] entry;
              entry = flushed[comm].pop_front();
              if (random_below(4) != 0)
                agent_entries[comm].push_back(entry);
            end
            agent_probes[comm] = reason_seen[comm][REASON_PROBE];
            agent_state[comm] = 1;
            data = command_record(OPCODE_PROBE, comm);
            return 1'b1;
          end
        1:
          if (reason_seen[comm][REASON_PROBE] > agent_probes[comm]) begin
            agent_sequence[comm] = reason_sequence[comm][REASON_PROBE];
            agent_state[comm] = packet_allowed(comm) ? 2 : 4;
          end
        2: begin
          if (!packet_allowed(comm))
            continue;
          if (agent_entries[comm].size() != 0) begin
            logic [95:0] entry;
            int queue;
            entry = agent_entries[comm].pop_front();
            queue = entry[67:64] == KIND_POSTED ? QUEUE_POSTED : entry[67:64] == KIND_UNEXPECTED ? QUEUE_UNEXPECTED
                                                                                                  : QUEUE_WILDCARD;
            data = restore_command(comm, queue, entry[45:30], entry[29:14], entry[13:0], entry[61:46], entry[62]);
            return 1'b1;
          end
          agent_state[comm] = 3;
          if (random_below(20) == 0)
            data = counter_load_command(comm, 16'(random32()), 16'(random32()));
          else
            data = counter_load_command(comm, posting_counter[comm] + 16'(random_below(3)),
                                        arrival_counter[comm] + 16'(random_below(3)));
          return 1'b1;
        end
        3:
          if (flush_pending[comm] || !firmware_mode[comm])
            agent_state[comm] = 0;
          else if (packet_allowed(comm) && resume_allowed(comm, header_stays)) begin
            agent_state[comm] = 0;
            data = resume_command(comm, random_below(16) == 0 ? agent_sequence[comm] + 8'd1 : agent_sequence[comm]);
            return 1'b1;
          end
        // a probe answered too late for the hold: start again once the hold is over
        4:
          if (packet_allowed(comm) && !(hold_holding[slice_of(comm)] && hold_owner[slice_of(comm)] == int'(comm)))
            agent_state[comm] = 0;
        default:
          agent_state[comm] = 0;
      endcase
    end
    return 1'b0;
  endfunction

  function automatic void arm_answer(logic [7:0] comm, int delay);
    answer_comms.push_back(comm);
    answer_delay[comm] = delay;
    answer_probes[comm] = reason_seen[comm][REASON_PROBE];
    answer_at[comm] = -1;
  endfunction

  // the resume goes ahead of every queued command, so it is accepted in the cycle after the probe's referral
  function automatic void answer_firmware();
    for (int i = 0; i < answer_comms.size(); i++) begin
      logic [7:0] comm;
      comm = answer_comms[i];
      if (answer_at[comm] < 0 && reason_seen[comm][REASON_PROBE] > answer_probes[comm]) begin
        answer_at[comm] = cycle + answer_delay[comm];
        answer_sequence[comm] = reason_sequence[comm][REASON_PROBE];
      end
      if (answer_at[comm] >= 0 && cycle >= answer_at[comm]) begin
        item_t item;
        item.at = '0;
        item.data = resume_command(comm, answer_sequence[comm]);
        command_items.push_front(item);
        answer_comms.delete(i);
        return;
      end
    end
  endfunction

  function automatic void rate_firmware();
    for (int s = 0; s < 4; s++) begin
      logic [7:0] comm;
      item_t item;
      comm = rate_comms[s];
      item.at = '0;
      case (rate_state[s])
        0, 1:
          if (flushes_done[comm] > rate_flushes[s]) begin
            rate_flushes[s] = flushes_done[comm];
            rate_probes[s] = reason_seen[comm][REASON_PROBE];
            rate_attempts[s]++;
            rate_probe_cycle[s] = cycle;
            item.data = command_record(OPCODE_PROBE, comm);
            command_items.push_front(item);
            rate_state[s] = 2;
            return;
          end
        2:
          if (reason_seen[comm][REASON_PROBE] > rate_probes[s]) begin
            rate_referral_cycle[s] = cycle;
            rate_refusals[s] = reason_seen[comm][REASON_RESUME_REFUSED];
            loose_resume_index[comm] = 1 << 30;
            item.data = resume_command(comm, reason_sequence[comm][REASON_PROBE]);
            command_items.push_front(item);
            rate_state[s] = 3;
            return;
          end
        default:
          if (reason_seen[comm][REASON_RESUME_REFUSED] > rate_refusals[s]
              || loose_latest_result[comm] >= loose_resume_index[comm]) begin
            rate_state[s] = loose_latest_result[comm] >= loose_resume_index[comm] ? 0 : 1;
            $display("rate case: communicator %0d attempt %0d, probe at cycle %0d, its referral %0d cycles later, %0d operations between probe and resume, resume %0s",
                     comm, rate_attempts[s], rate_probe_cycle[s], rate_referral_cycle[s] - rate_probe_cycle[s],
                     loose_resume_index[comm] - loose_probe_index[comm], rate_state[s] == 0 ? "accepted" : "refused");
            // fewer operations than the limit between the probe and the resume, well inside the time-out
            if (rate_state[s] != 0 && loose_resume_index[comm] - loose_probe_index[comm] < HOLD_LIMIT
                && loose_resume_cycle[comm] - loose_probe_cycle[comm] < HOLD_CYCLES - 100)
              fail($sformatf("rate case: resume of communicator %0d refused with %0d operations after its probe", comm,
                             loose_resume_index[comm] - loose_probe_index[comm]));
          end
      endcase
    end
  endfunction

  // Firmware's packets to a communicator whose hold is running, or whose held operations may still be replayed,
  // could pass those operations or meet the hold's limit or time-out, which the model cannot order.
  // A header of the last owner that the other port takes first can still put an operation in the hold, so the
  // whole window after a hold is kept clear, not only the part with operations held.
  function automatic bit packet_allowed(logic [7:0] comm);
    int slice;
    slice = slice_of(comm);
    if (hold_holding[slice] && hold_owner[slice] == int'(comm))
      return hold_ops[slice].size() <= HOLD_LIMIT - 4 && cycle - hold_started[slice] <= 600;
    return !(hold_window[slice] && hold_previous[slice] == int'(comm));
  endfunction

  function automatic bit probe_allowed(logic [7:0] comm);
    int slice;
    slice = slice_of(comm);
    if (!packet_allowed(comm))
      return 1'b0;
    if (hold_holding[slice])
      return hold_ops[slice].size() <= HOLD_LIMIT - 4 && cycle - hold_started[slice] <= 600
             && (hold_owner[slice] == int'(comm) || !packet_waiting(8'(hold_owner[slice])));
    return !hold_window[slice];
  endfunction

  // a configuration packet of comm waiting to be sent, or on the port: it may end comm's hold before a packet
  // generated now arrives
  function automatic bit packet_waiting(logic [7:0] comm);
    if (cmd_valid && cmd_data[11:4] == comm && cmd_data[3:0] != OPCODE_POST)
      return 1'b1;
    foreach (command_items[i])
      if (command_items[i].data[11:4] == comm && command_items[i].data[3:0] != OPCODE_POST)
        return 1'b1;
    return 1'b0;
  endfunction

  // new operations of a slice wait while its window is open, so that the slice drains
  function automatic bit slice_paused(logic [7:0] comm);
    return !hold_holding[slice_of(comm)] && hold_window[slice_of(comm)];
  endfunction

  function automatic void generate_random_command(bit header_stays);
    item_t item;
    logic [7:0] comm;
    int choice;
    item.at = '0;
    if (agent_command(header_stays, item.data)) begin
      command_items.push_back(item);
      return;
    end
    if (random_below(100) >= random_command_percent)
      return;
    comm = pick_comm();
    if (slice_paused(comm))
      return;
    choice = random_below(100);
    if (choice >= 85 && !(choice < 89 ? probe_allowed(comm) : packet_allowed(comm)))
      return;
    if (choice < 82) begin
      logic [15:0] source;
      logic [15:0] tag;
      if (random_below(2) == 0 || !held_key(QUEUE_UNEXPECTED, comm, source, tag)) begin
        source = random_source();
        tag = random_tag();
      end
      item.data = post_command(comm, source, tag, 14'(random32()), random_below(10) == 0);
    end else if (choice < 85) begin
      if (holds_unexpected(comm) && random_below(8) != 0)
        return;
      item.data = wildcard_command(comm, random_tag(), 14'(random32()), random_below(6) == 0);
    end
    else if (choice < 89)
      item.data = command_record(OPCODE_PROBE, comm);
    else if (choice < 91)
      item.data = command_record(OPCODE_FLUSH, comm);
    else if (choice < 94)
      item.data = restore_command(comm, random_below(4), random_source(), random_tag(), 14'(random32()),
                                  posting_counter[comm] - 16'(random_below(4)), random_below(4) == 0);
    else if (choice < 96)
      item.data = counter_load_command(comm, posting_counter[comm] + 16'(random_below(4)),
                                       arrival_counter[comm] + 16'(random_below(4)));
    else if (choice < 98) begin
      if (!resume_allowed(comm, header_stays))
        return;
      item.data = resume_command(comm, random_below(2) == 0 ? sequence_number[comm] : 8'(random32()));
    end else
      item.data = command_record(4'(6 + random_below(10)), comm);
    command_items.push_back(item);
  endfunction

  function automatic void generate_random_header();
    item_t item;
    logic [7:0] comm;
    logic [15:0] source;
    logic [15:0] tag;
    if (random_below(100) >= random_header_percent)
      return;
    comm = pick_comm();
    if (resume_hold == int'(comm) || slice_paused(comm))
      return;
    item.at = '0;
    if (random_below(2) == 0 || !held_key(random_below(4) == 0 ? QUEUE_WILDCARD : QUEUE_POSTED, comm, source, tag)) begin
      source = random_source();
      tag = random_tag();
    end
    item.data = {16'h0, header_record(comm, source, tag, 14'(random32()))};
    header_items.push_back(item);
  endfunction

  function automatic void note_command(logic [79:0] data);
    touched[data[11:4]] = 1'b1;
    if ((traffic == TRAFFIC_WORKLOAD || traffic == TRAFFIC_BUCKET) && data[3:0] == OPCODE_POST)
      stream_posts_accepted++;
  endfunction

  function automatic void note_header(logic [63:0] data);
    touched[data[53:46]] = 1'b1;
    if (traffic == TRAFFIC_BUCKET)
      stream_headers_accepted++;
  endfunction

  // every edge: monitor, check, drive
  always @(posedge clk) begin
    bit command_fire;
    bit header_fire;
    bit result_fire;
    bit referral_fire;
    bit header_stays;
    bit reset_edge;

    cycle++;
    hold_tick(res_ready && ref_ready);
    command_fire = cmd_valid && cmd_ready;
    header_fire = hdr_valid && hdr_ready;
    result_fire = res_valid && res_ready;
    referral_fire = ref_valid && ref_ready;

    // reset
    // the outputs are registered, so they may still transfer at the first edge with rst_n low and must be low at
    // every later one
    reset_edge = !rst_n && !in_reset;
    if (!rst_n) begin
      if (reset_checks && !reset_edge
          && (hdr_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0 || ref_valid !== 1'b0))
        fail($sformatf("rst_n low at edge %0d of the reset with hdr_ready %b cmd_ready %b res_valid %b ref_valid %b",
                       reset_length + 1, hdr_ready, cmd_ready, res_valid, ref_valid));
      if (reset_edge) begin
        in_reset = 1'b1;
        resets++;
        reset_length = 0;
      end
      reset_length++;
      release_edges = 0;
      ready_seen = 1'b0;
    end else begin
      in_reset = 1'b0;
      release_edges++;
      if (release_edges <= CLEAR_CYCLES && (hdr_ready !== 1'b0 || cmd_ready !== 1'b0))
        fail($sformatf("ready %0d cycles after reset, before the bank clear of %0d cycles can be done", release_edges,
                       CLEAR_CYCLES));
      if (!ready_seen && hdr_ready === 1'b1 && cmd_ready === 1'b1) begin
        ready_seen = 1'b1;
        ready_edges = release_edges;
      end
      if (reset_checks && !ready_seen && (result_fire || referral_fire))
        fail($sformatf("result or referral transferred %0d cycles after the reset, before the readies opened",
                       release_edges));
      if (!ready_seen && release_edges == READY_LIMIT)
        fail($sformatf("hdr_ready and cmd_ready not both high %0d cycles after reset", READY_LIMIT));
      if ($isunknown({hdr_ready, cmd_ready, res_valid, ref_valid}))
        fail($sformatf("unknown control output: hdr_ready %b cmd_ready %b res_valid %b ref_valid %b", hdr_ready,
                       cmd_ready, res_valid, ref_valid));
      if ((res_valid && $isunknown(res_data)) || (ref_valid && $isunknown(ref_data)))
        fail("unknown bits in a valid record");
    end

    // ingress, the command first
    if (rst_n && command_fire) begin
      accept(command_op(cmd_data));
      command_accepts++;
      last_command_accept = cycle;
      note_command(cmd_data);
      if (int'(cmd_data[11:4]) == latency_comm && cmd_data[3:0] == OPCODE_POST)
        latency_accept[int'(cmd_data[25:12])] = cycle;
    end
    if (rst_n && header_fire) begin
      accept(header_op(hdr_data));
      header_accepts++;
      last_header_accept = cycle;
      note_header(hdr_data);
      if (int'(hdr_data[53:46]) == latency_comm)
        latency_accept[int'(hdr_data[13:0])] = cycle;
    end
    if (reset_edge && reset_checks)
      lost_operations += int'(command_fire) + int'(header_fire);
    if (cycle >= window_start && cycle < window_end) begin
      window_headers += int'(header_fire);
      window_commands += int'(command_fire);
    end
    if (record_accepts) begin
      if (command_fire)
        accept_cycles.push_back(cycle);
      if (header_fire)
        accept_cycles.push_back(cycle);
    end

    // egress, at the first reset edge against the state before the reset
    if ((rst_n || (reset_edge && reset_checks)) && result_fire) begin
      observe_result(res_data);
      result_transfers++;
      if (int'(res_data[35:28]) == latency_comm && latency_accept.exists(int'(res_data[13:0]))
          && latency_accept.exists(int'(res_data[27:14]))) begin
        int later;
        later = latency_accept[int'(res_data[13:0])] > latency_accept[int'(res_data[27:14])]
              ? latency_accept[int'(res_data[13:0])] : latency_accept[int'(res_data[27:14])];
        if (later >= latency_from) begin
          latency_count++;
          if (cycle - later > latency_worst)
            latency_worst = cycle - later;
        end
      end
      last_result_transfer = cycle;
      reset_edge_results += int'(reset_edge);
    end
    if ((rst_n || (reset_edge && reset_checks)) && referral_fire) begin
      observe_referral(ref_data);
      referral_transfers++;
      last_referral_transfer = cycle;
      reset_edge_referrals += int'(reset_edge);
    end
    if (reset_edge) begin
      reset_model();
      reset_agent();
    end

    // egress handshake; the reset may drop a valid at its first edge but not change the record
    if (rst_n && previous_rst_n) begin
      if (previous_res_valid && !previous_res_ready && (res_valid !== 1'b1 || res_data !== previous_res_data))
        fail($sformatf("res_valid dropped or res_data changed before its transfer: was %s", describe_result(previous_res_data)));
      if (previous_ref_valid && !previous_ref_ready && (ref_valid !== 1'b1 || ref_data !== previous_ref_data))
        fail($sformatf("ref_valid dropped or ref_data changed before its transfer: was %s", describe_referral(previous_ref_data)));
    end
    if (reset_edge && reset_checks && previous_rst_n) begin
      if (previous_res_valid && !previous_res_ready && res_valid !== 1'b0 && res_data !== previous_res_data)
        fail($sformatf("res_data changed at the first reset edge before its transfer: was %s",
                       describe_result(previous_res_data)));
      if (previous_ref_valid && !previous_ref_ready && ref_valid !== 1'b0 && ref_data !== previous_ref_data)
        fail($sformatf("ref_data changed at the first reset edge before its transfer: was %s",
                       describe_referral(previous_ref_data)));
    end
    previous_rst_n = rst_n;
    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_ref_valid = ref_valid;
    previous_ref_ready = ref_ready;
    previous_res_data = res_data;
    previous_ref_data = ref_data;

    // progress
    if (rst_n && !(command_fire || header_fire || result_fire || referral_fire) && outstanding() != 0)
      quiet_edges++;
    else
      quiet_edges = 0;
    if (quiet_edges > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles with %0d records outstanding", quiet_edges, outstanding()));
    if (cycle >= watchdog_limit)
      fail($sformatf("watchdog at cycle %0d", watchdog_limit));
    if (errors >= ERROR_LIMIT || cycle >= watchdog_limit || quiet_edges > STALL_LIMIT)
      finish_bench();

    if (rst_n) begin
      answer_firmware();
      if (rate_enabled)
        rate_firmware();
    end

    // command port
    header_stays = hdr_valid && !header_fire;
    if (!cmd_valid || command_fire) begin
      if (command_items.size() == 0)
        case (traffic)
          TRAFFIC_WORKLOAD:
            generate_workload_command();
          TRAFFIC_BUCKET:
            if (stream_mix == 2)
              generate_bucket_post_after_header();
            else
              generate_bucket_command();
          TRAFFIC_RANDOM:
            generate_random_command(header_stays);
          default:
            ;
        endcase
      if (command_items.size() != 0 && int'(command_items[0].at) <= cycle + 1) begin
        cmd_valid <= 1'b1;
        cmd_data <= command_items[0].data;
        resume_hold = command_items[0].data[3:0] == OPCODE_RESUME ? int'(command_items[0].data[11:4]) : -1;
        void'(command_items.pop_front());
      end else begin
        cmd_valid <= 1'b0;
        cmd_data <= {random32(), random32(), random32()};
        resume_hold = -1;
      end
    end

    // header port
    if (!hdr_valid || header_fire) begin
      if (header_items.size() == 0)
        case (traffic)
          TRAFFIC_WORKLOAD:
            generate_workload_header();
          TRAFFIC_BUCKET:
            generate_bucket_header();
          TRAFFIC_RANDOM:
            generate_random_header();
          default:
            ;
        endcase
      if (header_items.size() != 0 && int'(header_items[0].at) <= cycle + 1) begin
        hdr_valid <= 1'b1;
        hdr_data <= header_items[0].data[63:0];
        void'(header_items.pop_front());
      end else begin
        hdr_valid <= 1'b0;
        hdr_data <= {random32(), random32()};
      end
    end

    res_ready <= random_below(100) < result_ready_percent;
    ref_ready <= random_below(100) < referral_ready_percent;
  end

  // helpers for the runs
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_command(logic [79:0] data, int delay = 0);
    item_t item;
    item.at = cycle + 2 + delay;
    item.data = data;
    command_items.push_back(item);
  endtask

  task automatic send_header(logic [63:0] data, int delay = 0);
    item_t item;
    item.at = cycle + 2 + delay;
    item.data = {16'h0, data};
    header_items.push_back(item);
  endtask

  task automatic send_command_at(logic [79:0] data, int at);
    item_t item;
    item.at = at;
    item.data = data;
    command_items.push_back(item);
  endtask

  task automatic send_header_at(logic [63:0] data, int at);
    item_t item;
    item.at = at;
    item.data = {16'h0, data};
    header_items.push_back(item);
  endtask

  task automatic wait_sent();
    while (command_items.size() != 0 || header_items.size() != 0 || cmd_valid || hdr_valid || answer_comms.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_replayed(logic [7:0] comm);
    while (hold_replaying(slice_of(comm)))
      @(negedge clk);
  endtask

  task automatic wait_drained();
    wait_sent();
    while (outstanding() != 0)
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_ready();
    while (!(rst_n && ready_seen))
      @(negedge clk);
  endtask

  task automatic apply_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(edges);
    rst_n = 1'b1;
  endtask

  task automatic enter_firmware(logic [7:0] comm);
    int count;
    wait_replayed(comm);
    count = flushes_done[comm];
    send_command(command_record(OPCODE_FLUSH, comm));
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();
  endtask

  task automatic probe(logic [7:0] comm, output logic [7:0] sequence_value);
    int count;
    wait_replayed(comm);
    count = reason_seen[comm][REASON_PROBE];
    send_command(command_record(OPCODE_PROBE, comm));
    while (reason_seen[comm][REASON_PROBE] == count)
      @(negedge clk);
    sequence_value = reason_sequence[comm][REASON_PROBE];
  endtask

  task automatic resume(logic [7:0] comm, logic [7:0] sequence_value, logic [15:0] posting, logic [15:0] arrival);
    send_command(counter_load_command(comm, posting, arrival));
    send_command(resume_command(comm, sequence_value));
    wait_drained();
    if (firmware_mode[comm])
      fail($sformatf("communicator %0d is still in firmware mode after its resume", comm));
  endtask

  // empties a communicator in hardware mode by matching its entries
  task automatic clear_comm(logic [7:0] comm);
    for (int round = 0; round < 48 && held_entries(comm) != 0; round++) begin
      slot_t entry;
      bit found;
      found = 1'b0;
      for (int b = 0; b < 4 && !found; b++)
        if (unexpected[comm][b][0].valid) begin
          entry = unexpected[comm][b][0];
          send_command(post_command(comm, entry.source, entry.tag, 14'h3F00, 1'b0));
          found = 1'b1;
        end
      for (int b = 0; b < 4 && !found; b++)
        if (posted[comm][b][0].valid) begin
          entry = posted[comm][b][0];
          send_header(header_record(comm, entry.source, entry.tag, 14'h3F01));
          found = 1'b1;
        end
      if (!found && wildcard_row[comm][0].valid) begin
        entry = wildcard_row[comm][0];
        send_header(header_record(comm, 16'h7FFF, entry.tag, 14'h3F02));
      end
      wait_drained();
    end
  endtask

  task automatic audit(bit every_comm);
    for (int s = 0; s < 4; s++)
      wait_replayed(comm_in_slice(s, 0));
    for (int c = 0; c < COMMS; c++)
      if (every_comm || touched[c])
        send_command(command_record(OPCODE_FLUSH, c[7:0]));
    wait_drained();
  endtask

  task automatic end_test(bit every_comm);
    traffic = TRAFFIC_NONE;
    result_ready_percent = 100;
    referral_ready_percent = 100;
    wait_drained();
    audit(every_comm);
    wait_cycles(64);
    if (res_valid || ref_valid)
      fail("a record is still offered after the streams drained");
    report_outstanding();
    for (int c = 0; c < COMMS; c++)
      if (outstanding_of(c) == 0 && sequence_number[c] != observed_sequence[c])
        fail($sformatf("communicator %0d: model sequence number %0d, observed %0d", c, sequence_number[c],
                       observed_sequence[c]));
    finish_bench();
  endtask

  function automatic string figure_text(real value);
    if (value == real'(longint'(value)))
      return $sformatf("%0d", longint'(value));
    return $sformatf("%0.3f", value);
  endfunction

  // idle latency
  task automatic test_idle();
    int worst;
    int latency;
    logic [7:0] comm;
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      comm = comm_in_slice(s, 5);
      send_command(post_command(comm, 16'(3 + s), 16'h0077, 14'(16'h100 + s), 1'b0));
      wait_drained();
      send_header(header_record(comm, 16'(3 + s), 16'h0077, 14'(16'h200 + s)));
      wait_drained();
      latency = last_result_transfer - last_header_accept;
      $display("slice %0d: header accepted at edge %0d, result at edge %0d, latency %0d", s, last_header_accept,
               last_result_transfer, latency);
      if (latency != IDLE_LATENCY)
        fail($sformatf("idle latency %0d cycles in slice %0d, the specification's is %0d", latency, s, IDLE_LATENCY));
      if (latency > worst)
        worst = latency;

      send_command(wildcard_command(comm, 16'h0078, 14'(16'h300 + s), 1'b0));
      wait_drained();
      send_header(header_record(comm, 16'h0009, 16'h0078, 14'(16'h400 + s)));
      wait_drained();
      latency = last_result_transfer - last_header_accept;
      $display("slice %0d: wildcard winner latency %0d", s, latency);
      if (latency != IDLE_LATENCY)
        fail($sformatf("idle latency %0d cycles for a wildcard winner in slice %0d, the specification's is %0d", latency, s,
                       IDLE_LATENCY));

      send_header(header_record(comm, 16'h0002, 16'h0079, 14'(16'h500 + s)));
      wait_drained();
      send_command(post_command(comm, 16'h0002, 16'h0079, 14'(16'h600 + s), 1'b0));
      wait_drained();
      $display("slice %0d: post matching an unexpected message, latency %0d", s, last_result_transfer - last_command_accept);
      send_command(command_record(OPCODE_PROBE, comm));
      wait_drained();
      $display("slice %0d: probe referral latency %0d", s, last_referral_transfer - last_command_accept);
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    for (int s = 0; s < 4; s++)
      for (int spacing = 1; spacing <= 2; spacing++)
        for (int kind = 0; kind < 16; kind++)
          latency_behind(kind, spacing, comm_in_slice(s, 6), comm_in_slice(s, 7));
    for (int s = 0; s < 4; s++)
      for (int spacing = 1; spacing <= 3; spacing++)
        for (int kind = 0; kind < 3; kind++)
          latency_behind_pair(kind, spacing, comm_in_slice(s, 8));
    end_test(1'b1);
  endtask

  // a header one or two cycles behind another operation of its slice: held one cycle only behind an operation of its
  // own communicator that shares its bucket row or may change its wildcard row
  task automatic latency_behind(int kind, int spacing, logic [7:0] comm, logic [7:0] other);
    int base;
    int expected;
    int latency;
    logic [79:0] older;
    bit older_is_header;
    logic [63:0] older_header;
    if (kind >= 14) begin
      latency_behind_chain(kind, spacing, comm, other);
      return;
    end
    if (kind >= 10) begin
      latency_behind_command(kind, spacing, comm);
      return;
    end
    send_command(post_command(comm, 16'h0006, 16'h0066, 14'h0661, 1'b0));
    case (kind)
      2, 7: send_command(wildcard_command(comm, 16'h0067, 14'h0662, 1'b0));
      8: send_command(wildcard_command(other, 16'h0067, 14'h0663, 1'b0));
      default: ;
    endcase
    wait_drained();
    older_is_header = 1'b0;
    older_header = '0;
    expected = IDLE_LATENCY;
    case (kind)
      0: begin
        older = post_command(comm, 16'h0002, 16'h0068, 14'h0664, 1'b0);
        expected = IDLE_LATENCY + int'(spacing == 1);
      end
      1: begin
        older = wildcard_command(comm, 16'h0069, 14'h0665, 1'b0);
        expected = IDLE_LATENCY + int'(spacing == 1);
      end
      2: begin
        older_is_header = 1'b1;
        older_header = header_record(comm, 16'h0003, 16'h006A, 14'h0666);
        expected = IDLE_LATENCY + int'(spacing == 1);
      end
      3:
        older = post_command(comm, 16'h0001, 16'h006B, 14'h0667, 1'b0);
      4: begin
        older_is_header = 1'b1;
        older_header = header_record(comm, 16'h0003, 16'h006C, 14'h0668);
      end
      5: begin
        older = command_record(OPCODE_PROBE, comm);
        older[57:42] = 16'h0002;
        older[77:76] = 2'(spacing - 1);
      end
      6: begin
        older = command_record(4'd14, comm);
        older[57:42] = 16'h0006;
        older[77:76] = 2'(spacing - 1);
      end
      7:
        older = wildcard_command(other, 16'h006D, 14'h0669, 1'b0);
      8: begin
        older_is_header = 1'b1;
        older_header = header_record(other, 16'h0002, 16'h0067, 14'h066A);
      end
      default:
        older = post_command(other, 16'h0002, 16'h006E, 14'h066B, 1'b0);
    endcase
    base = cycle + 4;
    if (older_is_header)
      send_header_at(older_header, base);
    else
      send_command_at(older, base);
    send_header_at(header_record(comm, 16'h0006, 16'h0066, 14'h066C), base + spacing);
    wait_drained();
    latency = last_result_transfer - last_header_accept;
    if (last_header_accept != base + spacing)
      $display("header behind operation %0d not accepted as planned", kind);
    else if (latency != expected)
      fail($sformatf("header %0d cycles behind operation %0d of slice %0d: latency %0d, expected %0d", spacing, kind,
                     slice_of(comm), latency, expected));
    clear_comm(comm);
    clear_comm(other);
  endtask

  // same-bucket rate
  task automatic run_stream(int mix, logic [7:0] comm, int total);
    stream_mix = mix;
    stream_comm = comm;
    stream_total = total;
    stream_posts = 0;
    stream_posts_accepted = 0;
    stream_headers = 0;
    stream_headers_accepted = 0;
    accept_cycles.delete();
    record_accepts = 1'b1;
    @(negedge clk);
    traffic = TRAFFIC_BUCKET;
    while (stream_posts_accepted < total || stream_headers_accepted < total)
      @(negedge clk);
    traffic = TRAFFIC_NONE;
    record_accepts = 1'b0;
    wait_drained();
  endtask

  function automatic real steady_interval(int skip);
    int count;
    count = accept_cycles.size();
    if (count < 2 * skip + 2)
      return 0.0;
    return real'(accept_cycles[count - 1 - skip] - accept_cycles[skip]) / real'(count - 1 - 2 * skip);
  endfunction

  task automatic test_bucket();
    real interval;
    real other;
    run_stream(1, comm_in_slice(2, 7), 160);
    interval = steady_interval(40);
    $display("posts and headers on one posted bucket: %0.3f cycles an operation", interval);
    run_stream(2, comm_in_slice(1, 7), 60);
    other = steady_interval(20);
    $display("headers and posts on one unexpected bucket: %0.3f cycles an operation", other);
    if (other < 1.95 || other > 2.05)
      fail($sformatf("unexpected-bucket operations every %0.3f cycles, the specification's rate is one every 2", other));
    run_stream(3, comm_in_slice(3, 7), 60);
    other = steady_interval(20);
    $display("wildcard posts and headers on one wildcard row: %0.3f cycles an operation", other);
    if (interval < 1.95 || interval > 2.05)
      fail($sformatf("posted-bucket operations every %0.3f cycles, the specification's rate is one every 2", interval));
    $display("FIGURE bucket_interval_cycles %s", figure_text(interval));
    end_test(1'b0);
  endtask

  // sustained workload
  task automatic run_workload(int mix, int total, output real header_mops, output real command_mops);
    int start;
    stream_mix = mix;
    stream_total = total;
    stream_posts = 0;
    stream_posts_accepted = 0;
    stream_headers = 0;
    stream_headers_accepted = 0;
    stream_lag = 6;
    @(negedge clk);
    start = cycle;
    window_start = start + 200;
    window_end = start + total - 200;
    window_headers = 0;
    window_commands = 0;
    traffic = TRAFFIC_WORKLOAD;
    while (stream_headers < total || hdr_valid)
      @(negedge clk);
    traffic = TRAFFIC_NONE;
    wait_drained();
    header_mops = real'(window_headers) / real'(window_end - window_start) * 1000.0 / period_ns;
    command_mops = real'(window_commands) / real'(window_end - window_start) * 1000.0 / period_ns;
    $display("mix %0d: %0d headers and %0d commands in %0d cycles: %0.1f and %0.1f million a second", mix,
             window_headers, window_commands, window_end - window_start, header_mops, command_mops);
  endtask

  task automatic test_workload();
    real header_mops;
    real command_mops;
    real lowest;
    run_workload(1, 2400, header_mops, command_mops);
    lowest = header_mops < command_mops ? header_mops : command_mops;
    run_workload(2, 2400, header_mops, command_mops);
    if (header_mops < lowest)
      lowest = header_mops;
    if (command_mops < lowest)
      lowest = command_mops;
    if (referral_transfers != 0)
      fail("the workload was referred");
    if (lowest < 1000.0 / period_ns - 0.05)
      fail($sformatf("ingress %0.1f million a second, below one header and one command every cycle", lowest));
    $display("FIGURE ingress_mops %0.1f", lowest);
    end_test(1'b0);
  endtask

  // forwarding at spacings 1 to 5
  int forwarding_misses;

  task automatic filler(bit on_header_port, logic [7:0] comm, int at);
    if (on_header_port)
      send_header_at(header_record(comm, 16'h0001, 16'hF00D, 14'h3333), at);
    else
      send_command_at(command_record(4'd15, comm), at);
  endtask

  task automatic check_spacing(int command_at, int header_at);
    wait_sent();
    if ((command_at >= 0 && last_command_accept != command_at) || (header_at >= 0 && last_header_accept != header_at))
      forwarding_misses++;
  endtask

  task automatic forwarding_case(int scenario, int gap, bit fill, logic [7:0] comm, logic [7:0] other, int number);
    int base;
    logic [15:0] tag;
    logic [13:0] handle;
    tag = 16'(16'h0400 + number);
    handle = 14'(number * 8);
    case (scenario)
      // posted queue
      0: begin
        base = cycle + 4;
        send_command_at(post_command(comm, 16'h0001, tag, handle, 1'b0), base);
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd1), base + gap);
        check_spacing(base, base + gap);
      end
      1: begin
        send_command(post_command(comm, 16'h0001, tag, handle, 1'b0));
        send_command(post_command(comm, 16'h0001, tag, handle + 14'd1, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd2), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b1, other, base + i);
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd3), base + gap);
        check_spacing(-1, base + gap);
      end
      2: begin
        send_command(post_command(comm, 16'h0005, tag, handle, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0005, tag, handle + 14'd1), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b1, other, base + i);
        send_header_at(header_record(comm, 16'h0005, tag, handle + 14'd2), base + gap);
        check_spacing(-1, base + gap);
      end
      3: begin
        base = cycle + 4;
        send_command_at(post_command(comm, 16'h0002, tag, handle, 1'b0), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b0, other, base + i);
        send_command_at(post_command(comm, 16'h0006, tag, handle + 14'd1, 1'b0), base + gap);
        check_spacing(base + gap, -1);
        wait_drained();
        send_header(header_record(comm, 16'h0006, tag, handle + 14'd2));
        send_header(header_record(comm, 16'h0002, tag, handle + 14'd3));
      end
      // unexpected queue
      4: begin
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0003, tag, handle), base);
        send_command_at(post_command(comm, 16'h0003, tag, handle + 14'd1, 1'b0), base + gap);
        check_spacing(base + gap, base);
      end
      5: begin
        send_header(header_record(comm, 16'h0001, tag, handle));
        send_header(header_record(comm, 16'h0001, tag, handle + 14'd1));
        wait_drained();
        base = cycle + 4;
        send_command_at(post_command(comm, 16'h0001, tag, handle + 14'd2, 1'b0), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b0, other, base + i);
        send_command_at(post_command(comm, 16'h0001, tag, handle + 14'd3, 1'b0), base + gap);
        check_spacing(base + gap, -1);
      end
      6: begin
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0002, tag, handle), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b1, other, base + i);
        send_header_at(header_record(comm, 16'h0006, tag, handle + 14'd1), base + gap);
        check_spacing(-1, base + gap);
        wait_drained();
        send_command(post_command(comm, 16'h0006, tag, handle + 14'd2, 1'b0));
        send_command(post_command(comm, 16'h0002, tag, handle + 14'd3, 1'b0));
      end
      7: begin
        send_header(header_record(comm, 16'h0003, tag, handle));
        wait_drained();
        base = cycle + 4;
        send_command_at(post_command(comm, 16'h0003, tag, handle + 14'd1, 1'b0), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b0, other, base + i);
        send_command_at(post_command(comm, 16'h0003, tag, handle + 14'd2, 1'b0), base + gap);
        check_spacing(base + gap, -1);
      end
      // wildcard row
      8: begin
        base = cycle + 4;
        send_command_at(wildcard_command(comm, tag, handle, 1'b0), base);
        send_header_at(header_record(comm, 16'h0009, tag, handle + 14'd1), base + gap);
        check_spacing(base, base + gap);
      end
      9: begin
        send_command(wildcard_command(comm, tag, handle, 1'b0));
        send_command(wildcard_command(comm, tag, handle + 14'd1, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0002, tag, handle + 14'd2), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b1, other, base + i);
        send_header_at(header_record(comm, 16'h0007, tag, handle + 14'd3), base + gap);
        check_spacing(-1, base + gap);
      end
      10: begin
        base = cycle + 4;
        send_command_at(wildcard_command(comm, tag, handle, 1'b0), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b0, other, base + i);
        send_command_at(wildcard_command(comm, tag, handle + 14'd1, 1'b0), base + gap);
        check_spacing(base + gap, -1);
        wait_drained();
        send_header(header_record(comm, 16'h0004, tag, handle + 14'd2));
        send_header(header_record(comm, 16'h0008, tag, handle + 14'd3));
      end
      11: begin
        send_command(wildcard_command(comm, tag, handle, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd1), base);
        send_command_at(wildcard_command(comm, tag, handle + 14'd2, 1'b0), base + gap);
        check_spacing(base + gap, base);
        wait_drained();
        send_header(header_record(comm, 16'h0003, tag, handle + 14'd3));
      end
      12: begin
        base = cycle + 4;
        send_command_at(wildcard_command(comm, tag, handle, 1'b0), base);
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd1), base + gap);
        send_header_at(header_record(comm, 16'h0002, tag, handle + 14'd2), base + gap + 1);
        check_spacing(base, base + gap + 1);
      end
      13: begin
        send_command(wildcard_command(comm, tag, handle, 1'b0));
        send_command(post_command(comm, 16'h0001, tag, handle + 14'd1, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd2), base);
        for (int i = 1; i < gap; i++)
          if (fill)
            filler(1'b1, other, base + i);
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd3), base + gap);
        check_spacing(-1, base + gap);
      end
      // posted winner in slot 3 against a wildcard winner one count away, both rows forwarded; a wrong counter bit
      // in a forwarded slot 3 flips the compare
      15, 16: begin
        for (int i = 0; i < 3; i++)
          send_command(post_command(comm, 16'h0001, tag ^ 16'(16'h8000 + i), handle + 14'(3 + i), 1'b0));
        if (scenario == 16)
          send_command(wildcard_command(comm, tag, handle + 14'd1, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_command_at(post_command(comm, 16'h0001, tag, handle, 1'b0), base);
        if (scenario == 15) begin
          send_command_at(wildcard_command(comm, tag, handle + 14'd1, 1'b0), base + 1);
          send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd2), base + 1 + gap);
          check_spacing(base + 1, base + 1 + gap);
        end else begin
          send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd2), base + gap);
          check_spacing(base, base + gap);
        end
      end
      default: begin
        send_command(post_command(comm, 16'h0001, tag, handle, 1'b0));
        wait_drained();
        base = cycle + 4;
        send_command_at(wildcard_command(comm, tag, handle + 14'd1, 1'b0), base);
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd2), base + gap);
        send_header_at(header_record(comm, 16'h0001, tag, handle + 14'd3), base + gap + 1);
        check_spacing(base, base + gap + 1);
      end
    endcase
    wait_drained();
    clear_comm(comm);
  endtask

  task automatic test_forwarding();
    int number;
    logic [7:0] comm;
    logic [7:0] other;
    number = 0;
    forwarding_misses = 0;
    for (int s = 0; s < 4; s += 3) begin
      comm = comm_in_slice(s, 11);
      other = comm_in_slice(s, 12);
      enter_firmware(other);
      for (int scenario = 0; scenario < 15; scenario++)
        for (int gap = 0; gap <= 6; gap++) begin
          forwarding_pair(scenario, gap, s, comm, other, number);
          number++;
        end
    end
    for (int s = 0; s < 4; s++)
      for (int scenario = 15; scenario < 17; scenario++)
        for (int gap = 0; gap <= 5; gap++) begin
          forwarding_case(scenario, gap, 1'b0, comm_in_slice(s, 13 + 6 * (scenario - 15) + gap), comm_in_slice(s, 12),
                          number);
          number++;
        end
    $display("forwarding cases %0d, spacing not as planned in %0d", number, forwarding_misses);
    end_test(1'b0);
  endtask

  task automatic forwarding_pair(int scenario, int gap, int s, logic [7:0] comm, logic [7:0] other, int number);
    bit same_port;
    same_port = scenario inside {1, 2, 3, 5, 6, 7, 9, 10, 13};
    if (same_port && gap == 0)
      return;
    if (scenario == 12 && gap == 0)
      return;
    forwarding_case(scenario, gap, 1'b0, comm, other, number);
    if (same_port && gap > 1 && s == 0)
      forwarding_case(scenario, gap, 1'b1, comm, other, number + 1000);
  endtask

  // matching rules
  task automatic matching_sequence(logic [7:0] comm);
    // arrival against a posted receive and the reverse
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0011, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h0007, 14'h0012), 3);
    wait_drained();
    send_header(header_record(comm, 16'h0002, 16'h0008, 14'h0013));
    send_command(post_command(comm, 16'h0002, 16'h0008, 14'h0014, 1'b0), 3);
    wait_drained();

    // any-tag in both directions
    send_command(post_command(comm, 16'h0003, 16'h1111, 14'h0015, 1'b1));
    send_header(header_record(comm, 16'h0003, 16'h1234, 14'h0016), 3);
    wait_drained();
    send_header(header_record(comm, 16'h0003, 16'h0055, 14'h0017));
    send_command(post_command(comm, 16'h0003, 16'h0099, 14'h0018, 1'b1), 3);
    wait_drained();

    // tag mismatch, then matches
    send_command(post_command(comm, 16'h0001, 16'h000A, 14'h0019, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h000B, 14'h001A), 3);
    wait_drained();
    send_command(post_command(comm, 16'h0001, 16'h000B, 14'h001B, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h000A, 14'h001C), 3);
    wait_drained();

    // sources 1 and 5 share posted bucket 1
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0021, 1'b0));
    send_command(post_command(comm, 16'h0005, 16'h0007, 14'h0022, 1'b0));
    send_header(header_record(comm, 16'h0005, 16'h0007, 14'h0023), 4);
    send_header(header_record(comm, 16'h0001, 16'h0007, 14'h0024), 4);
    wait_drained();
    send_command(post_command(comm, 16'h0005, 16'h0007, 14'h0025, 1'b0));
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0026, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h0007, 14'h0027), 4);
    send_header(header_record(comm, 16'h0005, 16'h0007, 14'h0028), 4);
    wait_drained();

    // sources 1 and 5 share unexpected bucket 1
    send_header(header_record(comm, 16'h0001, 16'h0007, 14'h0031));
    send_header(header_record(comm, 16'h0005, 16'h0007, 14'h0032));
    send_command(post_command(comm, 16'h0005, 16'h0007, 14'h0033, 1'b0), 4);
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0034, 1'b0), 4);
    wait_drained();
    send_header(header_record(comm, 16'h0005, 16'h0009, 14'h0035));
    send_header(header_record(comm, 16'h0001, 16'h0009, 14'h0036));
    send_command(post_command(comm, 16'h0001, 16'h0009, 14'h0037, 1'b1), 4);
    send_command(post_command(comm, 16'h0005, 16'h0001, 14'h0038, 1'b1), 4);
    wait_drained();

    // every source bit takes part
    send_command(post_command(comm, 16'h8001, 16'h0007, 14'h0041, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h0007, 14'h0042), 3);
    send_header(header_record(comm, 16'h8001, 16'h0007, 14'h0043), 4);
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0044, 1'b0), 6);
    wait_drained();
    send_header(header_record(comm, 16'h4002, 16'h8007, 14'h0045));
    send_command(post_command(comm, 16'h0002, 16'h8007, 14'h0046, 1'b0), 3);
    send_command(post_command(comm, 16'h4002, 16'h0007, 14'h0047, 1'b0), 4);
    send_command(post_command(comm, 16'h4002, 16'h8007, 14'h0048, 1'b0), 5);
    send_header(header_record(comm, 16'h0002, 16'h8007, 14'h0049), 7);
    send_header(header_record(comm, 16'h4002, 16'h0007, 14'h004A), 7);
    wait_drained();

    // posted against wildcard winner by counter
    send_command(wildcard_command(comm, 16'h0020, 14'h0051, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0020, 14'h0052, 1'b0));
    send_header(header_record(comm, 16'h0002, 16'h0020, 14'h0053), 4);
    send_header(header_record(comm, 16'h0002, 16'h0020, 14'h0054), 5);
    wait_drained();
    send_command(post_command(comm, 16'h0002, 16'h0021, 14'h0055, 1'b0));
    send_command(wildcard_command(comm, 16'h0021, 14'h0056, 1'b0));
    send_header(header_record(comm, 16'h0002, 16'h0021, 14'h0057), 4);
    send_header(header_record(comm, 16'h0006, 16'h0021, 14'h0058), 5);
    wait_drained();
    send_command(wildcard_command(comm, 16'h0000, 14'h0059, 1'b1));
    send_command(post_command(comm, 16'h0003, 16'h0022, 14'h005A, 1'b1));
    send_header(header_record(comm, 16'h0003, 16'h0022, 14'h005B), 4);
    send_header(header_record(comm, 16'h0003, 16'h0023, 14'h005C), 5);
    wait_drained();

    // first slot in posting order, then compaction
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0061, 1'b0));
    send_command(post_command(comm, 16'h0001, 16'h0008, 14'h0062, 1'b0));
    send_command(post_command(comm, 16'h0001, 16'h0007, 14'h0063, 1'b1));
    send_command(post_command(comm, 16'h0001, 16'h0009, 14'h0064, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0001, 16'h0009, 14'h0065));
    send_header(header_record(comm, 16'h0001, 16'h0008, 14'h0066), 2);
    send_header(header_record(comm, 16'h0001, 16'h0007, 14'h0067), 4);
    send_header(header_record(comm, 16'h0001, 16'h0009, 14'h0068), 6);
    wait_drained();
    send_header(header_record(comm, 16'h0002, 16'h0001, 14'h0069));
    send_header(header_record(comm, 16'h0002, 16'h0002, 14'h006A));
    send_header(header_record(comm, 16'h0002, 16'h0003, 14'h006B));
    send_command(post_command(comm, 16'h0002, 16'h0002, 14'h006C, 1'b0), 5);
    send_command(post_command(comm, 16'h0002, 16'h0003, 14'h006D, 1'b0), 7);
    send_command(post_command(comm, 16'h0002, 16'h0001, 14'h006E, 1'b0), 9);
    wait_drained();

    // wildcard slots in posting order, any source
    send_command(wildcard_command(comm, 16'h0030, 14'h0071, 1'b0));
    send_command(wildcard_command(comm, 16'h0031, 14'h0072, 1'b0));
    send_command(wildcard_command(comm, 16'h0030, 14'h0073, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'hABCD, 16'h0030, 14'h0074));
    send_header(header_record(comm, 16'h0000, 16'h0031, 14'h0075));
    send_header(header_record(comm, 16'h0003, 16'h0030, 14'h0076));
    wait_drained();
  endtask

  task automatic test_matching();
    for (int s = 0; s < 4; s++)
      matching_sequence(comm_in_slice(s, 9));
    // all four slices at once
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        send_command(post_command(comm_in_slice(s, 10), 16'(round), 16'(s), 14'(round * 16 + s), 1'b0));
        send_header(header_record(comm_in_slice((s + 1) % 4, 10), 16'(round), 16'((s + 1) % 4), 14'(round * 16 + s)));
      end
      wait_drained();
    end
    end_test(1'b1);
  endtask

  // counters
  task automatic test_counters();
    logic [7:0] comm;
    logic [7:0] sequence_value;

    sweep_comms(1'b1, 16'hFFE0, 16'hBFE0);
    apply_reset(2);
    wait_ready();

    // posting counter across the 2^15 window with an entry held in quadrant 0
    comm = comm_in_slice(0, 13);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0002, 16'h0005, 14'h0101, 16'h3FF0, 1'b0));
    resume(comm, sequence_value, 16'h7FFE, 16'h0000);
    send_command(post_command(comm, 16'h0003, 16'h0100, 14'h0102, 1'b0));
    send_command(post_command(comm, 16'h0003, 16'h0101, 14'h0103, 1'b0));
    send_command(post_command(comm, 16'h0003, 16'h0102, 14'h0104, 1'b0));
    wait_drained();
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0003, 16'h0100, 14'h0102, 16'h7FFE, 1'b0));
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0003, 16'h0101, 14'h0103, 16'h7FFF, 1'b0));
    resume(comm, sequence_value, 16'h8000, 16'h0000);
    send_command(post_command(comm, 16'h0003, 16'h0103, 14'h0105, 1'b0));
    send_header(header_record(comm, 16'h0003, 16'h0100, 14'h0106), 2);
    send_command(wildcard_command(comm, 16'h0101, 14'h0107, 1'b0), 4);
    send_header(header_record(comm, 16'h0003, 16'h0101, 14'h0108), 8);
    send_header(header_record(comm, 16'h0007, 16'h0101, 14'h0109), 10);
    send_header(header_record(comm, 16'h0003, 16'h0103, 14'h010A), 12);
    wait_drained();

    // the 2^16 wrap with entries held in quadrant 3
    comm = comm_in_slice(1, 13);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0009, 14'h0201, 16'hFFF0, 1'b0));
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0000, 16'h000A, 14'h0202, 16'hFFF8, 1'b0));
    resume(comm, sequence_value, 16'hFFFE, 16'hFFFE);
    send_command(post_command(comm, 16'h0002, 16'h0030, 14'h0203, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0031, 14'h0204, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0032, 14'h0205, 1'b0));
    send_command(wildcard_command(comm, 16'h0009, 14'h0206, 1'b0));
    send_command(post_command(comm, 16'h0001, 16'h000A, 14'h0207, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0001, 16'h0009, 14'h0208));
    send_header(header_record(comm, 16'h0001, 16'h000A, 14'h0209), 2);
    send_header(header_record(comm, 16'h0001, 16'h000A, 14'h020A), 4);
    send_header(header_record(comm, 16'h0005, 16'h0009, 14'h020B), 6);
    wait_drained();
    send_header(header_record(comm, 16'h0003, 16'h0040, 14'h0211));
    send_header(header_record(comm, 16'h0003, 16'h0041, 14'h0212));
    send_header(header_record(comm, 16'h0003, 16'h0042, 14'h0213));
    send_command(post_command(comm, 16'h0003, 16'h0041, 14'h0214, 1'b0), 6);
    send_command(post_command(comm, 16'h0003, 16'h0042, 14'h0215, 1'b0), 6);
    send_command(post_command(comm, 16'h0003, 16'h0040, 14'h0216, 1'b0), 6);
    send_command(wildcard_command(comm, 16'h0050, 14'h0217, 1'b0), 6);
    send_header(header_record(comm, 16'h0006, 16'h0050, 14'h0218), 12);
    wait_drained();
    clear_comm(comm);

    // window across the wrap: quadrant 3 held, counter into quadrant 1
    comm = comm_in_slice(2, 13);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0009, 14'h0301, 16'hFFF0, 1'b0));
    resume(comm, sequence_value, 16'h3FFF, 16'h0000);
    send_command(post_command(comm, 16'h0002, 16'h0060, 14'h0302, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0061, 14'h0303, 1'b0));
    wait_drained();

    // window one quadrant ahead, for a post and a wildcard post
    comm = comm_in_slice(3, 13);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0000, 16'h0009, 14'h0401, 16'h4100, 1'b0));
    resume(comm, sequence_value, 16'h0005, 16'h0000);
    send_command(post_command(comm, 16'h0002, 16'h0070, 14'h0402, 1'b0));
    wait_drained();
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0000, 16'h0071, 14'h0403, 16'h8000, 1'b0));
    resume(comm, sequence_value, 16'h0000, 16'h0000);
    send_command(wildcard_command(comm, 16'h0072, 14'h0404, 1'b0));
    wait_drained();

    // arrival counter across 2^15 with an unexpected message in quadrant 0
    comm = comm_in_slice(0, 14);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0002, 16'h0004, 14'h0501, 16'h1000, 1'b0));
    resume(comm, sequence_value, 16'h0000, 16'h7FFF);
    send_header(header_record(comm, 16'h0003, 16'h0008, 14'h0502));
    send_header(header_record(comm, 16'h0003, 16'h0009, 14'h0503));
    wait_drained();

    // arrival counter across the wrap, quadrant 3 held
    comm = comm_in_slice(1, 14);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0002, 16'h0004, 14'h0601, 16'hF000, 1'b0));
    resume(comm, sequence_value, 16'h0000, 16'h3FFF);
    send_header(header_record(comm, 16'h0003, 16'h0008, 14'h0602));
    send_header(header_record(comm, 16'h0003, 16'h0009, 14'h0603));
    wait_drained();

    // arrival counter across quadrant 2 into 3 with quadrant 1 held
    comm = comm_in_slice(2, 14);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0001, 16'h0004, 14'h0701, 16'h7FF0, 1'b0));
    resume(comm, sequence_value, 16'h0000, 16'hBFFF);
    send_header(header_record(comm, 16'h0003, 16'h0008, 14'h0702));
    send_header(header_record(comm, 16'h0003, 16'h0009, 14'h0703));
    wait_drained();

    // posting counter across 2^15 with quadrant 1 held, no referral
    comm = comm_in_slice(3, 14);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0004, 14'h0801, 16'h7000, 1'b0));
    resume(comm, sequence_value, 16'h7FFF, 16'h0000);
    send_command(post_command(comm, 16'h0002, 16'h0010, 14'h0802, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0011, 14'h0803, 1'b0));
    send_command(wildcard_command(comm, 16'h0004, 14'h0804, 1'b0));
    send_command(post_command(comm, 16'h0001, 16'h0004, 14'h0805, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0001, 16'h0004, 14'h0806));
    send_header(header_record(comm, 16'h0001, 16'h0004, 14'h0807), 2);
    send_header(header_record(comm, 16'h0001, 16'h0004, 14'h0808), 4);
    wait_drained();
    end_test(1'b0);
  endtask

  // a wildcard post of another communicator one or two cycles ahead of a header does not make that header one that may
  // change its wildcard row, so the header after it is not held
  task automatic latency_behind_chain(int kind, int spacing, logic [7:0] comm, logic [7:0] other);
    int base;
    int latency;
    send_command(post_command(comm, 16'h0006, 16'h0074, 14'h0674, 1'b0));
    wait_drained();
    base = cycle + 4;
    send_command_at(wildcard_command(other, 16'h0075, 14'h0675, 1'b0), base);
    send_header_at(header_record(comm, 16'h0003, 16'h0076, 14'h0676), base + kind - 13);
    send_header_at(header_record(comm, 16'h0006, 16'h0074, 14'h0677), base + kind - 13 + spacing);
    wait_drained();
    latency = last_result_transfer - last_header_accept;
    if (last_header_accept != base + kind - 13 + spacing)
      $display("header behind operation %0d not accepted as planned", kind);
    else if (latency != IDLE_LATENCY)
      fail($sformatf("header %0d cycles behind a header that follows another communicator's wildcard post by %0d in slice %0d: latency %0d, expected %0d",
                     spacing, kind - 13, slice_of(comm), latency, IDLE_LATENCY));
    clear_comm(comm);
    clear_comm(other);
  endtask

  // a probe or a reserved opcode uses no row, so it is never held
  task automatic latency_behind_command(int kind, int spacing, logic [7:0] comm);
    int base;
    int latency;
    logic [79:0] younger;
    base = cycle + 4;
    case (kind)
      10: send_header_at(header_record(comm, 16'h0002, 16'h0070, 14'h0671), base);
      13: send_command_at(wildcard_command(comm, 16'h0071, 14'h0672, 1'b0), base);
      default: send_command_at(post_command(comm, 16'h0002, 16'h0072, 14'h0673, 1'b0), base);
    endcase
    younger = command_record(kind == 12 ? 4'd7 : OPCODE_PROBE, comm);
    younger[57:42] = 16'h0002;
    younger[77:76] = 2'd0;
    send_command_at(younger, base + spacing);
    wait_drained();
    latency = last_referral_transfer - last_command_accept;
    if (last_command_accept != base + spacing)
      $display("command behind operation %0d not accepted as planned", kind);
    else if (latency != IDLE_LATENCY)
      fail($sformatf("command %0d cycles behind operation %0d of slice %0d: referral latency %0d, expected %0d", spacing,
                     kind, slice_of(comm), latency, IDLE_LATENCY));
    clear_comm(comm);
  endtask

  // an arrival behind an arrival of its communicator, with a third operation of the communicator one to three
  // cycles ahead of the pair; with no wildcard entry held or in flight the first arrival cannot change the wildcard
  // row, so the second is not held
  task automatic latency_behind_pair(int kind, int spacing, logic [7:0] comm);
    int base;
    int latency;
    send_command(post_command(comm, 16'h0002, 16'h0080, 14'h0680, 1'b0));
    send_command(post_command(comm, 16'h0003, 16'h0081, 14'h0681, 1'b0));
    wait_drained();
    base = cycle + 4;
    case (kind)
      0: send_command_at(post_command(comm, 16'h0001, 16'h0082, 14'h0682, 1'b0), base);
      1: send_header_at(header_record(comm, 16'h0001, 16'h0083, 14'h0683), base);
      default: send_command_at(command_record(OPCODE_PROBE, comm), base);
    endcase
    send_header_at(header_record(comm, 16'h0002, 16'h0080, 14'h0684), base + spacing);
    send_header_at(header_record(comm, 16'h0003, 16'h0081, 14'h0685), base + spacing + 1);
    wait_drained();
    latency = last_result_transfer - last_header_accept;
    if (last_header_accept != base + spacing + 1)
      fail($sformatf("bench: arrival pair %0d cycles behind operation %0d not accepted as planned", spacing, kind));
    else if (latency != IDLE_LATENCY)
      fail($sformatf("arrival behind an arrival %0d cycles after operation %0d of its communicator in slice %0d: latency %0d, expected %0d",
                     spacing, kind, slice_of(comm), latency, IDLE_LATENCY));
    clear_comm(comm);
  endtask

  // every communicator
  task automatic load_all(logic [15:0] posting, logic [15:0] arrival);
    for (int c = 0; c < COMMS; c++)
      send_command(command_record(OPCODE_PROBE, c[7:0]));
    wait_drained();
    for (int c = 0; c < COMMS; c++) begin
      send_command(counter_load_command(c[7:0], posting, arrival));
      send_command(resume_command(c[7:0], reason_sequence[c][REASON_PROBE]));
    end
    wait_drained();
    for (int c = 0; c < COMMS; c++)
      if (firmware_mode[c])
        fail($sformatf("communicator %0d is still in firmware mode after its resume", c));
  endtask

  // fills every row of every communicator and flushes them, then posts and headers whose window a stale quadrant
  // count of the flushed entries would close
  task automatic sweep_comms(bit load, logic [15:0] posting, logic [15:0] arrival);
    if (load) begin
      for (int c = 0; c < COMMS; c++)
        send_command(command_record(OPCODE_FLUSH, c[7:0]));
      wait_drained();
      load_all(posting, arrival);
    end
    for (int i = 0; i < 20; i++)
      for (int c = 0; c < COMMS; c++)
        if (i < 4)
          send_command(wildcard_command(c[7:0], 16'(16'h0100 + i), 14'(c * 64 + i), 1'b0));
        else
          send_command(post_command(c[7:0], 16'((i - 4) / 4 + 4 * ((i - 4) % 4)), 16'(16'h0200 + i),
                                    14'(c * 64 + i), (i - 4) % 4 == 3));
    while (command_items.size() > 16 * COMMS)
      @(negedge clk);
    for (int i = 0; i < 16; i++)
      for (int c = 0; c < COMMS; c++)
        send_header(header_record(c[7:0], 16'(i / 4 + 4 * (i % 4) + 16), 16'(16'h0300 + i), 14'(c * 64 + 32 + i)));
    wait_drained();
    for (int c = 0; c < COMMS; c++)
      if (held_entries(c) != 36)
        fail($sformatf("bench: communicator %0d holds %0d entries, not 36", c, held_entries(c)));
    for (int c = 0; c < COMMS; c++)
      send_command(post_command(c[7:0], 16'h0004, 16'h0400, 14'h3FFF, 1'b0));
    wait_drained();
    load_all({posting[15:14] - 2'd1, 14'h0}, {arrival[15:14] - 2'd2, 14'h0});
    for (int c = 0; c < COMMS; c++) begin
      send_command(post_command(c[7:0], 16'h0001, 16'h0500, 14'h3FFE, 1'b0));
      send_header(header_record(c[7:0], 16'h0002, 16'h0501, 14'h3FFD));
    end
    wait_drained();
  endtask

  // full rows
  task automatic fill_comm(logic [7:0] comm);
    for (int i = 0; i < 4; i++)
      send_command(wildcard_command(comm, 16'(16'h0100 + i), 14'(16'h0A00 + i), 1'b0));
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        send_command(post_command(comm, 16'(b + 4 * i), 16'(16'h0200 + 4 * b + i), 14'(16'h0B00 + 4 * b + i), i == 3));
    wait_drained();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        send_header(header_record(comm, 16'(b + 4 * i + 16), 16'(16'h0300 + 4 * b + i), 14'(16'h0C00 + 4 * b + i)));
    wait_drained();
  endtask

  task automatic test_full();
    logic [7:0] comm;
    logic [7:0] sequence_value;

    sweep_comms(1'b0, 16'h0000, 16'h0000);
    apply_reset(2);
    wait_ready();

    // full wildcard row
    comm = comm_in_slice(0, 15);
    for (int i = 0; i < 5; i++)
      send_command(wildcard_command(comm, 16'(16'h0010 + i), 14'(16'h0010 + i), i == 2));
    wait_drained();
    send_header(header_record(comm, 16'h0001, 16'h0010, 14'h0020));
    wait_drained();

    // full posted bucket, posts of four sources
    comm = comm_in_slice(1, 15);
    for (int i = 0; i < 5; i++)
      send_command(post_command(comm, 16'(2 + 4 * i), 16'(16'h0010 + i), 14'(16'h0030 + i), 1'b0));
    wait_drained();

    // full unexpected bucket
    comm = comm_in_slice(2, 15);
    for (int i = 0; i < 5; i++)
      send_header(header_record(comm, 16'(1 + 4 * i), 16'(16'h0010 + i), 14'(16'h0040 + i)));
    wait_drained();

    // wildcard post meeting an unexpected message
    comm = comm_in_slice(3, 15);
    send_header(header_record(comm, 16'h0003, 16'h0010, 14'h0050));
    send_command(wildcard_command(comm, 16'h0011, 14'h0051, 1'b0), 3);
    wait_drained();

    // order of the checks at a full row
    comm = comm_in_slice(0, 16);
    for (int i = 0; i < 4; i++)
      send_command(post_command(comm, 16'h0001, 16'(16'h0010 + i), 14'(16'h0060 + i), 1'b0));
    for (int i = 0; i < 4; i++)
      send_header(header_record(comm, 16'h0005, 16'(16'h0020 + i), 14'(16'h0070 + i)));
    wait_drained();
    send_command(post_command(comm, 16'h0005, 16'h0022, 14'h0068, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h0011, 14'h0078), 3);
    wait_drained();
    send_command(wildcard_command(comm, 16'h0030, 14'h0069, 1'b0));
    wait_drained();

    comm = comm_in_slice(1, 16);
    for (int i = 0; i < 4; i++)
      send_command(wildcard_command(comm, 16'(16'h0010 + i), 14'(16'h0080 + i), 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0002, 16'h0030, 14'h0090));
    send_command(wildcard_command(comm, 16'h0015, 14'h0084, 1'b0), 3);
    wait_drained();

    comm = comm_in_slice(2, 16);
    enter_firmware(comm);
    probe(comm, sequence_value);
    for (int i = 0; i < 4; i++)
      send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0000, 16'(16'h0010 + i), 14'(16'h00A0 + i), 16'(16'h4000 + i), 1'b0));
    resume(comm, sequence_value, 16'h0004, 16'h0000);
    send_command(wildcard_command(comm, 16'h0015, 14'h00A5, 1'b0));
    send_command(wildcard_command(comm, 16'h0016, 14'h00A6, 1'b0));
    wait_drained();

    send_command(restore_command(comm, 3, 16'h0001, 16'h0017, 14'h00A7, 16'h4005, 1'b0));
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0018, 14'h00A8, 16'h4006, 1'b0));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0001, 16'h0019, 14'h00A9, 16'h4007, 1'b0));
    wait_drained();
    enter_firmware(comm);
    send_command(restore_command(comm, 3, 16'h0001, 16'h0017, 14'h00AA, 16'h4005, 1'b0));
    wait_drained();

    comm = comm_in_slice(3, 16);
    enter_firmware(comm);
    probe(comm, sequence_value);
    for (int i = 0; i < 4; i++)
      send_command(restore_command(comm, QUEUE_POSTED, 16'h0002, 16'(16'h0010 + i), 14'(16'h00B0 + i), 16'(16'hC000 + i), 1'b0));
    resume(comm, sequence_value, 16'h4000, 16'h0000);
    send_command(post_command(comm, 16'h0006, 16'h0015, 14'h00B5, 1'b0));
    wait_drained();

    // a communicator with every row full, flushed
    comm = comm_in_slice(1, 17);
    fill_comm(comm);
    if (held_entries(comm) != 36)
      fail($sformatf("bench setup holds %0d entries, not 36", held_entries(comm)));
    send_command(post_command(comm, 16'h0004, 16'h0400, 14'h0D00, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0004, 16'h0200, 14'h0D01));
    send_command(post_command(comm, 16'h0004, 16'h0300, 14'h0D02, 1'b0));
    send_command(wildcard_command(comm, 16'h0300, 14'h0D03, 1'b0));
    wait_drained();

    comm = comm_in_slice(2, 17);
    fill_comm(comm);
    send_command(wildcard_command(comm, 16'h0400, 14'h0D10, 1'b0));
    wait_drained();
    end_test(1'b0);
  endtask

  // firmware packets
  task automatic test_firmware();
    logic [7:0] comm;
    logic [7:0] sequence_value;
    int count;

    // resume of a communicator that keeps receiving headers
    for (int round = 0; round < 4; round++)
      resume_under_traffic(8'd144, round, 8, 0);
    resume_under_traffic(8'd144, 4, 128, 400);

    comm = comm_in_slice(3, 18);

    // refused in hardware mode
    probe(comm, sequence_value);
    send_command(resume_command(comm, sequence_value));
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0001, 14'h0001, 16'h0000, 1'b0));
    send_command(counter_load_command(comm, 16'h1234, 16'h5678));
    for (int opcode = 6; opcode < 16; opcode++)
      send_command(command_record(4'(opcode), comm));
    wait_drained();

    // flush of a communicator with entries, then firmware-mode referrals
    send_command(post_command(comm, 16'h0000, 16'h0010, 14'h0100, 1'b0));
    send_command(post_command(comm, 16'h0001, 16'h0011, 14'h0101, 1'b1));
    send_command(post_command(comm, 16'h0005, 16'h0012, 14'h0102, 1'b0));
    send_command(wildcard_command(comm, 16'h0013, 14'h0103, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0002, 16'h0020, 14'h0104));
    send_header(header_record(comm, 16'h0003, 16'h0021, 14'h0105));
    wait_drained();
    enter_firmware(comm);
    send_header(header_record(comm, 16'h0002, 16'h0020, 14'h0106));
    send_command(post_command(comm, 16'h0002, 16'h0020, 14'h0107, 1'b0));
    send_command(wildcard_command(comm, 16'h0020, 14'h0108, 1'b1));
    send_command(command_record(4'd9, comm));
    wait_drained();

    // flush twice back to back: the second meets the first's flush pending
    count = reason_seen[comm][REASON_CONFIG_REFUSED];
    send_command(command_record(OPCODE_FLUSH, comm));
    send_command(command_record(OPCODE_FLUSH, comm));
    wait_drained();
    $display("second flush %s", reason_seen[comm][REASON_CONFIG_REFUSED] > count ? "refused" : "accepted");

    // restores, a full row, an invalid queue, then a wrong sequence number and the flush that follows
    probe(comm, sequence_value);
    for (int i = 0; i < 5; i++)
      send_command(restore_command(comm, QUEUE_POSTED, 16'(4 * i), 16'(16'h0030 + i), 14'(16'h0110 + i), 16'(16'h0040 + i), i == 1));
    send_command(restore_command(comm, 3, 16'h0001, 16'h0031, 14'h0115, 16'h0045, 1'b0));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0003, 16'h0032, 14'h0116, 16'h0007, 1'b0));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0007, 16'h0033, 14'h0117, 16'h0008, 1'b1));
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0009, 16'h0034, 14'h0118, 16'h0046, 1'b0));
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h000A, 16'h0035, 14'h0119, 16'h0047, 1'b1));
    send_command(counter_load_command(comm, 16'h0048, 16'h0009));
    count = flushes_done[comm];
    send_command(resume_command(comm, sequence_value + 8'd1));
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();

    // accepted resume, then hardware matching against the restored entries
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0004, 16'h0030, 14'h0120, 16'h0040, 1'b0));
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0000, 16'h0031, 14'h0121, 16'h0041, 1'b1));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0003, 16'h0032, 14'h0122, 16'h0007, 1'b0));
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0009, 16'h0034, 14'h0123, 16'h0042, 1'b0));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0006, 16'h0036, 14'h012A, 16'h0008, 1'b1));
    resume(comm, sequence_value, 16'h0050, 16'h0010);
    send_command(post_command(comm, 16'h0006, 16'h0037, 14'h012B, 1'b0));
    send_command(post_command(comm, 16'h0006, 16'h0036, 14'h012C, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0000, 16'h7777, 14'h0124));
    send_header(header_record(comm, 16'h0004, 16'h0030, 14'h0125));
    send_header(header_record(comm, 16'h0001, 16'h0034, 14'h0126));
    send_command(post_command(comm, 16'h0003, 16'h0032, 14'h0127, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0040, 14'h0128, 1'b0));
    send_header(header_record(comm, 16'h0006, 16'h0041, 14'h0129), 4);
    send_command(resume_command(comm, sequence_value), 4);
    wait_drained();

    // a header one cycle ahead of the resume waits in the hold, so the resume is accepted
    enter_firmware(comm);
    probe(comm, sequence_value);
    begin
      int base;
      base = cycle + 4;
      send_header_at(header_record(comm, 16'h0001, 16'h0050, 14'h0130), base);
      send_command_at(resume_command(comm, sequence_value), base + 1);
    end
    wait_drained();
    if (firmware_mode[comm])
      fail("bench: resume behind a held header was refused");

    // resume racing a referral: a reserved opcode one cycle ahead clears the probe mark
    enter_firmware(comm);
    probe(comm, sequence_value);
    count = flushes_done[comm];
    begin
      int base;
      base = cycle + 4;
      send_command_at(command_record(4'd13, comm), base);
      send_command_at(resume_command(comm, sequence_value), base + 1);
    end
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();

    // a header in the same cycle as the resume comes after it
    probe(comm, sequence_value);
    begin
      int base;
      base = cycle + 4;
      send_header_at(header_record(comm, 16'h0001, 16'h0051, 14'h0131), base);
      send_command_at(resume_command(comm, sequence_value), base);
      send_header_at(header_record(comm, 16'h0001, 16'h0052, 14'h0132), base + 1);
      send_command_at(post_command(comm, 16'h0001, 16'h0051, 14'h0133, 1'b0), base + 1);
    end
    wait_drained();
    if (firmware_mode[comm])
      fail("communicator left in firmware mode after a resume in the same cycle as a header");

    // the probe mark: cleared by a later referral even with the newest sequence number; the header waits in the hold
    // until its time-out and is referred then
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_header(header_record(comm, 16'h0001, 16'h0053, 14'h0134));
    wait_drained();
    send_command(resume_command(comm, observed_sequence[comm]));
    wait_drained();
    probe(comm, sequence_value);
    send_command(command_record(4'd12, comm));
    wait_drained();
    send_command(resume_command(comm, observed_sequence[comm]));
    wait_drained();

    // restore refusals in every slice: queue 3 with the wildcard row empty and full, and a full row
    for (int s = 0; s < 4; s++) begin
      logic [7:0] restored;
      logic [7:0] restored_sequence;
      restored = comm_in_slice(s, 19);
      enter_firmware(restored);
      send_command(restore_command(restored, 3, 16'h0001, 16'h0080, 14'h0180, 16'h0010, 1'b0));
      for (int i = 0; i < 4; i++)
        send_command(restore_command(restored, QUEUE_WILDCARD, 16'h0000, 16'(16'h0081 + i), 14'(16'h0181 + i),
                                     16'(16'h0011 + i), 1'b0));
      send_command(restore_command(restored, 3, 16'h0001, 16'h0085, 14'h0185, 16'h0015, 1'b0));
      send_command(restore_command(restored, QUEUE_WILDCARD, 16'h0000, 16'h0086, 14'h0186, 16'h0016, 1'b0));
      send_command(restore_command(restored, QUEUE_POSTED, 16'h0001, 16'h0087, 14'h0187, 16'h0017, 1'b0));
      send_command(restore_command(restored, QUEUE_UNEXPECTED, 16'h0002, 16'h0088, 14'h0188, 16'h0018, 1'b0));
      for (int i = 0; i < 4; i++)
        send_command(restore_command(restored, QUEUE_UNEXPECTED, 16'(4 * i + 1), 16'(16'h0089 + i), 14'(16'h0189 + i),
                                     16'(16'h0019 + i), 1'b0));
      send_command(restore_command(restored, 3, 16'h0001, 16'h008D, 14'h018D, 16'h001D, 1'b0));
      probe(restored, restored_sequence);
      resume(restored, restored_sequence, 16'h0020, 16'h0020);
      send_header(header_record(restored, 16'h0001, 16'h0087, 14'h0190));
      send_command(post_command(restored, 16'h0001, 16'h0089, 14'h0191, 1'b0));
      wait_drained();
    end

    // two probes: the second keeps the mark
    probe(comm, sequence_value);
    probe(comm, sequence_value);
    resume(comm, sequence_value, posting_counter[comm], arrival_counter[comm]);

    // 256 referrals after the probe bring the sequence number back to the probe's; the first twelve operations fill
    // the hold and are referred when it ends
    enter_firmware(comm);
    probe(comm, sequence_value);
    for (int i = 0; i < 256; i++)
      if (i % 2 == 0)
        send_header(header_record(comm, 16'(i), 16'(i), 14'(i)));
      else
        send_command(post_command(comm, 16'(i), 16'(i), 14'(i), 1'b0));
    wait_drained();
    if (observed_sequence[comm] != sequence_value)
      fail("bench: sequence number did not wrap back to the probe's");
    wait_replayed(comm);
    count = flushes_done[comm];
    send_command(resume_command(comm, sequence_value));
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();

    // a refused resume in firmware mode after restores brings them back by a flush
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0060, 14'h0140, 16'h0100, 1'b0));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0002, 16'h0061, 14'h0141, 16'h0100, 1'b0));
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0003, 16'h0062, 14'h0142, 16'h0101, 1'b1));
    send_command(resume_command(comm, sequence_value - 8'd1));
    wait_drained();
    probe(comm, sequence_value);
    resume(comm, sequence_value, 16'h0200, 16'h0200);
    send_command(post_command(comm, 16'h0001, 16'h0070, 14'h0150, 1'b0));
    send_header(header_record(comm, 16'h0002, 16'h0071, 14'h0151));
    wait_drained();

    resume_cases();
    end_test(1'b0);
  endtask

  // A header of the communicator every spacing cycles from the probe on, and firmware that sends the resume delay
  // cycles after the probe's referral. The headers that reach the slice between the probe and the resume wait in the
  // hold, the resume is accepted, and they are stored after it in their order, so that posts of any tag take each
  // source's headers in arrival order.
  task automatic resume_under_traffic(logic [7:0] comm, int round, int spacing, int delay);
    int refused;
    int accepted;
    int base;
    logic [15:0] tag;
    if (!firmware_mode[comm])
      enter_firmware(comm);
    wait_replayed(comm);
    refused = reason_seen[comm][REASON_RESUME_REFUSED];
    accepted = resumes_accepted;
    tag = 16'(16'h0C00 + 16 * round);
    base = cycle + 4;
    arm_answer(comm, delay);
    send_command_at(command_record(OPCODE_PROBE, comm), base);
    for (int k = 0; k < 12; k++)
      send_header_at(header_record(comm, 16'(k / 3), tag + 16'(k), 14'(tag + 16'(k))), base + spacing * k);
    wait_drained();
    if (reason_seen[comm][REASON_RESUME_REFUSED] != refused || resumes_accepted != accepted + 1)
      fail($sformatf("round %0d: resume of communicator %0d with a header every %0d cycles not accepted", round, comm,
                     spacing));
    for (int k = 0; k < 12; k++)
      send_command(post_command(comm, 16'(k / 3), 16'hFFFF, 14'(16'h0D00 + 16 * round + k), 1'b1));
    wait_drained();
  endtask

  // a refused resume with operations held: the restored entries come back by the flush, the held operations as
  // firmware-mode referrals between its entries
  task automatic hold_refused(logic [7:0] comm);
    logic [7:0] sequence_value;
    int ends;
    int count;
    int base;
    enter_firmware(comm);
    probe(comm, sequence_value);
    ends = hold_ends[END_RESUME];
    count = flushes_done[comm];
    base = cycle + 4;
    send_command_at(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0E01, 14'h0E01, 16'h0010, 1'b0), base);
    send_command_at(restore_command(comm, QUEUE_UNEXPECTED, 16'h0002, 16'h0E02, 14'h0E02, 16'h0020, 1'b0), base + 1);
    send_header_at(header_record(comm, 16'h0001, 16'h0E01, 14'h0E03), base + 2);
    send_command_at(post_command(comm, 16'h0002, 16'h0E02, 14'h0E04, 1'b0), base + 3);
    send_command_at(wildcard_command(comm, 16'h0E05, 14'h0E05, 1'b0), base + 4);
    send_header_at(header_record(comm, 16'h0003, 16'h0E06, 14'h0E06), base + 4);
    send_command_at(resume_command(comm, sequence_value + 8'd1), base + 5);
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();
    if (hold_ends[END_RESUME] != ends + 1)
      fail("bench: the refused resume did not end a hold");
  endtask

  // A restore to queue 3 (kind 0), a reserved opcode (1) or a second probe (2) is referred and ends the hold. The
  // held operations are referred after it, so a resume with the latest probe's number is refused.
  task automatic hold_ended_by_referral(logic [7:0] comm, int kind);
    logic [7:0] sequence_value;
    int ends;
    int count;
    int base;
    if (!firmware_mode[comm] || flush_pending[comm])
      enter_firmware(comm);
    probe(comm, sequence_value);
    ends = hold_ends[END_REFERRAL];
    base = cycle + 4;
    send_header_at(header_record(comm, 16'h0001, 16'(16'h0E10 + kind), 14'(16'h0E10 + kind)), base);
    send_command_at(post_command(comm, 16'h0005, 16'(16'h0E14 + kind), 14'(16'h0E14 + kind), 1'b0), base);
    case (kind)
      0: send_command_at(restore_command(comm, 3, 16'h0001, 16'h0E18, 14'h0E18, 16'h0030, 1'b0), base + 1);
      1: send_command_at(command_record(4'd11, comm), base + 1);
      default: send_command_at(command_record(OPCODE_PROBE, comm), base + 1);
    endcase
    send_header_at(header_record(comm, 16'h0002, 16'(16'h0E1C + kind), 14'(16'h0E1C + kind)), base + 2);
    wait_drained();
    if (hold_ends[END_REFERRAL] != ends + 1)
      fail($sformatf("bench: packet %0d did not end the hold by its referral", kind));
    wait_replayed(comm);
    count = flushes_done[comm];
    send_command(resume_command(comm, reason_sequence[comm][REASON_PROBE]));
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();
  endtask

  // a flush ends the hold, and the held operations are referred between its entries
  task automatic hold_ended_by_flush(logic [7:0] comm);
    logic [7:0] sequence_value;
    int ends;
    int count;
    int base;
    enter_firmware(comm);
    probe(comm, sequence_value);
    ends = hold_ends[END_FLUSH];
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0000, 16'h0E20, 14'h0E20, 16'h0040, 1'b1));
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0003, 16'h0E21, 14'h0E21, 16'h0041, 1'b0));
    wait_drained();
    count = flushes_done[comm];
    base = cycle + 4;
    send_header_at(header_record(comm, 16'h0003, 16'h0E21, 14'h0E22), base);
    send_command_at(post_command(comm, 16'h0003, 16'h0E23, 14'h0E23, 1'b0), base);
    send_command_at(command_record(OPCODE_FLUSH, comm), base + 1);
    send_header_at(header_record(comm, 16'h0007, 16'h0E24, 14'h0E24), base + 1);
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();
    if (hold_ends[END_FLUSH] != ends + 1)
      fail("bench: the flush did not end the hold");
  endtask

  // Posts and the headers that match them, one a cycle over both ports. One fewer than the limit are held and
  // matched after the resume. The limit ends the hold, which refers them, and the resume is then refused.
  task automatic hold_limit(logic [7:0] comm, int count);
    logic [7:0] sequence_value;
    int ends;
    int flushes;
    int base;
    if (!firmware_mode[comm] || flush_pending[comm])
      enter_firmware(comm);
    probe(comm, sequence_value);
    ends = hold_ends[END_LIMIT];
    base = cycle + 4;
    for (int k = 0; k < count; k++) begin
      logic [15:0] source;
      logic [15:0] tag;
      source = 16'((k / 2) % 4 + 4 * (k / 8));
      tag = 16'(16'h0E40 + count * 16 + k / 2);
      if (k % 2 == 0)
        send_command_at(post_command(comm, source, tag, 14'(16'h0E40 + count * 16 + k), 1'b0), base + k);
      else
        send_header_at(header_record(comm, source, tag, 14'(16'h0E40 + count * 16 + k)), base + k);
    end
    wait_sent();
    if (count >= HOLD_LIMIT) begin
      wait_drained();
      if (cycle - base > count + 100)
        fail($sformatf("%0d operations after the probe of communicator %0d referred %0d cycles after the first, not at the hold's limit",
                       count, comm, cycle - base));
      wait_replayed(comm);
    end
    flushes = flushes_done[comm];
    send_command(resume_command(comm, sequence_value));
    if (count >= HOLD_LIMIT)
      while (flushes_done[comm] == flushes)
        @(negedge clk);
    wait_drained();
    if (hold_ends[END_LIMIT] != ends + int'(count >= HOLD_LIMIT))
      fail($sformatf("bench: %0d held operations, hold ended by the limit %0d times", count, hold_ends[END_LIMIT] - ends));
  endtask

  // In case 0 a header 700 cycles after the probe is held and the resume at 950 cycles is accepted. In case 1 a
  // header held at 100 cycles is referred at the time-out and the resume is refused. In case 2 nothing is held, and
  // a header after the time-out is referred at once, so the resume is refused.
  task automatic hold_timeout(logic [7:0] comm, int kind);
    logic [7:0] sequence_value;
    int ends;
    int start;
    int count;
    if (!firmware_mode[comm] || flush_pending[comm])
      enter_firmware(comm);
    wait_replayed(comm);
    ends = hold_ends[END_TIMEOUT];
    count = reason_seen[comm][REASON_PROBE];
    start = cycle + 4;
    send_command_at(command_record(OPCODE_PROBE, comm), start);
    while (reason_seen[comm][REASON_PROBE] == count)
      @(negedge clk);
    sequence_value = reason_sequence[comm][REASON_PROBE];
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0004, 16'(16'h0E60 + kind), 14'(16'h0E60 + kind),
                                 posting_counter[comm], 1'b0));
    send_header_at(header_record(comm, 16'h0004, 16'(16'h0E60 + kind), 14'(16'h0E64 + kind)),
                   start + (kind == 0 ? 700 : kind == 1 ? 100 : HOLD_CYCLES + 80));
    if (kind == 0)
      send_command_at(resume_command(comm, sequence_value), start + 950);
    wait_drained();
    if (kind == 1 && cycle - start > HOLD_CYCLES + 60)
      fail($sformatf("header held by communicator %0d referred %0d cycles after the probe, the time-out is %0d", comm,
                     cycle - start, HOLD_CYCLES));
    if (kind == 2 && last_referral_transfer - last_header_accept != IDLE_LATENCY)
      fail($sformatf("header of communicator %0d after the hold's time-out referred after %0d cycles, expected %0d", comm,
                     last_referral_transfer - last_header_accept, IDLE_LATENCY));
    if (hold_ends[END_TIMEOUT] != ends + int'(kind != 0))
      fail($sformatf("bench: time-out case %0d ended %0d holds by the time-out", kind, hold_ends[END_TIMEOUT] - ends));
    if (kind != 0) begin
      wait_replayed(comm);
      count = flushes_done[comm];
      send_command(resume_command(comm, sequence_value));
      while (flushes_done[comm] == count)
        @(negedge clk);
      wait_drained();
    end
  endtask

  // a probe of a second communicator of the slice while the hold is busy starts nothing: its header is referred and
  // its resume refused, while the first communicator's resume is accepted with its header held
  task automatic hold_busy(logic [7:0] first, logic [7:0] second);
    logic [7:0] first_sequence;
    logic [7:0] second_sequence;
    int started;
    int count;
    enter_firmware(first);
    enter_firmware(second);
    started = holds_started;
    probe(first, first_sequence);
    send_command(restore_command(first, QUEUE_POSTED, 16'h0006, 16'h0E70, 14'h0E70, 16'h0100, 1'b0));
    send_header(header_record(first, 16'h0006, 16'h0E70, 14'h0E71));
    probe(second, second_sequence);
    send_header(header_record(second, 16'h0006, 16'h0E72, 14'h0E72));
    wait_drained();
    count = flushes_done[second];
    send_command(resume_command(second, second_sequence));
    send_command(counter_load_command(first, 16'h0101, 16'h0000));
    send_command(resume_command(first, first_sequence));
    while (flushes_done[second] == count)
      @(negedge clk);
    wait_drained();
    if (holds_started != started + 1)
      fail($sformatf("bench: %0d holds started by two probes of one slice", holds_started - started));
  endtask

  // wildcard posts held and replayed after the resume: the replays append in their order and the headers behind
  // them take the earlier of the posted and wildcard winners. Then a held wildcard post meets an unexpected message
  // stored by a replay before it, which refers it and flushes the communicator, and the replays after it are
  // referred between the flush entries.
  task automatic hold_wildcard(logic [7:0] comm);
    logic [7:0] sequence_value;
    int base;
    int count;
    enter_firmware(comm);
    probe(comm, sequence_value);
    base = cycle + 4;
    send_command_at(wildcard_command(comm, 16'h0F01, 14'h0F01, 1'b0), base);
    send_command_at(post_command(comm, 16'h0002, 16'h0F02, 14'h0F02, 1'b0), base + 1);
    send_command_at(wildcard_command(comm, 16'h0F02, 14'h0F03, 1'b0), base + 2);
    send_command_at(wildcard_command(comm, 16'h0000, 14'h0F04, 1'b1), base + 3);
    send_header_at(header_record(comm, 16'h0009, 16'h0F01, 14'h0F05), base + 3);
    send_header_at(header_record(comm, 16'h0002, 16'h0F02, 14'h0F06), base + 4);
    send_header_at(header_record(comm, 16'h0006, 16'h0F02, 14'h0F07), base + 5);
    send_header_at(header_record(comm, 16'h0001, 16'h0F08, 14'h0F08), base + 6);
    send_command_at(resume_command(comm, sequence_value), base + 7);
    wait_drained();
    if (firmware_mode[comm])
      fail("bench: resume behind held wildcard posts refused");

    enter_firmware(comm);
    probe(comm, sequence_value);
    count = flushes_done[comm];
    base = cycle + 4;
    send_header_at(header_record(comm, 16'h0003, 16'h0F10, 14'h0F10), base);
    send_command_at(wildcard_command(comm, 16'h0F11, 14'h0F11, 1'b0), base + 1);
    send_command_at(post_command(comm, 16'h0001, 16'h0F12, 14'h0F12, 1'b0), base + 2);
    send_header_at(header_record(comm, 16'h0001, 16'h0F12, 14'h0F13), base + 3);
    send_command_at(resume_command(comm, sequence_value), base + 4);
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();
  endtask

  // A header of another communicator of the slice one cycle behind the probe is not held. Then replays of one bucket
  // run back to back, between headers of that communicator that arrive every cycle.
  task automatic hold_neighbour(logic [7:0] comm, logic [7:0] other);
    logic [7:0] sequence_value;
    int base;
    int count;
    for (int k = 0; k < 9; k++)
      send_command(post_command(other, 16'(k % 4), 16'(16'h0F20 + k), 14'(16'h0F20 + k), 1'b0));
    wait_drained();
    enter_firmware(comm);
    wait_replayed(comm);
    count = reason_seen[comm][REASON_PROBE];
    base = cycle + 4;
    send_command_at(command_record(OPCODE_PROBE, comm), base);
    send_header_at(header_record(other, 16'h0000, 16'h0F28, 14'h0F3F), base + 1);
    while (reason_seen[comm][REASON_PROBE] == count)
      @(negedge clk);
    sequence_value = reason_sequence[comm][REASON_PROBE];
    wait_drained();
    if (last_result_transfer - last_header_accept != IDLE_LATENCY)
      fail($sformatf("header of communicator %0d behind the probe that starts a hold: latency %0d, expected %0d", other,
                     last_result_transfer - last_header_accept, IDLE_LATENCY));
    base = cycle + 4;
    for (int k = 0; k < 3; k++)
      send_command_at(post_command(comm, 16'h0001, 16'(16'h0F30 + k), 14'(16'h0F30 + k), 1'b0), base + k);
    for (int k = 0; k < 3; k++)
      send_header_at(header_record(comm, 16'h0001, 16'(16'h0F32 - k), 14'(16'h0F34 + k)), base + 3 + k);
    send_command_at(resume_command(comm, sequence_value), base + 6);
    for (int k = 0; k < 8; k++)
      send_header_at(header_record(other, 16'(k % 4), 16'(16'h0F20 + k), 14'(16'h0F28 + k)), base + 8 + k);
    wait_drained();
  endtask

  // Held operations with every field bit in use, through every entry of the hold. In the first round the resume is
  // refused, so each operation comes back as a referral with its fields. In the second the resume is accepted and
  // each replayed post is matched by the replayed header behind it.
  task automatic hold_fields(logic [7:0] comm);
    logic [7:0] sequence_value;
    int base;
    int count;
    for (int round = 0; round < 2; round++) begin
      logic [15:0] source;
      logic [15:0] tag;
      if (!firmware_mode[comm] || flush_pending[comm])
        enter_firmware(comm);
      probe(comm, sequence_value);
      count = flushes_done[comm];
      base = cycle + 4;
      for (int k = 0; k < HOLD_LIMIT - 1; k++) begin
        logic [79:0] data;
        if (round == 0 && k % 3 == 2)
          send_header_at(header_record(comm, 16'(random32()), 16'(random32()), 14'(random32())), base + k);
        else if (round == 0) begin
          data = command_record(OPCODE_POST, comm);
          data[59] = k % 3 == 1;
          send_command_at(data, base + k);
        end else if (k % 2 == 0) begin
          source = 16'(random32());
          tag = 16'(random32());
          send_command_at(post_command(comm, source, tag, 14'(random32()), 1'b0), base + k);
        end else
          send_header_at(header_record(comm, source, tag, 14'(random32())), base + k);
      end
      send_command_at(resume_command(comm, round == 0 ? sequence_value - 8'd1 : sequence_value), base + HOLD_LIMIT);
      if (round == 0)
        while (flushes_done[comm] == count)
          @(negedge clk);
      wait_drained();
    end
  endtask

  // A resume one cycle after the operation that fills the hold comes after the held operations, which are referred
  // ahead of it, so it is refused.
  task automatic hold_limit_then_resume(logic [7:0] comm);
    logic [7:0] sequence_value;
    int base;
    int count;
    if (!firmware_mode[comm] || flush_pending[comm])
      enter_firmware(comm);
    probe(comm, sequence_value);
    $display("communicator %0d: resume one cycle after the header that fills the hold", comm);
    count = flushes_done[comm];
    base = cycle + 4;
    for (int k = 0; k < HOLD_LIMIT; k++)
      send_header_at(header_record(comm, 16'(k % 4), 16'(16'h0F50 + k), 14'(16'h0F50 + k)), base + k);
    send_command_at(resume_command(comm, sequence_value), base + HOLD_LIMIT);
    while (flushes_done[comm] == count && cycle < base + 400)
      @(negedge clk);
    wait_drained();
  endtask

  // Two restores to one row and the resume come right behind the header that fills the hold, so they are held after
  // it and issue again one after the other, through the interlock on that row. The headers are referred, so the
  // resume is refused and its flush sends both restored entries back.
  task automatic hold_limit_then_restores(logic [7:0] comm, int queue);
    logic [7:0] sequence_value;
    int base;
    int count;
    if (!firmware_mode[comm] || flush_pending[comm])
      enter_firmware(comm);
    probe(comm, sequence_value);
    $display("communicator %0d: two restores to queue %0d behind the header that fills the hold", comm, queue);
    count = flushes_done[comm];
    base = cycle + 4;
    for (int k = 0; k < HOLD_LIMIT; k++)
      send_header_at(header_record(comm, 16'(k % 4), 16'(16'h1800 + k), 14'(16'h1800 + k)), base + k);
    for (int k = 0; k < 2; k++)
      send_command_at(restore_command(comm, queue, 16'h0001, 16'(16'h1840 + k), 14'(16'h1840 + k),
                                      posting_counter[comm] + 16'(k), 1'b0), base + HOLD_LIMIT + k);
    send_command_at(resume_command(comm, sequence_value), base + HOLD_LIMIT + 2);
    while (flushes_done[comm] == count && cycle < base + 400)
      @(negedge clk);
    wait_drained();
  endtask

  // A header accepted in the cycle of an accepted resume, after it, and a flush one cycle later. The header comes
  // after the resume in the communicator's order and is stored in hardware mode, so the flush sends it back as an
  // entry.
  task automatic hold_end_then_flush(logic [7:0] comm);
    logic [7:0] sequence_value;
    int base;
    int count;
    if (!firmware_mode[comm] || flush_pending[comm])
      enter_firmware(comm);
    probe(comm, sequence_value);
    $display("communicator %0d: header behind an accepted resume, flush one cycle later", comm);
    count = flushes_done[comm];
    base = cycle + 4;
    send_command_at(resume_command(comm, sequence_value), base);
    send_header_at(header_record(comm, 16'h0002, 16'h0F90, 14'h0F90), base);
    send_command_at(command_record(OPCODE_FLUSH, comm), base + 1);
    while (flushes_done[comm] == count)
      @(negedge clk);
    wait_drained();
  endtask

  // one hold in every slice at once
  task automatic hold_every_slice();
    logic [7:0] comm [4];
    logic [7:0] sequence_value [4];
    for (int s = 0; s < 4; s++) begin
      comm[s] = comm_in_slice(s, 59);
      enter_firmware(comm[s]);
    end
    for (int s = 0; s < 4; s++)
      probe(comm[s], sequence_value[s]);
    for (int s = 0; s < 4; s++) begin
      send_command(post_command(comm[s], 16'h0003, 16'h0F40, 14'(16'h0F40 + s), 1'b0));
      send_header(header_record(comm[s], 16'h0003, 16'h0F40, 14'(16'h0F44 + s)));
    end
    for (int s = 0; s < 4; s++)
      send_command(resume_command(comm[s], sequence_value[s]));
    wait_drained();
    for (int s = 0; s < 4; s++)
      if (firmware_mode[comm[s]])
        fail($sformatf("bench: resume of communicator %0d refused with a hold in every slice", comm[s]));
  endtask

  // Four communicators, one a slice, each taking a post and a header every four cycles, each header matching the
  // post made 28 cycles before. After one flush of each, firmware sends a probe at each flush-done and a resume at
  // the probe's referral. The outcome of each operation depends on when the slice meets it, so the four are checked
  // as a scoreboard.
  task automatic resume_rate();
    int start;
    int most;
    real header_rate;
    real command_rate;
    for (int s = 0; s < 4; s++) begin
      rate_comms[s] = comm_in_slice(s, 30);
      loose_begin(rate_comms[s]);
      rate_state[s] = 0;
      rate_attempts[s] = 0;
      rate_flushes[s] = flushes_done[rate_comms[s]];
    end
    stream_mix = 2;
    stream_total = 16000;
    stream_posts = 0;
    stream_posts_accepted = 0;
    stream_headers = 0;
    stream_headers_accepted = 0;
    stream_lag = 28;
    traffic = TRAFFIC_WORKLOAD;
    wait_cycles(300);
    window_start = cycle + 1;
    window_end = cycle + 201;
    window_headers = 0;
    window_commands = 0;
    wait_cycles(201);
    $display("rate case: %0d headers and %0d posts in 200 cycles before the flush", window_headers, window_commands);

    for (int s = 0; s < 4; s++)
      send_command(command_record(OPCODE_FLUSH, rate_comms[s]));
    rate_enabled = 1'b1;
    start = cycle;
    while (cycle < start + 8000 && (rate_state[0] != 0 || rate_state[1] != 0 || rate_state[2] != 0 || rate_state[3] != 0
           || rate_attempts[0] == 0 || rate_attempts[1] == 0 || rate_attempts[2] == 0 || rate_attempts[3] == 0))
      @(negedge clk);
    most = 0;
    for (int s = 0; s < 4; s++) begin
      $display("rate case: communicator %0d, %0d attempts, %0s", rate_comms[s], rate_attempts[s],
               rate_state[s] == 0 ? "back in hardware mode" : "still in firmware mode");
      if (rate_attempts[s] > most)
        most = rate_attempts[s];
      if (rate_state[s] != 0 || rate_attempts[s] > 4)
        fail($sformatf("rate case: communicator %0d after %0d attempts in %0d cycles is %0s", rate_comms[s],
                       rate_attempts[s], cycle - start, rate_state[s] == 0 ? "back" : "still in firmware mode"));
    end
    $display("rate case: all four back %0d cycles after the flushes", cycle - start);
    $display("FIGURE resume_attempts %0d", most);

    window_start = cycle + 1;
    window_end = cycle + 1001;
    window_headers = 0;
    window_commands = 0;
    wait_cycles(1001);
    header_rate = real'(window_headers) / 1000.0;
    command_rate = real'(window_commands) / 1000.0;
    $display("rate case: %0.3f headers and %0.3f posts a cycle over 1000 cycles after the resumes", header_rate,
             command_rate);
    if (header_rate < 0.95 || command_rate < 0.95)
      fail($sformatf("rate case: ingress %0.3f headers and %0.3f posts a cycle after the resumes", header_rate,
                     command_rate));
    for (int s = 0; s < 4; s++)
      if (rate_state[s] != 0)
        fail($sformatf("rate case: communicator %0d left hardware mode after its resume", rate_comms[s]));

    rate_enabled = 1'b0;
    traffic = TRAFFIC_NONE;
    wait_sent();
    for (int s = 0; s < 4; s++) begin
      rate_flushes[s] = flushes_done[rate_comms[s]];
      send_command(command_record(OPCODE_FLUSH, rate_comms[s]));
    end
    for (int s = 0; s < 4; s++)
      while (flushes_done[rate_comms[s]] == rate_flushes[s])
        @(negedge clk);
    wait_cycles(64);
    for (int s = 0; s < 4; s++)
      loose_end(rate_comms[s]);
    for (int s = 0; s < 4; s++)
      wait_replayed(rate_comms[s]);
  endtask

  // After the owner's RESUME the owner's operations keep coming in matching pairs a few cycles apart. With nothing
  // held, each pair's later operation gives its result at the idle latency; with held_pairs pairs held between the
  // probe's referral and the RESUME, every pair that starts 200 cycles after the RESUME does, once the queue that
  // formed behind the replays has drained. A PROBE of another
  // communicator of the slice 400 cycles after the RESUME then starts the hold, so that its resume is accepted with
  // one of its headers in between. header_first: a header and 2 cycles later the post that matches it; else the
  // post first. lag: cycles from the RESUME to the first pair after it.
  task automatic hold_owner_stream(logic [7:0] owner, logic [7:0] other, bit header_first, int lag, int spacing,
                                   int held_pairs);
    logic [7:0] sequence_value;
    int accepted;
    int base;
    int resume_at;
    int started;
    enter_firmware(owner);
    enter_firmware(other);
    probe(owner, sequence_value);
    wait_drained();
    started = holds_started;
    accepted = resumes_accepted;
    latency_accept.delete();
    latency_comm = int'(owner);
    latency_count = 0;
    latency_worst = 0;
    base = cycle + 4;
    resume_at = base + spacing * held_pairs;
    latency_from = held_pairs == 0 ? 0 : resume_at + 200;
    send_command_at(resume_command(owner, sequence_value), resume_at);
    for (int k = 0; k < 120; k++) begin
      logic [15:0] source;
      logic [15:0] tag;
      int at;
      source = 16'(k % 4);
      tag = 16'(16'h0F00 + k);
      at = base + (k < held_pairs ? 0 : lag) + spacing * k;
      if (header_first) begin
        send_header_at(header_record(owner, source, tag, 14'(16'h2000 + k)), at);
        send_command_at(post_command(owner, source, tag, 14'(16'h1000 + k), 1'b0), at + 2);
      end else begin
        send_command_at(post_command(owner, source, tag, 14'(16'h1000 + k), 1'b0), at);
        send_header_at(header_record(owner, source, tag, 14'(16'h2000 + k)), at + 2);
      end
    end
    arm_answer(other, 0);
    send_command_at(command_record(OPCODE_PROBE, other), resume_at + 400);
    send_header_at(header_record(other, 16'h0003, 16'h0F80, 14'h0F80), resume_at + 403);
    wait_drained();
    latency_comm = -1;
    $display("owner stream (%s first, %0d pairs held, lag %0d, a pair every %0d cycles): %0d results timed (%s), latest %0d cycles, %0d holds started",
             header_first ? "header" : "post", held_pairs, lag, spacing, latency_count,
             held_pairs == 0 ? "every pair" : "pairs from 200 cycles after the RESUME", latency_worst, holds_started - started);
    if (latency_count == 0 || latency_worst != IDLE_LATENCY)
      fail($sformatf("owner stream: %0d results timed, latest %0d cycles after the later operation of its pair, the specification's is %0d",
                     latency_count, latency_worst, IDLE_LATENCY));
    if (resumes_accepted != accepted + 2 || firmware_mode[other] || firmware_mode[owner])
      fail($sformatf("owner stream: the resumes of communicators %0d and %0d were not both accepted", owner, other));
    clear_comm(other);
    wait_drained();
  endtask

  task automatic resume_cases();
    // slice 0 holds the instance that the slice's mutants are drawn from
    hold_owner_stream(comm_in_slice(2, 62), comm_in_slice(2, 63), 1'b1, 1, 4, 0);
    hold_owner_stream(comm_in_slice(0, 62), comm_in_slice(0, 63), 1'b0, 1, 4, 0);
    hold_owner_stream(comm_in_slice(0, 62), comm_in_slice(0, 63), 1'b0, 80, 4, 0);
    hold_owner_stream(comm_in_slice(0, 62), comm_in_slice(0, 63), 1'b1, 1, 6, 0);
    hold_owner_stream(comm_in_slice(0, 42), comm_in_slice(0, 43), 1'b1, 1, 4, 6);
    hold_owner_stream(comm_in_slice(0, 42), comm_in_slice(0, 43), 1'b1, 0, 4, 1);
    hold_owner_stream(comm_in_slice(0, 42), comm_in_slice(0, 43), 1'b0, 0, 4, 1);
    for (int s = 0; s < 4; s++)
      hold_refused(comm_in_slice(s, 45));
    for (int kind = 0; kind < 3; kind++)
      hold_ended_by_referral(comm_in_slice(kind, 46), kind);
    hold_ended_by_flush(comm_in_slice(3, 46));
    hold_limit(comm_in_slice(0, 47), HOLD_LIMIT - 1);
    hold_limit(comm_in_slice(0, 47), HOLD_LIMIT + 2);
    hold_limit(comm_in_slice(1, 47), HOLD_LIMIT);
    for (int kind = 0; kind < 3; kind++)
      hold_timeout(comm_in_slice((kind + 2) % 3, 48), kind);
    hold_busy(comm_in_slice(0, 49), comm_in_slice(0, 50));
    hold_wildcard(comm_in_slice(2, 51));
    hold_neighbour(comm_in_slice(3, 52), comm_in_slice(3, 53));
    hold_every_slice();
    for (int s = 0; s < 4; s++)
      hold_fields(comm_in_slice(s, 57));
    resume_rate();
    hold_end_then_flush(comm_in_slice(3, 58));
    hold_limit_then_resume(comm_in_slice(2, 58));
    hold_limit_then_restores(comm_in_slice(1, 58), QUEUE_WILDCARD);
    for (int s = 0; s < 4; s++)
      hold_limit_then_restores(comm_in_slice(s, 60), QUEUE_POSTED);
  endtask

  // output streams held back
  task automatic test_stalls();
    logic [7:0] comm;

    // results held with every slice busy
    result_ready_percent = 0;
    for (int i = 0; i < 96; i++) begin
      comm = comm_in_slice(i % 4, 19 + (i / 4) % 3);
      send_command(post_command(comm, 16'(i / 12), 16'(i), 14'(i), 1'b0));
      send_header(header_record(comm, 16'(i / 12), 16'(i), 14'(i + 16'h100)), 1);
    end
    wait_cycles(400);
    result_ready_percent = 100;
    wait_drained();

    // referrals held
    referral_ready_percent = 0;
    for (int s = 0; s < 4; s++)
      enter_firmware_nowait(comm_in_slice(s, 22));
    for (int i = 0; i < 96; i++) begin
      comm = comm_in_slice(i % 4, 22);
      send_command(command_record(OPCODE_PROBE, comm_in_slice(i % 4, 23)));
      send_header(header_record(comm, 16'(i), 16'(i), 14'(i)));
    end
    wait_cycles(400);
    referral_ready_percent = 100;
    wait_drained();

    // a full communicator flushed while the referral stream is held
    comm = comm_in_slice(0, 24);
    fill_comm(comm);
    referral_ready_percent = 0;
    send_command(post_command(comm, 16'h0000, 16'h0500, 14'h0E00, 1'b0));
    send_header(header_record(comm, 16'h0001, 16'h0501, 14'h0E01), 2);
    send_command(post_command(comm, 16'h0002, 16'h0502, 14'h0E02, 1'b0), 3);
    wait_cycles(300);
    referral_ready_percent = 100;
    wait_drained();

    // both streams toggling under mixed traffic
    for (int i = 0; i < 12; i++)
      random_comms[i] = comm_in_slice(i % 4, 25 + i / 4);
    random_header_percent = 90;
    random_command_percent = 90;
    agent_enabled = 1'b1;
    traffic = TRAFFIC_RANDOM;
    for (int phase = 0; phase < 12; phase++) begin
      result_ready_percent = phase % 3 == 0 ? 0 : 30 + 20 * (phase % 4);
      referral_ready_percent = phase % 4 == 1 ? 0 : 20 + 25 * (phase % 3);
      wait_cycles(150);
    end
    traffic = TRAFFIC_NONE;
    result_ready_percent = 100;
    referral_ready_percent = 100;
    wait_drained();
    end_test(1'b0);
  endtask

  task automatic enter_firmware_nowait(logic [7:0] comm);
    send_command(command_record(OPCODE_FLUSH, comm));
  endtask

  // resets
  task automatic test_reset();
    logic [7:0] comm;
    logic [7:0] sequence_value;

    // alone, at the minimum length, with the pipeline idle
    send_command(post_command(comm_in_slice(0, 26), 16'h0001, 16'h0001, 14'h0001, 1'b0));
    wait_drained();
    apply_reset(2);
    wait_ready();
    $display("ready %0d cycles after the reset", ready_edges);
    send_command(post_command(comm_in_slice(0, 26), 16'h0001, 16'h0001, 14'h0002, 1'b0));
    send_header(header_record(comm_in_slice(0, 26), 16'h0001, 16'h0001, 14'h0003), 2);
    wait_drained();

    // a result and a referral offered at the first edge with rst_n low belong to the traffic before the reset
    begin
      int results;
      int referrals;
      int waited;
      results = reset_edge_results;
      referrals = reset_edge_referrals;
      comm = comm_in_slice(1, 40);
      send_command(post_command(comm, 16'h0001, 16'h0021, 14'h0021, 1'b0));
      wait_drained();
      send_header(header_record(comm, 16'h0001, 16'h0021, 14'h0022));
      send_command(command_record(OPCODE_PROBE, comm_in_slice(3, 40)));
      waited = 0;
      while (!res_valid && !ref_valid && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      rst_n = 1'b0;
      wait_cycles(2);
      rst_n = 1'b1;
      wait_ready();
      $display("at the first reset edge: %0d results and %0d referrals transferred", reset_edge_results - results,
               reset_edge_referrals - referrals);
      send_header(header_record(comm, 16'h0001, 16'h0021, 14'h0023));
      wait_drained();
    end

    // operations accepted at the first edge with rst_n low are lost
    begin
      int lost;
      int base;
      lost = lost_operations;
      comm = comm_in_slice(2, 40);
      base = cycle + 4;
      send_command_at(post_command(comm, 16'h0002, 16'h0023, 14'h0024, 1'b0), base);
      send_header_at(header_record(comm, 16'h0003, 16'h0024, 14'h0025), base);
      while (cycle < base - 1)
        @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(2);
      rst_n = 1'b1;
      wait_ready();
      $display("at the first reset edge: %0d operations accepted", lost_operations - lost);
      send_header(header_record(comm, 16'h0002, 16'h0023, 14'h0026));
      send_command(post_command(comm, 16'h0003, 16'h0024, 14'h0027, 1'b0));
      wait_drained();
    end

    // in mid-traffic with a communicator in firmware mode and entries in quadrants 1 and 2
    comm = comm_in_slice(2, 26);
    send_command(post_command(comm, 16'h0001, 16'h0002, 14'h0010, 1'b0));
    send_header(header_record(comm, 16'h0002, 16'h0003, 14'h0011));
    wait_drained();
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0001, 16'h0004, 14'h0012, 16'h4000, 1'b0));
    send_command(restore_command(comm, QUEUE_POSTED, 16'h0002, 16'h0004, 14'h0013, 16'h8000, 1'b0));
    send_command(restore_command(comm, QUEUE_UNEXPECTED, 16'h0003, 16'h0005, 14'h0014, 16'h8000, 1'b0));
    send_command(restore_command(comm, QUEUE_WILDCARD, 16'h0000, 16'h0006, 14'h0015, 16'h4001, 1'b0));
    send_command(counter_load_command(comm, 16'h9000, 16'h9000));
    send_command(command_record(OPCODE_PROBE, comm));
    wait_drained();
    for (int i = 0; i < 12; i++)
      random_comms[i] = comm_in_slice(i % 4, 27 + i / 4);
    random_header_percent = 100;
    random_command_percent = 100;
    agent_enabled = 1'b1;
    result_ready_percent = 70;
    referral_ready_percent = 70;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(150);
    send_header(header_record(comm, 16'h0001, 16'h0004, 14'h0016));
    send_command(post_command(comm, 16'h0002, 16'h0004, 14'h0017, 1'b0));
    wait_cycles(3);
    apply_reset(2);
    traffic = TRAFFIC_NONE;
    wait_drained();
    wait_ready();
    // afterwards: hardware mode, empty rows, counters and counts at zero
    send_command(post_command(comm, 16'h0001, 16'h0004, 14'h0018, 1'b0));
    send_command(post_command(comm, 16'h0002, 16'h0004, 14'h0019, 1'b0));
    send_command(wildcard_command(comm, 16'h0006, 14'h001A, 1'b0));
    send_header(header_record(comm, 16'h0003, 16'h0005, 14'h001B), 2);
    send_command(resume_command(comm, 8'd0), 3);
    wait_drained();
    send_command(command_record(OPCODE_FLUSH, comm));
    wait_drained();

    // from random start states of the traffic, with records held at the outputs
    pick_random_comms();
    for (int round = 0; round < 5; round++) begin
      result_ready_percent = round == 4 ? 0 : 40 + 20 * round;
      referral_ready_percent = round == 4 ? 0 : 80 - 20 * round;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(60 + random_below(300));
      apply_reset(2);
      wait_cycles(random_below(4));
      if (round == 4) begin
        result_ready_percent = 80;
        referral_ready_percent = 80;
      end
      wait_ready();
      wait_cycles(100 + random_below(200));
      traffic = TRAFFIC_NONE;
      wait_drained();
    end
    result_ready_percent = 100;
    referral_ready_percent = 100;

    // a reset while the hold keeps operations: they are lost, and afterwards the communicator matches at the idle
    // latency
    comm = comm_in_slice(1, 45);
    enter_firmware(comm);
    probe(comm, sequence_value);
    send_header(header_record(comm, 16'h0002, 16'h0041, 14'h0041));
    send_command(post_command(comm, 16'h0003, 16'h0042, 14'h0042, 1'b0));
    wait_cycles(20);
    apply_reset(2);
    wait_ready();
    send_command(post_command(comm, 16'h0002, 16'h0041, 14'h0043, 1'b0));
    wait_drained();
    send_header(header_record(comm, 16'h0002, 16'h0041, 14'h0044));
    wait_drained();
    if (last_result_transfer - last_header_accept != IDLE_LATENCY)
      fail($sformatf("header of communicator %0d after a reset during its hold: latency %0d, expected %0d", comm,
                     last_result_transfer - last_header_accept, IDLE_LATENCY));
    send_command(resume_command(comm, sequence_value));
    wait_drained();

    // valid already high through the reset, and raised in the first cycle after it
    send_command(post_command(comm_in_slice(1, 26), 16'h0001, 16'h0031, 14'h0031, 1'b0));
    send_header(header_record(comm_in_slice(3, 26), 16'h0001, 16'h0032, 14'h0032));
    wait_drained();
    @(negedge clk);
    rst_n = 1'b0;
    send_command(post_command(comm_in_slice(1, 26), 16'h0001, 16'h0033, 14'h0033, 1'b0), -1);
    send_header(header_record(comm_in_slice(1, 26), 16'h0001, 16'h0033, 14'h0034), -1);
    send_command(post_command(comm_in_slice(3, 26), 16'h0002, 16'h0035, 14'h0035, 1'b0), -1);
    send_header(header_record(comm_in_slice(3, 26), 16'h0002, 16'h0035, 14'h0036), -1);
    wait_cycles(2);
    rst_n = 1'b1;
    wait_drained();

    // the items below become valid at the first edge with rst_n high
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    send_header(header_record(comm_in_slice(0, 27), 16'h0003, 16'h0037, 14'h0037));
    send_command(post_command(comm_in_slice(0, 27), 16'h0003, 16'h0037, 14'h0038, 1'b0));
    send_command(wildcard_command(comm_in_slice(0, 27), 16'h0039, 14'h0039, 1'b0));
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(1);
    if (!hdr_valid || !cmd_valid)
      fail("bench: valid not raised in the first cycle after the reset");
    wait_drained();
    $display("over %0d resets: %0d operations accepted and lost at the first reset edge, %0d results and %0d referrals transferred there",
             resets, lost_operations, reset_edge_results, reset_edge_referrals);
    end_test(1'b1);
  endtask

  // one referral transfer: ref_ready is high at exactly one edge
  task automatic referral_pulse(int gap);
    referral_ready_percent = 100;
    @(negedge clk);
    referral_ready_percent = 0;
    wait_cycles(gap);
  endtask

  // fills the slice queue of blocker from one port with operations that are referred, while the referral stream is
  // stopped, until the port stops; single referral transfers then free one queue entry each until the skid buffer of
  // the port has one free entry behind an operation that cannot leave
  task automatic block_port(bit header_port, logic [7:0] blocker);
    int low;
    int pulses;
    if (header_port && !firmware_mode[blocker])
      enter_firmware(blocker);
    referral_ready_percent = 0;
    low = 0;
    while (low < 30) begin
      @(negedge clk);
      if (header_port && !hdr_valid && header_items.size() == 0 && hdr_ready)
        send_header(header_record(blocker, 16'h0007, 16'h0077, 14'h0777));
      if (!header_port && !cmd_valid && command_items.size() == 0 && cmd_ready)
        send_command(command_record(OPCODE_PROBE, blocker));
      low = (header_port ? hdr_ready : cmd_ready) ? 0 : low + 1;
    end
    pulses = 0;
    while (pulses < 4 && (header_port ? hdr_valid || header_items.size() != 0 || !hdr_ready
                                      : cmd_valid || command_items.size() != 0 || !cmd_ready)) begin
      referral_pulse(24);
      pulses++;
    end
    if (header_port ? !hdr_ready || hdr_valid : !cmd_ready || cmd_valid)
      fail($sformatf("bench: the port (header %0d) did not open one skid buffer entry behind communicator %0d",
                     header_port, blocker));
  endtask

  // a header and a post of comm with the same key, the first of them on the port that block_port stopped; the
  // result's origin shows which reached the slice first
  task automatic blocked_pair(bit header_port, logic [7:0] blocker, logic [7:0] comm, int spacing, int pulses,
                              logic [15:0] tag);
    int base;
    int results;
    string port_name;
    port_name = header_port ? "header" : "command";
    block_port(header_port, blocker);
    base = cycle + 2;
    if (header_port) begin
      send_header_at(header_record(comm, 16'h0002, tag, 14'(tag)), base);
      send_command_at(post_command(comm, 16'h0002, tag, 14'(tag ^ 16'h0100), 1'b0), base + spacing);
    end else begin
      send_command_at(post_command(comm, 16'h0002, tag, 14'(tag), 1'b0), base);
      send_header_at(header_record(comm, 16'h0002, tag, 14'(tag ^ 16'h0100)), base + spacing);
    end
    wait_sent();
    if (spacing == 0 && (last_command_accept != last_header_accept || last_command_accept != base))
      fail($sformatf("bench: tie not taken in one cycle: command %0d header %0d", last_command_accept,
                     last_header_accept));
    results = result_transfers;
    wait_cycles(24);
    for (int i = 0; i < pulses; i++)
      referral_pulse(24);
    if (slice_of(comm) != slice_of(blocker) && result_transfers != results)
      fail($sformatf("bench: the older operation of communicator %0d did not wait behind communicator %0d", comm,
                     blocker));
    referral_ready_percent = 100;
    wait_drained();
    $display("pair of communicator %0d behind %0d on the %0s port, spacing %0d: command at %0d, header at %0d, result at %0d",
             comm, blocker, port_name, spacing, last_command_accept, last_header_accept,
             last_result_transfer);
  endtask

  // cross-port order behind a full slice queue
  task automatic test_ordering();
    logic [7:0] comm;
    logic [7:0] blocker;
    int low;
    int posts_first;

    // commands held in the skid buffer, headers of the same communicator behind them
    comm = comm_in_slice(2, 31);
    blocker = comm_in_slice(2, 32);
    referral_ready_percent = 0;
    begin
      int first;
      first = command_accepts;
      for (int i = 0; i < 12; i++)
        send_command(command_record(OPCODE_PROBE, blocker));
      for (int i = 0; i < 16; i++)
        send_command(post_command(comm, 16'(i), 16'(16'h0100 + i), 14'(16'h0100 + i), 1'b0));
      low = 0;
      while (low < 30) begin
        @(negedge clk);
        low = cmd_ready ? 0 : low + 1;
      end
      posts_first = command_accepts - first - 12;
    end
    for (int i = posts_first - 1; i >= 0; i--)
      send_header(header_record(comm, 16'(i), 16'(16'h0100 + i), 14'(16'h0200 + i)));
    wait_cycles(40);
    $display("commands held: %0d posts accepted ahead of their headers", posts_first);
    if (posts_first <= 0 || posts_first >= 16)
      fail($sformatf("bench: the command port stopped after %0d posts, so no post waited in the skid buffer", posts_first));
    referral_ready_percent = 100;
    wait_drained();
    for (int i = posts_first; i < 16; i++)
      send_header(header_record(comm, 16'(i), 16'(16'h0100 + i), 14'(16'h0200 + i)));
    wait_drained();

    // headers held, posts of the same communicator behind them
    comm = comm_in_slice(1, 31);
    blocker = comm_in_slice(1, 32);
    enter_firmware(blocker);
    referral_ready_percent = 0;
    begin
      int first;
      first = header_accepts;
      for (int i = 0; i < 12; i++)
        send_header(header_record(blocker, 16'(i), 16'(i), 14'(i)));
      for (int i = 0; i < 16; i++)
        send_header(header_record(comm, 16'(i), 16'(16'h0300 + i), 14'(16'h0300 + i)));
      low = 0;
      while (low < 30) begin
        @(negedge clk);
        low = hdr_ready ? 0 : low + 1;
      end
      posts_first = header_accepts - first - 12;
    end
    for (int i = posts_first - 1; i >= 0; i--)
      send_command(post_command(comm, 16'(i), 16'(16'h0300 + i), 14'(16'h0400 + i), 1'b0));
    wait_cycles(40);
    $display("headers held: %0d headers accepted ahead of their posts", posts_first);
    if (posts_first <= 0 || posts_first >= 16)
      fail($sformatf("bench: the header port stopped after %0d headers, so no header waited in the skid buffer", posts_first));
    referral_ready_percent = 100;
    wait_drained();
    for (int i = posts_first; i < 16; i++)
      send_command(post_command(comm, 16'(i), 16'(16'h0300 + i), 14'(16'h0400 + i), 1'b0));
    wait_drained();

    // results held: a post and its header in the same cycle behind a full queue
    comm = comm_in_slice(0, 31);
    blocker = comm_in_slice(0, 32);
    result_ready_percent = 0;
    for (int i = 0; i < 30; i++) begin
      send_command(post_command(blocker, 16'(i), 16'(i), 14'(i), 1'b0));
      send_header(header_record(blocker, 16'(i), 16'(i), 14'(i)), 1);
    end
    wait_cycles(60);
    for (int i = 0; i < 6; i++) begin
      send_command(post_command(comm, 16'(i), 16'(16'h0500 + i), 14'(16'h0500 + i), 1'b0));
      send_header(header_record(comm, 16'(i), 16'(16'h0500 + i), 14'(16'h0600 + i)));
    end
    wait_cycles(40);
    result_ready_percent = 100;
    wait_drained();

    // one communicator alternating between the ports behind a slowly draining queue
    for (int round = 0; round < 4; round++) begin
      int base;
      comm = comm_in_slice(round, 34);
      blocker = comm_in_slice(round, 35);
      referral_ready_percent = 0;
      for (int i = 0; i < 12; i++)
        send_command(command_record(OPCODE_PROBE, blocker));
      wait_sent();
      referral_ready_percent = 25;
      base = cycle + 2;
      for (int i = 0; i < 12; i++) begin
        logic [15:0] tag;
        tag = 16'(16'h0800 + 16 * round + i);
        if (round % 2 == 0) begin
          send_command_at(post_command(comm, 16'(i), tag, 14'(16'h0800 + i), 1'b0), base + 2 * i);
          send_header_at(header_record(comm, 16'(i), tag, 14'(16'h0900 + i)), base + 2 * i + 1 - round / 2);
        end else begin
          send_header_at(header_record(comm, 16'(i), tag, 14'(16'h0900 + i)), base + 2 * i);
          send_command_at(post_command(comm, 16'(i), tag, 14'(16'h0800 + i), 1'b0), base + 2 * i + 1 - round / 2);
        end
      end
      wait_sent();
      referral_ready_percent = 100;
      wait_drained();
    end

    // matching pairs of two communicators of one slice, their post and header at random offsets on the two ports,
    // behind throttled output streams: the port order decides each result's origin
    begin
      int base;
      base = cycle + 4;
      result_ready_percent = 40;
      referral_ready_percent = 40;
      for (int i = 0; i < 300; i++) begin
        logic [7:0] paired;
        logic [15:0] tag;
        paired = comm_in_slice(1, 36 + i % 2);
        tag = 16'(16'h1000 + i);
        send_command_at(post_command(paired, 16'((i / 2) % 4), tag, 14'(i), 1'b0), base + i);
        send_header_at(header_record(paired, 16'((i / 2) % 4), tag, 14'(i + 1000)), base + i + int'(random_below(5)) - 2);
      end
      wait_sent();
      result_ready_percent = 100;
      referral_ready_percent = 100;
      wait_drained();
    end

    // a header behind a post of its communicator that waits in the command skid buffer behind a command for
    // another slice whose queue is full, at spacings 1 and 2 and in a same-cycle tie, and the same across the ports
    for (int round = 0; round < 4; round++)
      for (int spacing = 0; spacing < 3; spacing++)
        blocked_pair(round % 2 == 1, comm_in_slice((round + 2) % 4, 41), comm_in_slice(round, 42), spacing, 0,
                     16'(16'h0A00 + 16 * round + spacing));

    // both in one slice: the queue then opens one entry at a time, so the older of the pair and the younger at the
    // head of the other port's skid buffer meet a single free entry
    for (int round = 0; round < 4; round++)
      for (int spacing = 0; spacing < 2; spacing++)
        blocked_pair(round % 2 == 1, comm_in_slice(round, 43), comm_in_slice(round, 44), spacing, 4,
                     16'(16'h0B00 + 16 * round + spacing));

    // same-cycle ties in an idle pipeline, in every slice
    for (int s = 0; s < 4; s++) begin
      int base;
      comm = comm_in_slice(s, 33);
      base = cycle + 4;
      send_command_at(post_command(comm, 16'h0003, 16'h0700, 14'h0700, 1'b0), base);
      send_header_at(header_record(comm, 16'h0003, 16'h0700, 14'h0701), base);
      send_header_at(header_record(comm, 16'h0003, 16'h0701, 14'h0702), base + 1);
      send_command_at(post_command(comm, 16'h0003, 16'h0701, 14'h0703, 1'b0), base + 1);
      wait_drained();
      if (last_command_accept != last_header_accept || last_command_accept != base + 1)
        $display("tie in slice %0d not taken in one cycle: command %0d header %0d", s, last_command_accept,
                 last_header_accept);
    end
    end_test(1'b0);
  endtask

  // random mix with firmware handling
  // three groups of four communicators with one local number each, in all four slices, so that a wrong slice or
  // local number makes two of them share state
  task automatic pick_random_comms();
    logic [7:0] base;
    base = 8'(4 * random_below(64));
    for (int i = 0; i < 4; i++) begin
      random_comms[i] = base + 8'(i);
      random_comms[4 + i] = (base ^ 8'h04) + 8'(i);
      random_comms[8 + i] = (base ^ (8'h08 << random_below(5))) + 8'(i);
    end
  endtask

  task automatic test_random();
    pick_random_comms();
    random_header_percent = 60;
    random_command_percent = 60;
    agent_enabled = 1'b1;
    traffic = TRAFFIC_RANDOM;
    for (int phase = 0; phase < 40; phase++) begin
      case (random_below(6))
        0: begin
          result_ready_percent = 100;
          referral_ready_percent = 100;
        end
        1: begin
          result_ready_percent = 50;
          referral_ready_percent = 90;
        end
        2: begin
          result_ready_percent = 0;
          referral_ready_percent = 100;
        end
        3: begin
          result_ready_percent = 100;
          referral_ready_percent = 0;
        end
        4: begin
          result_ready_percent = 20;
          referral_ready_percent = 30;
        end
        default: begin
          result_ready_percent = 90;
          referral_ready_percent = 60;
        end
      endcase
      random_header_percent = 30 + random_below(71);
      random_command_percent = 30 + random_below(71);
      wait_cycles(100 + random_below(200));
    end
    traffic = TRAFFIC_NONE;
    result_ready_percent = 100;
    referral_ready_percent = 100;
    wait_drained();
    end_test(1'b1);
  endtask

  // run selection
  initial begin
    string test;
    int seed;
    rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b0;
    ref_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    traffic = TRAFFIC_NONE;
    result_ready_percent = 100;
    referral_ready_percent = 100;
    resume_hold = -1;
    reset_checks = 1'b0;
    in_reset = 1'b0;
    resets = 0;
    reset_length = 0;
    lost_operations = 0;
    reset_edge_results = 0;
    reset_edge_referrals = 0;
    release_edges = 0;
    ready_edges = 0;
    ready_seen = 1'b0;
    quiet_edges = 0;
    header_accepts = 0;
    command_accepts = 0;
    result_transfers = 0;
    referral_transfers = 0;
    last_header_accept = 0;
    last_command_accept = 0;
    last_result_transfer = 0;
    last_referral_transfer = 0;
    window_start = 0;
    window_end = 0;
    record_accepts = 1'b0;
    previous_rst_n = 1'b0;
    previous_res_valid = 1'b0;
    previous_res_ready = 1'b0;
    previous_ref_valid = 1'b0;
    previous_ref_ready = 1'b0;
    finishing = 1'b0;
    agent_enabled = 1'b0;
    for (int c = 0; c < COMMS; c++)
      touched[c] = 1'b0;
    errors = 0;
    cycle = 0;
    watchdog_limit = 60000;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    clear_statistics();
    reset_model();
    reset_agent();

    wait_cycles(4);
    rst_n = 1'b1;
    wait_ready();
    reset_checks = 1'b1;
    $display("test %s, seed %0d, period %0.3f ns, ready %0d cycles after the reset", test, seed, period_ns, ready_edges);

    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "bucket": test_bucket();
      "forwarding": test_forwarding();
      "matching": test_matching();
      "counters": test_counters();
      "full": test_full();
      "firmware": test_firmware();
      "stalls": test_stalls();
      "reset": test_reset();
      "ordering": test_ordering();
      "random": test_random();
      default: begin
        fail($sformatf("no run named %s", test));
        finish_bench();
      end
    endcase
  end

endmodule
