"""Reference model of the Dacnis-UDF block.

The transmitter side builds the PHY words of XGS-PON and 10G-EPON bursts,
with errors injected where a case asks for them. The receiver side takes
those words, the grant records and the port settings, and works out what the
block must deliver: egress frames per (port, source), descriptors and
counters. The two sides share only the line formats, so a round trip through
them checks the formats as well as the traffic.
"""

from dataclasses import dataclass, field

import rs

XGS = 0
EPON = 1

CODEWORD_DATA_XGS = 216
BLOCKS_PER_CODEWORD = 27
PARITY_BYTES = 32
PLOAMU_BYTES = 48

GUARD_WORD = 0x0000
PREAMBLE_WORD = 0xAAAA

XGS_DELIMITER = 0xB2C50FA1_6BF3E3D4
EPON_DELIMITER = 0x2_7A3C96D1_0E5BC4F8

EPON_IDLE = 0x1E
EPON_START = 0x78
EPON_TERMINATE = {0x87: 0, 0x99: 1, 0xAA: 2, 0xB4: 3, 0xCC: 4, 0xD2: 5, 0xE1: 6, 0xFF: 7}
EPON_TERMINATE_TYPE = {count: kind for kind, count in EPON_TERMINATE.items()}
EPON_PREAMBLE = bytes([0x55] * 6 + [0xD5])
SYNC_DATA = 0b01
SYNC_CONTROL = 0b10


# Bit conversions

def int_to_bits(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(int_to_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    return bytes(bits_to_int(bits[index:index + 8]) for index in range(0, len(bits), 8))


def ceil_div(value, divisor):
    return -(-value // divisor)


def pad4(length):
    return ceil_div(length, 4) * 4


# Header error control

HEC_GENERATOR = (1 << 12) | (1 << 10) | (1 << 8) | (1 << 5) | (1 << 4) | (1 << 3) | 1


def _remainder(value, degree):
    for bit in range(degree - 1, 11, -1):
        if (value >> bit) & 1:
            value ^= HEC_GENERATOR << (bit - 12)
    return value


def hec_encode(word):
    """Fill bits 12:0 of a 64-bit header from bits 63:13."""
    data = word >> 13
    check = _remainder(data << 12, 63)
    word = (data << 13) | (check << 1)
    return word | (word.bit_count() & 1)


def _syndrome(word):
    return (_remainder(word >> 1, 63) << 1) | (word.bit_count() & 1)


def _build_correction_table():
    table = {}
    for first in range(64):
        table[_syndrome(1 << first)] = 1 << first
        for second in range(first + 1, 64):
            mask = (1 << first) | (1 << second)
            table[_syndrome(mask)] = mask
    return table


HEC_CORRECTIONS = _build_correction_table()


def hec_check(word):
    """Return (corrected word, bits corrected), or (word, None) on a HEC failure."""
    syndrome = _syndrome(word)
    if syndrome == 0:
        return word, 0
    mask = HEC_CORRECTIONS.get(syndrome)
    if mask is None:
        return word, None
    return word ^ mask, mask.bit_count()


# Scramblers

def xgs_preload(count):
    return ((count & ((1 << 51) - 1)) << 7) | 0x7F


def xgs_keystream(count, length):
    state = xgs_preload(count)
    mask = (1 << 58) - 1
    keys = []
    for _ in range(length):
        key = ((state >> 57) ^ (state >> 38)) & 1
        keys.append(key)
        state = ((state << 1) & mask) | key
    return keys


def epon_scramble(bits):
    sent = []
    for index, bit in enumerate(bits):
        tap39 = sent[index - 39] if index >= 39 else 0
        tap58 = sent[index - 58] if index >= 58 else 0
        sent.append(bit ^ tap39 ^ tap58)
    return sent


def epon_descramble(bits):
    plain = []
    for index, bit in enumerate(bits):
        tap39 = bits[index - 39] if index >= 39 else 0
        tap58 = bits[index - 58] if index >= 58 else 0
        plain.append(bit ^ tap39 ^ tap58)
    return plain


def epon_message_bytes(blocks):
    """Message length of the line format, zero pad bits included."""
    return ceil_div(65 * blocks + 29, 8)


def epon_decoder_bytes(blocks):
    """Message length that the decoder sees, without the whole zero bytes of the pad."""
    return ceil_div(65 * blocks, 8)


# Burst description

@dataclass
class XgemFrame:
    payload: bytes
    last: bool
    port_id: int = 0
    hec_flips: int = 0

    def header(self):
        word = (len(self.payload) << 50) | (self.port_id << 32) | (int(self.last) << 13)
        return hec_encode(word) ^ self.hec_flips


@dataclass
class Block:
    sync: int
    payload: bytes


@dataclass
class Allocation:
    alloc: int
    size: int
    dbru: bool = False
    content: list = field(default_factory=list)


@dataclass
class Burst:
    number: int
    port: int
    mode: int
    onu: int
    allocations: list
    ploam: bool = False
    frame: int = 0
    cycle: int = 0
    guard_words: int = 4
    preamble_bits: int = 64
    trailing_words: int = 0
    delimiter_flips: tuple = ()
    symbol_errors: dict = field(default_factory=dict)
    start: int = 0


def data_block(payload):
    return Block(SYNC_DATA, bytes(payload))


def control_block(kind, rest=b""):
    return Block(SYNC_CONTROL, bytes([kind]) + bytes(rest) + bytes(7 - len(rest)))


def epon_frame_blocks(payload):
    blocks = [control_block(EPON_START, EPON_PREAMBLE)]
    whole = len(payload) // 8 * 8
    for index in range(0, whole, 8):
        blocks.append(data_block(payload[index:index + 8]))
    tail = payload[whole:]
    blocks.append(control_block(EPON_TERMINATE_TYPE[len(tail)], tail))
    return blocks


def idle_block():
    return control_block(EPON_IDLE)


# Transmitter

def xgs_burst_data(burst):
    """The unencoded data of an XGS-PON burst, and (offset, allocation) of each region."""
    header = hec_encode((burst.onu & 0x3FF) << 22)
    data = bytearray(header.to_bytes(8, "big")[4:])
    if burst.ploam:
        data += bytes((burst.onu * 7 + index) & 0xFF for index in range(PLOAMU_BYTES))
    regions = []
    for allocation in burst.allocations:
        start = len(data)
        if allocation.dbru:
            data += bytes([0x80 | (allocation.alloc & 0x7F), 0x00, 0x10, 0x00])
        for frame in allocation.content:
            data += frame.header().to_bytes(8, "big")
            data += frame.payload + bytes(pad4(len(frame.payload)) - len(frame.payload))
        if len(data) - start != 4 * allocation.size:
            raise ValueError(f"burst {burst.number}: allocation {allocation.alloc} holds "
                             f"{len(data) - start} bytes, size says {4 * allocation.size}")
        regions.append((start, allocation))
    data += bytes(4)
    return bytes(data), regions


def xgs_codeword_lengths(total):
    count = ceil_div(total, CODEWORD_DATA_XGS)
    return [CODEWORD_DATA_XGS] * (count - 1) + [total - CODEWORD_DATA_XGS * (count - 1)]


def epon_codeword_blocks(total):
    count = ceil_div(total, BLOCKS_PER_CODEWORD)
    return [BLOCKS_PER_CODEWORD] * (count - 1) + [total - BLOCKS_PER_CODEWORD * (count - 1)]


def apply_symbol_errors(codeword, errors):
    word = bytearray(codeword)
    for position, value in errors:
        word[position] ^= value
    return bytes(word)


def xgs_payload_bits(burst, count):
    data, _ = xgs_burst_data(burst)
    bits = []
    offset = 0
    for index, length in enumerate(xgs_codeword_lengths(len(data))):
        message = data[offset:offset + length]
        offset += length
        codeword = apply_symbol_errors(message + rs.encode(message), burst.symbol_errors.get(index, ()))
        bits.extend(bytes_to_bits(codeword))
    keys = xgs_keystream(count, len(bits))
    return [bit ^ key for bit, key in zip(bits, keys)]


def epon_burst_blocks(burst):
    blocks = []
    for allocation in burst.allocations:
        if len(allocation.content) != allocation.size // 2 or allocation.size % 2:
            raise ValueError(f"burst {burst.number}: allocation {allocation.alloc} holds "
                             f"{len(allocation.content)} blocks, size {allocation.size}")
        blocks.extend(allocation.content)
    return blocks


def epon_payload_bits(burst):
    blocks = epon_burst_blocks(burst)
    plain = []
    for block in blocks:
        plain.extend(bytes_to_bits(block.payload))
    scrambled = epon_scramble(plain)
    bits = []
    first = 0
    for index, count in enumerate(epon_codeword_blocks(len(blocks))):
        k = epon_decoder_bytes(count)
        pad = 8 * k - 65 * count
        message_bits = [0] * pad
        for block_index in range(first, first + count):
            message_bits.append(blocks[block_index].sync & 1)
            message_bits.extend(scrambled[64 * block_index:64 * block_index + 64])
        message = bits_to_bytes(message_bits)
        codeword = apply_symbol_errors(message + rs.encode(message), burst.symbol_errors.get(index, ()))
        sent_message = bytes_to_bits(codeword[:k])[pad:]
        for local in range(count):
            sync = blocks[first + local].sync
            bits.append(sync >> 1)
            bits.extend(sent_message[65 * local:65 * local + 65])
        parity_bits = bytes_to_bits(codeword[k:])
        for parity in range(4):
            bits.extend([0, 0])
            bits.extend(parity_bits[64 * parity:64 * parity + 64])
        first += count
    return bits


def epon_sent_symbols(blocks):
    """Positions of the codeword symbols whose bits are all sent, for placing errors."""
    k = epon_decoder_bytes(blocks)
    first = 1 if (65 * blocks) % 8 else 0
    return list(range(first, k + PARITY_BYTES))


def delimiter_bits(mode, xgs_delimiter=XGS_DELIMITER, epon_delimiter=EPON_DELIMITER):
    if mode == XGS:
        return int_to_bits(xgs_delimiter, 64)
    return int_to_bits(epon_delimiter, 66)


@dataclass
class Line:
    words: list
    delimiter_word: int
    codeword_end_word: int
    codeword_end_words: list


def build_line(burst, count, delimiters=(XGS_DELIMITER, EPON_DELIMITER), lost=False):
    """PHY words of a burst, with the word indices that a case file names."""
    bits = []
    for _ in range(burst.guard_words):
        bits.extend(int_to_bits(GUARD_WORD, 16))
    preamble = int_to_bits(PREAMBLE_WORD, 16) * ceil_div(burst.preamble_bits, 16)
    bits.extend(preamble[len(preamble) - burst.preamble_bits:])
    delimiter = delimiter_bits(burst.mode, *delimiters)
    for index in burst.delimiter_flips:
        delimiter[index] ^= 1
    bits.extend(delimiter)
    delimiter_end = len(bits) - 1
    if burst.mode == XGS:
        payload = xgs_payload_bits(burst, count)
        data, _ = xgs_burst_data(burst)
        ends = []
        position = delimiter_end
        for length in xgs_codeword_lengths(len(data)):
            position += 8 * (length + PARITY_BYTES)
            ends.append(position)
    else:
        payload = epon_payload_bits(burst)
        ends = []
        position = delimiter_end
        for blocks in epon_codeword_blocks(len(epon_burst_blocks(burst))):
            position += 66 * (blocks + 4)
            ends.append(position)
    bits.extend(payload)
    bits.extend([0] * (ceil_div(len(bits), 16) * 16 - len(bits)))
    bits.extend([0] * (16 * burst.trailing_words))
    words = [bits_to_int(bits[index:index + 16]) for index in range(0, len(bits), 16)]
    end_words = [end // 16 for end in ends]
    first_end = -1 if lost else end_words[0]
    return Line(words, delimiter_end // 16, first_end, end_words)


# Grant records

def allocation_record(port, mode, first, last, ploam, dbru, onu, alloc, size, start=0):
    return ((port << 44) | (mode << 43) | (int(first) << 42) | (int(last) << 41) | (int(ploam) << 40)
            | (int(dbru) << 39) | (onu << 32) | (alloc << 25) | (size << 12) | (start & 0xFFF))


def frame_records(count):
    return [(1 << 46) | (count & ((1 << 26) - 1)), (2 << 46) | (count >> 26)]


def burst_records(burst):
    records = []
    last = len(burst.allocations) - 1
    for index, allocation in enumerate(burst.allocations):
        records.append(allocation_record(burst.port, burst.mode, index == 0, index == last,
                                         index == 0 and burst.ploam and burst.mode == XGS, allocation.dbru,
                                         burst.onu, allocation.alloc, allocation.size, burst.start))
    return records


def decode_allocation(record):
    return {
        "port": (record >> 44) & 3,
        "mode": (record >> 43) & 1,
        "first": (record >> 42) & 1,
        "last": (record >> 41) & 1,
        "ploam": (record >> 40) & 1,
        "dbru": (record >> 39) & 1,
        "onu": (record >> 32) & 0x7F,
        "alloc": (record >> 25) & 0x7F,
        "size": (record >> 12) & 0x1FFF,
        "start": record & 0xFFF,
    }


# Descriptors

def descriptor(port, mode, onu, alloc, index=0, corrected=0, uncorrectable=False, first=False,
               last=False, lost=False):
    return ((port << 70) | (mode << 69) | (onu << 62) | (alloc << 55) | (index << 45)
            | (corrected << 40) | (int(uncorrectable) << 39) | (int(first) << 38)
            | (int(last) << 37) | (int(lost) << 36))


# Receiver

EARLY_BEATS = 14

# Solver starts (Reed-Solomon decoder, sections Spacing rule and Behaviour out of range)
SOLVER_INTERVAL = 31
SOLVER_FREE = 30


def early_corrections(codeword, k):
    """Message of an uncorrectable codeword as the decoder reads it out.

    The first 14 readout beats leave before the verdict and carry the error
    values at whatever roots the search found in them. Later beats are the
    received bytes.
    """
    message = bytearray(codeword[:k])
    for position, value in rs.search_corrections(codeword, k).items():
        if position < min(k, 8 * EARLY_BEATS):
            message[position] ^= value
    return bytes(message)


@dataclass
class PortSettings:
    xgs_delimiter: int = 0
    epon_delimiter: int = 0
    window: int = 1024
    enable: bool = False


@dataclass
class EgressFrame:
    port: int
    source: int
    err: bool
    data: bytes
    start: int = -1
    end: int = -1


@dataclass
class ExpectedDescriptor:
    port: int
    value: int
    burst: int


@dataclass
class BurstResult:
    number: int
    found: bool
    hit_bit: int = -1
    codeword_end_cycles: list = field(default_factory=list)
    first_source: int = -1
    first_ok: bool = False
    first_frame: int = -1
    first_offset: int = -1
    window_close: int = -1
    late: list = field(default_factory=list)


@dataclass
class Context:
    open: bool = False
    data: bytearray = field(default_factory=bytearray)
    err: bool = False
    unknown: bool = False
    activity: int = -1
    start: int = -1
    firsts: list = field(default_factory=list)


def first_hit(stream, first_end, last_end, pattern, width, threshold):
    """Earliest end-bit position in [first_end, last_end] where the stream is within threshold
    of pattern, or None."""
    start = max(first_end, width - 1)
    if start > last_end:
        return None
    mask = (1 << width) - 1
    value = bits_to_int(stream[start - width + 1:start + 1])
    position = start
    while True:
        if (value ^ pattern).bit_count() <= threshold:
            return position
        position += 1
        if position > last_end:
            return None
        value = ((value << 1) | stream[position]) & mask


class Receiver:
    """Works out the block's outputs from its inputs.

    Bursts are taken per port in grant order. Cycle numbers are those of the
    case without inserted idle cycles, and are used only for the search window
    and the solver's spacing rule.
    """

    # A latency check follows the first payload's source. It needs 16 bytes of
    # that source in the first codeword, residue included, or its frame's end
    # there, so that the codeword alone sends the source's first beat.
    FIRST_BYTES = 16
    FIRST_PAYLOAD_LIMIT = 64
    GRANT_DELAY = 4

    def __init__(self):
        self.ports = [PortSettings() for _ in range(4)]
        self.thresholds = {}
        self.frames = []
        self.closed = {}
        self.descriptors = []
        self.results = {}
        self.contexts = {}
        self.counters = {
            "bursts": [0] * 4, "lost": [0] * 4, "hec_fail": [0] * 4, "late_cw": [0] * 4,
            "lost_closes": [0] * 4, "ring_drops": [0] * 4, "bd_drops": 0,
        }
        self.profiles = {}
        self.undefined = []
        self.later_writes = []
        self.loads = [None] * 4

    # Registers

    def write_register(self, address, data):
        if address < 0x1000 or address >= 0x1800:
            return
        port = (address - 0x1000) >> 9
        local = address & 0x1FF
        settings = self.ports[port]
        if local < 0x100:
            onu = local >> 1
            profile = self.profile(port, onu)
            if local & 1:
                self.thresholds[(port, onu)] = data >> 28
                profile["lost"] = (data >> 8) & 0xFFFF
                profile["uncorrectable"] = (profile["uncorrectable"] & 0xFF) | ((data & 0xFF) << 8)
            else:
                profile["corrected"] = data & 0xFFFFFF
                profile["uncorrectable"] = (profile["uncorrectable"] & 0xFF00) | (data >> 24)
        elif local == 0x100:
            settings.xgs_delimiter = (settings.xgs_delimiter & ~0xFFFFFFFF) | data
        elif local == 0x101:
            settings.xgs_delimiter = (settings.xgs_delimiter & 0xFFFFFFFF) | (data << 32)
        elif local == 0x102:
            settings.epon_delimiter = (settings.epon_delimiter & ~0xFFFFFFFF) | data
        elif local == 0x103:
            settings.epon_delimiter = (settings.epon_delimiter & ~(0xFFFFFFFF << 32)) | (data << 32)
        elif local == 0x104:
            settings.epon_delimiter = (settings.epon_delimiter & ((1 << 64) - 1)) | ((data & 3) << 64)
        elif local == 0x105:
            settings.window = data & 0xFFFF
            settings.enable = bool((data >> 16) & 1)

    def write_register_later(self, cycle, address, data):
        """A port register write that lands in the given cycle. It is applied when a later
        window opens, so the case must keep window openings well clear of that cycle."""
        self.later_writes.append((cycle, address, data))

    def apply_later_writes(self, port, cycle):
        for write in sorted(self.later_writes):
            if write[0] <= cycle and (write[1] - 0x1000) >> 9 == port:
                self.later_writes.remove(write)
                self.write_register(write[1], write[2])

    def profile(self, port, onu):
        return self.profiles.setdefault((port, onu), {"corrected": 0, "uncorrectable": 0, "lost": 0})

    # Stitcher

    def context(self, port, source):
        return self.contexts.setdefault((port, source), Context())

    def fragment(self, port, source, data, last, err, cycle, start=None):
        context = self.context(port, source)
        if not context.open:
            context.open = True
            context.data = bytearray()
            context.err = False
            context.start = cycle if start is None else start
        context.data += data
        context.err |= err
        context.activity = max(context.activity, cycle)
        if last:
            self.close(port, source, context)

    def close(self, port, source, context, loss=False):
        bad = context.err or context.unknown or loss
        ordinal = self.closed.get((port, source), 0)
        self.closed[(port, source)] = ordinal + 1
        self.frames.append(EgressFrame(port, source, bad, bytes(context.data), context.start, context.activity))
        for result, offset in context.firsts:
            if offset < len(context.data):
                result.first_frame = ordinal
                result.first_offset = offset
        context.firsts = []
        context.open = False
        context.data = bytearray()
        context.err = False
        context.unknown = False

    def watch_first(self, context, result):
        """Note where the burst's first payload byte lands in its source's frame. A frame
        that a loss closes may lose that byte with the residue, and one that it drops
        gives no frame, so the burst then has no first beat to check."""
        context.firsts.append((result, len(context.data) if context.open else 0))

    def loss(self, port, source, cycle):
        context = self.context(port, source)
        context.activity = max(context.activity, cycle)
        if context.open:
            self.counters["lost_closes"][port] += 1
            delivered = len(context.data) // 8 * 8
            if delivered:
                del context.data[delivered:]
                self.close(port, source, context, loss=True)
            else:
                context.open = False
                context.data = bytearray()
                context.err = False
                context.firsts = []
        context.unknown = True

    # Bursts

    def run_port(self, port, words, cycles, grants, counts):
        """words and cycles: every valid word of the port and its cycle.

        grants: (burst number, records, frame index, offer cycle) per burst, in
        order. counts: superframe count per frame index.
        """
        settings = self.ports[port]
        stream = []
        for word in words:
            stream.extend(int_to_bits(word, 16))
        search_from = 0
        ready_cycle = 0
        for number, records, frame, offered in grants:
            ready_cycle = max(ready_cycle, offered + self.GRANT_DELAY)
            self.apply_later_writes(port, ready_cycle)
            head = decode_allocation(records[0])
            mode = head["mode"]
            onu = head["onu"]
            threshold = self.thresholds.get((port, onu), 0)
            if mode == XGS:
                pattern, width = settings.xgs_delimiter, 64
            else:
                pattern, width = settings.epon_delimiter, 66
            # A disabled port pushes the burst as lost when the window would open
            close_cycle = ready_cycle + settings.window if settings.enable else ready_cycle
            last_word = len(words) - 1
            while last_word >= 0 and cycles[last_word] >= close_cycle:
                last_word -= 1
            first_word = search_from // 16
            while first_word < len(words) and cycles[first_word] < ready_cycle:
                first_word += 1
            hit = None
            if settings.enable and last_word >= 0:
                hit = first_hit(stream, max(search_from, 16 * first_word), 16 * last_word + 15, pattern,
                                width, threshold)
            result = BurstResult(number, hit is not None)
            self.results[number] = result
            if hit is None:
                result.window_close = close_cycle
                self.lost_burst(port, records, close_cycle, number)
                ready_cycle = close_cycle
                while search_from < len(stream) and cycles[search_from // 16] < close_cycle:
                    search_from += 16
                continue
            result.hit_bit = hit
            self.counters["bursts"][port] += 1
            end_bit = self.found_burst(port, records, stream, hit + 1, counts[frame], cycles, result)
            search_from = end_bit + 1
            ready_cycle = cycles[end_bit // 16] + 1

    def lost_burst(self, port, records, cycle, number):
        head = decode_allocation(records[0])
        self.counters["lost"][port] += 1
        profile = self.profile(port, head["onu"])
        profile["lost"] = min(profile["lost"] + 1, 0xFFFF)
        self.descriptors.append(ExpectedDescriptor(
            port, descriptor(port, head["mode"], head["onu"], head["alloc"], first=True, last=True,
                             lost=True), number))
        for record in records:
            self.loss(port, decode_allocation(record)["alloc"], cycle)

    def solver_starts(self, port, end_cycles, slow, result):
        """Mark the codewords that are passed on late, and keep the port's last solver load.

        A codeword's last symbol reaches the decoder 4 cycles after the word that ends it, or
        one cycle later where slow is set, and a codeword that does not wait loads 2 or 3
        cycles after that. Loads are at least 31 cycles apart. A burst's first codeword is on
        time when it ends 30 cycles after the latest load before it, and late when even the
        earliest of those loads keeps it from loading in time. Between the two the outcome
        depends on the solver's phase, which the model does not follow.
        """
        late = []
        for index, end in enumerate(end_cycles):
            earliest = end
            latest = end + int(slow[index])
            previous = self.loads[port]
            if index == 0 and previous and latest + 3 < previous[0] + SOLVER_INTERVAL:
                late.append(True)
                self.counters["late_cw"][port] += 1
                continue
            if previous and earliest < previous[1] + SOLVER_FREE and (index == 0 or earliest < previous[1]):
                self.undefined.append(f"port {port} burst {result.number} codeword {index}: "
                                      f"solver start depends on its phase")
            if index == 0 or not previous:
                self.loads[port] = (earliest + 2, latest + 3)
            else:
                self.loads[port] = (max(earliest + 2, previous[0] + SOLVER_INTERVAL),
                                    max(latest + 3, previous[1] + SOLVER_INTERVAL))
            late.append(False)
        result.late = late
        return late

    def decode_codewords(self, port, head, codewords, number, late):
        """RS-decode each (codeword, k); return (messages, verdicts) and add the descriptors.

        A late codeword skips the solver and is read out as received.
        """
        messages = []
        verdicts = []
        total = len(codewords)
        symbols = 0
        failed = 0
        for index, (codeword, k) in enumerate(codewords):
            message, corrected, uncorrectable = rs.decode(codeword, k)
            if late[index]:
                message = codeword[:k]
                corrected = 0
                uncorrectable = True
                failed += 1
            elif uncorrectable:
                message = early_corrections(codeword, k)
                corrected = 0
                failed += 1
            symbols += corrected
            messages.append(message)
            verdicts.append(uncorrectable)
            self.descriptors.append(ExpectedDescriptor(
                port, descriptor(port, head["mode"], head["onu"], head["alloc"], index, corrected,
                                 uncorrectable, index == 0, index == total - 1), number))

        # The burst's update carries 10-bit sums
        profile = self.profile(port, head["onu"])
        profile["corrected"] = min(profile["corrected"] + min(symbols, 1023), 0xFFFFFF)
        profile["uncorrectable"] = min(profile["uncorrectable"] + min(failed, 1023), 0xFFFF)
        return messages, verdicts

    def found_burst(self, port, records, stream, begin, count, cycles, result):
        allocations = [decode_allocation(record) for record in records]
        head = allocations[0]
        if head["mode"] == XGS:
            return self.xgs_burst(port, head, allocations, stream, begin, count, cycles, result)
        return self.epon_burst(port, head, allocations, stream, begin, cycles, result)

    def xgs_burst(self, port, head, allocations, stream, begin, count, cycles, result):
        total = 4 + (PLOAMU_BYTES if head["ploam"] else 0) + sum(4 * a["size"] for a in allocations) + 4
        lengths = xgs_codeword_lengths(total)
        line_bits = 8 * sum(length + PARITY_BYTES for length in lengths)
        keys = xgs_keystream(count, line_bits)
        plain = [bit ^ key for bit, key in zip(stream[begin:begin + line_bits], keys)]
        codewords = []
        offset = 0
        end_cycles = []
        for length in lengths:
            size = 8 * (length + PARITY_BYTES)
            codewords.append((bits_to_bytes(plain[offset:offset + size]), length))
            offset += size
            end_cycles.append(cycles[(begin + offset - 1) // 16])
        result.codeword_end_cycles = end_cycles
        late = self.solver_starts(port, end_cycles, [False] * len(end_cycles), result)
        messages, verdicts = self.decode_codewords(port, head, codewords, result.number, late)
        data = b"".join(messages)
        origin = []
        for index, message in enumerate(messages):
            origin.extend([index] * len(message))
        self.xgs_parse(port, head, allocations, data, origin, verdicts, end_cycles, result)
        if late[0]:
            result.first_ok = False
        return begin + line_bits - 1

    def xgs_parse(self, port, head, allocations, data, origin, verdicts, end_cycles, result):
        position = 4 + (PLOAMU_BYTES if head["ploam"] else 0)
        first_pending = True
        for allocation in allocations:
            source = allocation["alloc"]
            region_end = position + 4 * allocation["size"]
            if allocation["dbru"]:
                position += 4
            while region_end - position >= 8:
                word, fixed = hec_check(int.from_bytes(data[position:position + 8], "big"))
                header_cycle = end_cycles[origin[position + 7]]
                if fixed is None:
                    self.counters["hec_fail"][port] += 1
                    self.loss(port, source, header_cycle)
                    first_pending = False
                    break
                length = word >> 50
                last = bool((word >> 13) & 1)
                position += 8
                if length == 0:
                    continue
                beyond = pad4(length) > region_end - position
                taken = min(length, region_end - position)
                payload = data[position:position + taken]
                sources = origin[position:position + taken]
                err = beyond or any(verdicts[index] for index in set(sources))
                cycle = end_cycles[sources[-1]] if sources else header_cycle
                if first_pending and taken:
                    first_pending = False
                    self.mark_first(port, source, position, sources, last and not beyond, result)
                if beyond and not taken and not self.context(port, source).open:
                    self.undefined.append(f"port {port} source {source}: empty frame beyond the allocation")
                start = end_cycles[sources[0]] if sources else header_cycle
                self.fragment(port, source, payload, last or beyond, err, cycle, start)
                if beyond:
                    self.loss(port, source, cycle)
                    break
                position += pad4(length)
            position = region_end

    def mark_first(self, port, source, position, sources, closes, result):
        """Decide whether the burst can carry a latency check, and on which source."""
        context = self.context(port, source)
        in_first = sum(1 for index in sources if index == 0)
        residue = len(context.data) % 8 if context.open else 0
        whole_in_first = in_first == len(sources)
        result.first_source = source
        result.first_ok = (in_first > 0 and position <= self.FIRST_PAYLOAD_LIMIT
                           and (residue + in_first >= self.FIRST_BYTES or (closes and whole_in_first)))
        self.watch_first(context, result)

    def epon_burst(self, port, head, allocations, stream, begin, cycles, result):
        total = sum(a["size"] // 2 for a in allocations)
        position = begin
        codewords = []
        layout = []
        end_cycles = []
        for count in epon_codeword_blocks(total):
            k = epon_decoder_bytes(count)
            message_bits = [0] * (8 * k - 65 * count)
            for _ in range(count):
                message_bits.extend(stream[position + 1:position + 66])
                position += 66
            parity_bits = []
            for _ in range(4):
                parity_bits.extend(stream[position + 2:position + 66])
                position += 66
            codewords.append((bits_to_bytes(message_bits) + bits_to_bytes(parity_bits), k))
            layout.append(count)
            end_cycles.append(cycles[(position - 1) // 16])
        result.codeword_end_cycles = end_cycles
        # Two symbols a cycle cannot keep up with the first word of a codeword of one to three blocks
        late = self.solver_starts(port, end_cycles, [count <= 3 for count in layout], result)
        messages, verdicts = self.decode_codewords(port, head, codewords, result.number, late)
        syncs = []
        scrambled = []
        origin = []
        for index, (message, count) in enumerate(zip(messages, layout)):
            bits = bytes_to_bits(message)[8 * len(message) - 65 * count:]
            for block in range(count):
                syncs.append(bits[65 * block])
                scrambled.extend(bits[65 * block + 1:65 * block + 65])
                origin.append(index)
        plain = epon_descramble(scrambled)
        blocks = [Block(SYNC_DATA if syncs[index] else SYNC_CONTROL,
                        bits_to_bytes(plain[64 * index:64 * index + 64])) for index in range(len(syncs))]
        self.epon_parse(port, allocations, blocks, origin, verdicts, end_cycles, result)
        if late[0]:
            result.first_ok = False
        return position - 1

    def epon_parse(self, port, allocations, blocks, origin, verdicts, end_cycles, result):
        """A frame may run on across allocations and keeps the source of the block that opened it."""
        owners = []
        for allocation in allocations:
            owners.extend([allocation["alloc"]] * (allocation["size"] // 2))
        in_frame = False
        source = -1
        frame_sources = []
        first_pending = True
        last_index = len(blocks) - 1
        self.epon_first = None
        for index, block in enumerate(blocks):
            cycle = end_cycles[origin[index]]
            if block.sync == SYNC_DATA:
                if in_frame:
                    frame_sources.append(origin[index])
                    self.epon_bytes(port, source, block.payload, index == last_index, index == last_index,
                                    frame_sources, verdicts, cycle, first_pending, result, index)
                    first_pending = False
                    in_frame = index != last_index
                continue
            kind = block.payload[0]
            if kind == EPON_START:
                if in_frame:
                    self.epon_bytes(port, source, b"", True, True, frame_sources, verdicts, cycle)
                in_frame = True
                source = owners[index]
                frame_sources = []
            elif kind in EPON_TERMINATE:
                if in_frame:
                    tail = block.payload[1:1 + EPON_TERMINATE[kind]]
                    frame_sources.append(origin[index])
                    self.epon_bytes(port, source, tail, True, False, frame_sources, verdicts, cycle,
                                    first_pending and bool(tail), result, index)
                    if tail:
                        first_pending = False
                    in_frame = False
            elif in_frame:
                self.epon_bytes(port, source, b"", True, True, frame_sources, verdicts, cycle)
                in_frame = False
        if in_frame:
            self.epon_bytes(port, source, b"", True, True, frame_sources, verdicts, end_cycles[-1])

    def epon_bytes(self, port, source, data, last, bad, frame_sources, verdicts, cycle, first=False,
                   result=None, block_index=0):
        if not data and not self.context(port, source).open:
            return
        err = bad or any(verdicts[index] for index in set(frame_sources))
        context = self.context(port, source)
        if first and data:
            result.first_source = source
            self.epon_first = {"result": result, "source": source, "bytes": len(context.data) % 8,
                               "usable": frame_sources[-1] == 0 and block_index < 8}
            self.watch_first(context, result)
        watch = self.epon_first
        if watch and watch["source"] == source and frame_sources[-1] == 0:
            watch["bytes"] += len(data)
            if watch["bytes"] >= self.FIRST_BYTES or (last and data):
                watch["result"].first_ok = watch["usable"]
                self.epon_first = None
        self.fragment(port, source, data, last, err, cycle)


def counter_lines(receiver):
    """Expected counter values as (address, value, mask, name)."""
    lines = []
    for port in range(4):
        base = 0x1000 + 0x200 * port
        lines.append((base + 0x106, receiver.counters["bursts"][port], 0xFFFFFFFF, f"bursts port {port}"))
        lines.append((base + 0x107, receiver.counters["lost"][port], 0xFFFFFFFF, f"lost port {port}"))
        lines.append((base + 0x108, receiver.counters["hec_fail"][port], 0xFFFFFFFF, f"hec_fail port {port}"))
        lines.append((base + 0x109, receiver.counters["late_cw"][port], 0xFFFFFFFF, f"late_cw port {port}"))
        lines.append((0x10 + port, receiver.counters["ring_drops"][port], 0xFFFFFFFF, f"ring_drops{port}"))
        lines.append((0x14 + port, receiver.counters["lost_closes"][port], 0xFFFFFFFF, f"lost_closes{port}"))
    lines.append((0x18, receiver.counters["bd_drops"], 0xFFFFFFFF, "bd_drops"))
    # The threshold and spare bits of the high half are left out.
    for (port, onu), profile in sorted(receiver.profiles.items()):
        low = ((profile["uncorrectable"] & 0xFF) << 24) | profile["corrected"]
        high_counts = (profile["lost"] << 8) | (profile["uncorrectable"] >> 8)
        lines.append((0x1000 + 0x200 * port + 2 * onu, low, 0xFFFFFFFF, f"profile{onu}.lo port {port}"))
        lines.append((0x1000 + 0x200 * port + 2 * onu + 1, high_counts, 0x00FFFFFF,
                      f"profile{onu}.hi port {port}"))
    return lines
