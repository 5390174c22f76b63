# Upolu-BRX GDS stream

import argparse
import os
import re
import sys
import time

import klayout.db as db

start = time.time()
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="upolu_brx")
parser.add_argument(
    "--cell-gds",
    nargs="+",
    default=[f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")],
)
arguments = parser.parse_args()

# The kit ships the SRAM's LEF and Liberty but no layout. Its cell stays
# empty in the GDS, and sign-off takes it as a black box.
empty_allowed = {"fakeregfile_128x64"}

# Wiring layers that must carry shapes
# The power grid alone puts cuts on V1 to V8 and metal on M1 to M9, so an
# empty layer here means that the DEF's vias or wires were lost.
required_layers = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]

failures = []


def report(message):
    print(f"GDS: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"GDS: FAIL {message}", flush=True)


def instances_of(name):
    count = masters[name]
    return f"{count} instance" if count == 1 else f"{count} instances"


def stop():
    report(f"{len(failures)} checks failed, no GDS written, took {time.time() - start:.1f} s")
    sys.exit(1)


# Check the inputs
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/fakeregfile_128x64.lef"]
technology_file = f"{platform}/KLayout/asap7.lyt"
for path in [arguments.def_file, technology_file] + lef_files + arguments.cell_gds:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if failures:
    stop()

# Load the platform's layer map and reader settings with absolute LEF paths
# The .lyt names its LEF files relative to the DEF's folder. A DEF in any
# other folder loses the LEF's vias and macros with only a warning.
technology = db.Technology()
technology.load(technology_file)
load_options = technology.load_layout_options
lefdef = load_options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
layer_names = {}
for line in lefdef.layer_map.to_string().splitlines():
    name, _, source = line.partition(" : ")
    layer, _, datatype = source.partition("/")
    layer_names[(int(layer), int(datatype))] = name

# Read the DEF
# KLayout warns that the DEF's 1000 units differ from the reader's 0.00025 um
# grid. It scales the coordinates exactly, so the warning is expected.
report(f"reading {arguments.def_file} with {len(lef_files)} LEF files")
layout = db.Layout()
layout.read(arguments.def_file, load_options)
top = layout.cell(arguments.top)
if top is None:
    fail(f"no cell {arguments.top} in {arguments.def_file}")
    stop()
if [cell.name for cell in layout.top_cells()] != [arguments.top]:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}, expected only {arguments.top}")

# Count the vias of the DEF's routing, name by name
# A via follows a point, and more vias may follow it at the same point,
# as in "( 75465 83205 ) VIA23 VIA12", which the database writes once
# extraction has ordered the wires. Each may carry a mask and, in special
# nets, an array (DO columns BY rows STEP x y).
def count_vias(routing):
    tokens = re.findall(r"[()]|[^\s()]+", routing)
    ends = {"(", ")", "NEW", ";", "RECT", "VIRTUAL"}
    counts = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ")":
            index += 1
            continue
        index += 1
        while index < len(tokens):
            token = tokens[index]
            if token == "MASK":
                index += 2
                continue
            if token in ends or token.startswith("+") or token.startswith("-"):
                break
            repeat = 1
            index += 1
            if index < len(tokens) and tokens[index] == "DO":
                repeat = int(tokens[index + 1]) * int(tokens[index + 3])
                index += 7
            counts[token] = counts.get(token, 0) + repeat
    return counts


# Check that every DEF component and via became an instance
with open(arguments.def_file) as file:
    text = file.read()
match = re.search(r"^COMPONENTS\s+(\d+)", text, re.MULTILINE)
components = int(match.group(1)) if match else 0
match = re.search(r"^(SPECIALNETS|NETS)\s.*^END NETS", text, re.MULTILINE | re.DOTALL)
routing = match.group(0) if match else ""
vias = count_vias(routing)
del text, routing
instances = {}
for inst in top.each_inst():
    name = inst.cell.name
    instances[name] = instances.get(name, 0) + inst.cell_inst.size()
masters = {name: count for name, count in instances.items() if not name.startswith("VIA_")}
placed = sum(masters.values())
report(f"read {placed} cell instances of {len(masters)} masters and "
       f"{sum(instances.values()) - placed} via instances in {time.time() - start:.1f} s")
if components != placed:
    fail(f"DEF has {components} components, the layout {placed} cell instances")
for name, count in sorted(vias.items()):
    if instances.get(f"VIA_{name}", 0) != count:
        fail(f"DEF routing has {count} vias {name}, the layout {instances.get(f'VIA_{name}', 0)}")

# Check that every master has a LEF macro
# KLayout makes a dummy for a master that no LEF defines, and places its
# flipped instances off their sites with only a warning.
lef_macros = set()
for path in lef_files:
    with open(path) as file:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.MULTILINE))
for name in sorted(set(masters) - lef_macros):
    fail(f"{name} has no LEF macro ({instances_of(name)})")

# Clear the LEF views of the masters
# KLayout names the DEF's own vias VIA_*. They are the design's wiring and
# stay as read.
for name in masters:
    layout.cell(name).clear()

# Merge the cell layouts
for path in arguments.cell_gds:
    empty = [name for name in masters if layout.cell(name).is_empty()]
    layout.read(path)
    supplied = [name for name in empty if not layout.cell(name).is_empty()]
    report(f"merged {os.path.basename(path)}, {len(supplied)} masters, "
           f"{sum(masters[name] for name in supplied)} instances")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every master has geometry
missing = sorted(name for name in masters if layout.cell(name).is_empty())
for name in missing:
    if name in empty_allowed:
        report(f"{name} has no layout in the kit and stays empty ({instances_of(name)}), as allowed")
    else:
        fail(f"{name} has no layout ({instances_of(name)})")

# Count shapes per layer, flat, in the wiring and in the cells
multiples = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    if index not in multiples:
        continue
    for inst in layout.cell(index).each_inst():
        child = inst.cell_index
        multiples[child] = multiples.get(child, 0) + multiples[index] * inst.cell_inst.size()
wiring = {}
cells = {}
for index, multiple in multiples.items():
    cell = layout.cell(index)
    own = index == top.cell_index() or cell.name.startswith("VIA_")
    counts = wiring if own else cells
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index).size()
        if shapes:
            info = layout.get_info(layer_index)
            name = layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            counts[name] = counts.get(name, 0) + shapes * multiple


def group(name):
    if re.fullmatch(r"M\d", name):
        return "metal"
    if re.fullmatch(r"V\d", name):
        return "via"
    if name.endswith(".PIN"):
        return "pin"
    if name.endswith(".LABEL"):
        return "label"
    if name in ("BOUNDARY", "DIEAREA"):
        return "outline"
    return "front end"


# Print the shape counts
report(f"{'layer':<6} {'wiring':>10} {'cells':>10}")
for name in required_layers + ["V0", "V9"]:
    if name in wiring or name in cells:
        report(f"{name:<6} {wiring.get(name, 0):>10} {cells.get(name, 0):>10}")
for kind in ("metal", "via", "pin", "label", "front end", "outline"):
    report(f"{kind:<9} wiring {sum(count for name, count in wiring.items() if group(name) == kind):>9}, "
           f"cells {sum(count for name, count in cells.items() if group(name) == kind):>9}")

# Check the wiring layers
for name in required_layers:
    if not wiring.get(name):
        fail(f"no {name} shapes in the wiring")
if failures:
    stop()

# Write the GDS
# Time stamps are left out, so that the same database gives the same file.
save_options = technology.save_layout_options
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(arguments.gds_file, save_options)

# Read the GDS back
check = db.Layout()
check.read(arguments.gds_file)
top_names = [cell.name for cell in check.top_cells()]
written_cells = sum(1 for _ in check.each_cell())
layout_cells = sum(1 for _ in layout.each_cell())
size = os.path.getsize(arguments.gds_file)
report(f"wrote {arguments.gds_file}, {size / 1e6:.1f} MB, top cells {' '.join(top_names)}, {written_cells} cells")
if top_names != [arguments.top]:
    fail(f"{arguments.gds_file} has top cells {top_names}, expected only {arguments.top}")
if written_cells != layout_cells:
    fail(f"{arguments.gds_file} has {written_cells} cells, the layout {layout_cells}")
if failures:
    os.remove(arguments.gds_file)
    stop()
report(f"PASS, took {time.time() - start:.1f} s")
