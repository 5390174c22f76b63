# Upolu-BRX floorplan and scan check

import re
import sys

from openroad import Design, Tech

UTILIZATION = (0.52, 0.56)
ASPECT = (1.9, 2.1)
SRAM = "fakeregfile_128x64"
HALO = 2.0
CHANNEL = 14.0
TAP_DISTANCE = 30.0
SLACK = 0.06
SIGNAL_LAYERS = ("M2", "M7")
NORTH_LAYERS = SOUTH_LAYERS = {"M3", "M5"}
LANES = 24

failures = []


def check(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design.getBlock()


floorplan_path, placed_path = sys.argv[1:3]
print(f"Checking {floorplan_path} and {placed_path}")

# Check utilization at the floorplan
_, block = load(floorplan_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if inst.getMaster().getType() != "CORE_WELLTAP") / dbu / dbu
utilization = used / core_area
check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
      f"{100 * utilization:.1f}% of {core_area:.0f} um2 at the floorplan")

# Check the outline
tech, block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
aspect = core.dx() / core.dy()
check("aspect", ASPECT[0] <= aspect <= ASPECT[1],
      f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {aspect:.2f}:1")


def um(value):
    return value / dbu


# Check the SRAMs: count, orientation, south edge and channels
srams = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM:
        continue
    column = re.search(r"column\D*?(\d+)", inst.getName())
    bank = re.search(r"bank\D*?(\d+)", inst.getName())
    if not column or not bank:
        check("sram names", False, f"{inst.getName()} names no column and bank")
        continue
    srams[(int(column[1]), int(bank[1]))] = inst
check("sram count", len(srams) == 6, f"{len(srams)} SRAMs")
for (column, bank), inst in sorted(srams.items()):
    box = inst.getBBox()
    expected = "MY" if bank == 0 else "R0"
    check(f"sram {column}.{bank} orientation", inst.getOrient() == expected,
          f"{inst.getName()} is {inst.getOrient()}, wants {expected}")
    check(f"sram {column}.{bank} south edge", 0 <= um(box.yMin() - core.yMin()) <= 0.05,
          f"bottom {um(box.yMin()):.3f} um, core edge {um(core.yMin()):.3f} um")
    check(f"sram {column}.{bank} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          inst.getPlacementStatus())

boxes = sorted((inst.getBBox() for inst in srams.values()), key=lambda box: box.xMin())
edges = [core.xMin()] + [x for box in boxes for x in (box.xMin(), box.xMax())] + [core.xMax()]
gaps = [um(edges[i + 1] - edges[i]) for i in range(0, len(edges), 2)]
for index, gap in enumerate(gaps):
    kind = "channel" if index % 2 else "gap"
    limit_ok = gap >= CHANNEL and (kind == "gap" or gap <= CHANNEL + 0.2)
    check(f"{kind} {index}", limit_ok, f"{gap:.3f} um between macro or core edges")
for column in range(3):
    if (column, 0) in srams and (column, 1) in srams:
        west, east = srams[(column, 0)].getBBox(), srams[(column, 1)].getBBox()
        check(f"pair {column} order", west.xMax() < east.xMin(), "bank 0 west of bank 1, pin edges facing")

# Check the keep-outs: no row, and once legalized no cell, within the halo of an SRAM
def overlaps(box, area):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


row_bottoms = {row.getBBox().yMin() for row in block.getRows()}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legalized = all(inst.getBBox().yMin() in row_bottoms for inst in cells)
print(f"Cells are {'legalized' if legalized else 'not legalized yet, so only rows are held to the keep-outs'}")
halo = int(HALO * dbu) - 1
for inst in srams.values():
    box = inst.getBBox()
    keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
    inside = [cell.getName() for cell in cells if legalized and overlaps(cell.getBBox(), keepout)]
    check(f"keep-out {inst.getName()}", not rows and not inside,
          f"{len(rows)} rows and {len(inside)} cells within {HALO} um")

# Check the pins: sides, layers and order
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = bterm.getBPins()
    if not bpins:
        check(f"pin {bterm.getName()}", False, "not placed")
        continue
    box = bpins[0].getBBox()
    layer = bpins[0].getBoxes()[0].getTechLayer().getName()
    side = "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "other"
    pins[bterm.getName()] = ((box.xMin() + box.xMax()) / 2, side, layer)

control = {"clk", "rst_n", "adc_valid", "burst_start", "burst_end", "soft_valid", "soft_first", "soft_last"}
north_names = [name for name in pins if name.split("[")[0] in control or name.startswith(("adc_data", "soft_data", "burst_"))]
south_names = [name for name in pins if name.startswith(("reg_", "scan_"))]
wrong_side = [name for name in north_names if pins[name][1] != "north"]
wrong_side += [name for name in south_names if pins[name][1] != "south"]
stray = set(pins) - set(north_names) - set(south_names)
check("pin sides", not wrong_side and not stray,
      f"{len(north_names)} north, {len(south_names)} south, misplaced {sorted(wrong_side + list(stray))[:5]}")
wrong_layer = [name for name in north_names if pins[name][2] not in NORTH_LAYERS]
wrong_layer += [name for name in south_names if pins[name][2] not in SOUTH_LAYERS]
check("pin layers", not wrong_layer, f"misplaced {wrong_layer[:5]}")

order = []
for lane in range(LANES):
    order.append([f"adc_data[{8 * lane + bit}]" for bit in range(8)] + [f"soft_data[{4 * lane + bit}]" for bit in range(4)])
lane_x = [[pins[name][0] for name in lane if name in pins] for lane in order]
flat = [x for lane in lane_x for x in lane]
check("north pin order", flat == sorted(flat) and len(flat) == 12 * LANES,
      "lane by lane from west to east, adc_data then soft_data")
controls = [pins[name][0] for name in north_names if name.split("[")[0] in control or name.startswith("burst_")]
middle = lane_x[11][-1] < min(controls) and max(controls) < lane_x[12][0]
check("north control pins", middle, f"{len(controls)} between lanes 11 and 12")

# Check each pair's centre against its lanes, as far as the 14 um rule allows
for column in range(3):
    if (column, 0) not in srams or (column, 1) not in srams:
        continue
    lanes = [x for lane in lane_x[8 * column:8 * column + 8] for x in lane]
    target = sum(lanes) / len(lanes)
    centre = (srams[(column, 0)].getBBox().xMin() + srams[(column, 1)].getBBox().xMax()) / 2
    shift = um(centre - target)
    west_gap, east_gap = gaps[2 * column], gaps[2 * column + 2]
    held = (shift > 0 and west_gap < CHANNEL + SLACK) or (shift < 0 and east_gap < CHANNEL + SLACK)
    check(f"pair {column} centre", abs(shift) <= SLACK or held,
          f"{um(centre):.2f} um against lanes at {um(target):.2f} um, gaps {west_gap:.2f} and {east_gap:.2f} um")

# Check the routing layers and supply pins
layers = tech.getDB().getTech()
low = layers.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
high = layers.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
check("routing layers", (block.getMinRoutingLayer(), block.getMaxRoutingLayer()) == (low, high),
      f"levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, wants {low} to {high}")
for supply in ("VDD", "VSS"):
    bterm = block.findBTerm(supply)
    supply_layers = {box.getTechLayer().getName() for bpin in (bterm.getBPins() if bterm else []) for box in bpin.getBoxes()}
    check(f"{supply} pins", supply_layers == {"M9"}, f"on {sorted(supply_layers)}")

# Check that a tap stands within 30 um of every point of every row
taps = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_WELLTAP":
        box = inst.getBBox()
        taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
far = []
for row in block.getRows():
    box = row.getBBox()
    points = sorted(taps.get(box.yMin(), []))
    points = [x for x in points if box.xMin() <= x <= box.xMax()]
    if not points:
        far.append(row.getName())
        continue
    spans = [points[0] - box.xMin(), box.xMax() - points[-1]] + [(b - a) / 2 for a, b in zip(points, points[1:])]
    if um(max(spans)) > TAP_DISTANCE:
        far.append(row.getName())
check("taps", not far, f"{len(far)} of {len(block.getRows())} rows have a point beyond {TAP_DISTANCE} um of a tap")


# Check the chains: count, clocks and ends
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        inputs = [cell.findITerm("CLK")] if cell.getMaster().getName().startswith("ICG") else \
            [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return None
        net = inputs[0].getNet()
    return None


def cone_sources(net):
    """Clocks of the flops, and asynchronous ports, that reach net through logic."""
    found, stack, seen = set(), [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found |= {bterm.getName() for bterm in net.getBTerms() if bterm.getName() in ("rst_n", "reg_rst_n")}
        source = driver(net)
        if source is None:
            continue
        cell = source.getInst()
        if cell.getMaster().getName().startswith("SDFH"):
            found.add(clock_of(cell))
        elif not cell.getMaster().isBlock() and not cell.getMaster().getName().startswith("ICG"):
            stack += [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()]
    return found


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def scan_loads(net):
    """SI pins and output ports that net reaches through buffers and inverters."""
    pins, ports, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                pins.append(inst)
            elif is_buffer(inst):
                stack += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return pins, ports


flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
seen = set()
for index in range(9):
    expected = "reg_clk" if index == 8 else "clk"
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    ends_ok = False
    while net is not None and len(chain) <= len(flops):
        pins, ports = scan_loads(net)
        if len(pins) == 1:
            chain.append(pins[0])
            net = pins[0].findITerm("QN").getNet()
        else:
            ends_ok = not pins and f"scan_out[{index}]" in ports
            break
    clocks = {clock_of(inst) for inst in chain}
    first_stage = bool(chain) and bool(cone_sources(chain[-1].findITerm("D").getNet()) - {expected})
    check(f"chain {index}", ends_ok and len(chain) > 0 and clocks == {expected} and not first_stage,
          f"{len(chain)} flops on {sorted(c or '?' for c in clocks)}, "
          f"{'reaches' if ends_ok else 'does not reach'} scan_out[{index}], "
          f"last flop {'is' if first_stage else 'is not'} a synchronizer's first stage")
    seen.update(inst.getName() for inst in chain)
check("chain cover", seen == set(flops), f"{len(seen)} of {len(flops)} scan flops on the chains")
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
check("scan flops only", not plain, f"{len(plain)} flops without scan {plain[:3]}")

print(f"check_floorplan: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
sys.exit(1 if failures else 0)
