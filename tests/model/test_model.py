"""Unit tests of the reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rs  # noqa: E402
import udf_model as model  # noqa: E402
from udf_model import EPON, XGS, Allocation, Burst, Receiver, XgemFrame  # noqa: E402


def settings_receiver(thresholds, window=0xFFFF):
    receiver = Receiver()
    for port in range(4):
        base = 0x1000 + 0x200 * port
        receiver.write_register(base + 0x100, model.XGS_DELIMITER & 0xFFFFFFFF)
        receiver.write_register(base + 0x101, model.XGS_DELIMITER >> 32)
        receiver.write_register(base + 0x102, model.EPON_DELIMITER & 0xFFFFFFFF)
        receiver.write_register(base + 0x103, (model.EPON_DELIMITER >> 32) & 0xFFFFFFFF)
        receiver.write_register(base + 0x104, model.EPON_DELIMITER >> 64)
        receiver.write_register(base + 0x105, 0x10000 | window)
    for (port, onu), threshold in thresholds.items():
        receiver.write_register(0x1000 + 0x200 * port + 2 * onu + 1, threshold << 28)
    return receiver


def receive(bursts, counts, thresholds, window=0xFFFF, gaps=None):
    """Run bursts of port 0 through a receiver, back to back unless gaps are given."""
    receiver = settings_receiver(thresholds, window)
    words, cycles, grants = [], [], []
    cycle = 0
    for index, burst in enumerate(bursts):
        line = model.build_line(burst, counts[burst.frame])
        cycle += gaps[index] if gaps else 0
        words.extend(line.words)
        cycles.extend(range(cycle, cycle + len(line.words)))
        cycle += len(line.words)
        grants.append((burst.number, model.burst_records(burst), burst.frame, 0))
    receiver.run_port(0, words, cycles, grants, counts)
    return receiver


def random_bytes(rng, length):
    return bytes(rng.randrange(256) for _ in range(length))


def frames_by_source(receiver):
    result = {}
    for frame in receiver.frames:
        result.setdefault(frame.source, []).append((frame.err, frame.data))
    return result


# Scramblers

def test_xgs_keystream_preload():
    count = (1 << 50) | 0x2AAAA_5555
    keys = model.xgs_keystream(count, 200)
    state = (count << 7) | 0x7F
    assert keys[0] == ((state >> 57) ^ (state >> 38)) & 1
    assert keys != model.xgs_keystream(count + 1, 200)


def test_xgs_scrambler_round_trip():
    rng = random.Random(1)
    bits = [rng.randrange(2) for _ in range(3000)]
    keys = model.xgs_keystream(0x7_FFFF_FFFF_FFFF, len(bits))
    sent = [bit ^ key for bit, key in zip(bits, keys)]
    assert sent != bits
    assert [bit ^ key for bit, key in zip(sent, keys)] == bits


def test_epon_scrambler_round_trip_and_error_spread():
    rng = random.Random(2)
    bits = [rng.randrange(2) for _ in range(4000)]
    sent = model.epon_scramble(bits)
    assert model.epon_descramble(sent) == bits
    sent[1000] ^= 1
    wrong = [index for index, (a, b) in enumerate(zip(model.epon_descramble(sent), bits)) if a != b]
    assert wrong == [1000, 1039, 1058]


# Header error control

def test_hec_single_and_double_errors_corrected():
    rng = random.Random(3)
    word = model.hec_encode(rng.getrandbits(64))
    assert model.hec_check(word) == (word, 0)
    for first in range(64):
        assert model.hec_check(word ^ (1 << first)) == (word, 1)
        for second in range(first + 1, 64):
            assert model.hec_check(word ^ (1 << first) ^ (1 << second)) == (word, 2)


def test_hec_triple_errors_flagged():
    rng = random.Random(4)
    for _ in range(3000):
        word = model.hec_encode(rng.getrandbits(64))
        flips = sum(1 << bit for bit in rng.sample(range(64), 3))
        assert model.hec_check(word ^ flips)[1] is None


def test_hec_four_errors_without_root_flagged():
    rng = random.Random(5)
    word = model.hec_encode(rng.getrandbits(64))
    for flips in ((14, 20, 25, 33), (14, 16, 17, 20)):
        assert model.hec_check(word ^ sum(1 << bit for bit in flips))[1] is None


def test_hec_generator_divides_codeword():
    word = model.hec_encode(0x1234_5678_9ABC_0000)
    assert word >> 13 == 0x1234_5678_9ABC_0000 >> 13
    assert model._remainder(word >> 1, 63) == 0
    assert word.bit_count() % 2 == 0


# Reed-Solomon

@pytest.mark.parametrize("k", [12, 20, 102, 216, 223])
def test_rs_corrects_up_to_sixteen(k):
    rng = random.Random(k)
    message = random_bytes(rng, k)
    codeword = bytearray(message + rs.encode(message))
    for position in rng.sample(range(len(codeword)), 16):
        codeword[position] ^= rng.randint(1, 255)
    assert rs.decode(bytes(codeword), k) == (message, 16, False)


def test_rs_flags_seventeen():
    rng = random.Random(5)
    flagged = 0
    for _ in range(20):
        message = random_bytes(rng, 216)
        codeword = bytearray(message + rs.encode(message))
        for position in rng.sample(range(len(codeword)), 17):
            codeword[position] ^= rng.randint(1, 255)
        flagged += rs.decode(bytes(codeword), 216)[2]
    assert flagged == 20


def test_epon_message_length():
    assert model.epon_message_bytes(27) == 223
    assert model.epon_message_bytes(1) == 12
    assert model.epon_decoder_bytes(27) == 220
    assert model.epon_decoder_bytes(1) == 9


def test_epon_leading_pad_changes_no_parity():
    rng = random.Random(12)
    message = random_bytes(rng, 220)
    assert rs.encode(bytes(3) + message) == rs.encode(message)


# Line round trips

def xgs_bursts(rng):
    first = b"".join([random_bytes(rng, 300)])
    second = random_bytes(rng, 90)
    third = random_bytes(rng, 500)
    bursts = [
        Burst(1, 0, XGS, 3, [
            Allocation(6, 1 + 2 + 100 // 4, True, [XgemFrame(first[:100], False, 0x106)]),
            Allocation(7, 2 + 92 // 4, False, [XgemFrame(second, True, 0x107)]),
        ], ploam=True, preamble_bits=64 + 7),
        Burst(2, 0, XGS, 3, [
            Allocation(6, 2 + 200 // 4 + 2 + 500 // 4, False, [
                XgemFrame(first[100:], True, 0x106, hec_flips=1 << 40),
                XgemFrame(third, True, 0x106, hec_flips=(1 << 3) | (1 << 60)),
            ]),
        ], preamble_bits=64 + 13, symbol_errors={0: [(5, 0x21), (40, 0x80)], 3: [(0, 1)]}),
    ]
    return bursts, {6: [(False, first), (False, third)], 7: [(False, second)]}


def test_xgs_round_trip_with_fragments_and_errors():
    rng = random.Random(6)
    bursts, expected = xgs_bursts(rng)
    receiver = receive(bursts, [0x6_1234_5678_9ABC], {(0, 3): 2})
    assert frames_by_source(receiver) == expected
    values = [item.value for item in receiver.descriptors]
    assert len(values) == 2 + 4
    assert (values[2] >> 40) & 0x1F == 2 and (values[2] >> 38) & 1 == 1
    assert (values[5] >> 40) & 0x1F == 1 and (values[5] >> 37) & 1 == 1
    assert receiver.counters["bursts"][0] == 2
    assert receiver.profiles[(0, 3)]["corrected"] == 3


def test_xgs_wrong_superframe_count_breaks_round_trip():
    rng = random.Random(6)
    bursts, expected = xgs_bursts(rng)
    receiver = settings_receiver({(0, 3): 2})
    words = []
    for burst in bursts:
        words.extend(model.build_line(burst, 0x6_1234_5678_9ABC).words)
    grants = [(burst.number, model.burst_records(burst), 0, 0) for burst in bursts]
    receiver.run_port(0, words, list(range(len(words))), grants, [0x6_1234_5678_9ABD])
    assert frames_by_source(receiver) != expected


def test_delimiter_threshold():
    rng = random.Random(7)
    bursts, _ = xgs_bursts(rng)
    bursts = bursts[:1]
    bursts[0].delimiter_flips = (0, 9, 33)
    assert receive(bursts, [0], {(0, 3): 3}).counters["bursts"][0] == 1
    assert receive(bursts, [0], {(0, 3): 2}).counters["lost"][0] == 1


def test_later_disable_loses_next_burst_at_once():
    rng = random.Random(7)
    bursts, _ = xgs_bursts(rng)
    receiver = settings_receiver({(0, 3): 4})
    receiver.write_register_later(50, 0x1105, 0x200)
    words, cycles, grants = [], [], []
    for burst in bursts:
        line = model.build_line(burst, 0)
        cycles.extend(range(len(words), len(words) + len(line.words)))
        words.extend(line.words)
        grants.append((burst.number, model.burst_records(burst), burst.frame, 0))
    receiver.run_port(0, words, cycles, grants, [0])
    first_end = model.build_line(bursts[0], 0).codeword_end_words[-1]
    assert receiver.counters["bursts"][0] == 1
    assert receiver.counters["lost"][0] == 1
    assert receiver.results[bursts[1].number].window_close == first_end + 1


def test_epon_round_trip_across_codewords():
    rng = random.Random(8)
    first = random_bytes(rng, 300)
    second = random_bytes(rng, 61)
    blocks = model.epon_frame_blocks(first) + [model.idle_block()] + model.epon_frame_blocks(second)
    blocks += [model.idle_block() for _ in range(60 - len(blocks))]
    burst = Burst(1, 0, EPON, 9, [Allocation(40, 120, False, blocks)], preamble_bits=64 + 3,
                  symbol_errors={0: [(2, 0x11), (200, 0x42), (230, 0x01)], 1: [(0, 0xFF)]})
    receiver = receive([burst], [0], {(0, 9): 0})
    assert frames_by_source(receiver) == {40: [(False, first), (False, second)]}
    assert [(item.value >> 40) & 0x1F for item in receiver.descriptors] == [3, 1, 0]


def test_epon_empty_terminate_opening_codeword_ends_frame_whole():
    rng = random.Random(12)
    payload = random_bytes(rng, 208)
    blocks = model.epon_frame_blocks(payload)
    assert len(blocks) == 28 and blocks[27].payload[0] == 0x87
    blocks += [model.idle_block() for _ in range(36 - len(blocks))]
    burst = Burst(1, 0, EPON, 9, [Allocation(40, 72, False, blocks)])
    receiver = receive([burst], [0], {(0, 9): 0})
    assert frames_by_source(receiver) == {40: [(False, payload)]}

def test_epon_coding_error_ends_frame_bad():
    rng = random.Random(9)
    payload = random_bytes(rng, 40)
    blocks = model.epon_frame_blocks(payload)
    blocks[3] = model.control_block(0x55)
    blocks = blocks[:4] + [model.idle_block() for _ in range(6)]
    burst = Burst(1, 0, EPON, 9, [Allocation(40, 20, False, blocks)])
    receiver = receive([burst], [0], {(0, 9): 0})
    assert frames_by_source(receiver) == {40: [(True, payload[:16])]}


def test_lost_burst_closes_open_frame():
    rng = random.Random(10)
    sdu = random_bytes(rng, 400)
    after = random_bytes(rng, 40)
    fresh = random_bytes(rng, 64)
    bursts = [
        Burst(1, 0, XGS, 3, [Allocation(6, 2 + 100 // 4, False, [XgemFrame(sdu[:100], False)])]),
        Burst(2, 0, XGS, 3, [Allocation(6, 2 + 300 // 4, False, [XgemFrame(sdu[100:], True)])],
              delimiter_flips=tuple(range(0, 64, 3))),
        Burst(3, 0, XGS, 3, [Allocation(6, 4 + 40 // 4 + 64 // 4, False,
                                        [XgemFrame(after, True), XgemFrame(fresh, True)])]),
    ]
    receiver = receive(bursts, [0], {(0, 3): 2}, window=300, gaps=[0, 0, 200])
    assert frames_by_source(receiver) == {6: [(True, sdu[:96]), (True, after), (False, fresh)]}
    assert receiver.counters["lost_closes"][0] == 1
    assert (receiver.descriptors[1].value >> 36) & 1 == 1


def test_allocation_twice_in_a_burst_continues_its_frame():
    rng = random.Random(13)
    head = random_bytes(rng, 13)
    tail = random_bytes(rng, 43)
    burst = Burst(1, 0, XGS, 3, [Allocation(58, 7, True, [XgemFrame(head, False, 0x13A)]),
                                 Allocation(58, 13, False, [XgemFrame(tail, True, 0x13A)])])
    receiver = receive([burst], [0], {(0, 3): 2})
    assert frames_by_source(receiver) == {58: [(False, head + tail)]}

def test_uncorrectable_codeword_marks_its_frames():
    rng = random.Random(11)
    first = random_bytes(rng, 150)
    second = random_bytes(rng, 300)
    burst = Burst(1, 0, XGS, 3, [Allocation(6, 2 + 150 // 4 + 1 + 2 + 300 // 4, False,
                                            [XgemFrame(first, True), XgemFrame(second, True)])])
    burst.symbol_errors = {1: [(position, 0x5A) for position in range(100, 120)]}
    receiver = receive([burst], [0], {(0, 3): 2})
    frames = frames_by_source(receiver)[6]
    assert frames[0] == (False, first)
    assert frames[1][0] and frames[1][1] != second
    assert [(item.value >> 39) & 1 for item in receiver.descriptors] == [0, 1, 0]
    assert receiver.profiles[(0, 3)]["uncorrectable"] == 1


def late_pair(rng, guard_words, preamble_bits):
    """A burst of one full codeword, then a 12-byte burst right behind it."""
    full = Burst(1, 0, XGS, 3, [Allocation(6, 52, False, [XgemFrame(random_bytes(rng, 200), True, 0x106)])])
    short = Burst(2, 0, XGS, 4, [Allocation(7, 1, True, [])], guard_words=guard_words,
                  preamble_bits=preamble_bits)
    return [full, short]


def test_first_codeword_breaking_spacing_rule_is_late():
    rng = random.Random(12)
    receiver = receive(late_pair(rng, 0, 48), [0], {(0, 3): 2, (0, 4): 2})
    assert not receiver.undefined
    assert receiver.results[2].late == [True]
    assert receiver.counters["late_cw"][0] == 1
    assert receiver.profiles[(0, 4)]["uncorrectable"] == 1
    value = receiver.descriptors[-1].value
    assert (value >> 40) & 0x1F == 0 and (value >> 39) & 1 == 1


def test_first_codeword_spacing_depends_on_phase():
    rng = random.Random(12)
    receiver = receive(late_pair(rng, 0, 64), [0], {(0, 3): 2, (0, 4): 2})
    assert receiver.undefined


def test_first_codeword_within_spacing_rule_is_on_time():
    rng = random.Random(12)
    receiver = receive(late_pair(rng, 4, 64), [0], {(0, 3): 2, (0, 4): 2})
    assert not receiver.undefined
    assert receiver.results[2].late == [False]
    assert receiver.counters["late_cw"][0] == 0


# Latency checks

def test_first_record_names_frame_and_byte_of_continued_frame():
    rng = random.Random(14)
    sdu = random_bytes(rng, 300)
    bursts = [
        Burst(1, 0, XGS, 3, [Allocation(6, 2 + 100 // 4, False, [XgemFrame(sdu[:100], False, 0x106)])]),
        Burst(2, 0, XGS, 3, [Allocation(6, 2 + 200 // 4, False, [XgemFrame(sdu[100:], True, 0x106)])]),
        Burst(3, 0, XGS, 3, [Allocation(6, 2 + 40 // 4, False, [XgemFrame(random_bytes(rng, 40), True, 0x106)])]),
    ]
    receiver = receive(bursts, [0], {(0, 3): 2})
    assert not receiver.undefined
    places = [(result.first_frame, result.first_offset) for result in receiver.results.values()]
    assert places == [(0, 0), (0, 100), (1, 0)]


def test_burst_right_behind_its_own_allocation_is_checked():
    rng = random.Random(15)
    full = Burst(1, 0, XGS, 3, [Allocation(16, 52, False, [XgemFrame(random_bytes(rng, 200), True, 0x110)])])
    short = Burst(2, 0, XGS, 3, [Allocation(16, 4, False, [XgemFrame(random_bytes(rng, 8), True, 0x110)])],
                  guard_words=0)
    receiver = receive([full, short], [0], {(0, 3): 2})
    assert not receiver.undefined
    result = receiver.results[2]
    assert (result.first_ok, result.first_source, result.first_frame, result.first_offset) == (True, 16, 1, 0)


def test_first_byte_lost_with_residue_names_no_frame():
    rng = random.Random(16)
    sdu = random_bytes(rng, 400)
    bursts = [
        Burst(1, 0, XGS, 3, [Allocation(6, 2 + 100 // 4, False, [XgemFrame(sdu[:100], False)])]),
        Burst(2, 0, XGS, 3, [Allocation(6, 3, False, [XgemFrame(sdu[100:102], False)])]),
        Burst(3, 0, XGS, 3, [Allocation(6, 2 + 300 // 4, False, [XgemFrame(sdu[102:], True)])],
              delimiter_flips=tuple(range(0, 64, 3))),
        Burst(4, 0, XGS, 3, [Allocation(6, 2 + 40 // 4, False, [XgemFrame(random_bytes(rng, 40), True)])]),
    ]
    receiver = receive(bursts, [0], {(0, 3): 2}, window=300, gaps=[0, 0, 0, 200])
    assert [len(frame.data) for frame in receiver.frames] == [96, 40]
    assert receiver.results[2].first_frame == -1
    assert (receiver.results[4].first_frame, receiver.results[4].first_offset) == (1, 0)
