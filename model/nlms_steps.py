#!/usr/bin/env python3
# Upolu-BRX NLMS step table

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from brx_model import BrxModel, CONTROL, STEP, LEVEL, TAP_INIT, ESTIMATE, sat, rnd, leading_one  # noqa: E402
from gen_cases import NLMS_SEED, Stream, control, nlms_channel, tap_init  # noqa: E402

HALF_BLOCK = 31


def taps(accumulators):
    return " ".join(str(sat(rnd(accumulators[k], 8), 6)) for k in (-1, 0, 1))


def main():
    print("ms  pass 2 half | pass 2 end | pass 3 half | pass 3 end | A(1) | p | dc g")
    for step in range(3, 8):

        # train the reference burst at this step
        rng = np.random.default_rng(NLMS_SEED)
        stream = Stream(rng)
        stream.burst(nlms_channel(rng), 64, 60)
        model = BrxModel()
        model.write_register(CONTROL, control(3, payload_adapt=False))
        model.write_register(STEP, 0x300 | step)
        model.write_register(LEVEL, 0x1010)
        model.write_register(TAP_INIT, tap_init(0, 16, 0))
        for cycle in stream.cycles:
            model.step(*cycle)
        while not model.idle():
            model.step()

        # pick the updates of the half and last block of passes 2 and 3
        columns = []
        for number in (2, 3):
            updates = [entry for entry in model.tap_log
                       if entry[1].kind == "pass" and entry[1].pass_number == number]
            half = [entry for entry in updates if entry[1].index == HALF_BLOCK][0]
            columns += [taps(half[2]), taps(updates[-1][2])]
        last = [entry for entry in model.tap_log if entry[1].kind == "pass"][-1]
        estimate = model.read_register(ESTIMATE)
        print("%d   %s | %d | %d | %d %d" % (step, " | ".join(columns), last[2][1],
                                            leading_one(last[3]), estimate & 0xFF, estimate >> 8 & 0xFF))


if __name__ == "__main__":
    main()
