#!/usr/bin/env python3
"""Write the contention case: block buffer and output queue under crowded traffic, for one branch."""

import argparse
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import iqc_model as model  # noqa: E402
import make_cases  # noqa: E402

NAME = "contention"
ENABLE = 0xFFFF
PROFILES = [0x2A, 0x3C, 0x1B, 0x00, 0x9A, 0x3C, 0x43, 0xB4, 0x08, 0xF5, 0x2A, 0x3C, 0x1B, 0x9A, 0x00, 0x3C]

# Idle cycles that leave the partition empty, with the queue drained and the gate closed
QUIET = 64

# Blocks that the queue holds before the packer drops
QUEUE_BLOCKS = 25

# Gaps after a cut burst, in cycles (0: cut by the next burst's first sample)
CUT_GAPS = (0, 1, 2, 3, 4, 6)
LEAD_GAPS = (1, 2, 3)
LENGTHS = range(1, model.BURST_SAMPLES)

# Input line kinds above the sample fields
SECTION = 1 << 38
ENABLE_WRITE = 1 << 39
READY_HOLD = 1 << 40
TIMED_ENABLE = 1 << 41

# Gate hold after the last activity, in cycles
HOLD_CYCLES = 8


class Stimulus:
    """Branch input as (valid, first, carrier, data), ring writes and bo_ready holds, in order."""

    def __init__(self):
        self.cycles = []
        self.signals = {}
        self.counts = {}
        self.section = 0

    def samples(self, carrier, count):
        if carrier not in self.signals:
            self.signals[carrier] = make_cases.CarrierSignal(5000 + carrier, 0.013 + 0.009 * carrier,
                                                             -0.031 - 0.005 * carrier)
            self.counts[carrier] = 0
        level = 2 + (self.counts[carrier] * 3 + carrier) % 7
        self.counts[carrier] += 1
        amplitude = make_cases.amplitude_for(level)
        return [self.signals[carrier].sample(amplitude) for _ in range(count)]

    def burst(self, carrier, count=model.BURST_SAMPLES):
        for n, (i, q) in enumerate(self.samples(carrier, count)):
            self.cycles.append((1, int(n == 0), carrier, model.join_sample(i, q)))

    def idle(self, count):
        self.cycles += [(0, 0, 0, 0)] * count

    def enable(self, value):
        self.cycles.append(("enable", value))

    def timed_enable(self, value, wake, start):
        """A CARRIER_ENABLE write whose request the core sees at edge k, a stray sample at edge
        k + wake (0 for none) and the next burst's first sample at edge k + start."""
        self.cycles.append(("timed", value, wake, start))

    def ready_hold(self, hold):
        self.cycles.append(("ready", int(hold)))

    def begin(self):
        self.section += 1
        self.cycles.append(("section", self.section))


def alternating(stimulus):
    """Full bursts back to back: two carriers in turn, then every carrier in turn, then one carrier."""
    for pair in ((0, 1), (5, 12), (3, 3)):
        stimulus.begin()
        for n in range(10):
            stimulus.burst(pair[n % 2])
        stimulus.idle(QUIET)
    stimulus.begin()
    for n in range(2 * model.CARRIERS):
        stimulus.burst((7 * n) % model.CARRIERS)
    stimulus.idle(QUIET)


def cut_bursts(stimulus):
    """A full burst of j, k cut after some samples and a gap, then m in full, while j's block issues."""
    index = 0
    for gap in CUT_GAPS:
        stimulus.begin()
        for length in LENGTHS:
            j = index % model.CARRIERS
            k = j if index % 5 == 0 else (j + 3) % model.CARRIERS
            m = (j + 6) % model.CARRIERS
            stimulus.burst(j)
            stimulus.burst(k, length)
            stimulus.idle(gap)
            stimulus.burst(m)
            stimulus.burst(j)
            stimulus.idle(QUIET)
            index += 1


def late_cuts(stimulus):
    """A cut burst that starts a few cycles after a full one, so that its samples and its abort
    meet the word reads of the full burst's block in another phase, and a gap after it."""
    index = 0
    for lead in LEAD_GAPS:
        stimulus.begin()
        for length in LENGTHS:
            j = (index * 5) % model.CARRIERS
            k = j if index % 3 == 0 else (j + 7) % model.CARRIERS
            m = (j + 11) % model.CARRIERS
            stimulus.burst(j)
            stimulus.idle(lead)
            stimulus.burst(k, length)
            stimulus.idle(1 + length % 5)
            stimulus.burst(m)
            stimulus.idle(QUIET)
            index += 1


def double_cuts(stimulus):
    """Two cut bursts between full ones, and a cut burst with nothing behind it."""
    stimulus.begin()
    for length in LENGTHS:
        j = length % model.CARRIERS
        k = (j + 5) % model.CARRIERS
        m = (j + 9) % model.CARRIERS
        stimulus.burst(j)
        stimulus.burst(k, length)
        stimulus.burst(m, model.BURST_SAMPLES - length)
        stimulus.idle(length % 3)
        stimulus.burst(k)
        stimulus.burst(j, length)
        stimulus.idle(QUIET)


def drops(stimulus):
    """bo_ready low over 28 blocks of four carriers: the queue takes 25 and the packer drops the rest."""
    stimulus.begin()
    stimulus.ready_hold(True)
    for n in range(QUEUE_BLOCKS + 3):
        stimulus.burst((2, 9, 14, 4)[n % 4])
    stimulus.idle(QUIET)
    stimulus.ready_hold(False)
    stimulus.idle(4 * QUIET)
    for n in range(8):
        stimulus.burst((2, 9, 14, 4)[n % 4])
    stimulus.idle(QUIET)


def enables(stimulus):
    """Carriers disabled and enabled again between bursts, with bursts of a disabled carrier."""
    stimulus.begin()
    stimulus.enable(ENABLE & ~0x0102)
    stimulus.burst(1)
    stimulus.burst(8)
    stimulus.burst(2)
    stimulus.burst(1, 9)
    stimulus.burst(2)
    stimulus.idle(QUIET)
    stimulus.enable(ENABLE)
    stimulus.burst(8)
    stimulus.burst(1)
    stimulus.burst(2)
    stimulus.burst(8)
    stimulus.idle(QUIET)


def enable_timing(stimulus):
    """A CARRIER_ENABLE write that meets a burst of the carrier on an idle branch, with the gate
    still open from a stray sample or closed, one edge either side of the change."""
    stimulus.begin()
    for carrier, wake, start in ((6, -5, 2), (6, -11, 2), (6, -11, 3), (6, 0, 2), (6, -5, 1),
                                 (13, -6, 2), (13, -7, 2), (13, -8, 2)):
        stimulus.enable(ENABLE & ~(1 << carrier))
        stimulus.idle(QUIET)
        stimulus.timed_enable(ENABLE, wake, start)
        stimulus.burst(carrier)
        stimulus.idle(QUIET)
        stimulus.timed_enable(ENABLE & ~(1 << carrier), wake, start)
        stimulus.burst(carrier)
        stimulus.idle(QUIET)


def build():
    stimulus = Stimulus()
    stimulus.idle(4)
    alternating(stimulus)
    cut_bursts(stimulus)
    late_cuts(stimulus)
    double_cuts(stimulus)
    drops(stimulus)
    enables(stimulus)
    enable_timing(stimulus)
    return stimulus


class DropPhase:
    """The packer's decision while bo_ready is held low from an empty queue."""

    def __init__(self):
        self.holding = False
        self.held = 0

    def __call__(self, block):
        if not self.holding:
            return False
        self.held += 1
        return self.held > QUEUE_BLOCKS


def run(stimulus, taps):
    phase = DropPhase()
    branch = model.Branch(0, taps, drop_decision=phase)
    branch.configure(ENABLE, PROFILES)
    sections = []
    timed = None
    for entry in stimulus.cycles:
        if timed is not None and entry[0] == 1 and entry[1] == 1:
            # The new table judges the burst when its first edge is at or after the edge that
            # takes the table: k + 2 with the gate open in cycle k + 1, else k + 3
            value, wake, start = timed
            gate_open = wake != 0 and wake + HOLD_CYCLES >= 1
            if start >= (2 if gate_open else 3):
                branch.configure(enable=value)
                branch.step(*entry)
            else:
                branch.step(*entry)
                branch.configure(enable=value)
            timed = None
            continue
        if entry[0] == "timed":
            timed = entry[1:]
        elif entry[0] == "enable":
            branch.configure(enable=entry[1])
        elif entry[0] == "ready":
            phase.holding = bool(entry[1])
            phase.held = 0
        elif entry[0] == "section":
            sections.append(len(branch.blocks))
        else:
            branch.step(*entry)
    branch.finish()
    if timed is not None:
        raise SystemExit("a timed CARRIER_ENABLE write with no burst behind it")
    if branch.dropped_count != 3:
        raise SystemExit(f"{branch.dropped_count} dropped blocks, not 3")
    return branch, sections


def render(taps):
    stimulus = build()
    branch, sections = run(stimulus, taps)
    header = f"// Generated by model/make_contention_case.py for TAPS {taps}; edit the generator, not this file.\n"
    text = {}

    text["config"] = [f"{ENABLE:04x}"] + [f"{value:02x}" for value in PROFILES]

    # A run of idle cycles is one line with valid low and its length in the data field
    lines = []
    idle = 0
    for entry in stimulus.cycles:
        if isinstance(entry[0], int) and not entry[0]:
            idle += 1
            continue
        if idle:
            lines.append(f"{idle:012x}")
            idle = 0
        if entry[0] == "enable":
            lines.append(f"{ENABLE_WRITE | entry[1]:012x}")
        elif entry[0] == "ready":
            lines.append(f"{READY_HOLD | entry[1]:012x}")
        elif entry[0] == "timed":
            _, value, wake, start = entry
            lines.append(f"{TIMED_ENABLE | (wake & 0xFF) << 24 | (start & 0xFF) << 16 | value:012x}")
        elif entry[0] == "section":
            lines.append(f"{SECTION | entry[1]:012x}")
        else:
            valid, first, carrier, data = entry
            lines.append(f"{(valid << 37) | (first << 36) | (carrier << 32) | data:012x}")
    if idle:
        lines.append(f"{idle:012x}")
    text["input"] = lines

    # Queued blocks: section, carrier, last flag and word
    lines = []
    section = 0
    for number, block in enumerate(branch.blocks):
        while section < len(sections) and sections[section] <= number:
            section += 1
        if block.dropped:
            continue
        for w, word in enumerate(block.words):
            last = int(w == model.BLOCK_WORDS - 1)
            lines.append(f"{section:02x}{block.carrier:x}{last:x}{word:016x}")
    text["blocks"] = lines

    text["status"] = [f"{branch.malformed_count:04x}{branch.dropped_count:04x}"]

    queued = len(branch.queued())
    summary = (f"{NAME} TAPS {taps}: {len(stimulus.cycles)} cycles, {queued} blocks queued, "
               f"{branch.dropped_count} dropped, {branch.malformed_count} malformed bursts, {len(sections)} sections")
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
    print(f"{len(names)} contention files in tests/cases match the generator")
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
