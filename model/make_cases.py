#!/usr/bin/env python3
"""Write the test cases in tests/cases from the reference model."""

import argparse
import math
import pathlib
import random
import sys
import tempfile
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import iqc_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SIZE_LIMIT = 1 << 20

# Integer sine table, so that the vectors depend on no floating-point library past this line.
TABLE_BITS = 12
SINE = [round(32767 * math.sin(2 * math.pi * n / (1 << TABLE_BITS))) for n in range(1 << TABLE_BITS)]
QUARTER = 1 << (TABLE_BITS - 2)


@dataclass
class Case:
    name: str
    enables: list = field(default_factory=lambda: [0] * model.BRANCHES)
    profiles: list = field(default_factory=lambda: [[0] * model.CARRIERS for _ in range(model.BRANCHES)])
    cycles: list = field(default_factory=list)


def clip16(value):
    return model.saturate(value, -32768, 32767)


def frequency_step(cycles_per_sample):
    return round(cycles_per_sample * (1 << 32)) & 0xFFFFFFFF


class CarrierSignal:
    """Two complex tones and uniform noise, continuous over all bursts of one carrier."""

    def __init__(self, seed, first_frequency, second_frequency):
        self.random = random.Random(seed)
        self.steps = [frequency_step(first_frequency), frequency_step(second_frequency)]
        self.phases = [self.random.getrandbits(32), self.random.getrandbits(32)]

    def sample(self, amplitude):
        index = [phase >> (32 - TABLE_BITS) for phase in self.phases]
        cosine = [SINE[(n + QUARTER) % len(SINE)] for n in index]
        sine = [SINE[n] for n in index]
        self.phases = [(phase + step) & 0xFFFFFFFF for phase, step in zip(self.phases, self.steps)]

        noise_i = self.random.getrandbits(16) - 32768
        noise_q = self.random.getrandbits(16) - 32768
        i = (amplitude * (14 * cosine[0] + 5 * cosine[1]) + amplitude * noise_i) // (20 * 32767)
        q = (amplitude * (14 * sine[0] + 5 * sine[1]) + amplitude * noise_q) // (20 * 32767)
        return clip16(i), clip16(q)


def amplitude_for(level):
    """Peak amplitude for a block exponent of about level; level 8 overdrives to full scale."""
    if level == 0:
        return 200
    if level == 8:
        return 48000
    return (1 << (7 + level)) * 19 // 10


def burst_cycles(carrier, samples):
    return [(1, int(n == 0), carrier, model.join_sample(i, q)) for n, (i, q) in enumerate(samples)]


IDLE = (0, 0, 0, 0)


# Workload

WORKLOAD_BURSTS = 64
WORKLOAD_LEVELS = (0, 0, 1, 2, 3, 4, 5, 6, 7, 8)
WORKLOAD_PROFILES = (0x3C, 0x00, 0x2A, 0x1B, 0x3C, 0xF5, 0x9A, 0x08, 0xB4, 0x43)


def workload_carriers(branch):
    main = [(3 * branch + k) % model.CARRIERS for k in range(3)]
    extra = [(3 * branch + 8) % model.CARRIERS, (3 * branch + 11) % model.CARRIERS]
    order = []
    turn = 0
    for burst in range(WORKLOAD_BURSTS):
        if burst % 16 == 7:
            order.append(extra[0])
        elif burst % 16 == 13:
            order.append(extra[1])
        elif burst == 21 or (branch == 3 and burst == 22):
            order.append(order[-1])
        else:
            order.append(main[turn % 3])
            turn += 1
    return order


def workload():
    case = Case("workload")
    lanes = []
    for branch in range(model.BRANCHES):
        order = workload_carriers(branch)
        signals = {}
        counts = {}
        lane = []
        for carrier in order:
            if carrier not in signals:
                key = branch * model.CARRIERS + carrier
                signals[carrier] = CarrierSignal(1000 + key, 0.013 + 0.011 * (key * 7 % 17), -0.02 - 0.009 * (key * 5 % 19))
                counts[carrier] = 0

            # Levels rise burst by burst, so that the filter's memory of a louder burst
            # seldom lifts the next block's exponent. Level 0 comes twice because the first
            # block after full scale still carries its tail.
            amplitude = amplitude_for(WORKLOAD_LEVELS[(counts[carrier] + branch + carrier) % len(WORKLOAD_LEVELS)])
            counts[carrier] += 1
            samples = [signals[carrier].sample(amplitude) for _ in range(model.BURST_SAMPLES)]
            lane += burst_cycles(carrier, samples)
            case.enables[branch] |= 1 << carrier
        for carrier in range(model.CARRIERS):
            case.profiles[branch][carrier] = WORKLOAD_PROFILES[(carrier + branch) % len(WORKLOAD_PROFILES)]
        lanes.append(lane)
    case.cycles = [tuple(lane[n] for lane in lanes) for n in range(len(lanes[0]))]
    return case


# Directed case on branch 0

DIRECTED_ENABLE = 0x07FF
DIRECTED_PROFILES = [0x00, 0x3C, 0x3C, 0x1B, 0xF5, 0x08, 0x2A, 0xB4, 0x9A, 0x3C, 0x3C, 0, 0, 0, 0, 0]


def directed():
    case = Case("directed")
    case.enables[0] = DIRECTED_ENABLE
    case.profiles[0] = list(DIRECTED_PROFILES)
    lane = [IDLE] * 4
    signals = {c: CarrierSignal(2000 + c, 0.021 + 0.013 * c, -0.037 - 0.007 * c) for c in range(model.CARRIERS)}

    def good(carrier, amplitude=20000):
        return burst_cycles(carrier, [signals[carrier].sample(amplitude) for _ in range(model.BURST_SAMPLES)])

    def loose(carrier, amplitude=20000):
        return (1, 0, carrier, model.join_sample(*signals[carrier].sample(amplitude)))

    # impulse, step and full-scale square wave, interleaved
    impulse = [(0, 0)] * 96
    impulse[1] = (-32768, 0)
    impulse[36] = (0, -32768)
    step = [(0, 0)] * 10 + [(12000, -12000)] * 150
    square = [(32767, -32768) if (n // 4) % 2 == 0 else (-32768, 32767) for n in range(96)]
    for b in range(5):
        if b < 3:
            lane += burst_cycles(0, impulse[32 * b:32 * (b + 1)])
        lane += burst_cycles(1, step[32 * b:32 * (b + 1)])
        if b < 3:
            lane += burst_cycles(2, square[32 * b:32 * (b + 1)])
    lane += [IDLE] * 6

    # history for the carriers that go malformed next
    for carrier in (3, 4, 5, 6, 8):
        lane += good(carrier)

    # gap, then at once a good burst of another carrier
    lane += good(3)[:10] + [IDLE] + good(4) + good(7)

    # tag change: the changed sample is a stray
    lane += good(4)[:17] + [loose(6)] + good(5) + good(6)

    # bi_first again after 25 samples
    lane += good(5)[:25] + good(7) + good(3)

    # short burst, then idle
    lane += good(6)[:20] + [IDLE] * 8 + good(8)

    # first again on the same carrier
    lane += good(8)[:16] + good(8)

    # strays: one alone and a 33rd sample
    lane += [IDLE, loose(9), IDLE] + good(9) + [loose(9)] + good(10, 150)

    # disabled carrier 11, whole and malformed
    lane += good(11) + good(11)[:9] + [IDLE] + good(10, 150)

    # every carrier that went malformed, now from zero history
    for carrier in (3, 4, 5, 6, 8):
        lane += good(carrier)
    lane += good(0, 300) + good(1, 3000) + good(2, 32767)
    lane += [IDLE] * 4

    case.cycles = [(entry,) + (IDLE,) * (model.BRANCHES - 1) for entry in lane]
    return case


# Running the model

def run(case, taps):
    branches = []
    for index in range(model.BRANCHES):
        branch = model.Branch(index, taps)
        branch.configure(case.enables[index], case.profiles[index])
        for cycle in case.cycles:
            branch.step(*cycle[index])
        branch.finish()
        branches.append(branch)
    top = model.Top()
    messages = [top.frame_branch(branch.index, branch.blocks) for branch in branches]
    return branches, messages


def header(taps):
    return f"// Generated by model/make_cases.py for TAPS {taps}; edit the generator, not this file.\n"


def render(case, taps):
    branches, messages = run(case, taps)
    text = {}

    lines = []
    for index in range(model.BRANCHES):
        lines.append(f"{case.enables[index]:04x}")
        lines += [f"{value:02x}" for value in case.profiles[index]]
    text["config"] = lines

    lines = []
    for cycle in case.cycles:
        fields = []
        for valid, first, carrier, data in reversed(cycle):
            fields.append(f"{(valid << 37) | (first << 36) | (carrier << 32) | data:010x}")
        lines.append("".join(fields))
    text["input"] = lines

    lines = []
    for branch in branches:
        for block in branch.queued():
            for w, word in enumerate(block.words):
                lines.append(f"{branch.index:x}{block.carrier:x}{int(w == model.BLOCK_WORDS - 1):x}{word:016x}")
    text["blocks"] = lines

    lines = []
    for branch_messages in messages:
        for message in branch_messages:
            for beat in message.beats:
                lines.append(f"{message.branch:x}{int(beat.last):x}{beat.keep:04x}{beat.data:032x}")
    text["messages"] = lines

    text["status"] = [f"{branch.malformed_count:04x}{branch.dropped_count:04x}" for branch in branches]
    return {kind: header(taps) + "\n".join(lines) + "\n" for kind, lines in text.items()}, branches


def summary(case, branches):
    blocks = [block for branch in branches for block in branch.queued()]
    exponents = sorted({block.exponent for block in blocks})
    carriers = sorted({block.carrier for block in blocks})
    values = [v for block in blocks for v in block.samples_i + block.samples_q]
    return (f"{case.name}: {len(case.cycles)} cycles, {len(blocks)} blocks, exponents {exponents}, "
            f"{len(carriers)} carriers, malformed {[b.malformed_count for b in branches if b.malformed_count]}, "
            f"saturated {values.count(32767)}/{values.count(-32768)}")


def verify(case, branches):
    """Stop when a case no longer covers what it was made for."""
    problems = []
    queued = [block for branch in branches for block in branch.queued()]
    values = [v for block in queued for v in block.samples_i + block.samples_q]
    if 32767 not in values or -32768 not in values:
        problems.append("no saturated filter output at both ends")
    if case.name == "workload":
        for branch in branches:
            if {block.exponent for block in branch.queued()} != set(range(8)):
                problems.append(f"branch {branch.index} misses an exponent")
            if branch.malformed_count or branch.stray_count or branch.disabled_count or len(branch.queued()) != 64:
                problems.append(f"branch {branch.index} is not 64 clean bursts")
        if {block.carrier for block in queued} != set(range(model.CARRIERS)):
            problems.append("not every carrier appears")
        profiles = {case.profiles[block.branch][block.carrier] for block in queued}
        if not {0x3C, 0x00} <= profiles:
            problems.append("profiles 0x3C and 0x00 are not both used")
    if case.name == "directed" and branches[0].malformed_count != 5:
        problems.append("directed case does not hold five malformed bursts")
    if problems:
        raise SystemExit(f"{case.name}: " + "; ".join(problems))


def write_cases(folder, taps, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for case in (workload(), directed()):
        files, branches = render(case, taps)
        verify(case, branches)
        for kind, content in files.items():
            path = folder / f"{case.name}_{kind}.hex"
            if len(content) > SIZE_LIMIT:
                raise SystemExit(f"{path.name} is {len(content)} bytes, over the limit")
            path.write_text(content)
            written.append(path.name)
        if not quiet:
            print(summary(case, branches))
    return written


def check(taps):
    with tempfile.TemporaryDirectory() as scratch:
        names = write_cases(pathlib.Path(scratch), taps, quiet=True)
        differ = []
        for name in names:
            committed = CASES / name
            fresh = (pathlib.Path(scratch) / name).read_text()
            if not committed.exists() or committed.read_text() != fresh:
                differ.append(name)
    for name in differ:
        print(f"differs from the generator: tests/cases/{name}")
    if differ:
        return 1
    print(f"{len(names)} files in tests/cases match the generator")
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
        return check(model.TAPS)
    write_cases(arguments.out or CASES, arguments.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
