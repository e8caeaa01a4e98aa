#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

SLOTS = 4
COMMUNICATORS = 256
SLICES = 4
BUCKETS = 4
COUNTER_MASK = 0xFFFF
SEQUENCE_MASK = 0xFF
HOLD_LIMIT = 36
HOLD_CYCLES = 1024

OPCODES = {"POST": 0, "FLUSH": 1, "RESTORE": 2, "COUNTER_LOAD": 3, "RESUME": 4, "PROBE": 5}
KINDS = {"ARRIVAL": 0, "COMMAND": 1, "POSTED": 2, "UNEXPECTED": 3, "WILDCARD": 4, "FLUSH_DONE": 5}
REASONS = {
    "FIRMWARE_MODE": 0,
    "BUCKET_FULL": 1,
    "WILDCARD_FULL": 2,
    "WILDCARD_UNEXPECTED": 3,
    "COUNTER_WINDOW": 4,
    "FLUSH_ENTRY": 5,
    "FLUSH_DONE": 6,
    "PROBE": 7,
    "RESUME_REFUSED": 8,
    "CONFIG_REFUSED": 9,
    "ILLEGAL": 10,
}
QUEUES = {"POSTED": 0, "UNEXPECTED": 1, "WILDCARD": 2, "INVALID": 3}

# record layouts as name: (lsb, width)
HEADER_FIELDS = {"handle": (0, 14), "tag": (14, 16), "source": (30, 16), "comm": (46, 8), "ignored": (54, 10)}
COMMAND_FIELDS = {
    "opcode": (0, 4),
    "comm": (4, 8),
    "handle": (12, 14),
    "tag": (26, 16),
    "source": (42, 16),
    "any_tag": (58, 1),
    "any_source": (59, 1),
    "counter": (60, 16),
    "queue": (76, 2),
    "ignored": (78, 2),
}
RESULT_FIELDS = {"receive": (0, 14), "message": (14, 14), "comm": (28, 8), "origin": (36, 1)}
REFERRAL_FIELDS = {
    "handle": (0, 14),
    "tag": (14, 16),
    "source": (30, 16),
    "counter": (46, 16),
    "any_tag": (62, 1),
    "any_source": (63, 1),
    "kind": (64, 4),
    "reason": (68, 4),
    "sequence": (72, 8),
    "comm": (80, 8),
    "opcode": (88, 4),
    "queue": (92, 2),
}


def pack(layout, **values):
    word = 0
    for name, value in values.items():
        lsb, width = layout[name]
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in layout.items()}


def slice_of(comm):
    return ((comm >> 6) ^ (comm >> 4) ^ (comm >> 2) ^ comm) & 3


def local_of(comm):
    return comm >> 2


def quadrant(counter):
    return (counter >> 14) & 3


def signed16(value):
    value &= COUNTER_MASK
    return value - 0x10000 if value & 0x8000 else value


def window_blocked(quadrants, counter):
    q = quadrant(counter)
    return quadrants[(q + 1) % 4] != 0 or quadrants[(q + 2) % 4] != 0


@dataclass
class Slot:
    any_tag: int
    counter: int
    source: int
    tag: int
    handle: int


@dataclass
class Communicator:
    posting: int = 0
    arrival: int = 0
    posted_quadrants: list = field(default_factory=lambda: [0] * 4)
    arrival_quadrants: list = field(default_factory=lambda: [0] * 4)
    wildcard_count: int = 0
    sequence: int = 0
    firmware: bool = False
    flush_pending: bool = False
    probe: bool = False
    posted: list = field(default_factory=lambda: [[] for _ in range(BUCKETS)])
    unexpected: list = field(default_factory=lambda: [[] for _ in range(BUCKETS)])
    wildcard_row: list = field(default_factory=list)

    def holds_unexpected(self):
        return any(self.arrival_quadrants)


@dataclass
class Hold:
    owner: int = 0
    holding: bool = False
    start: object = None
    operations: list = field(default_factory=list)

    def busy(self):
        return self.holding or bool(self.operations)


@dataclass
class FlushJob:
    comm: int
    countdown: int
    new: bool = True


class TmuModel:
    """Transaction-level model of tmu_top.

    Flush passes run right after the operation that starts the flush, unless
    in_flight is set: then that many later operations of the same slice, which
    the pipeline has already issued, are resolved first. Operations that a
    resume hold kept aside are replayed after the operation that ends the hold
    and after the flush passes that run with it. The hold times out at the
    first operation of its slice accepted HOLD_CYCLES or more after the probe,
    when both carry a cycle (now).
    """

    def __init__(self, slots=SLOTS, in_flight=0):
        self.slots = slots
        self.in_flight = in_flight
        self.now = None
        self.results = {}
        self.referrals = {}
        self.log = []
        self.reset()

    def reset(self):
        self.state = [Communicator() for _ in range(COMMUNICATORS)]
        self.flushes = [[] for _ in range(SLICES)]
        self.holds = [Hold() for _ in range(SLICES)]

    # ports

    def header(self, word):
        f = unpack(HEADER_FIELDS, word)
        number = slice_of(f["comm"])
        self._expire(number)
        if not self._hold_takes(f["comm"], ("hdr", f)):
            self._arrival(f["comm"], f["source"], f["tag"], f["handle"])
        self._issued(number)
        self._replay(number)

    def command(self, word):
        f = unpack(COMMAND_FIELDS, word)
        f["word"] = word
        number = slice_of(f["comm"])
        self._expire(number)
        if f["opcode"] == OPCODES["POST"] and self._hold_takes(f["comm"], ("cmd", f)):
            self._issued(number)
            self._replay(number)
            return
        handlers = {
            OPCODES["POST"]: self._post,
            OPCODES["FLUSH"]: self._flush_packet,
            OPCODES["RESTORE"]: self._restore,
            OPCODES["COUNTER_LOAD"]: self._counter_load,
            OPCODES["RESUME"]: self._resume,
            OPCODES["PROBE"]: self._probe,
        }
        handlers.get(f["opcode"], self._illegal)(f)
        self._issued(number)
        self._replay(number)

    def run(self, records):
        for kind, word in records:
            if kind == "hdr":
                self.header(word)
            elif kind == "cmd":
                self.command(word)
            elif kind == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown record kind {kind}")
        self.drain()
        return self.results, self.referrals

    def drain(self):
        for number in range(SLICES):
            self.holds[number].holding = False
            self._replay(number)
            while self.flushes[number]:
                self._flush_passes(self.flushes[number].pop(0).comm)

    # outputs

    def _result(self, comm, receive, message, origin):
        word = pack(RESULT_FIELDS, receive=receive, message=message, comm=comm, origin=origin)
        self.results.setdefault(comm, []).append(word)
        self.log.append(("res", comm, word))

    def _refer(self, comm, kind, reason, **fields):
        st = self.state[comm]
        st.sequence = (st.sequence + 1) & SEQUENCE_MASK
        if reason != REASONS["PROBE"]:
            st.probe = False
        self._end_hold(comm)
        word = pack(REFERRAL_FIELDS, kind=kind, reason=reason, sequence=st.sequence, comm=comm, **fields)
        self.referrals.setdefault(comm, []).append(word)
        self.log.append(("ref", comm, word))

    def _refer_command(self, f, reason):
        self._refer(
            f["comm"],
            KINDS["COMMAND"],
            reason,
            handle=f["handle"],
            tag=f["tag"],
            source=f["source"],
            counter=f["counter"],
            any_tag=f["any_tag"],
            any_source=f["any_source"],
            opcode=f["opcode"],
            queue=f["queue"],
        )

    def _refer_slot(self, comm, kind, reason, slot):
        self._refer(
            comm,
            KINDS[kind],
            reason,
            handle=slot.handle,
            tag=slot.tag,
            source=slot.source,
            counter=slot.counter,
            any_tag=slot.any_tag,
            any_source=1 if kind == "WILDCARD" else 0,
        )

    # firmware mode and flush

    def _start_flush(self, comm):
        st = self.state[comm]
        st.firmware = True
        self._end_hold(comm)
        if st.flush_pending:
            return
        st.flush_pending = True
        self.flushes[slice_of(comm)].append(FlushJob(comm, self.in_flight))

    def _issued(self, number):
        ready = []
        for job in self.flushes[number]:
            if job.new:
                job.new = False
            else:
                job.countdown -= 1
            if job.countdown <= 0:
                ready.append(job)
        for job in ready:
            self.flushes[number].remove(job)
            self._flush_passes(job.comm)

    def _flush_passes(self, comm):
        st = self.state[comm]
        rows = [("POSTED", row) for row in st.posted]
        rows += [("UNEXPECTED", row) for row in st.unexpected]
        rows.append(("WILDCARD", st.wildcard_row))
        for kind, row in rows:
            for _ in range(self.slots):
                if not row:
                    continue
                slot = row.pop(0)
                if kind == "UNEXPECTED":
                    self._decrement(st.arrival_quadrants, slot.counter)
                else:
                    self._decrement(st.posted_quadrants, slot.counter)
                if kind == "WILDCARD":
                    st.wildcard_count -= 1
                self._refer_slot(comm, kind, REASONS["FLUSH_ENTRY"], slot)
        self._refer(comm, KINDS["FLUSH_DONE"], REASONS["FLUSH_DONE"])
        st.flush_pending = False

    # resume hold

    def _end_hold(self, comm):
        hold = self.holds[slice_of(comm)]
        if hold.holding and hold.owner == comm:
            hold.holding = False

    def _hold_takes(self, comm, operation):
        hold = self.holds[slice_of(comm)]
        if hold.owner != comm or not hold.busy():
            return False
        hold.operations.append(operation)
        if hold.holding and len(hold.operations) >= HOLD_LIMIT:
            hold.holding = False
        return True

    def _expire(self, number):
        hold = self.holds[number]
        if hold.holding and hold.start is not None and self.now is not None:
            if self.now - hold.start >= HOLD_CYCLES:
                hold.holding = False
                self._replay(number)

    def _replay(self, number):
        hold = self.holds[number]
        while not hold.holding and hold.operations:
            kind, f = hold.operations.pop(0)
            if kind == "hdr":
                self._arrival(f["comm"], f["source"], f["tag"], f["handle"])
            else:
                self._post(f)
            self._issued(number)

    @staticmethod
    def _decrement(quadrants, counter):
        q = quadrant(counter)
        if quadrants[q] == 0:
            raise AssertionError(f"quadrant count {q} would go below zero")
        quadrants[q] -= 1

    # operations

    def _arrival(self, comm, source, tag, handle):
        st = self.state[comm]

        def refer(reason):
            self._refer(comm, KINDS["ARRIVAL"], REASONS[reason], handle=handle, tag=tag, source=source)

        if st.firmware:
            refer("FIRMWARE_MODE")
            return

        bucket = source % BUCKETS
        posted_row = st.posted[bucket]
        posted_index = next(
            (i for i, s in enumerate(posted_row) if s.source == source and (s.tag == tag or s.any_tag)), None
        )
        wildcard_index = next((i for i, s in enumerate(st.wildcard_row) if s.tag == tag or s.any_tag), None)
        if posted_index is not None or wildcard_index is not None:
            if posted_index is not None and wildcard_index is not None:
                difference = posted_row[posted_index].counter - st.wildcard_row[wildcard_index].counter
                take_posted = signed16(difference) < 0
            else:
                take_posted = posted_index is not None
            if take_posted:
                slot = posted_row.pop(posted_index)
            else:
                slot = st.wildcard_row.pop(wildcard_index)
                st.wildcard_count -= 1
            self._decrement(st.posted_quadrants, slot.counter)
            self._result(comm, slot.handle, handle, 0)
            return

        if len(st.unexpected[bucket]) >= self.slots:
            refer("BUCKET_FULL")
            self._start_flush(comm)
            return

        if window_blocked(st.arrival_quadrants, st.arrival):
            refer("COUNTER_WINDOW")
            self._start_flush(comm)
            return

        st.unexpected[bucket].append(Slot(0, st.arrival, source, tag, handle))
        st.arrival_quadrants[quadrant(st.arrival)] += 1
        st.arrival = (st.arrival + 1) & COUNTER_MASK

    def _post(self, f):
        comm = f["comm"]
        st = self.state[comm]

        def refer(reason):
            self._refer_command(f, REASONS[reason])
            if reason != "FIRMWARE_MODE":
                self._start_flush(comm)

        if st.firmware:
            refer("FIRMWARE_MODE")
            return

        if f["any_source"]:
            if st.holds_unexpected():
                refer("WILDCARD_UNEXPECTED")
            elif len(st.wildcard_row) >= self.slots:
                refer("WILDCARD_FULL")
            elif window_blocked(st.posted_quadrants, st.posting):
                refer("COUNTER_WINDOW")
            else:
                st.wildcard_row.append(Slot(f["any_tag"], st.posting, f["source"], f["tag"], f["handle"]))
                st.posted_quadrants[quadrant(st.posting)] += 1
                st.wildcard_count += 1
                st.posting = (st.posting + 1) & COUNTER_MASK
            return

        source = f["source"]
        bucket = source % BUCKETS
        unexpected_row = st.unexpected[bucket]
        index = next(
            (
                i
                for i, s in enumerate(unexpected_row)
                if s.source == source and (s.tag == f["tag"] or f["any_tag"])
            ),
            None,
        )
        if index is not None:
            slot = unexpected_row.pop(index)
            self._decrement(st.arrival_quadrants, slot.counter)
            self._result(comm, f["handle"], slot.handle, 1)
            return

        if len(st.posted[bucket]) >= self.slots:
            refer("BUCKET_FULL")
        elif window_blocked(st.posted_quadrants, st.posting):
            refer("COUNTER_WINDOW")
        else:
            st.posted[bucket].append(Slot(f["any_tag"], st.posting, source, f["tag"], f["handle"]))
            st.posted_quadrants[quadrant(st.posting)] += 1
            st.posting = (st.posting + 1) & COUNTER_MASK

    # configuration packets

    def _flush_packet(self, f):
        if self.state[f["comm"]].flush_pending:
            self._refer_command(f, REASONS["CONFIG_REFUSED"])
            return
        self._start_flush(f["comm"])

    def _restore(self, f):
        st = self.state[f["comm"]]
        queue = f["queue"]
        if queue == QUEUES["WILDCARD"]:
            row = st.wildcard_row
        elif queue == QUEUES["POSTED"]:
            row = st.posted[f["source"] % BUCKETS]
        elif queue == QUEUES["UNEXPECTED"]:
            row = st.unexpected[f["source"] % BUCKETS]
        else:
            row = None
        if not st.firmware or st.flush_pending or row is None or len(row) >= self.slots:
            self._refer_command(f, REASONS["CONFIG_REFUSED"])
            return
        row.append(Slot(f["any_tag"], f["counter"], f["source"], f["tag"], f["handle"]))
        if queue == QUEUES["UNEXPECTED"]:
            st.arrival_quadrants[quadrant(f["counter"])] += 1
        else:
            st.posted_quadrants[quadrant(f["counter"])] += 1
        if queue == QUEUES["WILDCARD"]:
            st.wildcard_count += 1

    def _counter_load(self, f):
        st = self.state[f["comm"]]
        if not st.firmware or st.flush_pending:
            self._refer_command(f, REASONS["CONFIG_REFUSED"])
            return
        st.posting = f["counter"]
        st.arrival = f["source"]

    def _resume(self, f):
        comm = f["comm"]
        st = self.state[comm]
        sequence = f["handle"] & SEQUENCE_MASK
        if st.firmware and not st.flush_pending and st.probe and sequence == st.sequence:
            st.firmware = False
            st.probe = False
            self._end_hold(comm)
        elif st.firmware:
            self._refer_command(f, REASONS["RESUME_REFUSED"])
            self._start_flush(comm)
        else:
            self._refer_command(f, REASONS["CONFIG_REFUSED"])

    # a probe of a held communicator ends the hold through its referral and starts none
    def _probe(self, f):
        comm = f["comm"]
        st = self.state[comm]
        hold = self.holds[slice_of(comm)]
        start = st.firmware and not st.flush_pending and not hold.busy()
        st.probe = True
        self._refer_command(f, REASONS["PROBE"])
        if start:
            hold.owner = comm
            hold.holding = True
            hold.start = self.now

    def _illegal(self, f):
        self._refer_command(f, REASONS["ILLEGAL"])


# case files

NAMED_VALUES = {"op": OPCODES, "opcode": OPCODES, "kind": KINDS, "reason": REASONS, "queue": QUEUES}


class CaseError(Exception):
    pass


def parse_value(key, text):
    if text in NAMED_VALUES.get(key, {}):
        return NAMED_VALUES[key][text]
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"bad value {key}={text}") from None


def parse_fields(tokens):
    values = {}
    for token in tokens:
        if "=" not in token:
            raise CaseError(f"expected key=value, got {token!r}")
        key, text = token.split("=", 1)
        if key in values:
            raise CaseError(f"field {key} given twice")
        values[key] = parse_value(key, text)
    return values


def header_word(values):
    values = dict(values)
    values.pop("at", None)
    try:
        return pack(HEADER_FIELDS, **values)
    except KeyError as error:
        raise CaseError(f"unknown header field {error}") from None


def command_word(values):
    values = dict(values)
    values.pop("at", None)
    if "op" in values:
        values["opcode"] = values.pop("op")
    if "sequence" in values:
        values["handle"] = values.pop("sequence")
    if "posting" in values:
        values["counter"] = values.pop("posting")
    if "arrival" in values:
        values["source"] = values.pop("arrival")
    if "opcode" not in values:
        raise CaseError("command without op")
    try:
        return pack(COMMAND_FIELDS, **values)
    except KeyError as error:
        raise CaseError(f"unknown command field {error}") from None


def expand_lines(text):
    lines = []
    stack = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "repeat" and len(words) == 2:
            stack.append((int(words[1], 0), []))
            continue
        if words[0] == "end" and len(words) == 1:
            if not stack:
                raise CaseError(f"line {number}: end without repeat")
            count, body = stack.pop()
            target = stack[-1][1] if stack else lines
            target.extend(body * count)
            continue
        if words[0] == "repeat":
            entry = [(number, words[2:])] * int(words[1], 0)
        else:
            entry = [(number, words)]
        (stack[-1][1] if stack else lines).extend(entry)
    if stack:
        raise CaseError("repeat without end")
    return lines


def check_fields(layout, word, expected):
    actual = unpack(layout, word)
    wrong = []
    for key, value in expected.items():
        if key not in actual:
            raise CaseError(f"unknown field {key}")
        if actual[key] != value:
            wrong.append(f"{key}={actual[key]} (expected {value})")
    return wrong


def describe(layout, word):
    return " ".join(f"{k}={v}" for k, v in unpack(layout, word).items() if v)


def run_case(text):
    """Runs one case file and returns its mismatches, empty when it passes.

    One item a line, # to the end of a line is a comment:
      hdr comm= source= tag= handle= [ignored=] [at=]
      cmd op= comm= [handle= tag= source= any_tag= any_source= counter= queue= ignored=] [at=]
          (sequence= for RESUME, posting= and arrival= for COUNTER_LOAD)
      expect res comm= [receive= message= origin=]
      expect ref comm= [handle= tag= source= counter= any_tag= any_source= kind= reason=
                        sequence= opcode= queue=]
      reset, drain, in_flight N, slots N, repeat N LINE, or repeat N ... end around lines
    Values are numbers or the interface's names. An expect takes the next record of its
    communicator's stream, which must already be out, and checks the fields given.
    Every record must be expected by the end. at= is the cycle at which a port accepts
    the operation; the bench uses it, and this model checks that it rises and times the
    resume hold by it.
    """
    model = TmuModel()
    consumed = {}
    errors = []
    last_cycle = -1
    last_port = None
    started = False

    for number, words in expand_lines(text):
        try:
            verb = words[0]
            if verb in ("slots", "in_flight"):
                if verb == "slots" and started:
                    raise CaseError("slots must come before the first operation")
                setattr(model, verb, int(words[1], 0))
                continue
            if verb in ("hdr", "cmd"):
                values = parse_fields(words[1:])
                cycle = values.get("at")
                if cycle is not None:
                    if cycle < last_cycle or (cycle == last_cycle and not (last_port == "cmd" and verb == "hdr")):
                        raise CaseError("at= cycles must rise, with a command before a header in one cycle")
                    last_cycle = cycle
                    last_port = verb
                    model.now = cycle
                started = True
                if verb == "hdr":
                    model.header(header_word(values))
                else:
                    model.command(command_word(values))
                continue
            if verb == "reset":
                model.reset()
                continue
            if verb == "drain":
                model.drain()
                continue
            if verb == "expect":
                stream = words[1]
                values = parse_fields(words[2:])
                if stream not in ("res", "ref") or "comm" not in values:
                    raise CaseError("expect needs res or ref and comm=")
                comm = values["comm"]
                outputs = (model.results if stream == "res" else model.referrals).get(comm, [])
                position = consumed.get((stream, comm), 0)
                if position >= len(outputs):
                    errors.append(f"line {number}: expected {stream} for comm {comm}, none produced yet")
                    continue
                consumed[(stream, comm)] = position + 1
                layout = RESULT_FIELDS if stream == "res" else REFERRAL_FIELDS
                wrong = check_fields(layout, outputs[position], values)
                if wrong:
                    errors.append(
                        f"line {number}: {stream} {position} of comm {comm}: " + ", ".join(wrong)
                        + f" [got {describe(layout, outputs[position])}]"
                    )
                continue
            raise CaseError(f"unknown line {' '.join(words)!r}")
        except CaseError as error:
            raise CaseError(f"line {number}: {error}") from None

    model.drain()
    for stream, outputs in (("res", model.results), ("ref", model.referrals)):
        layout = RESULT_FIELDS if stream == "res" else REFERRAL_FIELDS
        for comm, words in outputs.items():
            for word in words[consumed.get((stream, comm), 0):]:
                errors.append(f"unexpected {stream} for comm {comm}: {describe(layout, word)}")
    return errors


def main(argv):
    if len(argv) != 2:
        print("usage: tmu_model.py CASE_FILE", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        text = handle.read()
    try:
        errors = run_case(text)
    except CaseError as error:
        print(f"ERROR {argv[1]}: {error}")
        return 1
    for error in errors:
        print(f"MISMATCH {argv[1]}: {error}")
    print(f"{'FAIL' if errors else 'PASS'} {argv[1]}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
