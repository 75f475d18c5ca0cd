"""Tests of the reference model against the physics of a synthetic channel."""

import cmath
import math
import os
import random
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))

import generate_cases as synth  # noqa: E402
import portlandite_model as model  # noqa: E402
from portlandite_model import Portlandite, phasor, rot, sat16, signed, vector_angle  # noqa: E402

CELL_CFG = 0x100
THRESHOLD = 0x104
OFFSET_HZ_PER_UNIT = synth.CHIP_RATE / 2 ** 32


def cell_address(cell, register):
    return register + model.CELL_STRIDE * cell


def cell_cfg(enable=1, bank=0, smooth=0, gain=2):
    return enable | bank << 4 | smooth << 8 | gain << 12


def offset_hz(block, cell):
    return signed(block.read(cell_address(cell, 0x108)), 32) * OFFSET_HZ_PER_UNIT


def every_answer(block):
    return [block.answer(cell, antenna, group, segment)
            for cell in range(4) for antenna in range(2) for group in range(32) for segment in range(8)]


# Arithmetic

def test_sat16_limits():
    assert [sat16(v) for v in (-40000, -32768, 0, 32767, 40000)] == [-32768, -32768, 0, 32767, 32767]


def test_phasor_examples():
    assert phasor(0) == (32765, 3)
    assert phasor(8192) == (23167, 23168)


def test_phasor_accuracy():
    for phase in range(65536):
        cos, sin = phasor(phase)
        angle = 2 * math.pi * phase / 65536
        assert abs(cos - 32768 * math.cos(angle)) <= 16
        assert abs(sin - 32768 * math.sin(angle)) <= 16


def test_vector_angle_accuracy():
    rng = random.Random(1)
    for _ in range(2000):
        magnitude = rng.choice((40000, 1 << 18, 1 << 30, 1 << 41))
        angle = rng.uniform(-math.pi, math.pi)
        x = int(magnitude * math.cos(angle))
        y = int(magnitude * math.sin(angle))
        expected = angle * 65536 / (2 * math.pi)
        error = (vector_angle(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 5


def test_correlation_of_one_path_is_a_delta():
    cell = synth.Cell(1, 0, [[(5, 1000)], [(5, 1000)]])
    window = [(8 * 1000 * cell.midamble(16 + n), 0) for n in range(128)]
    coefs = [(signed(word, 16), signed(word >> 16, 16)) for word in cell.coefficients]
    taps = model.correlate(window, coefs, 15)
    peak = taps[0][2]
    assert all(abs(taps[k][2][0]) + abs(taps[k][2][1]) < 40 for k in range(128) if k != 0)
    assert abs(peak[0] - 8000) < 40


@pytest.mark.parametrize("shift", [0, 15, 21])
def test_correlation_half_sums_against_matrix_product(shift):
    rng = numpy.random.default_rng(shift)
    window = rng.integers(-16376, 16377, size=128) + 1j * rng.integers(-16376, 16377, size=128)
    coefs = rng.integers(-32768, 32768, size=128) + 1j * rng.integers(-32768, 32768, size=128)
    shifted = numpy.array([[coefs[(n - k) % 128] for k in range(128)] for n in range(128)])

    def scaled(total):
        value = int(total) + (1 << (shift - 1) if shift else 0)
        return sat16(value >> shift)

    taps = model.correlate([(int(v.real), int(v.imag)) for v in window],
                           [(int(v.real), int(v.imag)) for v in coefs], shift)
    for half, rows in enumerate((slice(0, 64), slice(64, 128))):
        real = window[rows].real @ shifted[rows].real - window[rows].imag @ shifted[rows].imag
        imag = window[rows].real @ shifted[rows].imag + window[rows].imag @ shifted[rows].real
        for k in range(128):
            assert taps[k][half] == (scaled(real[k]), scaled(imag[k]))
    for h1, h2, h in taps:
        assert h == (sat16(h1[0] + h2[0]), sat16(h1[1] + h2[1]))


# Registers

def test_register_rules():
    block = Portlandite()
    assert block.write(0x00C, 737) == model.SLVERR
    assert block.read(0x00C) == 368
    assert block.write(0x00C, 736) == model.OKAY
    assert block.write(0x028, 1) == model.SLVERR
    assert block.read(0x028) is None
    assert block.write(0x100 + 0x20 * 3, 1) == model.SLVERR
    assert block.write(0x0FC, 1) == model.SLVERR

    block.write(CELL_CFG, cell_cfg(bank=2))
    block.write(0x008, 0x0F01, strb=0x1)
    assert block.read(0x008) == 0x0F01

    block.start_burst([((0, 0), (0, 0))] * model.CHIPS)
    assert block.write(0x800 + 4 * (2 * 128 + 5), 7) == model.SLVERR
    assert block.coef[2 * 128 + 5] == 0
    assert block.write(0x800 + 4 * (1 * 128 + 5), 7) == model.OKAY
    block.commit()
    assert block.write(0x800 + 4 * (2 * 128 + 5), 7) == model.OKAY


def test_restart_flags():
    block = Portlandite()
    block.restart = [False] * 3
    block.write(cell_address(1, CELL_CFG), cell_cfg(enable=0, bank=1))
    assert block.restart == [False, False, False]
    block.write(cell_address(1, CELL_CFG), cell_cfg(enable=1, bank=1))
    assert block.restart == [False, True, False]
    block.write(cell_address(2, CELL_CFG), cell_cfg(enable=0, bank=3))
    assert block.restart == [False, True, True]


# R1: offset from the significant taps

def one_burst_offset(offset, paths, threshold):
    cell = synth.Cell(1, offset, paths, coefficient_phase=0.7, carrier_phase=0.3)
    block = Portlandite(synth.coefficient_memory({0: cell.coefficients}))
    block.write(CELL_CFG, cell_cfg())
    block.write(THRESHOLD, threshold)
    block.process_burst(synth.synthesize_burst([cell], 0, random.Random(5)))
    return offset_hz(block, 0)


ONE_PATH = [[(3, 600)], [(3, 500j)]]
TWO_PATHS = [[(3, 600), (9, 300 - 200j)], [(3, -400 + 300j), (9, 250)]]


# The half sums of one path leak onto the other path's tap, so a second path at -6 dB
# biases the pass-1 angle by up to about a fifth of 1300 Hz. One path is held to 5%.
@pytest.mark.parametrize("paths, tolerance", [(ONE_PATH, 0.05), (TWO_PATHS, 0.25)], ids=["one_path", "two_paths"])
@pytest.mark.parametrize("offset", [0, 1300, -1300])
def test_r1_offset_after_restart(offset, paths, tolerance):
    threshold = (8 * 600 // 4) ** 2
    limit = tolerance * 1300
    assert abs(one_burst_offset(offset, paths, threshold) - offset) <= limit
    assert abs(one_burst_offset(offset, paths, 0) - offset) > limit


def test_r1_restart_by_enable_takes_the_new_measurement():
    paths = ONE_PATH
    before = synth.Cell(1, 1300, paths, coefficient_phase=0.7)
    after = synth.Cell(1, -1300, paths, coefficient_phase=0.7)
    block = Portlandite(synth.coefficient_memory({0: before.coefficients}))
    block.write(CELL_CFG, cell_cfg())
    block.write(THRESHOLD, (8 * 150) ** 2)
    rng = random.Random(2)
    for burst in range(2):
        block.process_burst(synth.synthesize_burst([before], burst, rng))
    assert abs(offset_hz(block, 0) - 1300) < 65

    block.write(CELL_CFG, cell_cfg(enable=0))
    block.write(CELL_CFG, cell_cfg())
    block.process_burst(synth.synthesize_burst([after], 2, rng))
    assert abs(offset_hz(block, 0) + 1300) < 65


# R2: phase-aligned smoothing of two cells

def r2_run(seed, bursts=20):
    rng = random.Random(seed)

    def path(delay, amplitude):
        return (delay, amplitude * cmath.exp(2j * math.pi * rng.random()))

    delays = [rng.randrange(16), rng.randrange(16)]
    cells = [synth.Cell(1, 651, [[path(delays[0], 700)], [path(delays[0], 700)]],
                        coefficient_phase=0.5, carrier_phase=2 * math.pi * rng.random()),
             synth.Cell(2, -651, [[path(delays[1], 700)], [path(delays[1], 700)]],
                        coefficient_phase=2.0, carrier_phase=2 * math.pi * rng.random())]
    block = Portlandite(synth.coefficient_memory({0: cells[0].coefficients, 1: cells[1].coefficients}))
    for index in range(2):
        block.write(cell_address(index, CELL_CFG), cell_cfg(bank=index, smooth=2))
        block.write(cell_address(index, THRESHOLD), (8 * 700 // 2) ** 2)

    magnitude_errors = []
    phase_errors = []
    for burst in range(bursts):
        block.process_burst(synth.synthesize_burst(cells, burst, rng))
        if burst < 8:
            continue
        serving = signed(block.read(0x108), 32) / 2 ** 32
        for index, cell in enumerate(cells):
            for antenna in range(2):
                delay = cell.paths[antenna][0][0]
                for segment in (3, 4):
                    chip = 108 * segment + 54
                    answer = complex(*block.answer(index, antenna, delay // 4, segment)[0][delay % 4])
                    residual = cell.offset_hz / synth.CHIP_RATE - serving
                    true = cell.true_tap(antenna, delay, burst, 432) * cmath.exp(2j * math.pi * residual * (chip - 432))
                    magnitude_errors.append(20 * math.log10(abs(answer) / abs(true)))
                    phase_errors.append(math.degrees(cmath.phase(answer / true)))
    return magnitude_errors, phase_errors


# The other cell leaks into every tap at about -17 dB with these codes, so single answers
# swing by about 1.3 dB. The 1 dB bound is held on the mean over bursts 8 to 19.
@pytest.mark.parametrize("seed", [0, 1, 2])
def test_r2_served_taps_of_two_cells(seed):
    magnitude_errors, phase_errors = r2_run(seed)
    assert abs(sum(magnitude_errors) / len(magnitude_errors)) <= 1.0
    assert max(abs(error) for error in magnitude_errors) <= 2.0
    assert math.sqrt(sum(error * error for error in phase_errors) / len(phase_errors)) <= 15.0


# R3: seeding does not depend on the tap-history contents

def r3_answers(fill):
    rng = random.Random(9)
    cells = [synth.Cell(1, 400, [[(1, 600), (6, 200j)], [(1, 500j), (6, 150)]], coefficient_phase=0.4),
             synth.Cell(2, -700, [[(4, 500)], [(4, -400j)]], coefficient_phase=1.3),
             synth.Cell(4, 900, [[(0, 500), (11, 250)], [(0, 300 + 300j)]], coefficient_phase=2.2)]
    coefficients = synth.coefficient_memory({0: cells[0].coefficients, 1: cells[1].coefficients,
                                             3: cells[2].coefficients})
    block = Portlandite(coefficients, history_fill=fill)
    block.write(cell_address(0, CELL_CFG), cell_cfg(smooth=3))
    block.write(cell_address(0, THRESHOLD), (8 * 100) ** 2)
    block.write(cell_address(1, THRESHOLD), (8 * 100) ** 2)

    answers = []
    for burst in range(6):
        if burst == 2:
            block.write(cell_address(1, CELL_CFG), cell_cfg(bank=1, smooth=3))
        if burst == 4:
            block.write(cell_address(1, CELL_CFG), cell_cfg(bank=3, smooth=3))
        transmitting = [cells[0], cells[2] if burst >= 4 else cells[1]]
        block.start_burst(synth.synthesize_burst(transmitting, burst, rng, noise=6))
        answers.append(every_answer(block))
        drained = block.commit()
        answers.append((drained, block.estimates(), every_answer(block)))
    return answers


def test_r3_seeding_ignores_old_history():
    zeros = r3_answers(None)
    ones = r3_answers(lambda antenna, word: ((-1, -1), (-1, -1)))
    rng = random.Random(4)
    noise = r3_answers(lambda antenna, word: tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                                                   for _ in range(2)))
    assert zeros == ones
    assert zeros == noise


# R5: full-scale derotation

def ideal_drain(value):
    return max(-2048, min(2047, math.floor(value / 8 + 0.5)))


def test_r5_corner_chips_at_45_degrees():
    cos, sin = phasor(8192)
    for i in (-2047, 2047):
        for q in (-2047, 2047):
            rotated = rot((8 * i, 8 * q), cos, sin)
            ideal = complex(8 * i, 8 * q) * cmath.exp(1j * math.pi / 4)
            assert abs(model.drain(rotated[0]) - ideal_drain(ideal.real)) <= 1
            assert abs(model.drain(rotated[1]) - ideal_drain(ideal.imag)) <= 1


def test_r5_full_scale_burst_at_650_hz():
    rng = random.Random(11)
    cell = synth.Cell(1, 650, [[(0, 2000)], [(0, 2000j)]], carrier_phase=math.pi / 4)
    chips = synth.synthesize_burst([cell], 0, rng)
    corners = [tuple((rng.choice((-2047, 2047)), rng.choice((-2047, 2047))) for _ in range(2)) for _ in chips]
    chips = [corners[n] if not 352 <= n < 496 else chips[n] for n in range(model.CHIPS)]

    block = Portlandite(synth.coefficient_memory({0: cell.coefficients}))
    block.write(CELL_CFG, cell_cfg())
    block.write(THRESHOLD, (8 * 1000) ** 2)
    drained, _ = block.process_burst(chips)
    offset = signed(block.read(0x108), 32)
    assert abs(offset * OFFSET_HZ_PER_UNIT - 650) < 40

    reached = set()
    for n in range(model.CHIPS):
        turn = -offset * (n - 432) / 2 ** 32
        reached.add(round(turn * 8))
        for antenna in range(2):
            value = complex(8 * chips[n][antenna][0], 8 * chips[n][antenna][1]) * cmath.exp(2j * math.pi * turn)
            out = drained[n][antenna]
            assert abs(out[0] - ideal_drain(value.real)) <= 1
            assert abs(out[1] - ideal_drain(value.imag)) <= 1
    assert {-1, 1} <= reached


# Fade: no significant tap

def test_fade_holds_tracking_and_keeps_restart():
    rng = random.Random(6)
    cell = synth.Cell(1, 800, [[(2, 600)], [(2, 600j)]], coefficient_phase=0.3)
    moved = synth.Cell(1, -900, [[(2, 600)], [(2, 600j)]], coefficient_phase=0.3)
    block = Portlandite(synth.coefficient_memory({0: cell.coefficients, 3: cell.coefficients}))
    block.write(CELL_CFG, cell_cfg(smooth=2))
    block.write(THRESHOLD, (8 * 200) ** 2)
    for burst in range(2):
        block.process_burst(synth.synthesize_burst([cell], burst, rng, noise=3))
    before = [block.read(cell_address(0, register)) for register in (0x108, 0x10C)]
    assert abs(offset_hz(block, 0) - 800) < 40

    block.write(CELL_CFG, cell_cfg(bank=3, smooth=2))
    block.process_burst(synth.synthesize_burst([cell], 2, rng, noise=3, gains=[0.0]))
    assert [block.read(cell_address(0, register)) for register in (0x108, 0x10C)] == before
    assert block.read(cell_address(0, 0x110)) == 0
    assert block.read(cell_address(0, 0x114)) & 0x1FF == 0
    assert block.track_restart[0]
    assert not block.restart[0]

    block.process_burst(synth.synthesize_burst([moved], 3, rng, noise=3))
    assert abs(offset_hz(block, 0) + 900) < 40
    assert not block.track_restart[0]


# Bank switch: the old cell is served until the commit

def test_bank_switch_serves_old_cell_until_commit():
    rng = random.Random(8)
    old = synth.Cell(1, 300, [[(2, 600)], [(2, 600j)]], coefficient_phase=0.3)
    new = synth.Cell(4, -500, [[(9, 600)], [(9, -600)]], coefficient_phase=1.1)
    block = Portlandite(synth.coefficient_memory({0: old.coefficients}))
    block.write(CELL_CFG, cell_cfg(smooth=2))
    block.write(THRESHOLD, (8 * 200) ** 2)
    for burst in range(3):
        block.process_burst(synth.synthesize_burst([old], burst, rng))
    served = every_answer(block)

    for index, word in enumerate(new.coefficients):
        assert block.write(0x800 + 4 * (128 + index), word) == model.OKAY
    block.write(CELL_CFG, cell_cfg(bank=1, smooth=2))
    block.start_burst(synth.synthesize_burst([new], 3, rng))
    assert every_answer(block) == served
    block.commit()

    after = every_answer(block)
    assert after != served
    old_main = block.answer(0, 0, 0, 4)[0][2]
    new_main = block.answer(0, 0, 2, 4)[0][1]
    assert abs(complex(*new_main)) > 4000 > 10 * abs(complex(*old_main))
