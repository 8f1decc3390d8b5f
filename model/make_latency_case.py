#!/usr/bin/env python3
"""Write the latency case: short malformed bursts between two full bursts, for one branch."""

import argparse
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import iqc_model as model  # noqa: E402
import make_cases  # noqa: E402

NAME = "latency"
ENABLE = 0xFFFF
PROFILES = [0x3C, 0x00, 0x2A, 0x1B, 0x3C, 0xF5, 0x9A, 0x08, 0xB4, 0x43, 0x3C, 0x2A, 0x00, 0x1B, 0x3C, 0x9A]

# Idle cycles that leave the partition empty, with the queue drained and the gate closed
QUIET = 56

# Variant bits. Without HISTORY_VALID a malformed burst of k clears its history, or with
# CLEARED_BY_ENABLE an enable of k after a disable.
HISTORY_VALID = 1
CUT_BY_GAP = 2
NEXT_IS_FIRST = 4
CLEARED_BY_ENABLE = 8
VARIANTS = list(range(8)) + [CLEARED_BY_ENABLE | cut | next_is_first for next_is_first in (0, NEXT_IS_FIRST)
                             for cut in (0, CUT_BY_GAP)]
LENGTHS = range(1, model.BURST_SAMPLES)

# Block roles
PREAMBLE = 0
FIRST = 1
NEXT = 2

# Role of the cut burst, for the burst FIFO's peaks
CUT = 3

# Input line flags: the 32nd sample of a burst that gives a block, and a CARRIER_ENABLE write
BURST_END = 1 << 38
ENABLE_WRITE = 1 << 39


def variant_name(variant):
    history = "B" if variant & HISTORY_VALID else "A after an enable" if variant & CLEARED_BY_ENABLE else "A"
    cut = "gap" if variant & CUT_BY_GAP else "first"
    after = "m=j" if variant & NEXT_IS_FIRST else "m new"
    return f"case {history}, cut by {cut}, {after}"


class Stimulus:
    """Branch input as (valid, first, carrier, data, flags), and the tag of every full burst."""

    def __init__(self):
        self.cycles = []
        self.tags = []
        self.signals = {}
        self.counts = {}

    def samples(self, carrier, count):
        if carrier not in self.signals:
            self.signals[carrier] = make_cases.CarrierSignal(3000 + carrier, 0.017 + 0.011 * carrier,
                                                             -0.029 - 0.007 * carrier)
            self.counts[carrier] = 0
        level = 3 + (self.counts[carrier] + carrier) % 5
        self.counts[carrier] += 1
        amplitude = make_cases.amplitude_for(level)
        return [self.signals[carrier].sample(amplitude) for _ in range(count)]

    def burst(self, carrier, tag, count=model.BURST_SAMPLES):
        variant, _, role = tag
        for n, (i, q) in enumerate(self.samples(carrier, count)):
            flags = (variant << 44) | (role << 40)
            if n == model.BURST_SAMPLES - 1:
                flags |= BURST_END
            self.cycles.append((1, int(n == 0), carrier, model.join_sample(i, q), flags))
        if count == model.BURST_SAMPLES:
            self.tags.append(tag)

    def idle(self, count):
        self.cycles += [(0, 0, 0, 0, 0)] * count

    def enable(self, value):
        self.cycles.append(("enable", value))


def scenario(stimulus, index, variant, length):
    """Carrier j in full, k cut after length samples, then m in full.

    Every carrier used is written back at least once before, so that m's load must read.
    """
    j = index % model.CARRIERS
    k = (j + 2 * ((index // model.CARRIERS) % 7) + 1) % model.CARRIERS
    m = j if variant & NEXT_IS_FIRST else (j + 2 * ((index // model.CARRIERS) % 7) + 2) % model.CARRIERS
    preamble = (variant, length, PREAMBLE)

    # History of k valid (B) or cleared by a malformed burst (A)
    if variant & (HISTORY_VALID | CLEARED_BY_ENABLE):
        stimulus.burst(k, preamble)
    else:
        stimulus.burst(k, preamble, 3)
        stimulus.idle(QUIET)
    stimulus.burst(j, preamble)
    if m != j:
        stimulus.burst(m, preamble)
    stimulus.idle(QUIET)
    if variant & CLEARED_BY_ENABLE:
        stimulus.enable(ENABLE & ~(1 << k))
        stimulus.enable(ENABLE)
        stimulus.idle(8)

    stimulus.burst(j, (variant, length, FIRST))
    stimulus.burst(k, (variant, length, CUT), length)
    if variant & CUT_BY_GAP:
        stimulus.idle(1)
    stimulus.burst(m, (variant, length, NEXT))
    stimulus.idle(QUIET)


def build():
    stimulus = Stimulus()
    stimulus.idle(4)
    index = 0
    for variant in VARIANTS:
        for length in LENGTHS:
            scenario(stimulus, index, variant, length)
            index += 1
    return stimulus


def run(stimulus, taps):
    branch = model.Branch(0, taps)
    branch.configure(ENABLE, PROFILES)
    for entry in stimulus.cycles:
        if entry[0] == "enable":
            branch.configure(enable=entry[1])
        else:
            branch.step(*entry[:4])
    branch.finish()
    blocks = branch.queued()
    if len(blocks) != len(stimulus.tags) or branch.stray_count or branch.disabled_count:
        raise SystemExit(f"{len(blocks)} blocks for {len(stimulus.tags)} full bursts, "
                         f"{branch.stray_count} strays, {branch.disabled_count} disabled bursts")
    cleared = [v for v in VARIANTS if not v & (HISTORY_VALID | CLEARED_BY_ENABLE)]
    if branch.malformed_count != (len(VARIANTS) + len(cleared)) * len(LENGTHS):
        raise SystemExit(f"{branch.malformed_count} malformed bursts, not one per scenario and per case A preamble")
    return branch, blocks


def render(taps):
    stimulus = build()
    branch, blocks = run(stimulus, taps)
    header = f"// Generated by model/make_latency_case.py for TAPS {taps}; edit the generator, not this file.\n"
    text = {}

    text["config"] = [f"{ENABLE:04x}"] + [f"{value:02x}" for value in PROFILES]

    # A run of idle cycles is one line with valid low and its length in the data field
    lines = []
    idle = 0
    for entry in stimulus.cycles:
        if entry[0] != "enable" and not entry[0]:
            idle += 1
            continue
        if idle:
            lines.append(f"{idle:012x}")
            idle = 0
        if entry[0] == "enable":
            lines.append(f"{ENABLE_WRITE | entry[1]:012x}")
            continue
        valid, first, carrier, data, flags = entry
        lines.append(f"{flags | (valid << 37) | (first << 36) | (carrier << 32) | data:012x}")
    if idle:
        lines.append(f"{idle:012x}")
    text["input"] = lines

    lines = []
    for block, (variant, length, role) in zip(blocks, stimulus.tags):
        for w, word in enumerate(block.words):
            last = int(w == model.BLOCK_WORDS - 1)
            lines.append(f"{variant:x}{length:02x}{role:x}{block.carrier:x}{last:x}{word:016x}")
    text["blocks"] = lines

    text["status"] = [f"{branch.malformed_count:04x}{branch.dropped_count:04x}"]

    summary = (f"{NAME} TAPS {taps}: {len(stimulus.cycles)} cycles, {len(blocks)} blocks, "
               f"{branch.malformed_count} malformed bursts, exponents {sorted({b.exponent for b in blocks})}")
    return {kind: header + "\n".join(lines) + "\n" for kind, lines in text.items()}, summary


def write(folder, taps, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    files, summary = render(taps)
    names = []
    for kind, content in files.items():
        path = folder / f"{NAME}_{kind}.hex"
        if len(content) > make_cases.SIZE_LIMIT:
            raise SystemExit(f"{path.name} is {len(content)} bytes, over the limit")
        path.write_text(content)
        names.append(path.name)
    if not quiet:
        print(summary)
    return names


def check():
    with tempfile.TemporaryDirectory() as scratch:
        names = write(pathlib.Path(scratch), model.TAPS, quiet=True)
        differ = [name for name in names if not (make_cases.CASES / name).exists()
                  or (make_cases.CASES / name).read_text() != (pathlib.Path(scratch) / name).read_text()]
    for name in differ:
        print(f"differs from the generator: tests/cases/{name}")
    if differ:
        return 1
    print(f"{len(names)} latency files in tests/cases match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh generation")
    parser.add_argument("--taps", type=int, default=model.TAPS, help="filter length for --out runs")
    parser.add_argument("--out", type=pathlib.Path, help="write to this folder instead of tests/cases")
    arguments = parser.parse_args()

    if arguments.taps != model.TAPS and arguments.out is None:
        parser.error("tests/cases holds the default TAPS only; give --out with --taps")
    if arguments.check:
        return check()
    write(arguments.out or make_cases.CASES, arguments.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
