from dataclasses import dataclass, field

import numpy as np

CODE_LENGTH = 4092
QUARTERS = 4 * CODE_LENGTH
CODE_MODULUS = CODE_LENGTH << 24
BLOCK_SAMPLES = 1024
WINDOWS = 12
SLOTS = 16
ROWS = 64
BANK_TAPS = 32
BINS = 4
PEAKS = 8

SECONDARY_E1C = "0011100000001010110110010"

SECTOR_COS = (2, 1, -1, -2, -2, -1, 1, 2)
SECTOR_SIN = (1, 2, 2, 1, -1, -2, -2, -1)
PHASOR_COS = (1, 1, 0, -1, -1, -1, 0, 1)
PHASOR_SIN = (0, 1, 1, 1, 0, -1, -1, -1)

E1B = 0
E1C = 1


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def divide_truncated(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def field_value(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# sample coding

def sample_component(sign, magnitude):
    return (1 - 2 * sign) * (1 + 2 * magnitude)


def decode_samples(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64)
    i = (1 - 2 * ((nibbles >> 3) & 1)) * (1 + 2 * ((nibbles >> 2) & 1))
    q = (1 - 2 * ((nibbles >> 1) & 1)) * (1 + 2 * (nibbles & 1))
    return i, q


def encode_samples(i_sign, i_magnitude, q_sign, q_magnitude):
    return (np.asarray(i_sign, dtype=np.int64) << 3) | (np.asarray(i_magnitude, dtype=np.int64) << 2) \
        | (np.asarray(q_sign, dtype=np.int64) << 1) | np.asarray(q_magnitude, dtype=np.int64)


# code memory

class CodeMemory:
    def __init__(self):
        self.rows = [[0] * ROWS for _ in range(SLOTS)]

    def write_chips(self, slot, bits):
        bits = [int(b) & 1 for b in bits]
        if len(bits) != CODE_LENGTH:
            raise ValueError("a code slot holds 4092 chips")
        for row in range(ROWS):
            word = 0
            for position, bit in enumerate(bits[64 * row:64 * row + 64]):
                word |= bit << position
            self.rows[slot][row] = word

    def chip_bits(self, slot):
        return np.array([(self.rows[slot][c >> 6] >> (c & 63)) & 1 for c in range(CODE_LENGTH)], dtype=np.int64)

    def chip_values(self, slot):
        return 1 - 2 * self.chip_bits(slot)

    def lines(self):
        return ["%016x" % self.rows[slot][row] for slot in range(SLOTS) for row in range(ROWS)]


def replica_table(chip_values):
    # BOC(1,1) value at every quarter chip: positive in the first half of the chip
    quarter = np.arange(QUARTERS)
    half = np.where((quarter & 3) < 2, 1, -1)
    return (np.asarray(chip_values)[quarter >> 2] * half).astype(np.int64)


# leading chip and the eight behind it, fed from a 64-chip staging row
class ReplicaShifter:
    def __init__(self, memory, slot, taps):
        self.memory = memory
        self.slot = slot
        self.taps = taps
        self.chips = []
        self.staging_row = 0
        self.staging_bits = 0
        self.feed = 0
        self.fetches = 0
        self.leading = 0

    def stage(self, row):
        self.staging_row = row
        self.staging_bits = self.memory.rows[self.slot][row]
        self.fetches += 1

    def preload(self, code_phase):
        leading = code_phase >> 24
        self.chips = []
        for behind in range(9):
            chip = (leading - behind) % CODE_LENGTH
            bit = (self.memory.rows[self.slot][chip >> 6] >> (chip & 63)) & 1
            self.chips.append(1 - 2 * bit)
        self.leading = leading
        following = (leading + 1) % CODE_LENGTH
        self.stage(following >> 6)
        self.feed = following & 63

    def shift(self):
        # row 63 ends after bit 59 and the code goes on at row 0
        bit = (self.staging_bits >> self.feed) & 1
        self.chips = [1 - 2 * bit] + self.chips[:8]
        self.leading = (self.leading + 1) % CODE_LENGTH
        limit = 60 if self.staging_row == ROWS - 1 else 64
        self.feed += 1
        if self.feed == limit:
            self.stage((self.staging_row + 1) % ROWS)
            self.feed = 0

    def advance_to(self, code_phase):
        while self.leading != code_phase >> 24:
            self.shift()

    def replica(self, code_phase):
        quarter = (code_phase >> 22) & 3
        values = []
        for tap in range(self.taps):
            offset = quarter - tap
            behind = -(offset >> 2)
            half = 1 if (offset & 3) < 2 else -1
            values.append(self.chips[behind] * half)
        return values


# carrier and code NCOs over one pass

def carrier_pass(phase, frequency, rate, count=BLOCK_SAMPLES):
    steps = np.arange(count, dtype=np.int64)
    frequencies = ((frequency + steps * rate + (1 << 47)) % (1 << 48)) - (1 << 47)
    increments = frequencies >> 16
    totals = np.cumsum(increments)
    phases = (phase + np.concatenate(([0], totals[:-1]))) % (1 << 32)
    next_phase = int((phase + int(totals[-1])) % (1 << 32))
    next_frequency = wrap_signed(frequency + count * rate, 48)
    return phases, next_phase, next_frequency


def wipe_off(i, q, phases):
    sectors = (np.asarray(phases, dtype=np.int64) >> 29) & 7
    cosine = np.asarray(SECTOR_COS, dtype=np.int64)[sectors]
    sine = np.asarray(SECTOR_SIN, dtype=np.int64)[sectors]
    return i * cosine + q * sine, q * cosine - i * sine


def code_pass(code_phase, code_rate, taps, count=BLOCK_SAMPLES):
    steps = np.arange(count + 1, dtype=np.int64)
    phases = (code_phase + steps * code_rate) % CODE_MODULUS
    quarters = phases >> 22
    centre = (quarters - taps // 2) % QUARTERS
    epoch_ends = centre[1:] < centre[:-1]
    return quarters[:-1], epoch_ends, int(phases[-1])


# descriptors

@dataclass
class Descriptor:
    window: int
    tag: int
    signal: int
    slot: int
    coherent_epochs: int
    intervals: int
    wipe_index: int
    symbols: int
    carrier_phase: int
    carrier_rate: int
    carrier_frequency: int
    code_phase: int
    code_rate: int

    def beats(self):
        beat0 = (1 << 63) | (self.window << 56) | ((self.tag & 0xFF) << 48) | (self.signal << 47) \
            | (self.slot << 43) | (self.coherent_epochs << 38) | (self.intervals << 30) \
            | (self.wipe_index << 25) | (self.symbols & 0x1FFFFFF)
        beat1 = ((self.carrier_rate & 0xFFFF) << 32) | (self.carrier_phase & 0xFFFFFFFF)
        beat2 = self.carrier_frequency & ((1 << 48) - 1)
        beat3 = ((self.code_rate & 0x3FFFFF) << 36) | (self.code_phase & ((1 << 36) - 1))
        return [beat0, beat1, beat2, beat3]

    @classmethod
    def from_beats(cls, beats):
        beat0, beat1, beat2, beat3 = beats
        return cls(
            window=field_value(beat0, 59, 56),
            tag=field_value(beat0, 55, 48),
            signal=field_value(beat0, 47, 47),
            slot=field_value(beat0, 46, 43),
            coherent_epochs=field_value(beat0, 42, 38),
            intervals=field_value(beat0, 37, 30),
            wipe_index=field_value(beat0, 29, 25),
            symbols=field_value(beat0, 24, 0),
            carrier_phase=field_value(beat1, 31, 0),
            carrier_rate=wrap_signed(field_value(beat1, 47, 32), 16),
            carrier_frequency=wrap_signed(field_value(beat2, 47, 0), 48),
            code_phase=field_value(beat3, 35, 0),
            code_rate=field_value(beat3, 57, 36),
        )

    def well_formed(self):
        return self.window <= 11 and 1 <= self.coherent_epochs <= 25 and self.intervals >= 1 \
            and self.wipe_index <= 24 and (self.code_phase >> 24) <= CODE_LENGTH - 1


# peak search and reports

@dataclass
class Peak:
    bin: int
    tap: int
    offset: int
    power: int


@dataclass
class Report:
    window: int
    block: int
    dwell: int
    saturated: bool
    peaks: list

    def beats(self):
        header = (1 << 63) | (self.window << 56) | ((self.block & 0xFF) << 48) | ((self.dwell & 0xFF) << 40) \
            | (int(self.saturated) << 39)
        result = [header]
        for rank, peak in enumerate(self.peaks):
            result.append((rank << 60) | (peak.bin << 56) | (peak.tap << 51) | ((peak.offset & 0xFF) << 40)
                          | peak.power)
        return result


def interpolate(left, centre, right):
    denominator = 2 * centre - left - right
    if denominator <= 0:
        return 0
    return min(127, max(-128, divide_truncated(64 * (right - left), denominator)))


def peak_search(powers, taps):
    scanned = []
    for bin_index in range(BINS):
        for tap in range(taps):
            scanned.append((int(powers[bin_index][tap]), bin_index, tap))

    # stable sort keeps the earlier scanned entry ahead of an equal power
    ranked = sorted(range(len(scanned)), key=lambda index: -scanned[index][0])[:PEAKS]

    peaks = []
    for index in ranked:
        power, bin_index, tap = scanned[index]
        if tap == 0 or tap == taps - 1:
            offset = 0
        else:
            offset = interpolate(int(powers[bin_index][tap - 1]), power, int(powers[bin_index][tap + 1]))
        peaks.append(Peak(bin_index, tap, offset, power))
    return peaks


# combiner

def bin_phasor(epoch, bin_index, bin_step):
    phase = (epoch * (2 * bin_index - 3) * bin_step) % 512
    sector = ((phase + 32) >> 6) % 8
    return PHASOR_COS[sector], PHASOR_SIN[sector]


def rotate(value_i, value_q, phasor, sign):
    cosine, sine = phasor
    if sign:
        value_i, value_q = -value_i, -value_q
    return value_i * cosine + value_q * sine, value_q * cosine - value_i * sine


# engine

@dataclass
class WindowState:
    descriptor: Descriptor
    phase: int
    frequency: int
    rate: int
    code_phase: int
    code_rate: int
    started: bool = False
    parity: int = 0
    epoch_fresh: bool = True
    epoch_flag: bool = False
    dwell_flag: bool = False
    epoch: int = 0
    interval: int = 0
    wipe: int = 0
    dwells: int = 0
    replica: np.ndarray = field(default=None, repr=False)


@dataclass
class Event:
    kind: str
    window: int
    block: int
    sample: int
    parity: int


class Engine:
    def __init__(self, codes, taps=32, ctrl=0, win_enable=0xFFF):
        if not 1 <= taps <= BANK_TAPS:
            raise ValueError("taps out of range")
        self.codes = codes
        self.taps = taps
        self.take_ctrl(ctrl)
        self.win_enable = win_enable
        self.windows = [None] * WINDOWS
        self.bank = np.zeros((2, WINDOWS * BANK_TAPS, 2), dtype=np.int64)
        self.coherent = np.zeros((WINDOWS, BINS, BANK_TAPS, 2), dtype=np.int64)
        self.power = np.zeros((WINDOWS, BINS, BANK_TAPS), dtype=np.int64)
        self.reports = []
        self.events = []
        self.aid_interrupt = False
        self.coherent_peak = 0
        self.bank_peak = 0

    # CTRL as the core takes it at the start of a block, so every epoch closed in the block is combined
    # with these fields, however long it waits in the combiner
    def take_ctrl(self, ctrl):
        self.enable = ctrl & 1
        self.power_shift = field_value(ctrl, 12, 8)
        self.bin_step = field_value(ctrl, 23, 16)

    def load(self, descriptor):
        if not descriptor.well_formed():
            raise ValueError("malformed descriptor")
        state = WindowState(
            descriptor=descriptor,
            phase=descriptor.carrier_phase,
            frequency=descriptor.carrier_frequency,
            rate=descriptor.carrier_rate,
            code_phase=descriptor.code_phase,
            code_rate=descriptor.code_rate,
            wipe=descriptor.wipe_index,
        )
        state.replica = replica_table(self.codes.chip_values(descriptor.slot))
        self.windows[descriptor.window] = state

    def run_set(self):
        if not self.enable:
            return []
        return [w for w in range(WINDOWS) if self.windows[w] is not None and (self.win_enable >> w) & 1]

    # a window's phases hold only for the block after its last pass
    def unload(self, window, block):
        if self.windows[window] is None:
            return
        self.windows[window] = None
        self.aid_interrupt = True
        self.events.append(Event("unload", window, block, -1, -1))

    # stop_after abandons the block after that many passes, as an overrun, a cleared ENABLE or a sample reset does
    def run_block(self, block, nibbles, stop_after=None):
        run_set = self.run_set()
        for window in range(WINDOWS):
            if window not in run_set:
                self.unload(window, block)

        i, q = decode_samples(nibbles)
        for position, window in enumerate(run_set):
            if stop_after is not None and position >= stop_after:
                self.unload(window, block)
            else:
                self.run_pass(window, block, i, q)

    # a completed block that is never started, or a reset of the sample domain
    def unload_all(self, block):
        for window in range(WINDOWS):
            self.unload(window, block)

    def run_pass(self, window, block, i, q):
        state = self.windows[window]
        phases, state.phase, state.frequency = carrier_pass(state.phase, state.frequency, state.rate)
        wi, wq = wipe_off(i, q, phases)
        quarters, epoch_ends, state.code_phase = code_pass(state.code_phase, state.code_rate, self.taps)

        offsets = (quarters[:, None] - np.arange(self.taps)[None, :]) % QUARTERS
        replica = state.replica[offsets]

        start = 0
        ends = [int(end) for end in np.flatnonzero(epoch_ends)]
        if not ends or ends[-1] != BLOCK_SAMPLES - 1:
            ends.append(BLOCK_SAMPLES - 1)
        for end in ends:
            segment = slice(start, end + 1)
            sum_i = wi[segment] @ replica[segment]
            sum_q = wq[segment] @ replica[segment]
            self.dump(window, block, end, sum_i, sum_q, bool(epoch_ends[end]))
            start = end + 1

    def dump(self, window, block, sample, sum_i, sum_q, closes):
        state = self.windows[window]
        if not state.started:
            self.events.append(Event("discard", window, block, sample, -1))
            if closes:
                state.started = True
                state.parity = 0
                state.epoch_fresh = True
                state.epoch_flag = False
            return

        words = self.bank[state.parity, BANK_TAPS * window:BANK_TAPS * window + self.taps]
        if state.epoch_fresh:
            words[:, 0] = sum_i
            words[:, 1] = sum_q
            state.epoch_fresh = False
        else:
            total = words + np.stack([sum_i, sum_q], axis=1)
            clipped = np.clip(total, -32768, 32767)
            if np.any(clipped != total):
                state.epoch_flag = True
            words[:, :] = clipped
        self.bank_peak = max(self.bank_peak, int(np.abs(words).max()))
        self.events.append(Event("close" if closes else "dump", window, block, sample, state.parity))

        if closes:
            self.combine(window, block)
            state.parity ^= 1
            state.epoch_fresh = True
            state.epoch_flag = False

    def combine(self, window, block):
        state = self.windows[window]
        descriptor = state.descriptor
        words = self.bank[state.parity, BANK_TAPS * window:BANK_TAPS * window + self.taps]
        if descriptor.signal == E1C:
            sign = int(SECONDARY_E1C[state.wipe])
        else:
            sign = (descriptor.symbols >> state.wipe) & 1
        flag = state.epoch_flag
        last = state.epoch == descriptor.coherent_epochs - 1

        for bin_index in range(BINS):
            phasor = bin_phasor(state.epoch, bin_index, self.bin_step)
            for tap in range(self.taps):
                rotated_i, rotated_q = rotate(int(words[tap, 0]), int(words[tap, 1]), phasor, sign)
                record = self.coherent[window, bin_index, tap]
                if state.epoch == 0:
                    coherent_i, coherent_q = rotated_i, rotated_q
                else:
                    coherent_i = sat(int(record[0]) + rotated_i, 22)
                    coherent_q = sat(int(record[1]) + rotated_q, 22)
                    flag |= coherent_i != int(record[0]) + rotated_i or coherent_q != int(record[1]) + rotated_q
                self.coherent_peak = max(self.coherent_peak, abs(coherent_i), abs(coherent_q))
                if last:
                    added = (coherent_i * coherent_i + coherent_q * coherent_q) >> self.power_shift
                    total = added if state.interval == 0 else int(self.power[window, bin_index, tap]) + added
                    self.power[window, bin_index, tap] = usat(total, 20)
                    flag |= total != usat(total, 20)
                    coherent_i, coherent_q = 0, 0
                record[0], record[1] = coherent_i, coherent_q

        state.dwell_flag |= flag
        state.wipe = (state.wipe + 1) % 25
        state.epoch += 1
        if state.epoch == descriptor.coherent_epochs:
            state.epoch = 0
            state.interval += 1
            if state.interval == descriptor.intervals:
                state.interval = 0
                peaks = peak_search(self.power[window], self.taps)
                self.reports.append(Report(window, block, state.dwells, state.dwell_flag, peaks))
                state.dwells += 1
                state.dwell_flag = False


# each load is a (block, descriptor) pair, applied ahead of that block's passes
def run(codes, blocks, loads, ctrl, win_enable, taps=32):
    engine = Engine(codes, taps=taps, ctrl=ctrl, win_enable=win_enable)
    pending = sorted(enumerate(loads), key=lambda item: (item[1][0], item[0]))
    position = 0
    for number, nibbles in enumerate(blocks):
        while position < len(pending) and pending[position][1][0] <= number:
            engine.load(pending[position][1][1])
            position += 1
        engine.run_block(number, nibbles)
    return engine


def expected_beats(reports):
    ordered = sorted(enumerate(reports), key=lambda item: (item[1].window, item[0]))
    beats = []
    for _, report in ordered:
        beats.extend(report.beats())
    return beats
