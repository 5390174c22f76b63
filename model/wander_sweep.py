#!/usr/bin/env python3
# Upolu-BRX wander loop sweep

import argparse
import importlib
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
PREAMBLE = 64
PAYLOAD = 300
LANES = 24
DRAIN = 600


# samples of one burst of input a, b or c, with the bits sent
def burst(kind, seed):
    rng = np.random.default_rng(seed)
    count = (PREAMBLE + PAYLOAD) * LANES
    bits = rng.choice([-1, 1], size=count + 1)
    noise = rng.normal(0.0, 0.8, size=count)
    time = np.arange(count)
    if kind == "a":
        samples = 44 * (bits[1:] + 0.25 * bits[:-1]) + 4 + 2 * np.sin(2 * np.pi * time / 3000) + noise
    elif kind == "b":
        samples = 44 * bits[1:] + 4 + noise
    else:
        phase = rng.uniform(0, 8000)
        samples = 44 * (bits[1:] + 0.2 * bits[:-1]) + 4 + 30 * np.sin(2 * np.pi * (time + phase) / 8000) + noise
    samples = np.clip(np.round(samples), -128, 127).astype(int)
    blocks = [[int(x) for x in samples[i * LANES:(i + 1) * LANES]] for i in range(PREAMBLE + PAYLOAD)]
    return blocks, bits[1 + PREAMBLE * LANES:]


# registers of each input, the others at reset
def registers(model, kind):
    if kind == "a":
        return {model.LEVEL: 0x0C10}
    if kind == "b":
        return {model.CONTROL: 0x0000000B, model.TAP_INIT: 0x1800, model.LEVEL: 0x0B10}
    return {}


# payload decisions, WANDER through the payload and the trained taps
def run(model, blocks, settings, wander):
    receiver = model.BrxModel()
    for address, value in settings.items():
        receiver.write_register(address, value)
    control = receiver.registers[model.CONTROL]
    receiver.write_register(model.CONTROL, control | 0x8 if wander else control & ~0x8)
    decisions = []
    integrator = []
    for index in range(len(blocks) + DRAIN):
        if index < len(blocks):
            output = receiver.step(True, blocks[index], index == 0, index == len(blocks) - 1, PREAMBLE)
        else:
            output = receiver.step()
        if output is not None:
            decisions += [-1 if soft < 0 else 1 for soft in output[2]]
            integrator.append(model.signed(receiver.wander & 0xFFFF, 16))
    taps = [model.sat(model.rnd(receiver.accumulators[k], 8), 6) for k in receiver.positions]
    return decisions, integrator, taps


def main():
    parser = argparse.ArgumentParser(description="run the wander loop on bursts of input a, b or c")
    parser.add_argument("kind", choices=("a", "b", "c"))
    parser.add_argument("first", type=int)
    parser.add_argument("last", type=int)
    parser.add_argument("--model", default=HERE, help="folder that holds brx_model.py")
    arguments = parser.parse_args()
    sys.path.insert(0, arguments.model)
    model = importlib.import_module("brx_model")

    failing = 0
    for seed in range(arguments.first, arguments.last):
        blocks, bits = burst(arguments.kind, seed)
        settings = registers(model, arguments.kind)
        decisions, integrator, taps = run(model, blocks, settings, True)
        reference, _, _ = run(model, blocks, settings, False)
        differ = sum(a != b for a, b in zip(decisions, reference))
        wrong = sum(a != b for a, b in zip(decisions, bits))
        wrong_off = sum(a != b for a, b in zip(reference, bits))
        failing += wrong > 0
        print("wander_sweep: %s %d: taps %s (sum %d), WANDER %d to %d, %d of %d decisions wrong "
              "(%d with WANDER_EN 0), %d differ" % (arguments.kind, seed, taps, sum(taps), min(integrator),
                                                   max(integrator), wrong, len(decisions), wrong_off, differ),
              flush=True)
    print("wander_sweep: %d of %d bursts with a wrong decision" % (failing, arguments.last - arguments.first))


if __name__ == "__main__":
    main()
