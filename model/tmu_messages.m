-- messages between host, network, slice and firmware for one communicator

const
  SLOTS: 2;
  SOURCES: 2;
  MAX_POSTS: 3;
  MAX_ARRIVALS: 3;
  COUNTER_SIZE: 8;
  SEQUENCE_SIZE: 4;
  CREDITS: 4;
  MAX_OPERATIONS: 5;
  BASES: 2;
  GAPS: 4;

  -- resume acceptance: 2 probe mark and sequence number, 1 sequence number only, 0 neither
  RESUME_CHECKS: 2;

  -- After a probe the slice's resume hold keeps the communicator's arrivals and posts aside
  -- until its resume and then replays them in order. Holding stops once HOLD_LIMIT are held.
  RESUME_HOLD: true;
  HOLD_LIMIT: 2;
  HOLD_TIMEOUT: true;
  HOLD_BEHIND_REPLAY: true;

  -- firmware resumes only after an arrival or post has followed its probe into the slice
  CONTINUOUS_TRAFFIC: false;

  -- a resume with fewer than HOLD_LIMIT operations after an undisturbed probe must be accepted
  RESUME_BOUND: true;

  QUADRANT_SIZE: COUNTER_SIZE / 4;
  POSTED_ROW: 0;
  UNEXPECTED_ROW: 1;
  WILDCARD_ROW: 2;
  ROWS: 3;
  HELD: MAX_POSTS + MAX_ARRIVALS;

type
  Receive: 0..MAX_POSTS - 1;
  ReceiveRef: 0..MAX_POSTS;
  Message: 0..MAX_ARRIVALS - 1;
  MessageRef: 0..MAX_ARRIVALS;
  Handle: 0..HELD - 1;
  -- sources are only compared, so states that differ by a renaming of sources are merged
  Source: scalarset(SOURCES);
  SlotIndex: 0..SLOTS - 1;
  SlotRef: 0..SLOTS;
  RowIndex: 0..ROWS - 1;
  Counter: 0..COUNTER_SIZE - 1;
  Sequence: 0..SEQUENCE_SIZE - 1;
  Quadrant: 0..3;
  Count: 0..ROWS * SLOTS;
  Quadrants: array[Quadrant] of Count;
  HandleCounts: array[Handle] of 0..2 * HELD;

  Slot: record
    valid: boolean;
    handle: Handle;
    counter: Counter;
  end;
  Row: array[SlotIndex] of Slot;

  Kind: enum {ARRIVAL_KIND, COMMAND_KIND, POSTED_KIND, UNEXPECTED_KIND, WILDCARD_KIND, DONE_KIND};
  Reason: enum {FIRMWARE_MODE, BUCKET_FULL, WILDCARD_FULL, WILDCARD_UNEXPECTED, COUNTER_WINDOW,
                FLUSH_ENTRY, FLUSH_DONE, PROBE_RETURNED, RESUME_REFUSED, CONFIG_REFUSED};
  Opcode: enum {POST_OP, FLUSH_OP, RESTORE_OP, COUNTER_LOAD_OP, RESUME_OP, PROBE_OP};

  -- handle: a receive for posts and posted or wildcard entries, else a message
  Referral: record
    kind: Kind;
    reason: Reason;
    opcode: Opcode;
    handle: Handle;
    counter: Counter;
    sequence: Sequence;
  end;

  Entry: record
    handle: Handle;
    counter: Counter;
  end;

  FirmwareMode: enum {NORMAL, COLLECTING, HOLDING, PROBING, RESTORING};
  Pairing: enum {UNUSED, OUTSTANDING, PAIRED};

var
  -- host and network
  posts: 0..MAX_POSTS;
  arrivals: 0..MAX_ARRIVALS;
  wildcard: array[Receive] of boolean;
  receive_source: array[Receive] of Source;
  message_source: array[Message] of Source;

  -- slice state of the communicator
  rows: array[RowIndex] of Row;
  posting: Counter;
  arrival: Counter;
  posted_quadrants: Quadrants;
  arrival_quadrants: Quadrants;
  wildcard_count: Count;
  sequence: Sequence;
  firmware: boolean;
  flush_pending: boolean;
  probe: boolean;
  flush_row: 0..ROWS;

  -- resume hold of the slice, held operations in order
  holding: boolean;
  held: array[0..HOLD_LIMIT - 1] of Handle;
  held_count: 0..HOLD_LIMIT;

  -- observer of the resume that firmware is working towards: the probe found firmware mode,
  -- no flush and an idle hold, and no time-out or other configuration referral followed
  attempt: boolean;
  probe_operations: 0..HOLD_LIMIT;

  -- referral stream, in order
  stream: array[0..CREDITS - 1] of Referral;
  stream_count: 0..CREDITS;

  -- firmware
  fw_mode: FirmwareMode;
  fw_sequence: Sequence;
  fw_flush_sent: boolean;
  fw_resume_sent: boolean;
  fw_probe_sequence: Sequence;
  fw_posted: array[0..MAX_POSTS - 1] of Entry;
  fw_posted_count: 0..MAX_POSTS;
  fw_unexpected: array[0..MAX_ARRIVALS - 1] of Entry;
  fw_unexpected_count: 0..MAX_ARRIVALS;
  fw_pending: array[0..HELD - 1] of Referral;
  fw_pending_count: 0..HELD;
  fw_restored: 0..HELD;
  fw_loaded: boolean;
  fw_posting_base: Counter;
  fw_arrival_base: Counter;
  fw_gap: 0..GAPS - 1;

  -- mpi order of the operations as the slice accepted them
  receive_pairing: array[Receive] of Pairing;
  message_pairing: array[Message] of Pairing;
  receive_partner: array[Receive] of MessageRef;
  message_partner: array[Message] of ReceiveRef;
  receive_done: array[Receive] of boolean;
  message_done: array[Message] of boolean;

-- handles: receives first, then messages

function receive_handle(r: Receive): Handle;
begin
  return r;
end;

function message_handle(m: Message): Handle;
begin
  return MAX_POSTS + m;
end;

function is_receive(h: Handle): boolean;
begin
  return h < MAX_POSTS;
end;

function source_of(h: Handle): Source;
begin
  if is_receive(h) then
    return receive_source[h];
  end;
  return message_source[h - MAX_POSTS];
end;

function quadrant(c: Counter): Quadrant;
begin
  return c / QUADRANT_SIZE;
end;

function earlier(a: Counter; b: Counter): boolean;
begin
  return (a + COUNTER_SIZE - b) % COUNTER_SIZE >= COUNTER_SIZE / 2;
end;

function window_blocked(quadrants: Quadrants; c: Counter): boolean;
begin
  return quadrants[(quadrant(c) + 1) % 4] != 0 | quadrants[(quadrant(c) + 2) % 4] != 0;
end;

function full(r: RowIndex): boolean;
begin
  return rows[r][SLOTS - 1].valid;
end;

procedure remove_slot(r: RowIndex; i: SlotIndex);
begin
  for j: SlotIndex do
    if j >= i & j < SLOTS - 1 then
      rows[r][j] := rows[r][j + 1];
    end;
  end;
  rows[r][SLOTS - 1].valid := false;
  undefine rows[r][SLOTS - 1].handle;
  undefine rows[r][SLOTS - 1].counter;
end;

procedure append_slot(r: RowIndex; h: Handle; c: Counter);
var done: boolean;
begin
  done := false;
  for j: SlotIndex do
    if !done & !rows[r][j].valid then
      rows[r][j].valid := true;
      rows[r][j].handle := h;
      rows[r][j].counter := c;
      done := true;
    end;
  end;
  assert done "append to a full row";
end;

function first_of_source(r: RowIndex; s: Source): SlotRef;
begin
  for j: SlotIndex do
    if rows[r][j].valid then
      if source_of(rows[r][j].handle) = s then
        return j;
      end;
    end;
  end;
  return SLOTS;
end;

-- results, from the slice or from firmware

procedure deliver(r: Receive; m: Message);
begin
  assert !receive_done[r] "receive matched twice";
  assert !message_done[m] "message matched twice";
  assert receive_pairing[r] = PAIRED & message_pairing[m] = PAIRED "result out of mpi order";
  assert receive_partner[r] = m "result out of mpi order";
  receive_done[r] := true;
  message_done[m] := true;
end;

-- the count of operations after the probe matters only while the attempt lasts
procedure end_attempt();
begin
  attempt := false;
  if !CONTINUOUS_TRAFFIC then
    probe_operations := 0;
  end;
end;

-- referrals

procedure refer(k: Kind; why: Reason; op: Opcode; h: Handle; c: Counter);
var ref: Referral;
begin
  assert stream_count < CREDITS "referral without a credit";
  sequence := (sequence + 1) % SEQUENCE_SIZE;
  if why != PROBE_RETURNED then
    probe := false;
  end;
  if why != FIRMWARE_MODE then
    holding := false;
    end_attempt();
  end;
  undefine ref;
  ref.kind := k;
  ref.reason := why;
  if k = COMMAND_KIND then
    ref.opcode := op;
  end;
  if k != DONE_KIND & !(k = COMMAND_KIND & op != POST_OP) then
    ref.handle := h;
  end;
  if k = POSTED_KIND | k = UNEXPECTED_KIND | k = WILDCARD_KIND then
    ref.counter := c;
  end;
  ref.sequence := sequence;
  stream[stream_count] := ref;
  stream_count := stream_count + 1;
end;

procedure start_flush();
begin
  holding := false;
  end_attempt();
  firmware := true;
  if !flush_pending then
    flush_pending := true;
    flush_row := 0;
  end;
end;

-- slice operations, each handled whole

procedure slice_arrival(m: Message);
var s: Source; pi: SlotRef; take_posted: boolean; winner: Slot;
begin
  s := message_source[m];
  if firmware then
    refer(ARRIVAL_KIND, FIRMWARE_MODE, POST_OP, message_handle(m), 0);
    return;
  end;

  pi := first_of_source(POSTED_ROW, s);
  if pi != SLOTS | rows[WILDCARD_ROW][0].valid then
    if pi != SLOTS & rows[WILDCARD_ROW][0].valid then
      take_posted := earlier(rows[POSTED_ROW][pi].counter, rows[WILDCARD_ROW][0].counter);
      cover "posted winner by counter" take_posted;
      cover "wildcard winner by counter" !take_posted;
      cover "winner decided across the counter wrap"
        take_posted != (rows[POSTED_ROW][pi].counter < rows[WILDCARD_ROW][0].counter);
    else
      take_posted := pi != SLOTS;
    end;
    if take_posted then
      winner := rows[POSTED_ROW][pi];
      remove_slot(POSTED_ROW, pi);
    else
      winner := rows[WILDCARD_ROW][0];
      remove_slot(WILDCARD_ROW, 0);
      wildcard_count := wildcard_count - 1;
    end;
    posted_quadrants[quadrant(winner.counter)] := posted_quadrants[quadrant(winner.counter)] - 1;
    deliver(winner.handle, m);
    return;
  end;

  if full(UNEXPECTED_ROW) then
    cover "unexpected bucket full" true;
    refer(ARRIVAL_KIND, BUCKET_FULL, POST_OP, message_handle(m), 0);
    start_flush();
  elsif window_blocked(arrival_quadrants, arrival) then
    cover "arrival counter window" true;
    refer(ARRIVAL_KIND, COUNTER_WINDOW, POST_OP, message_handle(m), 0);
    start_flush();
  else
    append_slot(UNEXPECTED_ROW, message_handle(m), arrival);
    arrival_quadrants[quadrant(arrival)] := arrival_quadrants[quadrant(arrival)] + 1;
    arrival := (arrival + 1) % COUNTER_SIZE;
  end;
end;

procedure slice_post(r: Receive);
var ui: SlotRef; message: Slot;
begin
  if firmware then
    refer(COMMAND_KIND, FIRMWARE_MODE, POST_OP, receive_handle(r), 0);
    return;
  end;

  if wildcard[r] then
    if exists q: Quadrant do arrival_quadrants[q] != 0 end then
      cover "wildcard post meets unexpected messages" true;
      refer(COMMAND_KIND, WILDCARD_UNEXPECTED, POST_OP, receive_handle(r), 0);
      start_flush();
    elsif full(WILDCARD_ROW) then
      cover "wildcard row full" true;
      refer(COMMAND_KIND, WILDCARD_FULL, POST_OP, receive_handle(r), 0);
      start_flush();
    elsif window_blocked(posted_quadrants, posting) then
      cover "wildcard post counter window" true;
      refer(COMMAND_KIND, COUNTER_WINDOW, POST_OP, receive_handle(r), 0);
      start_flush();
    else
      append_slot(WILDCARD_ROW, receive_handle(r), posting);
      posted_quadrants[quadrant(posting)] := posted_quadrants[quadrant(posting)] + 1;
      wildcard_count := wildcard_count + 1;
      posting := (posting + 1) % COUNTER_SIZE;
    end;
    return;
  end;

  ui := first_of_source(UNEXPECTED_ROW, receive_source[r]);
  if ui != SLOTS then
    message := rows[UNEXPECTED_ROW][ui];
    remove_slot(UNEXPECTED_ROW, ui);
    arrival_quadrants[quadrant(message.counter)] := arrival_quadrants[quadrant(message.counter)] - 1;
    deliver(r, message.handle - MAX_POSTS);
    return;
  end;

  if full(POSTED_ROW) then
    cover "posted bucket full" true;
    refer(COMMAND_KIND, BUCKET_FULL, POST_OP, receive_handle(r), 0);
    start_flush();
  elsif window_blocked(posted_quadrants, posting) then
    cover "posting counter window" true;
    refer(COMMAND_KIND, COUNTER_WINDOW, POST_OP, receive_handle(r), 0);
    start_flush();
  else
    append_slot(POSTED_ROW, receive_handle(r), posting);
    posted_quadrants[quadrant(posting)] := posted_quadrants[quadrant(posting)] + 1;
    posting := (posting + 1) % COUNTER_SIZE;
  end;
end;

-- configuration packets from firmware, on the command stream

procedure slice_flush();
begin
  if flush_pending then
    cover "flush packet refused during a flush" true;
    refer(COMMAND_KIND, CONFIG_REFUSED, FLUSH_OP, 0, 0);
  else
    start_flush();
  end;
end;

procedure slice_restore(r: RowIndex; h: Handle; c: Counter);
begin
  if !firmware | flush_pending | full(r) then
    refer(COMMAND_KIND, CONFIG_REFUSED, RESTORE_OP, 0, 0);
    return;
  end;
  cover "restore accepted" true;
  append_slot(r, h, c);
  if r = UNEXPECTED_ROW then
    arrival_quadrants[quadrant(c)] := arrival_quadrants[quadrant(c)] + 1;
  else
    posted_quadrants[quadrant(c)] := posted_quadrants[quadrant(c)] + 1;
  end;
  if r = WILDCARD_ROW then
    wildcard_count := wildcard_count + 1;
  end;
end;

procedure slice_counter_load(p: Counter; a: Counter);
begin
  if !firmware | flush_pending then
    refer(COMMAND_KIND, CONFIG_REFUSED, COUNTER_LOAD_OP, 0, 0);
    return;
  end;
  posting := p;
  arrival := a;
end;

procedure slice_resume(n: Sequence);
var accepted: boolean;
begin
  accepted := firmware & !flush_pending & (probe | RESUME_CHECKS < 2) & (n = sequence | RESUME_CHECKS < 1);
  assert accepted | !attempt | probe_operations = HOLD_LIMIT | !RESUME_BOUND
    "resume refused within the hold's limits";
  holding := false;
  if accepted then
    cover "resume accepted" true;
    cover "resume accepted with an operation after the probe" probe_operations > 0;
    assert stream_count = 0 "resume accepted while a referral is in the stream";
    firmware := false;
    probe := false;
  elsif firmware then
    cover "resume refused" true;
    cover "resume refused by the probe mark alone" n = sequence & !flush_pending & !probe;
    refer(COMMAND_KIND, RESUME_REFUSED, RESUME_OP, 0, 0);
    start_flush();
  else
    refer(COMMAND_KIND, CONFIG_REFUSED, RESUME_OP, 0, 0);
  end;
end;

-- a second probe ends the hold through its referral and starts none
procedure slice_probe();
var start: boolean;
begin
  start := firmware & !flush_pending & !holding & held_count = 0;
  probe := true;
  refer(COMMAND_KIND, PROBE_RETURNED, PROBE_OP, 0, 0);
  holding := RESUME_HOLD & start;
  attempt := start;
  probe_operations := 0;
end;

-- an arrival or post reaching the slice, held while the hold holds
procedure slice_operation(h: Handle);
begin
  if (attempt | CONTINUOUS_TRAFFIC) & (fw_mode = PROBING | fw_mode = RESTORING)
     & probe_operations < HOLD_LIMIT then
    probe_operations := probe_operations + 1;
  end;
  if holding then
    cover "operation held" true;
    held[held_count] := h;
    held_count := held_count + 1;
    if held_count = HOLD_LIMIT then
      cover "hold ended by its limit" true;
      holding := false;
    end;
  elsif is_receive(h) then
    slice_post(h);
  else
    slice_arrival(h - MAX_POSTS);
  end;
end;

function replay_pending(): boolean;
begin
  return !holding & held_count > 0;
end;

-- mpi order, decided when the slice accepts an operation

procedure pair_arrival(m: Message);
var found: boolean;
begin
  found := false;
  for r: Receive do
    if !found & receive_pairing[r] = OUTSTANDING then
      if wildcard[r] | receive_source[r] = message_source[m] then
        receive_pairing[r] := PAIRED;
        message_pairing[m] := PAIRED;
        receive_partner[r] := m;
        message_partner[m] := r;
        found := true;
      end;
    end;
  end;
  if !found then
    message_pairing[m] := OUTSTANDING;
  end;
end;

procedure pair_post(r: Receive);
var found: boolean;
begin
  found := false;
  for m: Message do
    if !found & message_pairing[m] = OUTSTANDING then
      if wildcard[r] | receive_source[r] = message_source[m] then
        receive_pairing[r] := PAIRED;
        message_pairing[m] := PAIRED;
        receive_partner[r] := m;
        message_partner[m] := r;
        found := true;
      end;
    end;
  end;
  if !found then
    receive_pairing[r] := OUTSTANDING;
  end;
end;

-- firmware matching, on its own lists in posting and arrival order

procedure fw_match_arrival(m: Message);
var found: boolean;
begin
  found := false;
  for i: 0..MAX_POSTS - 1 do
    if !found & i < fw_posted_count then
      if wildcard[fw_posted[i].handle] | receive_source[fw_posted[i].handle] = message_source[m] then
        cover "firmware matches an arrival" true;
        deliver(fw_posted[i].handle, m);
        for j: 0..MAX_POSTS - 2 do
          if j >= i & j + 1 < fw_posted_count then
            fw_posted[j] := fw_posted[j + 1];
          end;
        end;
        fw_posted_count := fw_posted_count - 1;
        undefine fw_posted[fw_posted_count];
        found := true;
      end;
    end;
  end;
  if !found then
    fw_unexpected[fw_unexpected_count].handle := message_handle(m);
    undefine fw_unexpected[fw_unexpected_count].counter;
    fw_unexpected_count := fw_unexpected_count + 1;
  end;
end;

procedure fw_match_post(r: Receive);
var found: boolean; m: Message;
begin
  found := false;
  for i: 0..MAX_ARRIVALS - 1 do
    if !found & i < fw_unexpected_count then
      m := fw_unexpected[i].handle - MAX_POSTS;
      if wildcard[r] | receive_source[r] = message_source[m] then
        cover "firmware matches a post" true;
        deliver(r, m);
        for j: 0..MAX_ARRIVALS - 2 do
          if j >= i & j + 1 < fw_unexpected_count then
            fw_unexpected[j] := fw_unexpected[j + 1];
          end;
        end;
        fw_unexpected_count := fw_unexpected_count - 1;
        undefine fw_unexpected[fw_unexpected_count];
        found := true;
      end;
    end;
  end;
  if !found then
    fw_posted[fw_posted_count].handle := receive_handle(r);
    undefine fw_posted[fw_posted_count].counter;
    fw_posted_count := fw_posted_count + 1;
  end;
end;

procedure fw_match(ref: Referral);
begin
  if is_receive(ref.handle) then
    fw_match_post(ref.handle);
  else
    fw_match_arrival(ref.handle - MAX_POSTS);
  end;
end;

procedure fw_defer(ref: Referral);
begin
  fw_pending[fw_pending_count] := ref;
  fw_pending_count := fw_pending_count + 1;
end;

-- a flushed entry goes into posting order by its counter
procedure fw_take_entry(ref: Referral);
var e: Entry; placed: boolean; n: 0..HELD;
begin
  e.handle := ref.handle;
  e.counter := ref.counter;
  placed := false;
  if ref.kind = UNEXPECTED_KIND then
    n := fw_unexpected_count;
    for i: 0..MAX_ARRIVALS - 1 do
      if !placed & i < n then
        if earlier(e.counter, fw_unexpected[i].counter) then
          for j: 0..MAX_ARRIVALS - 1 do
            if MAX_ARRIVALS - 1 - j > i & MAX_ARRIVALS - 1 - j <= n then
              fw_unexpected[MAX_ARRIVALS - 1 - j] := fw_unexpected[MAX_ARRIVALS - 2 - j];
            end;
          end;
          fw_unexpected[i] := e;
          placed := true;
        end;
      end;
    end;
    if !placed then
      fw_unexpected[n] := e;
    end;
    fw_unexpected_count := n + 1;
  else
    n := fw_posted_count;
    for i: 0..MAX_POSTS - 1 do
      if !placed & i < n then
        if earlier(e.counter, fw_posted[i].counter) then
          for j: 0..MAX_POSTS - 1 do
            if MAX_POSTS - 1 - j > i & MAX_POSTS - 1 - j <= n then
              fw_posted[MAX_POSTS - 1 - j] := fw_posted[MAX_POSTS - 2 - j];
            end;
          end;
          fw_posted[i] := e;
          placed := true;
        end;
      end;
    end;
    if !placed then
      fw_posted[n] := e;
    end;
    fw_posted_count := n + 1;
  end;
end;

procedure fw_flush_done();
var ref: Referral;
begin
  fw_mode := HOLDING;
  for i: 0..HELD - 1 do
    if i < fw_pending_count then
      ref := fw_pending[i];
      fw_match(ref);
    end;
  end;
  undefine fw_pending;
  fw_pending_count := 0;
  for i: 0..MAX_POSTS - 1 do
    if i < fw_posted_count then
      undefine fw_posted[i].counter;
    end;
  end;
  for i: 0..MAX_ARRIVALS - 1 do
    if i < fw_unexpected_count then
      undefine fw_unexpected[i].counter;
    end;
  end;
end;

procedure fw_start_collecting();
begin
  assert fw_posted_count = 0 & fw_unexpected_count = 0 "firmware collects while it still holds entries";
  fw_mode := COLLECTING;
end;

function fits(): boolean;
var posted: 0..MAX_POSTS; wild: 0..MAX_POSTS;
begin
  posted := 0;
  wild := 0;
  for i: 0..MAX_POSTS - 1 do
    if i < fw_posted_count then
      if wildcard[fw_posted[i].handle] then
        wild := wild + 1;
      else
        posted := posted + 1;
      end;
    end;
  end;
  return posted <= SLOTS & wild <= SLOTS & fw_unexpected_count <= SLOTS;
end;

-- referral handling; every referral that a firmware state does not expect is an error
procedure fw_receive(ref: Referral);
begin
  assert ref.sequence = (fw_sequence + 1) % SEQUENCE_SIZE "referral sequence number skipped";
  fw_sequence := ref.sequence;

  switch ref.reason
  case BUCKET_FULL, WILDCARD_FULL, WILDCARD_UNEXPECTED, COUNTER_WINDOW:
    assert fw_mode = NORMAL "referral that starts a flush while firmware holds the communicator";
    assert fw_pending_count = 0 "flush started after a referral that refused the resume";
    fw_resume_sent := false;
    fw_start_collecting();
    fw_defer(ref);

  case FIRMWARE_MODE:
    switch fw_mode
    case NORMAL:
      if fw_resume_sent then
        fw_defer(ref);
      else
        assert fw_flush_sent "firmware-mode referral in hardware mode";
        fw_flush_sent := false;
        fw_start_collecting();
        fw_defer(ref);
      end;
    case COLLECTING, RESTORING:
      cover "firmware-mode referral during a flush or restore" true;
      fw_defer(ref);
    case HOLDING, PROBING:
      fw_match(ref);
    end;

  case FLUSH_ENTRY:
    if fw_mode = NORMAL then
      assert fw_flush_sent & !fw_resume_sent "flush entry in hardware mode";
      fw_flush_sent := false;
      fw_start_collecting();
    end;
    assert fw_mode = COLLECTING "flush entry outside a flush";
    fw_take_entry(ref);

  -- a flush packet that firmware sent during a flush that a referral started gives a
  -- second, empty flush when the slice takes it after the first one has ended
  case FLUSH_DONE:
    if fw_mode = NORMAL then
      assert fw_flush_sent & !fw_resume_sent "flush done in hardware mode";
      fw_flush_sent := false;
      fw_start_collecting();
    end;
    if fw_mode = HOLDING then
      cover "second flush from a flush packet" true;
      assert fw_flush_sent "flush done outside a flush";
      fw_flush_sent := false;
    else
      assert fw_mode = COLLECTING "flush done outside a flush";
      fw_flush_done();
    end;

  -- operations referred before the probe can leave more entries than the rows take
  case PROBE_RETURNED:
    assert fw_mode = PROBING "probe referral not asked for";
    if fits() then
      fw_probe_sequence := ref.sequence;
      fw_mode := RESTORING;
      fw_restored := 0;
      fw_loaded := false;
    else
      cover "probe given up, entries do not fit" true;
      fw_mode := HOLDING;
      probe_operations := 0;
      undefine fw_posting_base;
      undefine fw_arrival_base;
      undefine fw_gap;
    end;

  case RESUME_REFUSED:
    assert fw_mode = NORMAL & fw_resume_sent "resume refusal without a resume";
    fw_resume_sent := false;
    fw_start_collecting();

  case CONFIG_REFUSED:
    assert ref.opcode = FLUSH_OP & fw_flush_sent "configuration packet refused";
    cover "firmware sees its flush packet refused" true;
    fw_flush_sent := false;

  else
    error "referral that firmware does not expect";
  end;
end;

function traffic_over(): boolean;
begin
  return (posts = MAX_POSTS | posts + arrivals = MAX_OPERATIONS)
       & (arrivals = MAX_ARRIVALS | posts + arrivals = MAX_OPERATIONS);
end;

function drained(): boolean;
begin
  return traffic_over() & stream_count = 0 & !flush_pending
       & (fw_mode = NORMAL | fw_mode = HOLDING) & fw_pending_count = 0 & !fw_flush_sent
       & held_count = 0;
end;

procedure initialise();
var idle: Slot;
begin
  posts := 0;
  arrivals := 0;
  undefine wildcard;
  undefine receive_source;
  undefine message_source;

  undefine idle;
  idle.valid := false;
  for r: RowIndex do
    for j: SlotIndex do
      rows[r][j] := idle;
    end;
  end;
  posting := 0;
  arrival := 0;
  for q: Quadrant do
    posted_quadrants[q] := 0;
    arrival_quadrants[q] := 0;
  end;
  wildcard_count := 0;
  sequence := 0;
  firmware := false;
  flush_pending := false;
  probe := false;
  flush_row := ROWS;

  holding := false;
  undefine held;
  held_count := 0;
  attempt := false;
  probe_operations := 0;

  undefine stream;
  stream_count := 0;

  fw_mode := NORMAL;
  fw_sequence := 0;
  fw_flush_sent := false;
  fw_resume_sent := false;
  undefine fw_probe_sequence;
  undefine fw_posted;
  fw_posted_count := 0;
  undefine fw_unexpected;
  fw_unexpected_count := 0;
  undefine fw_pending;
  fw_pending_count := 0;
  fw_restored := 0;
  fw_loaded := false;
  undefine fw_posting_base;
  undefine fw_arrival_base;
  undefine fw_gap;

  for r: Receive do
    receive_pairing[r] := UNUSED;
    undefine receive_partner[r];
    receive_done[r] := false;
  end;
  for m: Message do
    message_pairing[m] := UNUSED;
    undefine message_partner[m];
    message_done[m] := false;
  end;
end;

startstate "reset"
begin
  initialise();
end;

-- host and network
-- An operation that comes after the hold has stopped waits at the slice's input until the held
-- operations have been handled, and so it does here. Firmware's packets wait in the same way.

ruleset s: Source do
  rule "host posts a receive"
    posts < MAX_POSTS & posts + arrivals < MAX_OPERATIONS & stream_count < CREDITS
    & !(HOLD_BEHIND_REPLAY & replay_pending())
  ==>
  begin
    wildcard[posts] := false;
    receive_source[posts] := s;
    pair_post(posts);
    slice_operation(receive_handle(posts));
    posts := posts + 1;
  end;

  rule "network delivers a message"
    arrivals < MAX_ARRIVALS & posts + arrivals < MAX_OPERATIONS & stream_count < CREDITS
    & !(HOLD_BEHIND_REPLAY & replay_pending())
  ==>
  begin
    message_source[arrivals] := s;
    pair_arrival(arrivals);
    slice_operation(message_handle(arrivals));
    arrivals := arrivals + 1;
  end;
end;

rule "host posts a wildcard receive"
  posts < MAX_POSTS & posts + arrivals < MAX_OPERATIONS & stream_count < CREDITS
  & !(HOLD_BEHIND_REPLAY & replay_pending())
==>
begin
  wildcard[posts] := true;
  pair_post(posts);
  slice_operation(receive_handle(posts));
  posts := posts + 1;
end;

-- The time-out waits for a held operation, because timing out just after the first one and
-- replaying it refers that operation as a slice without a hold would. It also stands for a
-- probe that finds the slice's hold taken by another communicator.
rule "hold times out"
  HOLD_TIMEOUT & holding & held_count > 0
==>
begin
  cover "hold timed out" true;
  holding := false;
  end_attempt();
end;

rule "slice replays a held operation"
  replay_pending() & stream_count < CREDITS
==>
var h: Handle;
begin
  h := held[0];
  for i: 0..HOLD_LIMIT - 2 do
    if i + 1 < held_count then
      held[i] := held[i + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
  cover "replay in hardware mode" !firmware;
  cover "replay in firmware mode" firmware;
  if is_receive(h) then
    slice_post(h);
  else
    slice_arrival(h - MAX_POSTS);
  end;
end;

-- flush passes; a pass over an empty slot sends nothing, so it is folded into the next one
rule "slice flush pass"
  flush_pending & stream_count < CREDITS
==>
var r: RowIndex; e: Slot;
begin
  while flush_row < ROWS & !rows[flush_row][0].valid do
    flush_row := flush_row + 1;
  end;
  if flush_row = ROWS then
    refer(DONE_KIND, FLUSH_DONE, POST_OP, 0, 0);
    flush_pending := false;
  else
    r := flush_row;
    e := rows[r][0];
    remove_slot(r, 0);
    if r = UNEXPECTED_ROW then
      arrival_quadrants[quadrant(e.counter)] := arrival_quadrants[quadrant(e.counter)] - 1;
      refer(UNEXPECTED_KIND, FLUSH_ENTRY, POST_OP, e.handle, e.counter);
    elsif r = WILDCARD_ROW then
      posted_quadrants[quadrant(e.counter)] := posted_quadrants[quadrant(e.counter)] - 1;
      wildcard_count := wildcard_count - 1;
      refer(WILDCARD_KIND, FLUSH_ENTRY, POST_OP, e.handle, e.counter);
    else
      posted_quadrants[quadrant(e.counter)] := posted_quadrants[quadrant(e.counter)] - 1;
      refer(POSTED_KIND, FLUSH_ENTRY, POST_OP, e.handle, e.counter);
    end;
  end;
end;

-- firmware

rule "firmware takes a referral"
  stream_count > 0
==>
var ref: Referral;
begin
  ref := stream[0];
  for i: 0..CREDITS - 2 do
    if i + 1 < stream_count then
      stream[i] := stream[i + 1];
    end;
  end;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
  fw_receive(ref);
end;

rule "firmware sends a flush"
  fw_mode = NORMAL & !fw_flush_sent & !fw_resume_sent & stream_count < CREDITS
  & !(HOLD_BEHIND_REPLAY & replay_pending())
==>
begin
  fw_flush_sent := true;
  slice_flush();
end;

-- firmware numbers its entries afresh from a base when it hands them back, and may load
-- counters that leave a gap after them, which brings the slice near its counter window
ruleset base: 0..BASES - 1; gap: 0..GAPS - 1 do
  rule "firmware sends a probe"
    fw_mode = HOLDING & !fw_flush_sent & fits() & stream_count < CREDITS
    & !(HOLD_BEHIND_REPLAY & replay_pending())
  ==>
  begin
    fw_mode := PROBING;
    fw_posting_base := base * COUNTER_SIZE / BASES;
    fw_arrival_base := base * COUNTER_SIZE / BASES;
    fw_gap := gap;
    slice_probe();
  end;
end;

rule "firmware restores an entry"
  fw_mode = RESTORING & fw_restored < fw_posted_count + fw_unexpected_count & stream_count < CREDITS
  & !(HOLD_BEHIND_REPLAY & replay_pending())
==>
var h: Handle;
begin
  if fw_restored < fw_posted_count then
    h := fw_posted[fw_restored].handle;
    if wildcard[h] then
      slice_restore(WILDCARD_ROW, h, (fw_posting_base + fw_restored) % COUNTER_SIZE);
    else
      slice_restore(POSTED_ROW, h, (fw_posting_base + fw_restored) % COUNTER_SIZE);
    end;
  else
    h := fw_unexpected[fw_restored - fw_posted_count].handle;
    slice_restore(UNEXPECTED_ROW, h, (fw_arrival_base + fw_restored - fw_posted_count) % COUNTER_SIZE);
  end;
  fw_restored := fw_restored + 1;
end;

rule "firmware loads the counters"
  fw_mode = RESTORING & fw_restored = fw_posted_count + fw_unexpected_count & !fw_loaded
  & stream_count < CREDITS & !(HOLD_BEHIND_REPLAY & replay_pending())
==>
begin
  slice_counter_load((fw_posting_base + fw_posted_count + fw_gap) % COUNTER_SIZE,
                     (fw_arrival_base + fw_unexpected_count + fw_gap) % COUNTER_SIZE);
  fw_loaded := true;
end;

-- the restored entries now sit in the slice, so firmware drops its copies
rule "firmware resumes"
  fw_mode = RESTORING & fw_loaded & stream_count < CREDITS & !(HOLD_BEHIND_REPLAY & replay_pending())
  & (!CONTINUOUS_TRAFFIC | probe_operations > 0 | traffic_over())
==>
begin
  slice_resume(fw_probe_sequence);
  attempt := false;
  probe_operations := 0;
  fw_mode := NORMAL;
  fw_resume_sent := true;
  undefine fw_posted;
  fw_posted_count := 0;
  undefine fw_unexpected;
  fw_unexpected_count := 0;
  fw_restored := 0;
  fw_loaded := false;
  undefine fw_probe_sequence;
  undefine fw_posting_base;
  undefine fw_arrival_base;
  undefine fw_gap;
end;

rule "reset after the last operation drains"
  drained()
==>
begin
  initialise();
end;

-- ownership: every receive and message still open is held in exactly one place, and a
-- restored entry also in firmware's list until the resume

function holdings(): HandleCounts;
var n: HandleCounts;
begin
  for h: Handle do
    n[h] := 0;
  end;
  for r: RowIndex do
    for j: SlotIndex do
      if rows[r][j].valid then
        n[rows[r][j].handle] := n[rows[r][j].handle] + 1;
      end;
    end;
  end;
  for i: 0..CREDITS - 1 do
    if i < stream_count then
      if stream[i].kind != DONE_KIND & !(stream[i].kind = COMMAND_KIND & stream[i].opcode != POST_OP) then
        n[stream[i].handle] := n[stream[i].handle] + 1;
      end;
    end;
  end;
  for i: 0..HELD - 1 do
    if i < fw_pending_count then
      n[fw_pending[i].handle] := n[fw_pending[i].handle] + 1;
    end;
  end;
  for i: 0..HOLD_LIMIT - 1 do
    if i < held_count then
      n[held[i]] := n[held[i]] + 1;
    end;
  end;
  for i: 0..MAX_POSTS - 1 do
    if i < fw_posted_count then
      n[fw_posted[i].handle] := n[fw_posted[i].handle] + 1;
      if fw_mode = RESTORING & i < fw_restored then
        n[fw_posted[i].handle] := n[fw_posted[i].handle] - 1;
      end;
    end;
  end;
  for i: 0..MAX_ARRIVALS - 1 do
    if i < fw_unexpected_count then
      n[fw_unexpected[i].handle] := n[fw_unexpected[i].handle] + 1;
      if fw_mode = RESTORING & fw_posted_count + i < fw_restored then
        n[fw_unexpected[i].handle] := n[fw_unexpected[i].handle] - 1;
      end;
    end;
  end;
  return n;
end;

function owned(): boolean;
var n: HandleCounts;
begin
  n := holdings();
  for r: Receive do
    if r < posts then
      assert n[receive_handle(r)] = (receive_done[r] ? 0 : 1) "receive held twice, lost or held after its match";
    end;
  end;
  for m: Message do
    if m < arrivals then
      assert n[message_handle(m)] = (message_done[m] ? 0 : 1) "message held twice, lost or held after its match";
    end;
  end;
  return true;
end;

-- data: counters order the held entries as the operations came, and rows keep that order
function ordered(): boolean;
begin
  for a: RowIndex do
    for i: SlotIndex do
      if rows[a][i].valid then
        for j: SlotIndex do
          if j > i & rows[a][j].valid then
            assert rows[a][i].handle < rows[a][j].handle "row out of posting or arrival order";
          end;
        end;
        for b: RowIndex do
          for j: SlotIndex do
            if rows[b][j].valid & (a = UNEXPECTED_ROW) = (b = UNEXPECTED_ROW) then
              if rows[a][i].handle < rows[b][j].handle then
                assert earlier(rows[a][i].counter, rows[b][j].counter) "counters out of order";
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "ownership" owned();

-- no referral since the probe, so the sequence number has not moved either
invariant "the hold keeps the probe mark"
  !holding | (firmware & !flush_pending & probe & attempt);

invariant "order of held entries" ordered();

invariant "every operation is matched once all are drained"
  !drained()
  | ((forall r: Receive do receive_pairing[r] != PAIRED | receive_done[r] end)
     & (forall m: Message do message_pairing[m] != PAIRED | message_done[m] end));
