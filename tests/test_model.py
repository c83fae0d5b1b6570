import pathlib
import random
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from dtf_model import (ADDR_MASK, FLAG_ENABLE, FLAG_EXCLUDE, FLAG_SPECULATIVE,  # noqa: E402
                       Config, Cycle, DecodeError, DtfModel, Marker, Range, Record,
                       N_STREAMS, TraceMismatch, check_trace, decode, record_packet, run)
import gen_vectors  # noqa: E402

SPL = N_STREAMS // 4

IDLE = 10
BAD_TRACE = (TraceMismatch, DecodeError)


def open_config(idle=IDLE, flags=FLAG_ENABLE | FLAG_SPECULATIVE):
    config = Config(control=1, idle=idle)
    config.ranges[0] = Range(0, ADDR_MASK, flags)
    return config


def quiet(count):
    return [Cycle() for _ in range(count)]


def stepped(config, cycles):
    model = DtfModel(config)
    for cycle in cycles:
        model.step(cycle)
    return model


def trace_records(model):
    return [item for item in decode(model.trace_rows()) if isinstance(item, Record)]


def packet_at(rows, offset, length):
    stream = b"".join(rows)
    return stream[offset:offset + length]


# worked example of the interface

EXAMPLE_FIRST = Record(1, 0x7f00_1000_0000, 0x10, 0, 0, 0x0106)
EXAMPLE = Record(1, 0x7f00_1000_0040, 0x11, 0, 0, 0x0106)
EXAMPLE_BYTES = bytes([0x05, 0x12, 0x06, 0x01, 0x40, 0x01])


def example_packet(first, second):
    model = run(open_config(), [Cycle([first]), Cycle([second])] + quiet(IDLE + 10))
    check_trace(model)
    offset = len(record_packet(first, 0, 0))
    return packet_at(model.trace_rows(), offset, len(EXAMPLE_BYTES))


def test_worked_example():
    assert record_packet(EXAMPLE, 0x7f00_1000_0000, 0x10) == EXAMPLE_BYTES
    assert example_packet(EXAMPLE_FIRST, EXAMPLE) == EXAMPLE_BYTES


def test_worked_example_fails_on_another_stream():
    # ctx 0x0105 codes on stream 3, which still holds zero
    other = Record(1, 0x7f00_1000_0000, 0x10, 0, 0, 0x0105)
    assert example_packet(other, EXAMPLE) != EXAMPLE_BYTES


# packet fields

def test_address_lengths():
    cases = [(0, 0), (1, 1), (0x7f, 1), (0x80, 2), (ADDR_MASK, 1), (ADDR_MASK - 0x7f, 1),
             (ADDR_MASK - 0x80, 2), (1 << 47, 6), (0x7fff_ffff_ffff, 6)]
    for delta, length in cases:
        packet = record_packet(Record(0, delta, 0), 0, 0)
        assert packet[1] >> 1 & 7 == length, hex(delta)


def test_marker_saturates():
    model = run(open_config(), [Cycle([Record(0, 8, 1)])] + quiet(IDLE + 10))
    model.pending = [0x12345, 0, 0]
    assert model.take_marker() == bytes([2, 0, 0xff, 0xff, 0, 0, 0, 0])


# round trip on random traffic

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_round_trip(seed):
    cycles = gen_vectors.build_stimulus(seed, 1500)
    model = run(gen_vectors.vector_config(), cycles)
    items = check_trace(model)
    assert len(model.trace_records) > 100
    assert model.aborts > 0 and model.commits > 0 and model.illegal > 0
    assert sum(item.aborts for item in items if isinstance(item, Marker)) == model.aborts


def round_trip_model():
    return run(gen_vectors.vector_config(), gen_vectors.build_stimulus(4, 1500))


def test_round_trip_fails_on_corrupted_row():
    model = round_trip_model()
    row = bytearray(model.rows[5])
    row[20] ^= 0x10
    model.rows[5] = bytes(row)
    with pytest.raises(BAD_TRACE):
        check_trace(model)


def test_round_trip_fails_on_missing_row():
    model = round_trip_model()
    del model.rows[7]
    model.commit_seq -= 1
    with pytest.raises(BAD_TRACE):
        check_trace(model)


def test_round_trip_fails_on_swapped_rows():
    model = round_trip_model()
    model.rows[3], model.rows[4] = model.rows[4], model.rows[3]
    with pytest.raises(BAD_TRACE):
        check_trace(model)


# transactions

A = Record(0, 0x1000, 0xa, 0, 0, 0)
B = Record(1, 0x2000, 0xb, 0, 0, 0)
C = Record(2, 0x3000, 0xc, 0, 0, 0)
D = Record(3, 0x4000, 0xd, 0, 0, 0)
E = Record(0, 0x1008, 0xe, 0, 0, 0)


def event_cycles_stimulus():
    return [
        Cycle([A], begin=True),
        Cycle([B]),
        Cycle([C], abort=True),
        Cycle([D], begin=True),
        Cycle([E], commit=True),
    ] + quiet(IDLE + 10)


def test_records_in_event_cycles():
    # the begin cycle's record is outside, the abort and commit cycles' are inside
    model = run(open_config(), event_cycles_stimulus())
    check_trace(model)
    assert trace_records(model) == [A, D, E]


def test_records_in_event_cycles_fails_when_abort_cycle_kept():
    model = run(open_config(), event_cycles_stimulus())
    assert trace_records(model) != [A, C, D, E]


def test_commit_and_begin():
    cycles = [
        Cycle([A], begin=True),
        Cycle([B], commit=True, begin=True),
        Cycle([C]),
        Cycle(abort=True),
        Cycle([E]),
    ] + quiet(IDLE + 10)
    model = run(open_config(), cycles)
    items = check_trace(model)
    assert trace_records(model) == [A, B, E]
    assert model.commits == 1 and model.aborts == 1 and model.illegal == 0
    # E codes against lane 0's stream after A, as the checkpoint holds A
    assert record_packet(E, A.addr, A.data) in b"".join(model.trace_rows())
    assert items[-2] == Marker(1, 0, 0)


def test_commit_and_begin_fails_without_commit_cycle_record():
    cycles = [Cycle([A], begin=True), Cycle([B], commit=True, begin=True), Cycle(abort=True)]
    model = run(open_config(), cycles + quiet(IDLE + 10))
    model.trace_records.remove(B)
    with pytest.raises(TraceMismatch):
        check_trace(model)


def test_abort_then_next_record():
    inside = Record(0, 0x9000, 0x77, 0, 0, 0)
    cycles = [
        Cycle([A]),
        Cycle(begin=True),
        Cycle([inside]),
        Cycle(abort=True),
        Cycle([E]),
    ] + quiet(IDLE + 10)
    model = run(open_config(), cycles)
    items = check_trace(model)
    # the marker for the abort goes ahead of the next cycle's packets
    assert items == [A, Marker(1, 0, 0), E]
    packet = record_packet(E, A.addr, A.data)
    assert packet[1] >> 1 & 7 == 1
    assert packet in b"".join(model.trace_rows())


def test_abort_then_next_record_fails_without_restore():
    inside = Record(0, 0x9000, 0x77, 0, 0, 0)
    model = run(open_config(), [Cycle([A]), Cycle(begin=True), Cycle([inside]),
                                Cycle(abort=True), Cycle([E])] + quiet(IDLE + 10))
    stale = record_packet(E, inside.addr, inside.data)
    assert stale not in b"".join(model.trace_rows())


def aborted_idle_stimulus():
    return [Cycle(begin=True), Cycle(abort=True), Cycle(begin=True)] + quiet(IDLE + 3) + \
        [Cycle(abort=True), Cycle([E])] + quiet(IDLE + 10)


def test_abort_restarts_idle():
    # the idle time ran out inside the second transaction, but the abort edge
    # closes no row, so the marker and E share the first row
    model = run(open_config(), aborted_idle_stimulus())
    assert check_trace(model) == [Marker(2, 0, 0), E]
    assert len(model.trace_rows()) == 1


def test_abort_restarts_idle_fails_on_a_split_row():
    model = run(open_config(), aborted_idle_stimulus())
    split = [marker for marker in model.trace_rows()[0][:8]] + [0] * 56
    assert model.trace_rows()[0] != bytes(split)


def stray_stimulus(with_stray):
    cycles = [
        Cycle([A]),
        Cycle([B], commit=with_stray),
        Cycle([C], abort=with_stray),
        Cycle([D], begin=True),
        Cycle([E], begin=with_stray),
        Cycle(commit=True),
    ] + quiet(IDLE + 10)
    return cycles


def test_stray_and_nested_events():
    plain = run(open_config(), stray_stimulus(False))
    stray = run(open_config(), stray_stimulus(True))
    check_trace(stray)
    assert stray.illegal == 3 and plain.illegal == 0
    assert stray.trace_rows() == plain.trace_rows()


def test_stray_events_fail_if_taken():
    # a stray abort that acted would have dropped C
    taken = [Cycle([A]), Cycle([B]), Cycle([C], begin=True), Cycle(abort=True)] + quiet(IDLE + 10)
    stray = run(open_config(), stray_stimulus(True))
    assert run(open_config(), taken).trace_rows() != stray.trace_rows()


def test_begin_pads_the_open_row():
    cycles = [Cycle([A]), Cycle([B], begin=True), Cycle([C]), Cycle(commit=True)] + quiet(IDLE + 10)
    model = run(open_config(), cycles)
    check_trace(model)
    rows = model.trace_rows()
    first = record_packet(A, 0, 0) + record_packet(B, 0, 0)
    assert rows[0] == first.ljust(64, b"\x00")
    assert rows[1].startswith(record_packet(C, 0, 0))


def test_begin_pad_fails_without_begin():
    cycles = [Cycle([A]), Cycle([B]), Cycle([C])] + quiet(IDLE + 10)
    rows = run(open_config(), cycles).trace_rows()
    assert rows[0] != (record_packet(A, 0, 0) + record_packet(B, 0, 0)).ljust(64, b"\x00")


def speculative_config(speculative):
    config = Config(control=1, idle=IDLE)
    config.ranges[0] = Range(0x1000, 0x1fff, FLAG_ENABLE)
    config.ranges[1] = Range(0x1800, 0x18ff, FLAG_ENABLE | FLAG_EXCLUDE)
    config.ranges[2] = Range(0x4000, 0x4fff, FLAG_ENABLE | speculative)
    return config


def test_speculative_flag_and_exclude():
    excluded = Record(1, 0x1810, 1)
    plain_inside = Record(2, 0x1010, 2)
    speculative_inside = Record(3, 0x4010, 3)
    cycles = [
        Cycle([A, excluded]),
        Cycle([plain_inside], begin=True),
        Cycle([Record(2, 0x1020, 4), speculative_inside]),
        Cycle(commit=True),
    ] + quiet(IDLE + 10)
    model = run(speculative_config(FLAG_SPECULATIVE), cycles)
    check_trace(model)
    assert trace_records(model) == [A, plain_inside, speculative_inside]
    unflagged = run(speculative_config(0), cycles)
    assert trace_records(unflagged) != [A, plain_inside, speculative_inside]


def test_idle_close():
    # A is written at edge 6 and the row closes at edge 6 + IDLE
    short = stepped(open_config(), [Cycle([A])] + quiet(6 + IDLE - 2))
    long = stepped(open_config(), [Cycle([A])] + quiet(6 + IDLE + 2))
    assert short.trace_rows() == []
    assert long.trace_rows() == [record_packet(A, 0, 0).ljust(64, b"\x00")]


def test_idle_close_fails_when_idle_is_off():
    model = stepped(open_config(idle=0), [Cycle([A])] + quiet(6 + IDLE + 2))
    assert model.trace_rows() != [record_packet(A, 0, 0).ljust(64, b"\x00")]


def test_idle_does_not_close_inside_a_transaction():
    model = stepped(open_config(), [Cycle([A], begin=True), Cycle([B])] + quiet(IDLE * 3))
    assert len(model.trace_rows()) == 1
    assert model.open_row and len(model.rows) == 1
    model.step(Cycle(abort=True))
    model.finish()
    assert decode(model.trace_rows()) == [A, Marker(1, 0, 0)]


def test_rows_span_and_decode():
    rng = random.Random(7)
    cycles = []
    for index in range(40):
        records = [Record(lane, rng.getrandbits(48), rng.getrandbits(64), 3, 7, rng.getrandbits(16))
                   for lane in range(rng.randrange(1, 4))]
        cycles.append(Cycle(records))
    model = run(open_config(), cycles + quiet(IDLE + 10))
    check_trace(model)
    streams = {}
    total = 0
    for cycle in cycles:
        for record in cycle.records:
            last = streams.get((record.lane, record.ctx % SPL), (0, 0))
            total += len(record_packet(record, *last))
            streams[record.lane, record.ctx % SPL] = (record.addr, record.data)
    # no padding but at the end, so packets run across row boundaries
    assert len(model.trace_rows()) == -(-total // 64)
    assert len(model.trace_records) == sum(len(cycle.records) for cycle in cycles)


def test_abort_with_begin_breaks_decode_in_a0_only():
    cycles = [
        Cycle([A], begin=True),
        Cycle([E]),
        Cycle(abort=True, begin=True),
        Cycle(abort=True),
        Cycle([Record(0, 0x1010, 0xf)]),
    ] + quiet(IDLE + 10)
    check_trace(run(open_config(), cycles, revision="B0"))
    with pytest.raises(TraceMismatch):
        check_trace(run(open_config(), cycles, revision="A0"))


# vector generator

def test_vector_stimulus_is_robust_and_slow_enough():
    config = gen_vectors.vector_config()
    cycles = gen_vectors.build_stimulus(1)
    assert gen_vectors.idle_robust(config, cycles)
    assert gen_vectors.rate_problem(run(config, cycles).packet_bytes) is None


def test_rate_check_fails_on_a_burst():
    assert gen_vectors.rate_problem([4] * 100 + [18 * 4] * 2 + [4] * 100) is not None
    assert gen_vectors.rate_problem([24] * 100) is not None


def test_idle_check_fails_at_the_idle_edge():
    config = gen_vectors.vector_config()
    cycles = [Cycle([Record(0, 0x1000_0000, 1)])] + quiet(config.idle) + \
        [Cycle([Record(0, 0x1000_0008, 2)])] + quiet(config.idle + 10)
    assert not gen_vectors.idle_robust(config, cycles)


def test_lane_word_layout():
    record = Record(2, 0xabcdef012345, 0x0123456789abcdef, 2, 5, 0xbeef)
    word = gen_vectors.stimulus_word(Cycle([record], abort=True))
    lane = word >> (2 * 134) & ((1 << 134) - 1)
    assert lane & 1 == 1
    assert lane >> 1 & ADDR_MASK == record.addr
    assert lane >> 49 & ((1 << 64) - 1) == record.data
    assert lane >> 113 & 3 == 2 and lane >> 115 & 7 == 5 and lane >> 118 == 0xbeef
    assert word >> 536 == 0b0100


# committed vectors

def test_committed_vectors_match_generator(tmp_path):
    generator = pathlib.Path(__file__).resolve().parents[1] / "model" / "gen_vectors.py"
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    cases = pathlib.Path(__file__).resolve().parent / "cases"
    for name in ("vectors_stim.hex", "vectors_config.hex", "vectors_meta.hex", "vectors_rows.hex"):
        assert (tmp_path / name).read_text() == (cases / name).read_text(), name
