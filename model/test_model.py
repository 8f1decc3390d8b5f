"""Self-tests of the reference model, for pytest or for a plain python3 run."""

import copy
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import halfband  # noqa: E402
import iqc_model as model  # noqa: E402


def run_bursts(branch, bursts):
    """Feed (carrier, [(i, q), ...]) bursts back to back and return the blocks."""
    blocks = []
    for carrier, samples in bursts:
        for position, (i, q) in enumerate(samples):
            block = branch.step(1, int(position == 0), carrier, model.join_sample(i, q))
            if block is not None:
                blocks.append(block)
    return blocks


def enabled_branch(enable=0xFFFF, profiles=None, taps=model.TAPS, drop_decision=None):
    branch = model.Branch(0, taps, drop_decision)
    branch.configure(enable, profiles if profiles is not None else [0] * model.CARRIERS)
    return branch


def constant_burst(i, q):
    return [(i, q)] * model.BURST_SAMPLES


def tone_burst(start, amplitude=9000):
    return [(int(amplitude * numpy.cos(0.3 * n)), int(amplitude * numpy.sin(0.2 * n)))
            for n in range(start, start + model.BURST_SAMPLES)]


# Halfband decimator

def test_impulse_response():
    for taps in halfband.TAP_CHOICES:
        coefficients = halfband.coefficients(taps)
        response = [0] * taps
        for offset in (0, 1):
            branch = enabled_branch(taps=taps)
            samples = [(0, 0)] * (3 * model.BURST_SAMPLES)
            samples[offset] = (-32768, 0)
            samples[offset + 32] = (0, -32768)
            bursts = [(5, samples[32 * b:32 * (b + 1)]) for b in range(3)]
            blocks = run_bursts(branch, bursts)
            outputs_i = sum((block.samples_i for block in blocks), [])
            outputs_q = sum((block.samples_q for block in blocks), [])
            for m, value in enumerate(outputs_i):
                k = 2 * m + 1 - offset
                if k < taps:
                    response[k] = -value
                else:
                    assert value == 0
            for m, value in enumerate(outputs_q):
                k = 2 * m + 1 - offset - 32
                if 0 <= k < taps:
                    assert -value == coefficients[k]
                else:
                    assert value == 0
        assert response == coefficients, (taps, response)


def test_dc_gain():
    for taps in halfband.TAP_CHOICES:
        for value in (12345, -12345, 1, -1, 32767, -32768):
            branch = enabled_branch(taps=taps)
            blocks = run_bursts(branch, [(2, constant_burst(value, -value - 1))] * 3)
            assert blocks[0].samples_i[0] != value
            for block in blocks[1:]:
                assert block.samples_i == [value] * model.BLOCK_SAMPLES
                assert block.samples_q == [-value - 1] * model.BLOCK_SAMPLES


def test_rounding_and_saturation():
    assert model.filter_output(16384) == 1
    assert model.filter_output(16383) == 0
    assert model.filter_output(-16384) == 0
    assert model.filter_output(-16385) == -1
    assert model.filter_output(32767 * 32768 + 16383) == 32767
    assert model.filter_output(32767 * 32768 + 16384) == 32767
    assert model.filter_output(-32768 * 32768) == -32768
    assert model.filter_output(-32768 * 32768 - 16385) == -32768
    assert model.filter_output(1 << 40) == 32767
    assert model.filter_output(-(1 << 40)) == -32768

    # square wave at full scale overshoots both rails
    square = [(32767, -32768) if (n // 4) % 2 == 0 else (-32768, 32767) for n in range(96)]
    branch = enabled_branch()
    blocks = run_bursts(branch, [(1, square[32 * b:32 * (b + 1)]) for b in range(3)])
    values = sum((block.samples_i + block.samples_q for block in blocks[1:]), [])
    assert 32767 in values and -32768 in values
    coefficients = model.filter_coefficients()
    line = [s[0] for s in square]
    totals = [model.accumulate(coefficients, line, 2 * m + 1) for m in range(11, 47)]
    assert max(totals) > 32767 * 32768 and min(totals) < -32768 * 32768


# Exponent

def test_exponent_edges():
    expected = {0: 0, 255: 0, 256: 1, -256: 0, -257: 1, 32767: 7, -32768: 7}
    for value, shift in expected.items():
        assert model.block_exponent([value, 0]) == shift, value
        assert -256 <= value >> shift <= 255
    assert model.block_exponent([3, -4, 100, -129]) == 0
    assert model.block_exponent([511, -512]) == 1
    assert model.block_exponent([512]) == 2
    assert model.block_exponent([-16385]) == 7
    assert model.block_exponent([16383]) == 6


# Noise-feedback quantizer

def test_coefficient_codes():
    expected = {
        (0x1, 5): 1, (0x1, -5): -2, (0x2, 5): 2, (0x2, -5): -3, (0x3, -5): -5, (0x4, -5): -10,
        (0x9, 5): -1, (0x9, -5): 2, (0xA, -5): 3, (0xB, 7): -7, (0xC, 3): -6, (0xC, 512): -1024,
        (0x1, -512): -128, (0x4, 512): 1024, (0x3, 0): 0,
    }
    for (code, error), term in expected.items():
        assert model.feedback_term(code, error) == term, (code, error)
    for code in (0x0, 0x5, 0x6, 0x7, 0x8, 0xD, 0xE, 0xF):
        for error in (-512, -5, -1, 1, 7, 512):
            assert model.feedback_term(code, error) == 0, code


def test_quantizer_saturation():
    assert model.quantize_sample(32767, 7, 0, 0, 0, 0) == (255, -512)
    assert model.quantize_sample(255, 0, 0, 0, 0, 0) == (255, 0)
    assert model.quantize_sample(255, 0, 0x3, 0, 512, 0) == (255, -512)
    assert model.quantize_sample(-32768, 7, 0, 0, 0, 0) == (-256, 0)
    assert model.quantize_sample(-32768, 7, 0xC, 0, 512, 0) == (-256, 512)
    assert model.quantize_sample(-256, 0, 0xB, 0xC, 512, 512) == (-256, 512)
    assert model.quantize_sample(100, 0, 0x4, 0x4, 512, 512) == (102, 0)

    # an error in range is 512 - (w mod 1024)
    assert model.quantize_sample(1, 3, 0, 0, 0, 0) == (0, -128)
    assert model.quantize_sample(4, 3, 0, 0, 0, 0) == (1, 512)
    assert model.quantize_sample(-4, 3, 0, 0, 0, 0) == (0, 512)
    assert model.quantize_sample(-5, 3, 0, 0, 0, 0) == (-1, -384)


def test_error_range():
    generator = random.Random(7)
    for _ in range(20000):
        x = generator.randint(-32768, 32767)
        shift = generator.randint(0, 7)
        c1 = generator.randint(0, 15)
        c2 = generator.randint(0, 15)
        e1 = generator.randint(-512, 512)
        e2 = generator.randint(-512, 512)
        q, e = model.quantize_sample(x, shift, c1, c2, e1, e2)
        assert -256 <= q <= 255
        assert -512 <= e <= 512
        if e == -512:
            assert q == 255
        v = (x << (10 - shift)) + model.feedback_term(c1, e1) + model.feedback_term(c2, e2)
        if -256 * 1024 - 512 <= v < 255 * 1024 + 512:
            assert e == q * 1024 - v and -511 <= e <= 512


def reference_quantizer(samples, shift, profile, errors=(0, 0)):
    """Run the loop over a long sequence on one rail, without block boundaries."""
    e1, e2 = errors
    output = []
    for x in samples:
        q, e = model.quantize_sample(x, shift, profile & 15, profile >> 4, e1, e2)
        output.append(q)
        e2 = e1
        e1 = e
    return output


def test_error_carry_and_clear():
    generator = random.Random(3)
    samples = [generator.randint(-20000, 20000) for _ in range(48)]
    state = model.QuantizerState()
    joined = []
    for b in range(3):
        part = samples[16 * b:16 * (b + 1)]
        mantissas, _ = model.quantize_block(state, 7, 0x3C, part, part)
        joined += mantissas
    assert joined == reference_quantizer(samples, 7, 0x3C)
    assert state.errors[0] != [0, 0]

    part = samples[:16]
    changed, _ = model.quantize_block(state, 6, 0x3C, part, part)
    assert changed == reference_quantizer(part, 6, 0x3C)
    carried, _ = model.quantize_block(state, 6, 0x3C, part, part)
    assert carried != changed
    state.fresh = True
    cleared, _ = model.quantize_block(state, 6, 0x3C, part, part)
    assert cleared == changed

    # at branch level: carry-over across bursts, clearing on an exponent change or an enable
    branch = enabled_branch(profiles=[0x3C] * 16)
    bursts = [(4, tone_burst(32 * b)) for b in range(4)]
    blocks = run_bursts(branch, bursts)
    assert len({block.exponent for block in blocks}) == 1
    values = sum((block.samples_i for block in blocks), [])
    assert sum((block.mantissas_i for block in blocks), []) == reference_quantizer(values, blocks[0].exponent, 0x3C)

    branch.configure(enable=0)
    branch.configure(enable=0xFFFF)
    again = run_bursts(branch, [(4, tone_burst(128))])[0]
    assert again.mantissas_i == reference_quantizer(again.samples_i, again.exponent, 0x3C)

    settling, quiet = run_bursts(branch, [(4, tone_burst(160, 400)), (4, tone_burst(192, 400))])
    assert settling.exponent == again.exponent and quiet.exponent != again.exponent
    assert quiet.mantissas_i == reference_quantizer(quiet.samples_i, quiet.exponent, 0x3C)


def error_spectrum(profile):
    generator = random.Random(11)
    count = 1 << 14
    samples = [int(20000 * numpy.sin(0.013 * n)) + generator.randint(-64, 64) for n in range(count)]
    mantissas = reference_quantizer(samples, 7, profile)
    error = numpy.array(mantissas, dtype=float) * 1024 - numpy.array(samples, dtype=float) * 8
    power = numpy.abs(numpy.fft.rfft(error * numpy.hanning(count))) ** 2
    frequency = numpy.fft.rfftfreq(count)
    low = power[(frequency > 0.002) & (frequency < 0.05)].mean()
    high = power[frequency > 0.45].mean()
    return low, high


def test_noise_shaping_spectrum():
    low, high = error_spectrum(0x3C)
    assert high > 1000 * low, (low, high)
    flat_low, flat_high = error_spectrum(0x00)
    assert 0.5 < flat_high / flat_low < 2.0, (flat_low, flat_high)
    assert low < flat_low / 100


# Packing and drops

def test_packing_bit_order():
    mantissas_i = [-1] * 16
    mantissas_q = [0] * 16
    data = model.pack_block(5, mantissas_i, mantissas_q, 3)
    pattern = "ff803fe00ff803fe00"
    assert data.hex() == "05" + pattern * 4 + "030000"
    words = model.block_words(data)
    assert words[0] == 0x03F80FE03F80FF05
    assert words[4] == 0x0000_0300_FE03_F80F

    ramp_i = list(range(-8, 8))
    ramp_q = [37 * k - 256 for k in range(16)]
    ramp = model.pack_block(7, ramp_i, ramp_q)
    assert ramp[:4].hex() == "07fc403f"
    bits = "".join(format(i & 0x1FF, "09b") + format(q & 0x1FF, "09b") for i, q in zip(ramp_i, ramp_q))
    assert ramp[1:37] == int(bits, 2).to_bytes(36, "big")
    assert len(ramp) == 40 and ramp[37:] == b"\0\0\0"


def test_drop_count_saturation():
    dropping = {"left": 200}

    def decision(block):
        if block.carrier == 2 and dropping["left"] > 0:
            dropping["left"] -= 1
            return True
        return False

    branch = enabled_branch(drop_decision=decision)
    bursts = []
    for _ in range(100):
        bursts.append((2, constant_burst(100, 100)))
        bursts.append((2, constant_burst(100, 100)))
    bursts.append((3, constant_burst(100, 100)))
    bursts.append((2, constant_burst(100, 100)))
    bursts.append((2, constant_burst(100, 100)))
    blocks = run_bursts(branch, bursts)
    queued = branch.queued()
    assert [block.carrier for block in queued] == [3, 2, 2]
    assert [block.drop_count for block in queued] == [0, 126, 0]
    assert queued[1].data[37] == 126
    assert branch.dropped_count == 200
    assert len(blocks) == 203


def test_sequence_step():
    top = model.Top()
    block = model.pack_block(0, [0] * 16, [0] * 16, 0)
    previous = top.frame(1, 9, block).sequence
    assert previous == 0
    for drops in list(range(127)) + [126] * 300:
        message = top.frame(1, 9, block[:37] + bytes([drops, 0, 0]))
        step = (message.sequence - previous) % 256
        assert step == 1 + drops and 0 < step < 128
        previous = message.sequence
    assert top.frame(1, 10, block).sequence == 0
    assert top.frame(2, 9, block).sequence == 0

    # a saturated count never wraps back onto the last number
    branch = enabled_branch(drop_decision=lambda b: b.number < 256)
    run_bursts(branch, [(6, constant_burst(5, 5))] * 257)
    top = model.Top()
    first = top.frame(0, 6, model.pack_block(0, [0] * 16, [0] * 16, 0)).sequence
    sent = top.frame(0, 6, branch.queued()[0].data).sequence
    assert branch.queued()[0].drop_count == 126 and sent == (first + 127) % 256


def test_ecpri_header():
    data = model.pack_block(5, [-1] * 16, [0] * 16, 0)
    top = model.Top()
    top.next_sequence[3][11] = 0x05
    message = top.frame(3, 11, data)
    assert message.data[:8].hex() == "10000029030b0580"
    assert len(message.data) == 45
    beats = message.beats
    assert [(beat.keep, beat.last) for beat in beats] == [(0xFFFF, False), (0xFFFF, False), (0x1FFF, True)]
    assert beats[0].data == int.from_bytes(bytes.fromhex("10000029030b058005ff803fe00ff803"), "little")
    assert beats[2].data == int.from_bytes(bytes.fromhex("f803fe00ff803fe00ff803fe00"), "little")
    assert top.next_sequence[3][11] == 0x06


# Framing and history

def reference_blocks(bursts, taps=model.TAPS):
    """The blocks of well-formed bursts alone, each list of bursts from zero history."""
    branch = enabled_branch(taps=taps)
    return run_bursts(branch, bursts)


def test_malformed_kinds():
    good = [(2, tone_burst(0)), (2, tone_burst(32))]
    for kind in ("gap", "tag", "first", "short"):
        branch = enabled_branch(profiles=[0x3C] * 16)
        run_bursts(branch, good)
        errors = copy.deepcopy(branch.quantizers[2])
        partial = tone_burst(64)[:12]
        for position, (i, q) in enumerate(partial):
            branch.step(1, int(position == 0), 2, model.join_sample(i, q))
        if kind == "gap":
            branch.step(0, 0, 2, 0)
            branch.step(1, 0, 2, 0)
        elif kind == "tag":
            branch.step(1, 0, 7, 0)
        elif kind == "short":
            branch.finish()
        assert branch.malformed_count == int(kind != "first"), kind
        assert branch.stray_count == int(kind in ("gap", "tag")), kind
        later = run_bursts(branch, [(7, tone_burst(0)), (2, tone_burst(96))])
        assert branch.malformed_count == 1, kind
        assert later[0].samples_i == reference_blocks([(7, tone_burst(0))])[0].samples_i
        fresh = reference_blocks([(2, tone_burst(96))])[0]
        assert later[1].samples_i == fresh.samples_i, kind

        # the quantizer errors are not touched by a malformed burst
        expected, _ = model.quantize_block(errors, later[1].exponent, 0x3C, later[1].samples_i, later[1].samples_q)
        assert later[1].mantissas_i == expected
        assert len(branch.blocks) == 4


def test_first_again_same_carrier():
    branch = enabled_branch()
    run_bursts(branch, [(8, tone_burst(0))])
    for position, (i, q) in enumerate(tone_burst(32)[:16]):
        branch.step(1, int(position == 0), 8, model.join_sample(i, q))
    block = run_bursts(branch, [(8, tone_burst(48))])[0]
    assert branch.malformed_count == 1
    assert block.samples_i == reference_blocks([(8, tone_burst(48))])[0].samples_i


def test_strays_and_disabled():
    branch = enabled_branch(enable=0xFFFF & ~(1 << 9))
    branch.step(1, 0, 3, 123)
    run_bursts(branch, [(3, tone_burst(0))])
    branch.step(1, 0, 3, 456)
    run_bursts(branch, [(9, tone_burst(0))])
    for position in range(5):
        branch.step(1, int(position == 0), 9, 1)
    branch.step(0, 0, 9, 0)
    block = run_bursts(branch, [(3, tone_burst(32))])[0]
    assert branch.malformed_count == 0 and branch.stray_count == 2 and branch.disabled_count == 2
    assert [b.carrier for b in branch.blocks] == [3, 3]
    assert block.samples_i == reference_blocks([(3, tone_burst(0)), (3, tone_burst(32))])[1].samples_i


def test_enable_clears_history():
    branch = enabled_branch(enable=1 << 4)
    run_bursts(branch, [(4, tone_burst(0))])
    branch.configure(enable=0)
    assert run_bursts(branch, [(4, tone_burst(32))]) == []
    branch.configure(enable=1 << 4)
    block = run_bursts(branch, [(4, tone_burst(64))])[0]
    assert block.samples_i == reference_blocks([(4, tone_burst(64))])[0].samples_i

    # a profile or enable change reaches the next burst, not the open one
    branch.step(1, 1, 4, 0)
    branch.configure(profiles=[0x3C] * 16)
    for _ in range(31):
        finished = branch.step(1, 0, 4, model.join_sample(5000, 5000))
    assert finished.profile == 0
    assert run_bursts(branch, [(4, tone_burst(96))])[0].profile == 0x3C


def test_history_spans_bursts():
    generator = random.Random(5)
    signal = [(generator.randint(-30000, 30000), generator.randint(-30000, 30000)) for _ in range(128)]
    branch = enabled_branch()
    bursts = []
    for b in range(4):
        bursts.append((1, signal[32 * b:32 * (b + 1)]))
        bursts.append((2, tone_burst(32 * b)))
    blocks = [block for block in run_bursts(branch, bursts) if block.carrier == 1]
    coefficients = model.filter_coefficients()
    line = [0] * (model.TAPS - 1) + [s[0] for s in signal]
    expected = [model.filter_output(model.accumulate(coefficients, line, model.TAPS - 1 + 2 * m + 1)) for m in range(64)]
    assert sum((block.samples_i for block in blocks), []) == expected


# Vector files

def test_case_file_formats():
    import make_cases

    case = make_cases.directed()
    files, branches = make_cases.render(case, model.TAPS)
    widths = {"config": None, "input": 80, "blocks": 19, "messages": 38, "status": 8}
    for kind, content in files.items():
        lines = content.splitlines()
        assert lines[0].startswith("// Generated by model/make_cases.py")
        for line in lines[1:]:
            assert widths[kind] is None or len(line) == widths[kind], (kind, line)
            int(line, 16)
    config = files["config"].splitlines()[1:]
    assert len(config) == 17 * model.BRANCHES
    assert config[0] == f"{make_cases.DIRECTED_ENABLE:04x}" and len(config[1]) == 2

    # branch b sits in bits 40b+39:40b
    for line, cycle in zip(files["input"].splitlines()[1:], case.cycles):
        word = int(line, 16)
        for b in range(model.BRANCHES):
            field = word >> (40 * b) & ((1 << 40) - 1)
            valid, first, carrier, data = cycle[b]
            # {2'b0, valid, first, carrier[3:0], data[31:0]}
            assert field >> 38 == 0
            assert (field >> 37 & 1, field >> 36 & 1) == (valid, first)
            assert (field >> 32 & 0xF, field & 0xFFFFFFFF) == (carrier, data)

    blocks = [int(line, 16) for line in files["blocks"].splitlines()[1:]]
    assert len(blocks) == 5 * len(branches[0].queued())
    assert [word >> 64 & 1 for word in blocks[:5]] == [0, 0, 0, 0, 1]
    messages = [int(line, 16) for line in files["messages"].splitlines()[1:]]
    assert [(word >> 128 & 0xFFFF, word >> 144 & 1) for word in messages[:3]] == [(0xFFFF, 0), (0xFFFF, 0), (0x1FFF, 1)]
    assert messages[0] & 0xFFFF_FFFF_FFFF_FFFF == 0x8000_0000_2900_0010


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failing test, not just the first
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
