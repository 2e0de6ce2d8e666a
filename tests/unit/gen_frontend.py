#!/usr/bin/env python3
"""Vector generator for the partition front end unit bench (udf_delin, udf_descr, udf_compact)."""

import argparse
import math
import os
import random

XGS = 0
EPON = 1
WINDOW = 160
PREAMBLE_WORD = 0xAAAA
DELIM_XGS = 0xB3C5_0FA1_6E29_D74C
DELIM_EPON = (0b10 << 64) | 0x6B3C_9E05_F1A2_47D8
DELIM_PERIODIC = 0xAAAA_AAAA_AAAA_AAAA
MARGIN = 48
LATENCY = 4
HOLD = 64
REPORT_DELAY = 20
RELEASE = 40


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(to_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    return [int("".join(str(b) for b in bits[i:i + 8]), 2) for i in range(0, len(bits), 8)]


def xgs_scramble(bits, count):
    state = to_bits((count << 7) | 0x7F, 58)
    out = []
    for bit in bits:
        key = state[0] ^ state[19]
        out.append(bit ^ key)
        state = state[1:] + [key]
    return out


def epon_k(m):
    """Message bytes the decoder sees: the leading whole zero bytes of the line format are left out."""
    return math.ceil(65 * m / 8)


class Burst:
    """One burst: its grant records, its line bits after the delimiter and the expected symbols."""

    def __init__(self, rng, mode, onu, allocs, ploam, frame_tag, frame_count, delim_errors, delim_xgs, run_on):
        self.mode = mode
        self.onu = onu
        self.ploam = ploam if mode == XGS else 0
        self.allocs = allocs
        self.frame_tag = frame_tag
        self.frame_count = frame_count
        self.delim_errors = delim_errors
        self.delim_xgs = delim_xgs
        self.run_on = run_on
        self.start = 0
        self.lost = False
        self.time = 0
        self.codewords = []
        if mode == XGS:
            self.build_xgs(rng)
        else:
            self.build_epon(rng)

    def build_xgs(self, rng):
        total = 4 + 48 * self.ploam + 4 * sum(a[1] for a in self.allocs) + 4
        data = [rng.randrange(256) for _ in range(total)]
        if self.run_on:
            # the first two line bits carry on the delimiter's 1010 pattern, so a later hit lands in the same word
            key = xgs_scramble([0, 0], self.frame_count)
            data[0] = (data[0] & 0x3F) | ((1 ^ key[0]) << 7) | ((0 ^ key[1]) << 6)
        plain = []
        count = math.ceil(total / 216)
        for index in range(count):
            part = data[216 * index:216 * (index + 1)]
            parity = [rng.randrange(256) for _ in range(32)]
            symbols = part + parity
            arrival = [len(plain) + 8 * position + 7 for position in range(len(symbols))]
            plain.extend(bytes_to_bits(symbols))
            self.codewords.append({"k": len(part), "symbols": symbols, "end_bit": len(plain) - 1,
                                   "arrival": arrival})
        self.line = xgs_scramble(plain, self.frame_count)

    def build_epon(self, rng):
        blocks = sum(a[1] for a in self.allocs) // 2
        line = []
        count = math.ceil(blocks / 27)
        for index in range(count):
            m = min(27, blocks - 27 * index)
            k = epon_k(m)
            start_bit = len(line)
            message = [0] * (8 * k - 65 * m)
            for _ in range(m):
                payload = [rng.randrange(2) for _ in range(64)]
                line.extend([0, 1] + payload)
                message.extend([1] + payload)
            parity = []
            for _ in range(4):
                payload = [rng.randrange(2) for _ in range(64)]
                line.extend([0, 0] + payload)
                parity.extend(payload)
            symbols = bits_to_bytes(message + parity)
            self.codewords.append({"k": k, "symbols": symbols, "end_bit": len(line) - 1,
                                   "arrival": self.epon_arrival(start_bit, m)})
        self.line = line

    @staticmethod
    def epon_arrival(start, m):
        """Line bit, relative to the data start, that completes each symbol. The pad arrives with the first sync bit."""
        bits = [start] * ((-m) % 8)
        for block in range(m):
            bits.extend(start + 66 * block + 1 + position for position in range(65))
        for block in range(4):
            bits.extend(start + 66 * (m + block) + 2 + position for position in range(64))
        return [max(bits[8 * symbol:8 * symbol + 8]) for symbol in range(len(bits) // 8)]

    def delimiter(self, rng):
        width = 64 if self.mode == XGS else 66
        value = self.delim_xgs if self.mode == XGS else DELIM_EPON
        bits = to_bits(value, width)
        for position in rng.sample(range(width), self.delim_errors):
            bits[position] ^= 1
        return bits

    def queue_entry(self):
        fields = [(1, int(self.lost)), (1, self.mode), (7, self.onu), (1, self.ploam),
                  (32, self.time), (2, len(self.allocs) - 1)]
        for index in range(4):
            alloc, size, dbru = self.allocs[index] if index < len(self.allocs) else (0, 0, 0)
            fields += [(7, alloc), (13, size), (1, dbru)]
        value = 0
        for width, field in fields:
            value = (value << width) | (field & ((1 << width) - 1))
        return value

    def records(self):
        out = []
        for index, (alloc, size, dbru) in enumerate(self.allocs):
            record = (self.mode << 43) | (int(index == 0) << 42) | (int(index == len(self.allocs) - 1) << 41)
            record |= (self.ploam << 40) | (dbru << 39) | (self.onu << 32) | (alloc << 25)
            record |= (size << 12) | (self.start & 0xFFF)
            out.append(record)
        return out


def emit_cycles(burst, cycle_of):
    """Cycle of each codeword's last symbol when two symbols leave per cycle as soon as they are complete and a
    cycle never holds symbols of two codewords. The bits of the delimiter's word travel with the next word."""
    next_word_bit = 16 * (burst.delim_end // 16 + 1)
    ready = [[cycle_of(max(burst.data_start + bit, next_word_bit)) for bit in codeword["arrival"]]
             for codeword in burst.codewords]
    ends = []
    cycle = ready[0][0]
    codeword = 0
    symbol = 0
    while codeword < len(ready):
        slots = 2
        while slots and ready[codeword][symbol] <= cycle:
            symbol += 1
            slots -= 1
            if symbol == len(ready[codeword]):
                ends.append(cycle)
                codeword += 1
                symbol = 0
                break
        cycle += 1
    return ends


def matches(bits, end, mode, threshold, delim_xgs):
    width = 64 if mode == XGS else 66
    if end + 1 < width:
        return False
    value = delim_xgs if mode == XGS else DELIM_EPON
    errors = sum(a != b for a, b in zip(bits[end + 1 - width:end + 1], to_bits(value, width)))
    return errors <= threshold


class Line:
    def __init__(self, rng, idle_rate):
        self.rng = rng
        self.idle_rate = idle_rate
        self.bits = []
        self.enable = []

    def add(self, bits):
        self.bits.extend(bits)

    def pad_to(self, position):
        while len(self.bits) % 16 != position:
            self.bits.append(0)

    def schedule(self, first_cycle, idle_rng):
        words = len(self.bits) // 16 + 1
        self.bits.extend([0] * (words * 16 - len(self.bits)))
        cycles = []
        word_cycle = []
        cycle = first_cycle
        for word in range(words):
            while idle_rng.random() < self.idle_rate:
                cycle += 1
            word_cycle.append(cycle)
            cycle += 1
        return word_cycle, cycle + 40


def build(name, seed, idle_rate, plan, rng_seed_base, delim_xgs=DELIM_XGS, withhold=False):
    rng = random.Random(rng_seed_base)
    idle_rng = random.Random(seed)
    thresholds = [onu % 16 for onu in range(128)]
    frames = []
    bursts = []
    line = Line(rng, idle_rate)
    line.add([0] * 64)
    frame_tag = 0
    for number, item in enumerate(plan):
        if number % 3 == 0:
            frames.append((len(bursts), rng.getrandbits(51)))
        mode, offset, errors_over, gap_words, extra = item
        onu = rng.randrange(128)
        if "threshold" in extra:
            onu = 16 * rng.randrange(8) + extra["threshold"]
        threshold = thresholds[onu]
        if errors_over:
            errors = threshold + 1
        elif extra.get("errors") == "max":
            errors = threshold
        elif extra.get("errors") == "zero":
            errors = 0
        else:
            errors = rng.randint(0, threshold)
        if errors > 66:
            errors = 66
        allocs = []
        for _ in range(extra.get("allocs", rng.randint(1, 4))):
            size = extra["size"] if "size" in extra else rng.randint(1, extra.get("max_size", 14))
            if mode == EPON:
                size = 2 * size
            allocs.append((rng.randrange(128), size, rng.randrange(2)))
        burst = Burst(rng, mode, onu, allocs, rng.randrange(2), len(frames) - 1, frames[-1][1], errors,
                      delim_xgs, extra.get("run_on", False))
        burst.held = extra.get("held")
        burst.reports_before = extra.get("reports_before", 0)
        burst.full = extra.get("full", False)
        burst.disabled = extra.get("disabled", False) or burst.held == "disabled"
        burst.lost = errors_over or burst.disabled or burst.held == "lost" or burst.full
        burst.future = extra.get("future", burst.lost or burst.held is not None)
        burst.threshold = threshold
        line.add([0] * (16 * gap_words))
        burst.region_start = len(line.bits)
        preamble = [0] * 48 if extra.get("run_on") else to_bits(PREAMBLE_WORD, 16) * 3
        line.add(preamble)
        delim = burst.delimiter(rng)
        while (len(line.bits) + len(delim) - 1) % 16 != 15 - offset:
            line.add([0 if extra.get("run_on") else (len(line.bits) + 1) % 2])
        line.add(delim)
        burst.delim_end = len(line.bits) - 1
        burst.data_start = len(line.bits)
        line.add(burst.line)
        burst.data_end = len(line.bits) - 1
        bursts.append(burst)
    line.add([0] * 64)

    first_cycle = 96
    word_cycle, total_cycles = line.schedule(first_cycle, idle_rng)

    def cycle_of(bit):
        return word_cycle[bit // 16]

    previous_end = None
    reports = []
    release = None
    for burst in bursts:
        mode = burst.mode
        delim_cycle = cycle_of(burst.delim_end)
        reports += [previous_end + REPORT_DELAY + number for number in range(burst.reports_before)]
        burst.disable_from = None
        if burst.held:
            # Five lost bursts wait, so the window opens at the report and not at the rule. A delimiter
            # just before the report is missed, and one in the report's cycle is found.
            rule = 32 * math.ceil((previous_end + MARGIN) / 32)
            if burst.disabled:
                opening = rule + HOLD
            else:
                assert rule + 8 <= delim_cycle < rule + WINDOW, (name, "held window misses the delimiter")
                opening = delim_cycle + int(burst.lost)
            reports.append(opening)
            burst.start = (rule >> 5) & 0xFFF
            burst.opening = opening
            burst.disable_from = rule - 40
        elif burst.full:
            # Four entries wait until the bench takes one, RELEASE cycles after the delimiter. The window opens
            # in the cycle of that pop and misses the delimiter.
            assert release is None, (name, "one release a run")
            burst.start = ((delim_cycle >> 5) - 8) & 0xFFF
            burst.opening = delim_cycle + RELEASE
            release = burst.opening
        elif burst.future:
            earliest = previous_end + MARGIN if previous_end is not None else first_cycle
            opening = max(32 * math.ceil(earliest / 32), 32 * ((delim_cycle - 24) // 32))
            assert opening + 8 <= delim_cycle < opening + WINDOW, (name, "window misses the delimiter")
            burst.start = (opening >> 5) & 0xFFF
            burst.opening = opening
            assert all(report < opening for report in reports), (name, "report after the window opens")
        else:
            burst.start = ((delim_cycle >> 5) - 8) & 0xFFF
        first_bit = burst.region_start if previous_end is None else max(0, burst.region_start - 64)
        for end in range(first_bit, len(line.bits)):
            if end == burst.delim_end:
                continue
            cycle = cycle_of(end)
            if burst.future and not (burst.opening <= cycle < burst.opening + WINDOW):
                continue
            if not burst.future and end > burst.delim_end:
                break
            if matches(line.bits, end, mode, burst.threshold, delim_xgs):
                raise SystemExit("%s: stray delimiter match at bit %d, pick another seed" % (name, end))
        if burst.disabled:
            burst.time = burst.opening
            previous_end = burst.opening
        elif burst.lost:
            burst.time = burst.opening + WINDOW
            previous_end = burst.opening + WINDOW
        else:
            assert matches(line.bits, burst.delim_end, mode, burst.threshold, delim_xgs)
            if burst.run_on:
                assert matches(line.bits, burst.delim_end + 2, mode, burst.threshold, delim_xgs)
            burst.time = delim_cycle
            previous_end = cycle_of(burst.data_end)

    os.makedirs(args.out, exist_ok=True)
    header = "// Generated by tests/unit/gen_frontend.py (test %s, seed %d); do not edit.\n" % (name, seed)

    stimulus = []
    valid_at = {}
    for word, cycle in enumerate(word_cycle):
        valid_at[cycle] = int("".join(str(b) for b in line.bits[16 * word:16 * word + 16]), 2)
    disabled_ranges = [(b.disable_from or b.opening - 40, b.opening + 8) for b in bursts if b.disabled]
    assert not reports or withhold, (name, "reports in a run where the bench reports at once")
    for cycle in range(total_cycles):
        enable = 0 if any(lo <= cycle < hi for lo, hi in disabled_ranges) else 1
        report = int(cycle in reports)
        # the bench counts three cycles from the first cycle without the hold, so it pops at the release
        hold = int(release is not None and cycle < release - 2)
        flags = (hold << 19) | (report << 18) | (enable << 17)
        if cycle in valid_at:
            stimulus.append(flags | (1 << 16) | valid_at[cycle])
        else:
            stimulus.append(flags | idle_rng.randrange(1 << 16))
    with open(os.path.join(args.out, name + "_stim.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%05x\n" % value for value in stimulus)

    records = []
    frame_index = 0
    for number, burst in enumerate(bursts):
        while frame_index < len(frames) and frames[frame_index][0] == number:
            records.append((1 << 51) | frames[frame_index][1])
            frame_index += 1
        records.extend(burst.records())
    with open(os.path.join(args.out, name + "_rec.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%014x\n" % value for value in records)

    with open(os.path.join(args.out, name + "_cfg.hex"), "w") as handle:
        handle.write(header)
        handle.write("%017x\n%017x\n%017x\n" % (delim_xgs, DELIM_EPON, WINDOW))
        handle.writelines("%x\n" % value for value in thresholds)

    symbols = []
    late = [0, 0]
    for burst in bursts:
        if burst.lost:
            continue
        count = len(burst.codewords)
        ends = emit_cycles(burst, cycle_of)
        for index, codeword in enumerate(burst.codewords):
            info = (burst.mode << 24) | (codeword["k"] << 16) | (int(index == 0) << 15)
            info |= (int(index == count - 1) << 14) | (index << 4)
            reference = cycle_of(burst.data_start + codeword["end_bit"])
            latency = ends[index] + LATENCY - reference
            late[burst.mode] += int(latency != LATENCY)
            last = len(codeword["symbols"]) - 1
            for position, symbol in enumerate(codeword["symbols"]):
                value = (latency << 56) | (reference << 36) | (burst.mode << 35) | (int(position == 0) << 34)
                value |= (int(position == last) << 33) | (info << 8) | symbol
                symbols.append(value)
    with open(os.path.join(args.out, name + "_sym.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%015x\n" % value for value in symbols)

    with open(os.path.join(args.out, name + "_bq.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%032x\n" % burst.queue_entry() for burst in bursts)

    found = sum(1 for b in bursts if not b.lost)
    with open(os.path.join(args.out, name + "_sum.hex"), "w") as handle:
        handle.write(header)
        handle.write("%x\n%x\n%x\n%x\n%x\n%x\n%x\n" % (total_cycles, len(records), len(symbols), len(bursts),
                                                      found, len(bursts) - found, int(withhold)))
    print("%s: %d cycles, %d bursts, %d symbols, %d XGS-PON and %d 10G-EPON codewords late" %
          (name, total_cycles, len(bursts), len(symbols), late[XGS], late[EPON]))


def offsets_plan():
    plan = []
    for offset in range(16):
        for mode in (XGS, EPON):
            errors = "max" if offset % 2 == mode else "zero"
            plan.append((mode, offset, False, 6, {"threshold": (offset + 7 * mode) % 16, "errors": errors}))
    return plan


def b2b_plan():
    plan = []
    for number in range(12):
        mode = XGS if number % 2 == 0 else EPON
        size = 40 if number % 3 else 14
        plan.append((mode, (5 * number + 3) % 16, False, 4, {"max_size": size}))
    return plan


def switch_plan():
    """Standards alternate with 4 guard words between bursts, and each standard meets every offset once after
    a burst of the other. The first burst, in 10G-EPON, puts one in front of the first XGS-PON burst too."""
    plan = [(EPON, 7, False, 4, {"max_size": 14})]
    for number in range(32):
        mode = number % 2
        offset = (5 * (number // 2) + 3 * mode) % 16
        plan.append((mode, offset, False, 4, {"max_size": 14}))
    return plan


def lost_plan():
    return [
        (XGS, 3, False, 6, {}),
        (XGS, 9, True, 80, {}),
        (EPON, 12, False, 220, {"future": True}),
        (EPON, 1, True, 80, {}),
        (XGS, 7, False, 220, {"future": True}),
        (EPON, 4, False, 80, {"disabled": True, "future": True}),
        (XGS, 14, False, 80, {"future": True}),
        (EPON, 0, False, 6, {}),
    ]


def lostwait_plan():
    """The parser's reports are withheld, so five lost bursts wait and the windows after them are held."""
    return [
        (XGS, 3, False, 6, {}),
        (XGS, 9, True, 80, {}),
        (EPON, 5, False, 220, {"disabled": True}),
        (EPON, 1, True, 220, {}),
        (XGS, 12, False, 220, {"disabled": True}),
        (XGS, 6, True, 220, {}),
        (EPON, 10, False, 180, {"held": "lost"}),
        (XGS, 2, False, 60, {"held": "disabled"}),
        (EPON, 13, False, 60, {"held": "disabled"}),
        (EPON, 15, False, 150, {"held": "found"}),
        (XGS, 7, True, 80, {}),
        (EPON, 4, True, 220, {"reports_before": 1}),
        (XGS, 11, False, 220, {"reports_before": 5, "future": True}),
        (EPON, 8, True, 80, {}),
        (XGS, 0, False, 220, {"reports_before": 1, "future": True}),
    ]


def queuefull_plan():
    """The bench takes no queue entry until four wait and the window of the burst after them is held."""
    return [
        (XGS, 3, False, 6, {}),
        (EPON, 9, True, 80, {}),
        (XGS, 12, False, 220, {"disabled": True}),
        (EPON, 6, False, 80, {"future": True}),
        (EPON, 15, False, 6, {"full": True, "allocs": 1, "max_size": 4}),
        (XGS, 7, False, 260, {"future": True}),
        (EPON, 0, False, 6, {}),
    ]


def priority_plan():
    return [(XGS, 2 + (5 * number) % 14, False, 6, {"threshold": 0, "errors": "zero", "run_on": True})
            for number in range(10)]


def long_plan():
    # Four allocations of the largest size give 607 codewords, so the index passes 512.
    return [
        (XGS, 5, False, 6, {"allocs": 4, "size": 8191, "errors": "zero"}),
        (EPON, 9, False, 4, {"max_size": 14}),
    ]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "cases", "unit_frontend"))
args = parser.parse_args()

build("offsets", 1, 0.0, offsets_plan(), 11)
build("idle", 2, 0.2, offsets_plan(), 11)
build("b2b", 3, 0.0, b2b_plan(), 13)
build("b2bidle", 4, 0.1, b2b_plan(), 13)
build("lost", 5, 0.05, lost_plan(), 17)
build("priority", 6, 0.0, priority_plan(), 19, DELIM_PERIODIC)
build("long", 7, 0.0, long_plan(), 23)
build("switch", 8, 0.0, switch_plan(), 29)
build("lostwait", 9, 0.0, lostwait_plan(), 31, withhold=True)
build("queuefull", 10, 0.0, queuefull_plan(), 37)
