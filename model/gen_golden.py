# =============================================================================
# gen_golden.py
# Writes the golden test cases of the reference model
# =============================================================================

import argparse
import pathlib
import sys

import numpy as np

import heze_sqm_model as model

# =============================================================================
# Case settings
# =============================================================================

PRN              = 7
INTERVAL         = 1                # two epochs
CARR_FREQ        = 0x1F35C28F       # 0.1219 cycles a sample
CODE_FREQ        = 1 << 30          # four samples a chip
START_CHIP       = 1000
START_PHASE      = 0x1333           # 0.075 chip
TAP_OFFSETS      = (0, -51, 51, -102, 102, -205, 205, -410, 410, -2048, 2048, 4095)

METRIC_PROMPT    = 0
MIN_PROMPT       = 10000
# pair: early tap, late tap, diff expect, diff thresh, sum expect, sum thresh
PAIRS = (
    (2,  1,       0,   100,  16384,     0),
    (4,  3,    2000,  1000,  16000,   384),
    (6,  5,    5000,   500,  14000,   300),
    (7,  8,  -10000,   300,  16384,   300),
    (10, 9,       0, 40000,   4000,   200),
)

EPOCHS           = 6
SAMPLES          = EPOCHS * 4092
SEED             = 20070
AMPLITUDE        = 2.5
NOISE_SIGMA      = 2.0
CODE_ERROR       = 0.2              # chips, signal ahead of the replica
CARRIER_PHASE    = 0.35             # radians at the first sample
CARRIER_DRIFT    = 0.1              # cycles over the whole run
DATA_FLIP_EPOCH  = 3

# Folders below tests/cases and the channels that each case enables, with
# the same settings. The second case reaches the last channel of heze_sqm12.
CASES = {
    "golden":   (0,),
    "golden12": (0, 11),
}

# Every case drives the same samples. This case holds the file, and the
# others link to it.
SAMPLES_CASE = "golden"

# =============================================================================
# Setup writes
# =============================================================================


def field13(offset):
    return offset & 0x1FFF


def channel_base(channel):
    return 0x400 + 0x40 * channel


def setup_writes(channels):
    writes = [(0x014, MIN_PROMPT)]
    for k, (early, late, diff_expect, diff_thresh, sum_expect, sum_thresh) in enumerate(PAIRS):
        base = 0x020 + 0x10 * k
        writes.append((base + 0x0, (1 << 31) | (late << 8) | early))
        writes.append((base + 0x4, (diff_thresh << 16) | (diff_expect & 0xFFFF)))
        writes.append((base + 0x8, (sum_thresh << 16) | (sum_expect & 0xFFFF)))
    writes.append((0x010, (METRIC_PROMPT << 8) | 1))

    for channel in channels:
        base = channel_base(channel)
        writes.append((base + 0x04, CARR_FREQ))
        writes.append((base + 0x08, CODE_FREQ))
        writes.append((base + 0x0C, (START_PHASE << 16) | START_CHIP))
        for pair in range(model.TAP_COUNT // 2):
            low, high = TAP_OFFSETS[2 * pair], TAP_OFFSETS[2 * pair + 1]
            writes.append((base + 0x10 + 4 * pair, (field13(high) << 16) | field13(low)))

    # channel enables last
    for channel in channels:
        writes.append((channel_base(channel), (INTERVAL << 16) | ((PRN - 1) << 8) | 1))
    return writes


# =============================================================================
# Signal
# =============================================================================


def quantize(values):
    return np.clip(np.rint(values), -8, 7).astype(np.int64)


def make_samples():
    chips = np.array(model.ca_code_chips(PRN), dtype=np.float64)
    index = np.arange(SAMPLES, dtype=np.float64)

    # code and data
    replica_position = START_CHIP + START_PHASE / 65536.0 + index * CODE_FREQ / 2.0**32
    signal_position = replica_position + CODE_ERROR
    code = chips[np.floor(signal_position).astype(np.int64) % model.CODE_LENGTH]
    data = np.where(np.floor(signal_position / model.CODE_LENGTH) >= DATA_FLIP_EPOCH, -1.0, 1.0)

    # carrier
    cycles = index * (CARR_FREQ / 2.0**32 + CARRIER_DRIFT / SAMPLES)
    phase = CARRIER_PHASE + 2.0 * np.pi * cycles
    baseband = AMPLITUDE * data * code

    # RandomState keeps its stream fixed across NumPy releases, unlike Generator.
    noise = np.random.RandomState(SEED).normal(0.0, NOISE_SIGMA, size=(2, SAMPLES))
    i = quantize(baseband * np.cos(phase) + noise[0])
    q = quantize(baseband * np.sin(phase) + noise[1])
    return [((int(a) & 0xF) << 4) | (int(b) & 0xF) for a, b in zip(i, q)]


# =============================================================================
# Case checks
# =============================================================================


def check_case(records, channel):
    dumps = [r for r in records if r.channel == channel and r.kind == model.TYPE_DUMP]
    ratios = [r for r in records if r.channel == channel and r.kind == model.TYPE_RATIO]
    if len(dumps) != EPOCHS or len(ratios) != EPOCHS:
        raise RuntimeError(f"channel {channel}: expected {EPOCHS} dumps and ratios, "
                           f"got {len(dumps)} and {len(ratios)}")

    flags = [r.words[-1] for r in ratios]
    test_flags = [f & 0x3FF for f in flags if not f >> 20]
    if not any(f >> 20 for f in flags):
        raise RuntimeError("no ratio record has the low-prompt flag")
    if not any(test_flags) or all(f == 0x3FF for f in test_flags):
        raise RuntimeError("thresholds give no mix of passed and failed tests")

    prompts = [model.signed(r.words[1], 32) for r in ratios]
    if not (prompts[1] > 0 and prompts[-1] < 0):
        raise RuntimeError("prompt sign does not follow the data bit flip")


# =============================================================================
# Output
# =============================================================================

README = """\
.. ===========================================================================
.. README.rst
.. Golden case for {title} dumps and ratios
.. ===========================================================================

===========
Golden case
===========

1 Case
======

The files in this folder are generated by ``model/gen_golden.py`` from the
reference model and are committed together with it. They are rebuilt with
``python3 model/gen_golden.py`` from the top of the repository, and a model
test checks that they match a fresh run.

{signal}
.. table:: Settings

   ====================  =============================================
   Setting               Value
   ====================  =============================================
   CH_CTRL               PRN {prn}, INTERVAL {interval} (two epochs)
   CARR_FREQ             0x{carr:08X}
   CODE_FREQ             0x{code:08X} (four samples a chip)
   CODE_START            CHIP {chip}, PHASE 0x{phase:04X}
   Tap offsets 0 to 11   {taps}
   METRIC_CTRL           ENABLE 1, PROMPT {prompt}
   METRIC_MIN_PROMPT     {min_prompt}
   Pairs 0 to 4          Taps (early, late) {pairs}
   Samples               {samples}
   ====================  =============================================

The first epoch is short (it starts at chip {chip}), so its prompt lies below
the minimum and its ratio record carries the low-prompt flag. Pair 3 has its
taps swapped, so its difference ratio is negative and rounds toward zero. The
thresholds are set so that some tests pass and others fail.

2 Files
=======

Each file is read with ``$readmemh``. Its first line is the number of
entries that follow, one hex entry a line. The count of ``samples.memh``
needs 15 bits, so that file must be read into an array at least 16 bits
wide to avoid a truncated count.

.. table:: Files

   ================  ======  =================================================
   File              Width   Entries
   ================  ======  =================================================
   ``setup.memh``    64      APB writes in order, {{address, data}}
   ``samples.memh``  8       Samples, {{i[3:0], q[3:0]}}
   ``expect.memh``   32      Words of {title} dump and ratio records
   ================  ======  =================================================

{shared}{order}"""

SIGNAL_ONE = """\
Channel {names} alone is enabled and tracks a synthetic signal of PRN {prn}. The
signal is the C/A code {code_error} chip ahead of the replica, on a carrier
that drifts {drift} cycle from the NCO over the run, with a data bit flip at
the start of signal epoch {flip}. It is quantized to 4-bit I and Q with
seeded Gaussian noise. The settings are listed below.
"""

SIGNAL_SEVERAL = """\
Channels {names} are enabled with the same settings and track a synthetic
signal of PRN {prn}. The signal is the C/A code {code_error} chip ahead of the
replica, on a carrier that drifts {drift} cycle from the NCO over the run,
with a data bit flip at the start of signal epoch {flip}. It is quantized to
4-bit I and Q with seeded Gaussian noise. The settings are listed below.
"""

SHARED = """\
``samples.memh`` is a link to the file of ``tests/cases/{case}``, whose case
drives the same samples.

"""

ORDER_ONE = """\
The setup ends with the channel enable. Samples are driven one every fourth
core clock, from the first, after the enable's scrub of 512 clocks has
ended, because samples that arrive during the scrub are ignored. The
expected words hold every dump record followed by its ratio record, headers
included, in stream order. Bin records are not part of the case.
"""

ORDER_SEVERAL = """\
The setup ends with the channel enables. Samples are driven one every fourth
core clock, from the first, after the scrubs of the enables (512 clocks)
have ended, because samples that arrive during a scrub are ignored. The
expected words hold the records of channel {first} first, then those of
channel {others}. For each channel they hold every dump record followed by
its ratio record, headers included, in stream order. Bin records are not
part of the case.
"""


def channel_names(channels):
    names = [str(channel) for channel in channels]
    if len(names) < 2:
        return "".join(names)
    return ", ".join(names[:-1]) + " and " + names[-1]


def readme(channels):
    names = channel_names(channels)
    several = len(channels) > 1
    text = README.replace("{signal}", SIGNAL_SEVERAL if several else SIGNAL_ONE)
    text = text.replace("{order}", ORDER_SEVERAL if several else ORDER_ONE)
    text = text.replace("{shared}", "" if tuple(channels) == CASES[SAMPLES_CASE] else SHARED)
    return text.format(
        title=("channels " if several else "channel ") + names, names=names,
        first=channels[0], others=channel_names(channels[1:]),
        prn=PRN, code_error=CODE_ERROR, drift=CARRIER_DRIFT, flip=DATA_FLIP_EPOCH,
        interval=INTERVAL, carr=CARR_FREQ, code=CODE_FREQ, chip=START_CHIP,
        phase=START_PHASE, taps=", ".join(str(o) for o in TAP_OFFSETS), case=SAMPLES_CASE,
        prompt=METRIC_PROMPT, min_prompt=MIN_PROMPT,
        pairs=", ".join(f"({p[0]}, {p[1]})" for p in PAIRS), samples=SAMPLES)


def write_case(directory, channels=CASES["golden"], link_samples=False):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    writes = setup_writes(channels)
    samples = make_samples()
    setup = [(address << 32) | data for address, data in writes]
    _, records = model.run(setup, samples)
    expect = []
    for channel in channels:
        check_case(records, channel)
        expect.extend(model.stream_words(records, channel))

    model.write_memh(directory / "setup.memh", setup, 16)
    samples_path = directory / "samples.memh"
    if link_samples:
        samples_path.unlink(missing_ok=True)
        samples_path.symlink_to(pathlib.Path("..") / SAMPLES_CASE / "samples.memh")
    else:
        model.write_memh(samples_path, samples, 2)
    model.write_memh(directory / "expect.memh", expect, 8)
    (directory / "README.rst").write_text(readme(channels))
    return records


def main(argv=None):
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(description="Write the golden case files.")
    parser.add_argument("directory", nargs="?",
                        help="output folder for one case (default: every case, in tests/cases)")
    parser.add_argument("--channels", default="0",
                        help="channels of the case written to DIRECTORY, with commas between them")
    arguments = parser.parse_args(argv)
    if arguments.directory is None:
        for name, channels in CASES.items():
            write_case(cases / name, channels, link_samples=name != SAMPLES_CASE)
    else:
        write_case(arguments.directory, tuple(int(word) for word in arguments.channels.split(",")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
