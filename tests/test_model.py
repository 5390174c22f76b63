# Upolu-BRX reference model tests

import filecmp
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx_model import (BrxModel, CONTROL, STEP, LEVEL, TAP_INIT, ESTIMATE,  # noqa: E402
                       BURSTS, OVERFLOWS, ERRORS, BLOCKS, QUEUE_DEPTH, RESET_VALUES, sat, rnd,
                       signed)
from gen_cases import CASES, Channel, Stream, control, tap_init  # noqa: E402

GENERATOR = os.path.join(ROOT, "model", "gen_cases.py")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# estimator burst and its DC offsets
ESTIMATE_SEED = 1101
ESTIMATE_OFFSETS = (0, 30, -30)

# baseline step of the wander test, in ADC units
WANDER_SEED = 1102
WANDER_STEP = 10
WANDER_SETTLED = range(0, 4)
WANDER_OSCILLATING = range(4, 8)

# generator runs at once, the longest cases first
WORKERS = 4
LONGEST_FIRST = ("counters", "spacing", "workload", "reset_clk", "wander", "registers", "reset_reg",
                 "passes", "nlms", "silence", "reset_reg_held", "reset_clk_held", "wander_gain")


@pytest.fixture
def progress(capsys):
    def show(message):
        with capsys.disabled():
            print("test_model: %s" % message, flush=True)
    return show


def run(model, cycles):
    for cycle in cycles:
        model.step(*cycle)
    while not model.idle():
        model.step()


# one burst, optionally moved by a DC offset, framed with burst_start and burst_end
def burst_cycles(blocks, preamble, offset=0):
    stream = Stream(None, empty_rate=0.0)
    for index, samples in enumerate(blocks):
        moved = [x + offset for x in samples]
        if max(moved) > 127 or min(moved) < -128:
            raise ValueError("offset %d clips the burst" % offset)
        stream.block(moved, index == 0, index == len(blocks) - 1, preamble)
    return stream.cycles


def test_gain_does_not_depend_on_dc(progress):
    rng = np.random.default_rng(ESTIMATE_SEED)
    blocks = Channel(rng, amplitude=40.0, dc=3.0, cursors={0: 1.0, 1: 0.2}, noise=1.0).render(48)
    results = {}
    for offset in ESTIMATE_OFFSETS:
        model = BrxModel()
        model.write_register(CONTROL, control(1, payload_adapt=False))
        run(model, burst_cycles(blocks, 32, offset))
        value = model.read_register(ESTIMATE)
        results[offset] = (signed(value, 8), value >> 8 & 0xFF)
        progress("estimator with DC %+d: dc %d, g %d" % ((offset,) + results[offset]))

    dc, gain = results[0]
    for offset, (moved_dc, moved_gain) in results.items():
        assert moved_gain == gain, "g is %d with DC %+d and %d without" % (moved_gain, offset, gain)
        assert abs(moved_dc - dc - offset) <= 1, \
            "dc is %d with DC %+d and %d without" % (moved_dc, offset, dc)


# b after every cycle of a burst whose baseline steps up halfway through its payload
def wander_trace(wander_step, taps=(0, 16, 0), level=RESET_VALUES[LEVEL]):
    rng = np.random.default_rng(WANDER_SEED)
    blocks = Channel(rng, amplitude=40.0, cursors={0: 1.0}, noise=0.5).render(16 + 800)
    blocks = blocks[:216] + [[x + WANDER_STEP for x in samples] for samples in blocks[216:]]
    model = BrxModel()
    model.write_register(CONTROL, control(1, payload_adapt=False, wander=True, nlms=False))
    model.write_register(STEP, wander_step << 8 | RESET_VALUES[STEP] & 7)
    model.write_register(LEVEL, level)
    model.write_register(TAP_INIT, tap_init(*taps))
    assert model.read_register(STEP) >> 8 & 7 == wander_step, "STEP refused ws %d" % wander_step
    trace = []
    for cycle in burst_cycles(blocks, 16):
        model.step(*cycle)
        trace.append(sat(rnd(model.wander, 10), 6))
    return trace, model.gain


# The loop is stable for ws up to 3. STEP accepts 4 to 7 too, and those make the loop
# oscillate, which is checked as well.
def test_wander_loop_settles_up_to_step_3(progress):
    for wander_step in list(WANDER_SETTLED) + list(WANDER_OSCILLATING):
        trace, gain = wander_trace(wander_step)
        tail = trace[-200:]
        expected = rnd(WANDER_STEP * gain, 7)
        swing = max(tail) - min(tail)
        progress("wander step %d: b from %d to %d over the last 200 cycles, step %d"
                 % (wander_step, min(tail), max(tail), expected))
        if wander_step in WANDER_SETTLED:
            assert swing <= 2 and all(abs(b - expected) <= 1 for b in tail), \
                "ws %d does not settle at b = %d: %d to %d" % (wander_step, expected, min(tail), max(tail))
        else:
            assert swing >= 16, "ws %d settles (b from %d to %d) instead of oscillating" \
                % (wander_step, min(tail), max(tail))


# Taps whose sum S lies in each doubling from 1 to 124, the main tap first. The gain G
# holds the main cursor near the slicer level T = G * S / 16 without clipping at the gain
# stage, so that the loop sees its linear gain.
TAP_SUMS = (1, 2, 3, 4, 8, 16, 17, 20, 24, 32, 48, 64, 100, 124)


def taps_for_sum(tap_sum):
    taps = [0, min(31, tap_sum), 0, 0]
    rest = tap_sum - taps[1]
    for position in (2, 0, 3):
        taps[position] = min(31, rest)
        rest -= taps[position]
    gain = max(1, min(20, round(256 / tap_sum)))
    level = max(1, min(31, round(gain * tap_sum / 16)))
    return taps, gain << 8 | level


# ws from 0 to 3 settles whatever the taps' sum, since the step drops as S doubles above 16
def test_wander_loop_settles_for_every_tap_sum(progress):
    failures = []
    for wander_step in WANDER_SETTLED:
        for tap_sum in TAP_SUMS:
            taps, level = taps_for_sum(tap_sum)
            trace, gain = wander_trace(wander_step, (taps[0], taps[1], taps[2], taps[3]), level)
            tail = trace[-200:]
            expected = rnd(WANDER_STEP * gain, 7)
            progress("wander step %d, taps %s (sum %d), LEVEL %04x: b from %d to %d, step %d"
                     % (wander_step, taps, tap_sum, level, min(tail), max(tail), expected))
            if max(tail) - min(tail) > 2 or any(abs(b - expected) > 3 for b in tail):
                failures.append("ws %d, sum %d: b from %d to %d" % (wander_step, tap_sum, min(tail), max(tail)))
    assert not failures, "wander loop does not settle: " + "; ".join(failures)


# input cycles of a block with two protocol errors (a preamble length of 0 and burst_end
# in the preamble), and of a block with burst_end alone, which closes that burst or is an
# error outside a burst
TWO_ERRORS = (True, [0] * 24, True, True, 0)
END = (True, [0] * 24, False, True, 0)
SHORT_BURST = [(True, [0] * 24, True, False, 1), (True, [0] * 24, False, True, 1)]


# The block at the ports in one step() is framed in the next, so the write that meets its
# errors goes before that step.
def counted(model, address, start, cycles, write_before=None):
    model.counters[address] = start
    for index, cycle in enumerate(cycles):
        if index == write_before:
            model.write_register(address, 0x1234)
        model.step(*cycle)
    run(model, [])
    return model.counters[address]


def test_counters_saturate(progress):
    for start, expected in ((0xFFFC, 0xFFFE), (0xFFFD, 0xFFFF), (0xFFFE, 0xFFFF), (0xFFFF, 0xFFFF)):
        value = counted(BrxModel(datapath=False), ERRORS, start, [TWO_ERRORS, END])
        progress("ERRORS %04X and two errors in one cycle: %04X" % (start, value))
        assert value == expected, "ERRORS %04x plus two gives %04x" % (start, value)
    for start, expected in ((0xFFFE, 0xFFFF), (0xFFFF, 0xFFFF)):
        value = counted(BrxModel(datapath=False), ERRORS, start, [END])
        assert value == expected, "ERRORS %04x plus one gives %04x" % (start, value)

    # a write in the cycle of the events leaves their number, also from 0xFFFF
    value = counted(BrxModel(datapath=False), ERRORS, 0xFFFF, [TWO_ERRORS, END], write_before=1)
    progress("ERRORS FFFF written in the cycle of two errors: %04X" % value)
    assert value == 2, "ERRORS written with two errors in the cycle reads %04x" % value
    value = counted(BrxModel(datapath=False), ERRORS, 0xFFFF, [TWO_ERRORS, END, ()], write_before=2)
    assert value == 0, "ERRORS written after the errors reads %04x" % value

    # 17 bursts: 16 queued and one refused, at OVERFLOWS 0xFFFF with and without a write
    # in the cycle of the refusal
    bursts = SHORT_BURST * (QUEUE_DEPTH + 1)
    for write_before, expected in ((None, 0xFFFF), (2 * QUEUE_DEPTH + 1, 1)):
        model = BrxModel(datapath=False)
        model.write_register(CONTROL, control(3, payload_adapt=False))
        value = counted(model, OVERFLOWS, 0xFFFF, bursts, write_before)
        progress("OVERFLOWS FFFF and a refused burst, write %s: %04X" % (write_before, value))
        assert value == expected, "OVERFLOWS from ffff reads %04x" % value

    # BURSTS and BLOCKS wrap on a delivered burst
    model = BrxModel()
    model.counters[BURSTS] = 0xFFFF
    model.counters[BLOCKS] = 0xFFFFFFFF
    run(model, SHORT_BURST)
    progress("BURSTS FFFF and BLOCKS FFFFFFFF after a burst: %04X %08X"
             % (model.counters[BURSTS], model.counters[BLOCKS]))
    assert model.counters[BURSTS] == 0 and model.counters[BLOCKS] == 0, "BURSTS or BLOCKS saturates"


def generate(name, folder):
    result = subprocess.run([sys.executable, GENERATOR, "--out", folder, name], cwd=ROOT,
                            capture_output=True, text=True)
    return name, result


def test_cases_regenerate_exactly(tmp_path, progress):
    assert sorted(LONGEST_FIRST) == sorted(CASES), "the case list changed"
    folder = str(tmp_path)
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        runs = [pool.submit(generate, name, folder) for name in LONGEST_FIRST]
        for done in as_completed(runs):
            name, result = done.result()
            assert result.returncode == 0, "%s failed:\n%s%s" % (name, result.stdout, result.stderr)
            progress("generated %s" % name)

    expected = sorted(os.listdir(CASES_DIR))
    written = sorted(os.listdir(folder))
    assert written == expected, "files differ: %s" % sorted(set(written) ^ set(expected))
    changed = [name for name in expected
               if not filecmp.cmp(os.path.join(CASES_DIR, name), os.path.join(folder, name), shallow=False)]
    progress("%d case files compared, %d differ" % (len(expected), len(changed)))
    assert not changed, "regenerated files differ from tests/cases: %s" % changed
