#!/usr/bin/env python3
# Upolu-BRX NLMS step study

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from brx_model import BrxModel, CONTROL, STEP, LEVEL, TAP_INIT, sat, rnd, leading_one  # noqa: E402
from gen_cases import Channel, Stream, control, tap_init  # noqa: E402

STUDY_SEED = 5050
PREAMBLE = 64
PAYLOAD = 60
POSITIONS = (-1, 0, 1)


def study_channel(rng):
    return Channel(rng, amplitude=44.0, dc=4.0, cursors={0: 1.0, 1: 0.25}, wander=2.0,
                   wander_period=50000, noise=0.8)


def study_stream(seed=STUDY_SEED):
    rng = np.random.default_rng(seed)
    stream = Stream(rng)
    stream.burst(study_channel(rng), PREAMBLE, PAYLOAD)
    return stream


def study_registers(nlms_step):
    return {CONTROL: control(3, payload_adapt=False), STEP: 0x300 | nlms_step, LEVEL: 0x1010,
            TAP_INIT: tap_init(0, 16, 0)}


def coefficients(accumulators):
    return tuple(sat(rnd(accumulators[k], 8), 6) for k in POSITIONS)


def run_study(steps=range(3, 8)):
    rows = {}
    for nlms_step in steps:
        model = BrxModel()
        for address, value in study_registers(nlms_step).items():
            model.write_register(address, value)
        for cycle in study_stream().cycles:
            model.step(*cycle)
        while not model.idle():
            model.step()

        # taps after the last update of each pass, and halfway through it
        passes = []
        for number in (2, 3):
            updates = [entry for entry in model.tap_log
                       if entry[1].kind == "pass" and entry[1].pass_number == number]
            middle = updates[len(updates) // 2 - 1]
            passes.append(coefficients(middle[2]))
            passes.append(coefficients(updates[-1][2]))
        last = [entry for entry in model.tap_log if entry[1].kind == "pass"][-1]
        rows[nlms_step] = {"passes": passes, "accumulator": last[2][1],
                           "shift": leading_one(last[3]), "estimate": model.bursts[0].estimate}
    return rows


def format_table(rows):
    header = ("ms", "pass 2 half", "pass 2 end", "pass 3 half", "pass 3 end", "A(1)", "p",
              "c(1) moved")
    lines = []
    widths = (4, 13, 13, 13, 13, 7, 4, 11)
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for nlms_step, row in rows.items():
        cells = [str(nlms_step)] + ["%d %d %d" % taps for taps in row["passes"]]
        cells += [str(row["accumulator"]), str(row["shift"]), str(-row["passes"][-1][2])]
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="tap trajectory against the NLMS step")
    parser.add_argument("--steps", default="3,4,5,6,7")
    arguments = parser.parse_args()
    steps = [int(text) for text in arguments.steps.split(",")]
    print("study_nlms: post-cursor 0.25, P = %d, N = 3, TAP_INIT c = (0, 16, 0), seed %d"
          % (PREAMBLE, STUDY_SEED), flush=True)
    rows = run_study(steps)
    estimate = rows[steps[0]]["estimate"]
    print("study_nlms: estimator dc = %d, g = %d" % estimate)
    print("study_nlms: taps c(-1) c(0) c(1) halfway through and at the end of each pass")
    print(format_table(rows))


if __name__ == "__main__":
    main()
