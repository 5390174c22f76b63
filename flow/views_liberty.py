# Upolu-BRX early and late Liberty models

import math
import os
import re
import sys
from collections import defaultdict

written_path, ports_path, late_path, early_path = sys.argv[1:5]
mode_paths = sys.argv[5:]


def say(message):
    print(f"Views: {message}", flush=True)


# Read the port timing
checks = {}
outputs = defaultdict(dict)
with open(ports_path) as file:
    for number, line in enumerate(file, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "check" and len(fields) == 6:
            _, port, clock, kind, rf, margin = fields
            key = (port, clock, kind, rf)
            checks[key] = max(checks.get(key, float("-inf")), float(margin))
        elif fields[0] == "output" and len(fields) == 8:
            _, port, clock, edge, rf, load, delay, slew = fields
            outputs[(port, clock, edge, rf)][f"{float(load):.5f}"] = (float(delay), float(slew))
        else:
            sys.exit(f"Views: FAIL {ports_path} line {number} is not a check or an output")
say(f"read {len(checks)} checks and {len(outputs)} clock-to-output edges from {ports_path}")

# Keep the worse check of each other mode
# Only the functional session writes the model, so a check that only
# another mode times (scan_en in shift mode) has no arc and is left out.
for mode_path in mode_paths:
    raised = 0
    left_out = set()
    with open(mode_path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "check" or len(fields) != 6:
                sys.exit(f"Views: FAIL {mode_path} line {number} is not a check")
            _, port, clock, kind, rf, margin = fields
            key = (port, clock, kind, rf)
            if key not in checks:
                left_out.add(port)
            elif float(margin) > checks[key]:
                checks[key] = float(margin)
                raised += 1
    say(f"{mode_path}: {raised} checks worse than the functional ones, ports without an arc: "
        + (", ".join(sorted(left_out)) or "none"))

with open(written_path) as file:
    written = file.read().splitlines()
library_match = re.match(r"library \((\w+)\) \{$", written[0])
if not library_match:
    sys.exit(f"Views: FAIL {written_path} does not begin with a library group")
library = library_match.group(1)


def numbers(line):
    return [float(value) for value in re.search(r'\("([^"]*)"\)', line).group(1).split(",")]


# Round away from the optimistic side
# Liberty holds five decimals, so setup, hold and the late clock-to-output
# are rounded up and the early clock-to-output down.
def outward(value, up):
    return (math.ceil if up else math.floor)(round(value * 1e5, 3)) / 1e5


# Give the written model the measured checks and one edge's clock-to-output
def rewrite(edge):
    lines = []
    used = set()
    changes = defaultdict(list)
    pin = direction = related = timing_type = table = key = None
    index = written_index = []
    for line in written:
        stripped = line.strip()
        indent = line[:len(line) - len(line.lstrip())]
        if match := re.match(r'pin\("([^"]+)"\) \{$', stripped):
            pin = match.group(1)
            direction = None
        elif match := re.match(r"direction : (\w+);$", stripped):
            direction = match.group(1)
        elif stripped.startswith("capacitance : ") and direction == "output":
            # Take the output pin's capacitance off
            # The tables hold the block's own load on each output, and
            # OpenSTA would add the pin's capacitance to the chip's load
            # before looking them up.
            line = f"{indent}capacitance : 0.0000;"
        elif stripped == "timing() {":
            related = timing_type = None
        elif match := re.match(r'related_pin : "(\w+)";$', stripped):
            related = match.group(1)
        elif match := re.match(r"timing_type : (\w+);$", stripped):
            timing_type = match.group(1)
            if timing_type not in ("setup_rising", "hold_rising", "rising_edge",
                                   "min_clock_tree_path", "max_clock_tree_path"):
                sys.exit(f"Views: FAIL {written_path} has a {timing_type} arc at {pin}, which this step does not rewrite")
        elif match := re.match(r"(\w+)\((\w+)\) \{$", stripped):
            table = match.group(1)
            index = written_index = []
        elif stripped.startswith("index_1(") and timing_type == "rising_edge":
            # Add the measured loads to the table's own
            rf = "rise" if table in ("cell_rise", "rise_transition") else "fall"
            key = (pin, related, edge, rf)
            written_index = [f"{value:.5f}" for value in numbers(stripped)]
            index = sorted(set(written_index) | set(outputs.get(key, {})), key=float)
            line = f'{indent}index_1("' + ",  ".join(index) + '");'
        elif stripped.startswith("values(") and timing_type in ("setup_rising", "hold_rising"):
            kind = "setup" if timing_type == "setup_rising" else "hold"
            rf = {"rise_constraint": "rise", "fall_constraint": "fall"}[table]
            key = (pin, related, kind, rf)
            if key not in checks:
                sys.exit(f"Views: FAIL no measured {kind} check for {rf} at {pin} against {related}")
            used.add(key)
            value = outward(checks[key], True)
            changes[kind].append(value - numbers(stripped)[0])
            line = f'{indent}values("{value:.5f}");'
        elif stripped.startswith("values(") and timing_type == "rising_edge":
            measured = outputs.get(key, {})
            if not written_index or any(load not in measured for load in index):
                sys.exit(f"Views: FAIL no measured {edge} clock-to-output at {pin} for every load of its table")
            used.add(key)
            if table.startswith("cell_"):
                values = [outward(measured[load][0], edge == "late") for load in index]
                written_values = dict(zip(written_index, numbers(stripped)))
                changes[f"clock to output, {edge}"] += [value - written_values[load]
                                                       for load, value in zip(index, values) if load in written_values]
            else:
                values = [measured[load][1] for load in index]
            line = f'{indent}values("' + ",".join(f"{value:.5f}" for value in values) + '");'
        lines.append(line)
    return lines, used, changes


# Write both libraries
# OpenSTA keeps one arc of a kind between two pins, so the early and late
# clock-to-output go into two libraries, read with read_liberty -min and
# -max. The setup and hold checks are the same in both.
results = {}
for edge, path, use in (("late", late_path, "-max"), ("early", early_path, "-min")):
    lines, used, changes = rewrite(edge)
    name = f"{library}_{edge}"
    lines[0] = f"library ({name}) {{"
    comment = [index for index, line in enumerate(lines) if line.strip().startswith("comment ")]
    if len(comment) != 1:
        sys.exit(f"Views: FAIL {written_path} has {len(comment)} comment lines, not one")
    text = f'"Upolu-BRX {edge} arcs, with on-chip variation, for read_liberty {use}";'
    lines[comment[0]] = re.sub(r"comment(\s*): .*", lambda match: f"comment{match.group(1)}: {text}", lines[comment[0]])
    with open(path + ".tmp", "w") as file:
        file.write("\n".join(lines) + "\n")
    results[edge] = (lines, used, changes, name)

# Check that every measured figure found its arc
for edge, (lines, used, changes, name) in results.items():
    unused = sorted(key for key in checks if key not in used)
    unused += sorted(key for key in outputs if key[2] == edge and key not in used)
    if unused:
        sys.exit(f"Views: FAIL {len(unused)} measured figures have no arc in {written_path}, the first {unused[0]}")

# Check that the early clock-to-output never exceeds the late one
for key, table in outputs.items():
    if key[2] == "early":
        late = outputs[(key[0], key[1], "late", key[3])]
        for load, (delay, _) in table.items():
            if delay > late[load][0]:
                sys.exit(f"Views: FAIL the early clock-to-output at {key[0]} exceeds the late one at {load} fF")

for edge, path in (("late", late_path), ("early", early_path)):
    lines, used, changes, name = results[edge]
    os.replace(path + ".tmp", path)
    for kind, values in sorted(changes.items()):
        say(f"{name}: {kind}, {len(values)} values, {min(values):+.1f} to {max(values):+.1f} ps against the written model")
    say(f"wrote {path}")
