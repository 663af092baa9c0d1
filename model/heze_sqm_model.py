# =============================================================================
# heze_sqm_model.py
# Bit-exact reference model of Heze-SQM
# =============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# =============================================================================
# Constants
# =============================================================================

CODE_LENGTH      = 1023
TAP_COUNT        = 12
PAIR_COUNT       = 5
BIN_WORDS        = 512
NUM_CHANNELS     = 12

TYPE_DUMP        = 0
TYPE_RATIO       = 1
TYPE_BIN         = 2
DUMP_LENGTH      = 2 * TAP_COUNT
RATIO_LENGTH     = PAIR_COUNT + 2
BIN_LENGTH       = BIN_WORDS

COUNTER_MAX      = 0xFFFF
Q214_MIN         = -32768
Q214_MAX         = 32767
FLAG_LOW_PROMPT  = 1 << 20

CARRIER_COS = (7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6)
CARRIER_SIN = (0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3)

# G2 phase selector taps of PRN 1 to 32 (IS-GPS-200, table 3-Ia)
G2_TAPS = {
    1: (2, 6),   2: (3, 7),   3: (4, 8),   4: (5, 9),
    5: (1, 9),   6: (2, 10),  7: (1, 8),   8: (2, 9),
    9: (3, 10),  10: (2, 3),  11: (3, 4),  12: (5, 6),
    13: (6, 7),  14: (7, 8),  15: (8, 9),  16: (9, 10),
    17: (1, 4),  18: (2, 5),  19: (3, 6),  20: (4, 7),
    21: (5, 8),  22: (6, 9),  23: (1, 3),  24: (4, 6),
    25: (5, 7),  26: (6, 8),  27: (7, 9),  28: (8, 10),
    29: (1, 6),  30: (2, 7),  31: (3, 8),  32: (4, 9),
}

# =============================================================================
# Field helpers
# =============================================================================


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def word32(value):
    return value & 0xFFFFFFFF


def saturating_increment(count):
    return min(count + 1, COUNTER_MAX)


# =============================================================================
# C/A code
# =============================================================================


def ca_code_bits(prn):
    """Return the 1023 code bits of a PRN, chip 0 first."""
    first, second = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    bits = []
    for _ in range(CODE_LENGTH):
        bits.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return bits


def ca_code_chips(prn):
    """Return the code as chip values, +1 for bit 0 and -1 for bit 1."""
    return [1 - 2 * bit for bit in ca_code_bits(prn)]


_CHIP_CACHE = {}


def chips_of(prn):
    if prn not in _CHIP_CACHE:
        _CHIP_CACHE[prn] = ca_code_chips(prn)
    return _CHIP_CACHE[prn]


# =============================================================================
# Per-sample arithmetic
# =============================================================================


def mix(i, q, carrier_phase):
    k = (carrier_phase >> 28) & 0xF
    cos = CARRIER_COS[k]
    sin = CARRIER_SIN[k]
    return i * cos + q * sin, q * cos - i * sin


def tap_chip(chips, chip, code_phase, offset):
    position = (code_phase >> 21) + offset
    return chips[(chip + (position >> 11)) % CODE_LENGTH]


def bin_decision(chips, chip, code_phase):
    """Return (binned, address of the I word) for one sample.

    The Q word lies 128 words above the I word.
    """
    half = code_phase >> 25
    if half < 64:
        earlier = chips[(chip - 1) % CODE_LENGTH]
        later = chips[chip]
        bin_index = half + 64
    else:
        earlier = chips[chip]
        later = chips[(chip + 1) % CODE_LENGTH]
        bin_index = half - 64
    if earlier == later:
        return False, None
    polarity = 0 if later > 0 else 1
    return True, (polarity << 8) | bin_index


# =============================================================================
# Ratio tests
# =============================================================================


def truncated_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def saturate_q214(value):
    if value < Q214_MIN:
        return Q214_MIN, True
    if value > Q214_MAX:
        return Q214_MAX, True
    return value, False


@dataclass
class PairConfig:
    enable: bool = False
    early: int = 0
    late: int = 0
    diff_expect: int = 0
    diff_thresh: int = 0
    sum_expect: int = 0
    sum_thresh: int = 0


@dataclass
class MetricConfig:
    enable: bool = False
    prompt: int = 0
    min_prompt: int = 0
    pairs: list = field(default_factory=lambda: [PairConfig() for _ in range(PAIR_COUNT)])


@dataclass
class RatioResult:
    prompt: int
    diff: list
    sum: list
    flags: int


def tap_sum(i_sums, tap):
    """I sum of a tap number, tap numbers 12 to 15 read as zero."""
    return i_sums[tap] if 0 <= tap < TAP_COUNT else 0


def ratio_tests(i_sums, metric):
    prompt = tap_sum(i_sums, metric.prompt)
    diff = [0] * PAIR_COUNT
    total = [0] * PAIR_COUNT
    flags = 0

    if prompt == 0 or abs(prompt) < metric.min_prompt:
        return RatioResult(prompt, diff, total, FLAG_LOW_PROMPT)

    for k, pair in enumerate(metric.pairs):
        if not pair.enable:
            continue
        early = tap_sum(i_sums, pair.early)
        late = tap_sum(i_sums, pair.late)

        diff[k], diff_saturated = saturate_q214(truncated_divide((early - late) << 14, prompt))
        total[k], sum_saturated = saturate_q214(truncated_divide((early + late) << 13, prompt))

        if abs(diff[k] - pair.diff_expect) > pair.diff_thresh:
            flags |= 1 << k
        if abs(total[k] - pair.sum_expect) > pair.sum_thresh:
            flags |= 1 << (5 + k)
        if diff_saturated:
            flags |= 1 << (10 + k)
        if sum_saturated:
            flags |= 1 << (15 + k)

    return RatioResult(prompt, diff, total, flags)


# =============================================================================
# Records
# =============================================================================


def header(record_type, channel, length, number):
    return (record_type << 30) | (channel << 26) | (length << 16) | (number & 0xFFFF)


def dump_record(channel, epoch_number, i_sums, q_sums):
    words = [header(TYPE_DUMP, channel, DUMP_LENGTH, epoch_number)]
    for tap in range(TAP_COUNT):
        words.append(word32(i_sums[tap]))
        words.append(word32(q_sums[tap]))
    return words


def ratio_record(channel, epoch_number, result):
    words = [header(TYPE_RATIO, channel, RATIO_LENGTH, epoch_number), word32(result.prompt)]
    for k in range(PAIR_COUNT):
        words.append(((result.diff[k] & 0xFFFF) << 16) | (result.sum[k] & 0xFFFF))
    words.append(result.flags)
    return words


def bin_record(channel, interval_number, sums):
    words = [header(TYPE_BIN, channel, BIN_LENGTH, interval_number)]
    words.extend(word32(signed(value, 26)) for value in sums)
    return words


@dataclass
class Record:
    channel: int
    kind: int
    number: int
    words: list


# =============================================================================
# Channel settings
# =============================================================================


@dataclass
class ChannelConfig:
    enable: bool = False
    prn: int = 1
    interval: int = 0
    carrier_frequency: int = 0
    code_frequency: int = 0
    start_chip: int = 0
    start_phase: int = 0
    tap_offsets: list = field(default_factory=lambda: [0] * TAP_COUNT)


# =============================================================================
# Channel
# =============================================================================


class Channel:
    def __init__(self, number, config, metric):
        self.number = number
        self.config = config
        self.metric = metric
        self.enabled = False
        self.pending_records = []

    def enable(self):
        self.enabled = True
        self.chips = chips_of(self.config.prn)
        self.carrier_phase = 0
        self.chip = min(self.config.start_chip, CODE_LENGTH - 1)
        self.code_phase = self.config.start_phase << 16

        self.i_sums = [0] * TAP_COUNT
        self.q_sums = [0] * TAP_COUNT
        self.sign_negative = False
        self.epochs_ended = 0
        self.dump_skip = 0

        self.interval_number = 0
        self.epochs_in_interval = 0
        self.open_bins = [0] * BIN_WORDS
        self.word_totals = [0] * BIN_WORDS
        self.bin_drop = 0

    def disable(self):
        self.enabled = False

    def interval_length(self):
        return self.config.interval + 1

    def step(self, i, q, dump_blocked=False, binning=True):
        """Take one accepted sample and return the records it raises.

        dump_blocked is the sink's state at an epoch end: True when the
        previous dump record is unsent or unread, so the copy is skipped.
        binning is False while a drain is overdue.
        """
        records, self.pending_records = self.pending_records, []
        if not self.enabled:
            return records
        chips = self.chips
        chip = self.chip
        code_phase = self.code_phase

        # mixer
        mixed_i, mixed_q = mix(i, q, self.carrier_phase)

        # taps
        for tap, offset in enumerate(self.config.tap_offsets):
            replica = tap_chip(chips, chip, code_phase, offset)
            self.i_sums[tap] = signed(self.i_sums[tap] + replica * mixed_i, 24)
            self.q_sums[tap] = signed(self.q_sums[tap] + replica * mixed_q, 24)

        # bins
        if binning:
            binned, address = bin_decision(chips, chip, code_phase)
            if binned:
                sign = -1 if self.sign_negative else 1
                for word, value in ((address, mixed_i), (address | 0x80, mixed_q)):
                    self.open_bins[word] += sign * value
                    self.word_totals[word] += sign * value
        else:
            self.bin_drop = saturating_increment(self.bin_drop)

        # NCO advance
        self.carrier_phase = (self.carrier_phase + self.config.carrier_frequency) & 0xFFFFFFFF
        advanced = code_phase + self.config.code_frequency
        self.code_phase = advanced & 0xFFFFFFFF
        epoch_end = False
        if advanced >> 32:
            epoch_end = chip == CODE_LENGTH - 1
            self.chip = (chip + 1) % CODE_LENGTH

        if epoch_end:
            records.extend(self.end_epoch(dump_blocked))
        return records

    def end_epoch(self, dump_blocked):
        records = []
        epoch_number = self.epochs_ended
        self.epochs_ended += 1

        if dump_blocked:
            self.dump_skip = saturating_increment(self.dump_skip)
        else:
            records.append(Record(self.number, TYPE_DUMP, epoch_number & 0xFFFF,
                                  dump_record(self.number, epoch_number, self.i_sums, self.q_sums)))
            if self.metric.enable:
                result = ratio_tests(self.i_sums, self.metric)
                records.append(Record(self.number, TYPE_RATIO, epoch_number & 0xFFFF,
                                      ratio_record(self.number, epoch_number, result)))

        # data sign, stored whether or not the copy was made
        self.sign_negative = tap_sum(self.i_sums, self.metric.prompt) < 0

        self.i_sums = [0] * TAP_COUNT
        self.q_sums = [0] * TAP_COUNT

        # interval end
        self.epochs_in_interval += 1
        if self.epochs_in_interval >= self.interval_length():
            records.append(self.end_interval())
        return records

    def end_interval(self):
        record = Record(self.number, TYPE_BIN, self.interval_number & 0xFFFF,
                        bin_record(self.number, self.interval_number, self.open_bins))
        self.interval_number += 1
        self.epochs_in_interval = 0
        self.open_bins = [0] * BIN_WORDS
        return record


# =============================================================================
# Register file and block
# =============================================================================


class HezeSqm:
    def __init__(self, num_channels=NUM_CHANNELS):
        self.num_channels = num_channels
        self.metric = MetricConfig()
        self.channels = [Channel(number, ChannelConfig(), self.metric)
                         for number in range(num_channels)]

    def write(self, address, data, strobe=0xF):
        """Make one APB write. Returns False where the port answers pslverr."""
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        if address >= 0x400:
            number, offset = divmod(address - 0x400, 0x40)
            if number >= self.num_channels or offset > 0x24:
                return False
            return self.write_channel(self.channels[number], offset, data, mask)

        metric = self.metric
        if address == 0x010:
            value = self.merge(self.read_metric_ctrl(), data, mask)
            metric.enable = bool(value & 1)
            metric.prompt = (value >> 8) & 0xF
            return True
        if address == 0x014:
            metric.min_prompt = self.merge(metric.min_prompt, data, mask) & 0xFFFFFF
            return True
        if 0x020 <= address < 0x070 and (address & 0xF) != 0xC:
            pair = metric.pairs[(address - 0x020) >> 4]
            slot = address & 0xF
            if slot == 0x0:
                value = self.merge((pair.enable << 31) | (pair.late << 8) | pair.early, data, mask)
                pair.early = value & 0xF
                pair.late = (value >> 8) & 0xF
                pair.enable = bool(value >> 31 & 1)
            elif slot == 0x4:
                value = self.merge(((pair.diff_thresh << 16) | (pair.diff_expect & 0xFFFF)), data, mask)
                pair.diff_expect = signed(value, 16)
                pair.diff_thresh = value >> 16
            else:
                value = self.merge(((pair.sum_thresh << 16) | (pair.sum_expect & 0xFFFF)), data, mask)
                pair.sum_expect = signed(value, 16)
                pair.sum_thresh = value >> 16
            return True
        return False

    @staticmethod
    def merge(old, data, mask):
        return (old & ~mask & 0xFFFFFFFF) | (data & mask)

    def read_metric_ctrl(self):
        return int(self.metric.enable) | (self.metric.prompt << 8)

    def write_channel(self, channel, offset, data, mask):
        config = channel.config
        if offset == 0x00:
            old = int(config.enable) | ((config.prn - 1) << 8) | (config.interval << 16)
            value = self.merge(old, data, mask)
            config.prn = ((value >> 8) & 0x1F) + 1
            config.interval = (value >> 16) & 0xFF
            enable = bool(value & 1)
            if enable and not config.enable:
                config.enable = True
                channel.enable()
            elif not enable and config.enable:
                config.enable = False
                channel.disable()
            elif channel.enabled and channel.epochs_in_interval >= channel.interval_length():
                channel.pending_records.append(channel.end_interval())
            return True
        if offset == 0x04:
            config.carrier_frequency = self.merge(config.carrier_frequency, data, mask)
            return True
        if offset == 0x08:
            config.code_frequency = self.merge(config.code_frequency, data, mask)
            return True
        if offset == 0x0C:
            old = config.start_chip | (config.start_phase << 16)
            value = self.merge(old, data, mask)
            config.start_chip = value & 0x3FF
            config.start_phase = value >> 16
            return True
        if 0x10 <= offset <= 0x24:
            first = 2 * ((offset - 0x10) >> 2)
            old = ((config.tap_offsets[first] & 0x1FFF)
                   | ((config.tap_offsets[first + 1] & 0x1FFF) << 16))
            value = self.merge(old, data, mask)
            config.tap_offsets[first] = signed(value, 13)
            config.tap_offsets[first + 1] = signed(value >> 16, 13)
            return True
        return False

    def sample(self, i, q, dump_blocked=None, binning=None):
        """Offer one accepted sample to every channel, return raised records.

        dump_blocked and binning may map a channel number to its flag.
        """
        records = []
        for channel in self.channels:
            blocked = bool(dump_blocked and dump_blocked.get(channel.number))
            allowed = not binning or binning.get(channel.number, True)
            records.extend(channel.step(i, q, blocked, allowed))
        return records



# =============================================================================
# Files
# =============================================================================


def read_memh(path):
    """Read a counted $readmemh file: the first word is the entry count."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: entry count does not match the file")
    return words[1:]


def write_memh(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def unpack_sample(entry):
    return signed(entry >> 4, 4), signed(entry, 4)


def run(setup, samples, num_channels=NUM_CHANNELS):
    """Apply the setup writes, feed the samples and return all records."""
    block = HezeSqm(num_channels)
    for entry in setup:
        block.write(entry >> 32, entry & 0xFFFFFFFF)
    records = []
    for entry in samples:
        records.extend(block.sample(*unpack_sample(entry)))
    return block, records


def stream_words(records, channel=0, kinds=(TYPE_DUMP, TYPE_RATIO)):
    words = []
    for record in records:
        if record.channel == channel and record.kind in kinds:
            words.extend(record.words)
    return words


# =============================================================================
# Command line
# =============================================================================

KIND_NAMES = {TYPE_DUMP: "dump", TYPE_RATIO: "ratio", TYPE_BIN: "bin"}


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run the Heze-SQM reference model on a setup and a sample file.")
    parser.add_argument("setup", help="APB writes, 64-bit {address, data} entries")
    parser.add_argument("samples", help="samples, 8-bit {i, q} entries")
    parser.add_argument("--channels", type=int, default=NUM_CHANNELS,
                        help="NUM_CHANNELS of the block (default %(default)s)")
    parser.add_argument("--bins", action="store_true",
                        help="also print bin records, each sample in the interval open at its time")
    parser.add_argument("--memh", type=int, metavar="CHANNEL",
                        help="print only the dump and ratio words of one channel, as a counted memh file")
    arguments = parser.parse_args(argv)

    block, records = run(read_memh(arguments.setup), read_memh(arguments.samples), arguments.channels)

    if arguments.memh is not None:
        words = stream_words(records, arguments.memh)
        print(f"{len(words):08x}")
        for word in words:
            print(f"{word:08x}")
        return 0

    for record in records:
        if record.kind == TYPE_BIN and not arguments.bins:
            continue
        print(f"{KIND_NAMES[record.kind]:5s} channel {record.channel:2d} number {record.number:5d}")
        payload = record.words
        for start in range(0, len(payload), 8):
            print("   " + " ".join(f"{word:08x}" for word in payload[start:start + 8]))

    for channel in block.channels:
        if channel.enabled:
            print(f"channel {channel.number:2d} epochs {channel.epochs_ended} "
                  f"intervals {channel.interval_number} dump_skip {channel.dump_skip} "
                  f"bin_drop {channel.bin_drop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
