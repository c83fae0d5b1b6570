"""Record-level reference model of Awka-DTF and a decoder for its trace.

The model assumes that the store never overflows and that credits are always
in hand. Every kept record is therefore admitted, the ``lost`` and
``aborted_refused`` counts stay zero, and every committed row leaves in
sequence order.

Idle closing is modelled from cycle numbers. The bundle of input cycle ``c``
reaches the row buffer at the edge that ends cycle ``c + 6``, and its events
act at that edge after its packets. The idle counter restarts at an edge that
writes a bundle with at least one packet, closes a row, or carries an abort.
At every other edge it counts up, and when it reaches ``IDLE`` outside a
transaction with a non-empty open row or pending marker counts, the pending
marker is written and the open row is closed at that edge. The marker for a
cycle's packets is chosen one edge earlier (end of C5) and carries every
count known at that edge, including the counts added by the bundle written
at the same edge.
"""

from dataclasses import dataclass, field

# Streams of the block as built, three a lane
N_STREAMS = 12

ROW_BYTES = 64
BUNDLE_DELAY = 6
MARKER_DELAY = 5
ADDR_MASK = (1 << 48) - 1
DATA_MASK = (1 << 64) - 1
COUNT_MAX = 0xFFFF

KIND_PADDING = 0
KIND_RECORD = 1
KIND_MARKER = 2

FLAG_ENABLE = 1
FLAG_EXCLUDE = 2
FLAG_SPECULATIVE = 4


@dataclass
class Record:
    lane: int
    addr: int
    data: int
    size: int = 0
    type: int = 0
    ctx: int = 0


@dataclass
class Cycle:
    records: list = field(default_factory=list)
    begin: bool = False
    commit: bool = False
    abort: bool = False


@dataclass
class Range:
    low: int = 0
    high: int = 0
    flags: int = 0


@dataclass
class Config:
    ranges: list = field(default_factory=lambda: [Range() for _ in range(8)])
    control: int = 0
    idle: int = 0


@dataclass
class Marker:
    aborts: int
    lost: int
    aborted_refused: int


# packet coding

def address_length(delta):
    for n in range(7):
        if n == 0:
            if delta == 0:
                return 0
            continue
        low = delta & ((1 << (8 * n)) - 1)
        if low >> (8 * n - 1):
            low |= ADDR_MASK & ~((1 << (8 * n)) - 1)
        if low == delta:
            return n
    raise AssertionError("48-bit delta always fits in 6 bytes")


def data_length(delta):
    return (delta.bit_length() + 7) // 8


def record_packet(record, last_addr, last_data):
    addr_delta = (record.addr - last_addr) & ADDR_MASK
    data_delta = record.data ^ last_data
    addr_len = address_length(addr_delta)
    data_len = data_length(data_delta)
    header0 = KIND_RECORD | record.lane << 2 | record.size << 4 | (record.type & 3) << 6
    header1 = record.type >> 2 | addr_len << 1 | data_len << 4
    packet = bytes([header0, header1])
    packet += record.ctx.to_bytes(2, "little")
    packet += addr_delta.to_bytes(6, "little")[:addr_len]
    packet += data_delta.to_bytes(8, "little")[:data_len]
    return packet


def marker_packet(aborts, lost, aborted_refused):
    packet = bytes([KIND_MARKER, 0])
    for count in (aborts, lost, aborted_refused):
        packet += min(count, COUNT_MAX).to_bytes(2, "little")
    return packet


def stream_index(record, n_streams):
    per_lane = n_streams // 4
    return record.lane * per_lane + record.ctx % per_lane


def range_hits(config, addr, in_txn):
    hits = []
    for r in config.ranges:
        if not r.flags & FLAG_ENABLE:
            continue
        if not r.low <= addr <= r.high:
            continue
        if in_txn and not r.flags & FLAG_SPECULATIVE:
            continue
        hits.append(r)
    return hits


def is_kept(config, addr, in_txn):
    if not config.control & 1:
        return False
    hits = range_hits(config, addr, in_txn)
    include = any(not r.flags & FLAG_EXCLUDE for r in hits)
    exclude = any(r.flags & FLAG_EXCLUDE for r in hits)
    return include and not exclude


# the block

@dataclass
class Bundle:
    cycle: int
    packets: list
    in_txn: bool
    begin: bool
    commit: bool
    abort: bool
    marker: bytes = b""


class DtfModel:
    def __init__(self, config, n_streams=N_STREAMS, revision="A0"):
        self.config = config
        self.n_streams = n_streams
        self.revision = revision
        self.streams = [(0, 0)] * n_streams
        self.shadow = [(0, 0)] * n_streams
        self.in_txn = False
        self.cycle = 0
        self.edge = 0

        self.kept = 0
        self.illegal = 0
        self.commits = 0
        self.aborts = 0

        self.bundles = {}
        self.packer_in_txn = False
        self.rows = []
        self.open_row = bytearray()
        self.commit_seq = 0
        self.spec_seq = 0
        self.pending = [0, 0, 0]
        self.idle_count = 0

        # committed records in trace order, for checking a decoder
        self.trace_records = []
        self.packet_bytes = []
        self.txn_records = []

    # front end, one input cycle

    def step(self, cycle):
        in_txn = self.in_txn
        packets = []
        kept_records = []
        for record in sorted(cycle.records, key=lambda r: r.lane):
            if not is_kept(self.config, record.addr, in_txn):
                continue
            index = stream_index(record, self.n_streams)
            last_addr, last_data = self.streams[index]
            packets.append(record_packet(record, last_addr, last_data))
            self.streams[index] = (record.addr, record.data)
            kept_records.append(record)
            self.kept += 1

        begin, commit, abort = self.accept(cycle)

        if in_txn:
            self.txn_records.extend(kept_records)
        else:
            self.trace_records.extend(kept_records)
        if commit:
            self.trace_records.extend(self.txn_records)
            self.txn_records = []
            self.commits += 1
        if abort:
            self.txn_records = []
            self.aborts += 1

        # checkpoint and restore act after the cycle's records
        state_after_records = list(self.streams)
        if abort:
            self.streams = list(self.shadow)
        if begin:
            if abort and self.revision == "A0":
                self.shadow = state_after_records
            else:
                self.shadow = list(self.streams)

        if commit or abort:
            self.in_txn = False
        if begin:
            self.in_txn = True

        self.packet_bytes.append(sum(len(packet) for packet in packets))
        self.bundles[self.cycle] = Bundle(self.cycle, packets, in_txn, begin, commit, abort)
        self.cycle += 1
        self.run_edges(self.cycle)

    def accept(self, cycle):
        begin = commit = abort = False
        if self.in_txn:
            if cycle.abort:
                abort = True
                if cycle.commit:
                    self.illegal += 1
            elif cycle.commit:
                commit = True
            if cycle.begin:
                if abort or commit:
                    begin = True
                else:
                    self.illegal += 1
        else:
            begin = cycle.begin
            self.illegal += int(cycle.commit) + int(cycle.abort)
        return begin, commit, abort

    def finish(self):
        """Run the packer on with idle lanes until every bundle is written and
        the idle time has run out once more."""
        last = self.cycle + BUNDLE_DELAY + max(self.config.idle, 1) + 1
        self.run_edges(last)

    # packer, one edge at a time

    def run_edges(self, until):
        while self.edge < until:
            self.packer_edge(self.edge)
            self.edge += 1

    def packer_edge(self, edge):
        bundle = self.bundles.pop(edge - BUNDLE_DELAY, None)
        rows_before = len(self.rows)
        wrote_packet = False

        if bundle is not None:
            data = bundle.marker + b"".join(bundle.packets)
            wrote_packet = len(data) > 0
            self.put(data)
            if bundle.commit:
                self.packer_in_txn = False
                self.commit_seq = len(self.rows)
            if bundle.abort:
                self.pending[0] += 1
                self.packer_in_txn = False
                del self.rows[self.spec_seq:]
                self.open_row = bytearray()
                self.commit_seq = self.spec_seq
            if bundle.begin:
                if self.open_row:
                    self.close_row()
                self.packer_in_txn = True
                self.spec_seq = len(self.rows)

        aborted = bundle is not None and bundle.abort
        idle_marker = False
        if wrote_packet or aborted or len(self.rows) != rows_before:
            self.idle_count = 0
        elif self.config.idle:
            self.idle_count = min(self.idle_count + 1, self.config.idle)
            counts_due = any(self.pending)
            if self.idle_count == self.config.idle and not self.packer_in_txn and (self.open_row or counts_due):
                if counts_due:
                    self.put(self.take_marker())
                    idle_marker = True
                if self.open_row:
                    self.close_row()
                self.idle_count = 0

        # C5 marker choice for the next bundle
        following = self.bundles.get(edge - MARKER_DELAY)
        if following is not None and following.packets and not following.in_txn:
            if any(self.pending) and not idle_marker:
                following.marker = self.take_marker()

    def take_marker(self):
        packet = marker_packet(*self.pending)
        self.pending = [0, 0, 0]
        return packet

    def put(self, data):
        for byte in data:
            self.open_row.append(byte)
            if len(self.open_row) == ROW_BYTES:
                self.close_row()

    def close_row(self):
        self.rows.append(bytes(self.open_row.ljust(ROW_BYTES, b"\x00")))
        self.open_row = bytearray()
        if not self.packer_in_txn:
            self.commit_seq = len(self.rows)

    def trace_rows(self):
        return self.rows[:self.commit_seq]


def run(config, cycles, n_streams=N_STREAMS, revision="A0"):
    model = DtfModel(config, n_streams, revision)
    for cycle in cycles:
        model.step(cycle)
    model.finish()
    return model


# decoder

class DecodeError(Exception):
    pass


def decode(rows, n_streams=N_STREAMS):
    """Rebuild records and markers from trace rows, keeping its own streams."""
    streams = [(0, 0)] * n_streams
    items = []
    stream = b"".join(rows)
    position = 0
    while position < len(stream):
        kind = stream[position] & 3
        if stream[position] == 0:
            position = (position // ROW_BYTES + 1) * ROW_BYTES
            continue
        if position + 2 > len(stream):
            raise DecodeError(f"header cut off at byte {position}")
        header0, header1 = stream[position], stream[position + 1]
        if kind == KIND_MARKER:
            if header0 != KIND_MARKER or header1 != 0:
                raise DecodeError(f"bad marker header at byte {position}")
            body = stream[position + 2:position + 8]
            if len(body) < 6:
                raise DecodeError(f"marker cut off at byte {position}")
            items.append(Marker(*(int.from_bytes(body[i:i + 2], "little") for i in (0, 2, 4))))
            position += 8
            continue
        if kind != KIND_RECORD:
            raise DecodeError(f"unknown packet kind {kind} at byte {position}")
        lane = header0 >> 2 & 3
        size = header0 >> 4 & 3
        type_ = (header0 >> 6) | (header1 & 1) << 2
        addr_len = header1 >> 1 & 7
        data_len = header1 >> 4
        if addr_len > 6 or data_len > 8:
            raise DecodeError(f"bad lengths at byte {position}")
        end = position + 4 + addr_len + data_len
        if end > len(stream):
            raise DecodeError(f"record cut off at byte {position}")
        ctx = int.from_bytes(stream[position + 2:position + 4], "little")
        addr_bytes = stream[position + 4:position + 4 + addr_len]
        data_bytes = stream[position + 4 + addr_len:end]
        addr_delta = int.from_bytes(addr_bytes, "little")
        if addr_len and addr_delta >> (8 * addr_len - 1):
            addr_delta |= ADDR_MASK & ~((1 << (8 * addr_len)) - 1)
        data_delta = int.from_bytes(data_bytes, "little")
        record = Record(lane, 0, 0, size, type_, ctx)
        index = stream_index(record, n_streams)
        last_addr, last_data = streams[index]
        record.addr = (last_addr + addr_delta) & ADDR_MASK
        record.data = last_data ^ data_delta
        streams[index] = (record.addr, record.data)
        items.append(record)
        position = end
    return items


class TraceMismatch(Exception):
    pass


def check_trace(model):
    """Decode the model's trace and compare it with the records that it kept
    and committed, and with the aborts that it reported."""
    items = decode(model.trace_rows(), model.n_streams)
    records = [item for item in items if isinstance(item, Record)]
    markers = [item for item in items if isinstance(item, Marker)]
    if len(records) != len(model.trace_records):
        raise TraceMismatch(f"{len(records)} records decoded, {len(model.trace_records)} committed")
    for index, (got, want) in enumerate(zip(records, model.trace_records)):
        if got != want:
            raise TraceMismatch(f"record {index}: decoded {got}, committed {want}")
    reported = sum(marker.aborts for marker in markers)
    if reported != model.aborts - model.pending[0]:
        raise TraceMismatch(f"markers report {reported} aborts, {model.aborts - model.pending[0]} acted")
    if any(marker.lost or marker.aborted_refused for marker in markers):
        raise TraceMismatch("refusal counted although nothing overflows")
    return items
