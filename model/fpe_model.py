#!/usr/bin/env python3
import sys

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK48 = (1 << 48) - 1
SAT28 = (1 << 28) - 1
SAT16 = 0xFFFF

POLY_WAY0 = 0xEDB88320
POLY_WAY1 = 0x82F63B78
SEED_RESET = 0xFFFFFFFF

REASON_CLOSE = 0
REASON_IDLE = 1
REASON_EVICT = 2

FLAG_FIN = 0x01
FLAG_RST = 0x04
PROTOCOL_TCP = 6


# DESCRIPTOR FIELDS

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def make_descriptor(src_addr, dst_addr, src_port, dst_port, protocol,
                    length, timestamp, flags, reserved=0):
    value = src_addr & MASK32
    value |= (dst_addr & MASK32) << 32
    value |= (src_port & 0xFFFF) << 64
    value |= (dst_port & 0xFFFF) << 80
    value |= (protocol & 0xFF) << 96
    value |= (length & 0xFFFF) << 104
    value |= (timestamp & MASK48) << 120
    value |= (flags & 0xFF) << 168
    value |= (reserved & 0xFFFF) << 176
    return value


class Descriptor:
    def __init__(self, value):
        self.value = value
        self.src_addr = field(value, 0, 32)
        self.dst_addr = field(value, 32, 32)
        self.src_port = field(value, 64, 16)
        self.dst_port = field(value, 80, 16)
        self.protocol = field(value, 96, 8)
        self.length = field(value, 104, 16)
        self.timestamp = field(value, 120, 48)
        self.flags = field(value, 168, 8)
        self.key, self.direction = canonical(self)

    def closes_direction(self):
        return self.protocol == PROTOCOL_TCP and (self.flags & (FLAG_FIN | FLAG_RST)) != 0


# FLOW KEY AND HASH

def canonical(descriptor):
    source = (descriptor.src_addr << 16) | descriptor.src_port
    destination = (descriptor.dst_addr << 16) | descriptor.dst_port
    if source <= destination:
        direction = 0
        low_addr, low_port = descriptor.src_addr, descriptor.src_port
        high_addr, high_port = descriptor.dst_addr, descriptor.dst_port
    else:
        direction = 1
        low_addr, low_port = descriptor.dst_addr, descriptor.dst_port
        high_addr, high_port = descriptor.src_addr, descriptor.src_port
    key = low_addr | (high_addr << 32) | (low_port << 64) | (high_port << 80)
    key |= descriptor.protocol << 96
    return key, direction


def crc_index(key, seed, poly):
    crc = seed & MASK32
    for k in range(13):
        crc ^= (key >> (8 * k)) & 0xFF
        for _ in range(8):
            crc = (crc >> 1) ^ (poly if crc & 1 else 0)
    return crc & 0xFF


def hash_indexes(key, seed0=SEED_RESET, seed1=SEED_RESET):
    return crc_index(key, seed0, POLY_WAY0), crc_index(key, seed1, POLY_WAY1)


def solve_key(base_key, h0, h1, seed0=SEED_RESET, seed1=SEED_RESET):
    """Flip bits of the two port fields of base_key so that it hashes to (h0, h1).

    The index pair is affine in the key bits, and a bit's effect does not
    depend on the seed, so a linear solve over GF(2) finds the flips.
    """
    free_bits = list(range(64, 96))
    start = hash_indexes(base_key, seed0, seed1)
    want = (start[0] ^ h0) | ((start[1] ^ h1) << 8)
    basis = {}
    for bit in free_bits:
        probe = hash_indexes(base_key ^ (1 << bit), seed0, seed1)
        effect = (probe[0] ^ start[0]) | ((probe[1] ^ start[1]) << 8)
        mask = 1 << bit
        for pivot in sorted(basis, reverse=True):
            if effect >> pivot & 1:
                effect ^= basis[pivot][0]
                mask ^= basis[pivot][1]
        if effect:
            basis[effect.bit_length() - 1] = (effect, mask)
    flips = 0
    for pivot in sorted(basis, reverse=True):
        if want >> pivot & 1:
            want ^= basis[pivot][0]
            flips ^= basis[pivot][1]
    if want:
        raise ValueError("index pair not reachable from this base key")
    return base_key ^ flips


def key_descriptor(key, direction, length, timestamp, flags=0):
    """Descriptor of the flow key, sent in canonical direction 0 or 1."""
    low_addr = field(key, 0, 32)
    high_addr = field(key, 32, 32)
    low_port = field(key, 64, 16)
    high_port = field(key, 80, 16)
    protocol = field(key, 96, 8)
    if direction == 0:
        return make_descriptor(low_addr, high_addr, low_port, high_port,
                               protocol, length, timestamp, flags)
    return make_descriptor(high_addr, low_addr, high_port, low_port,
                           protocol, length, timestamp, flags)


# RECORDS

def lag(later, earlier):
    """Signed 48-bit difference, clamped at zero."""
    difference = (later - earlier) & MASK48
    if difference >> 47:
        return 0
    return difference


class DirectionRecord:
    def __init__(self):
        self.seen = False
        self.packets = 0
        self.bytes = 0
        self.first_ts = 0
        self.last_ts = 0
        self.max_turn_lag = 0
        self.turns = 0


class Flow:
    def __init__(self, key, first_dir):
        self.key = key
        self.first_dir = first_dir
        self.records = [DirectionRecord(), DirectionRecord()]
        self.last_side = None
        self.last_stamp = 0
        self.closed_sides = [False, False]
        self.descriptors = []

    def update(self, descriptor):
        """Apply one packet. Returns True when the packet closes the flow."""
        side = 0 if descriptor.direction == self.first_dir else 1
        record = self.records[side]
        other = self.records[1 - side]
        if not record.seen:
            record.seen = True
            record.first_ts = descriptor.timestamp
        if self.last_side is not None and self.last_side != side:
            record.turns = (record.turns + 1) & MASK32
            record.max_turn_lag = max(record.max_turn_lag, lag(descriptor.timestamp, other.last_ts))
        record.packets = (record.packets + 1) & MASK32
        record.bytes = (record.bytes + descriptor.length) & MASK40
        record.last_ts = descriptor.timestamp
        self.last_side = side
        self.last_stamp = descriptor.timestamp
        if descriptor.closes_direction():
            self.closed_sides[side] = True
        self.descriptors.append(descriptor)
        return all(self.closed_sides)

    def merged(self, reason):
        forward, reverse = self.records
        reverse_seen = reverse.seen
        reverse_packets = reverse.packets if reverse_seen else 0
        reverse_bytes = reverse.bytes if reverse_seen else 0
        byte_ratio = (forward.bytes.bit_length() - reverse_bytes.bit_length()) & 0xFF
        packet_ratio = (forward.packets.bit_length() - reverse_packets.bit_length()) & 0xFF
        turns = forward.turns + (reverse.turns if reverse_seen else 0)
        response_lag = lag(reverse.first_ts, forward.first_ts) if reverse_seen else 0
        max_turn_lag = max(forward.max_turn_lag, reverse.max_turn_lag if reverse_seen else 0)
        duration = lag(self.last_stamp, forward.first_ts)
        value = self.key
        value |= self.first_dir << 104
        value |= int(reverse_seen) << 105
        value |= reason << 106
        value |= byte_ratio << 108
        value |= packet_ratio << 116
        value |= min(forward.packets, SAT16) << 124
        value |= min(reverse_packets, SAT16) << 140
        value |= min(turns, SAT16) << 156
        value |= min(response_lag, SAT28) << 172
        value |= min(max_turn_lag, SAT28) << 200
        value |= min(duration, SAT28) << 228
        return value


def record_fields(value):
    return {
        "key": field(value, 0, 104),
        "first_dir": field(value, 104, 1),
        "reverse_seen": field(value, 105, 1),
        "reason": field(value, 106, 2),
        "byte_ratio": field(value, 108, 8),
        "packet_ratio": field(value, 116, 8),
        "fwd_packets": field(value, 124, 16),
        "rev_packets": field(value, 140, 16),
        "turn_count": field(value, 156, 16),
        "response_lag": field(value, 172, 28),
        "max_turn_lag": field(value, 200, 28),
        "duration": field(value, 228, 28),
    }


# STREAM MODEL

class StreamModel:
    """Flows of a descriptor stream in acceptance order.

    Closes are decided by the packets. Ends that depend on timing (idle and
    evict) are given by the caller through end_flow(), and drain() ends every
    live flow as idle.
    """

    def __init__(self):
        self.live = {}
        self.records = []
        self.flows_created = 0

    def accept(self, value):
        descriptor = Descriptor(value)
        flow = self.live.get(descriptor.key)
        if flow is None:
            flow = Flow(descriptor.key, descriptor.direction)
            self.live[descriptor.key] = flow
            self.flows_created += 1
        if flow.update(descriptor):
            del self.live[descriptor.key]
            self.records.append(flow.merged(REASON_CLOSE))
        return descriptor

    def end_flow(self, key, reason):
        flow = self.live.pop(key)
        self.records.append(flow.merged(reason))

    def drain(self):
        for key in sorted(self.live):
            self.end_flow(key, REASON_IDLE)


# RECORD ORDER
# A flow ends in the cycle in which it is handed to join, and its record is
# offered three cycles later when no record waits ahead of it. A flow ends no
# later than cycle 4 of the first descriptor of its key that it does not hold
# (cycle 0 is the cycle after a transfer), two cycles before that
# descriptor's own write, so a newer flow of a key never leaves before an
# older one. A closing descriptor ends its flow by cycle 9.

WRITE_LIMIT = 9
FOLLOW_LIMIT = 4
JOIN_CYCLES = 3


def newer_run(queue, value):
    """Whether the record is a run that starts after the first pending descriptor of its key."""
    reason = record_fields(value)["reason"]
    for start in range(1, len(queue)):
        flow = Flow(queue[start].key, queue[start].direction)
        for descriptor in queue[start:]:
            closed = flow.update(descriptor)
            if flow.merged(reason) == value:
                return True
            if closed:
                break
    return False


def check_records(accepted, records, accept_cycles=None, record_cycles=None):
    """Properties that hold for any timing.

    accepted: descriptor values in acceptance order. records: merged record
    values in arrival order. Every descriptor must be in exactly one record,
    each record must be a run of its key's descriptors unbroken in acceptance
    order, the records of one key leave in the order of their runs, close
    records end exactly at the closing packet, and every field equals the
    merged record of the run. With the cycles of the transfers and of the
    cycles in which the records were offered, on a link that took every
    record at once, the ends are also held to WRITE_LIMIT and FOLLOW_LIMIT.
    Returns a list of error strings.
    """
    pending = {}
    for position, value in enumerate(accepted):
        descriptor = Descriptor(value)
        descriptor.cycle = accept_cycles[position] if accept_cycles else None
        pending.setdefault(descriptor.key, []).append(descriptor)
    errors = []
    for number, value in enumerate(records):
        fields = record_fields(value)
        queue = pending.get(fields["key"], [])
        flow = None
        taken = 0
        closed = False
        for descriptor in queue:
            if flow is None:
                flow = Flow(descriptor.key, descriptor.direction)
            closed = flow.update(descriptor)
            taken += 1
            forward = flow.records[0].packets
            reverse = flow.records[1].packets
            if min(forward, SAT16) == fields["fwd_packets"] and min(reverse, SAT16) == fields["rev_packets"]:
                break
            if closed:
                break
        if flow is None:
            errors.append("record %d: key %026x has no pending descriptor" % (number, fields["key"]))
            continue
        expected = flow.merged(fields["reason"])
        if expected != value and newer_run(queue, value):
            errors.append("record %d: a newer flow of key %026x left before an older one" % (number, fields["key"]))
            pending[fields["key"]] = queue[taken:]
            continue
        if closed and fields["reason"] != REASON_CLOSE:
            errors.append("record %d: run closes at packet %d but reason is %d" % (number, taken, fields["reason"]))
        if fields["reason"] == REASON_CLOSE and not closed:
            errors.append("record %d: close record does not end at a closing packet" % number)
        if expected != value:
            errors.append("record %d: expected %064x got %064x" % (number, expected, value))
        if record_cycles:
            ended = record_cycles[number] - JOIN_CYCLES
            last = queue[taken - 1]
            if fields["reason"] == REASON_CLOSE and ended - last.cycle > WRITE_LIMIT:
                errors.append("record %d: closing descriptor handed to join in its cycle %d" % (number, ended - last.cycle))
            if taken < len(queue) and queue[taken].cycle <= record_cycles[number] and ended - queue[taken].cycle > FOLLOW_LIMIT:
                errors.append("record %d: ended in cycle %d of the first descriptor of its key that it does not hold"
                              % (number, ended - queue[taken].cycle))
        pending[fields["key"]] = queue[taken:]
    left = sum(len(queue) for queue in pending.values())
    if left:
        errors.append("%d descriptors in no record" % left)
    return errors


# STIMULUS FILE

ENTRY_DESCRIPTOR = 0
ENTRY_END = 1


def read_stimulus(path):
    """Entries of a stimulus file: (kind, gap, descriptor value)."""
    entries = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            entries.append((field(word, 200, 8), field(word, 192, 8), field(word, 0, 192)))
    return entries


def stimulus_word(kind, gap, value):
    return (kind << 200) | (gap << 192) | value


def model_records(path):
    """Records of a stimulus whose flows end only by close and the final drain."""
    model = StreamModel()
    for kind, _gap, value in read_stimulus(path):
        if kind == ENTRY_END:
            break
        model.accept(value)
    closes = list(model.records)
    model.drain()
    return closes, model.records[len(closes):]


def bench_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "RECORD":
                records.append(int(words[1], 16))
    return records


def compare(stimulus, log):
    closes, drained = model_records(stimulus)
    got = bench_records(log)
    errors = []
    got_closes = [value for value in got if record_fields(value)["reason"] == REASON_CLOSE]
    got_other = [value for value in got if record_fields(value)["reason"] != REASON_CLOSE]
    if got_closes != closes:
        errors.append("close records differ: model %d, bench %d" % (len(closes), len(got_closes)))
        for number, (want, have) in enumerate(zip(closes, got_closes)):
            if want != have:
                errors.append("first difference at close %d: model %064x bench %064x" % (number, want, have))
                break
    if sorted(got_other) != sorted(drained):
        missing = set(drained) - set(got_other)
        extra = set(got_other) - set(drained)
        errors.append("drained records differ: %d missing, %d extra" % (len(missing), len(extra)))
    return errors, len(closes) + len(drained)


USAGE = """usage:
    fpe_model.py records STIMULUS           expected records of a stimulus file
    fpe_model.py compare STIMULUS LOG       records printed by the bench against the model
    fpe_model.py check STIMULUS LOG         the properties that hold for any timing
    fpe_model.py key H0 H1 [SEED0 SEED1]    a flow key with the given indexes"""


def main(arguments):
    if len(arguments) >= 2 and arguments[0] == "records":
        closes, drained = model_records(arguments[1])
        for value in closes + drained:
            print("RECORD %064x" % value)
        return 0
    if len(arguments) >= 3 and arguments[0] == "compare":
        errors, count = compare(arguments[1], arguments[2])
        for error in errors:
            print(error)
        print("%d passed, %d failed" % (0 if errors else count, len(errors)))
        return 1 if errors else 0
    if len(arguments) >= 3 and arguments[0] == "check":
        accepted = [value for kind, _gap, value in read_stimulus(arguments[1]) if kind == ENTRY_DESCRIPTOR]
        errors = check_records(accepted, bench_records(arguments[2]))
        for error in errors:
            print(error)
        print("%d passed, %d failed" % (0 if errors else len(accepted), len(errors)))
        return 1 if errors else 0
    if len(arguments) >= 3 and arguments[0] == "key":
        seeds = [int(word, 0) for word in arguments[3:5]] or [SEED_RESET, SEED_RESET]
        key = solve_key(0x06_0050_c000_0a000002_0a000001, int(arguments[1], 0), int(arguments[2], 0), *seeds)
        print("%026x" % key)
        return 0
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
