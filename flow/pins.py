# Upolu-BRX pin placement

import math
import sys

import odb
from openroad import Design, Tech

LANES = 24
CONTROL = ["adc_valid", "burst_start", "burst_end"] + [f"burst_preamble[{bit}]" for bit in range(7)] + [
    "clk", "rst_n", "soft_valid", "soft_first", "soft_last"]
REGISTER_PORT = (
    ["reg_req", "reg_write"]
    + [f"reg_addr[{bit}]" for bit in range(16)]
    + [f"reg_wdata[{bit}]" for bit in range(32)]
    + ["reg_clk", "reg_rst_n"]
    + ["reg_ack"]
    + [f"reg_rdata[{bit}]" for bit in range(32)]
)


def scan_pair(chain):
    return [f"scan_in[{chain}]", f"scan_out[{chain}]"]


def north_order():
    """Lane by lane from west to east, with the control pins between lanes 11 and 12."""
    order = []
    for lane in range(LANES):
        if lane == LANES // 2:
            order += CONTROL
        order += [f"adc_data[{8 * lane + bit}]" for bit in range(8)]
        order += [f"soft_data[{4 * lane + bit}]" for bit in range(4)]
    return order


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
margin = core.xMin()
m5 = tech.getDB().getTech().findLayer("M5")
track = block.findTrackGrid(m5)
track_origin, _, track_step = track.getGridPatternX(0)
pin_width = m5.getWidth()
pin_length = 4 * track_step


def snap(x):
    return track_origin + round((x - track_origin) / track_step) * track_step


def place(name, x, north):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"pins: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    if north:
        odb.dbBox.create(pin, m5, x - pin_width // 2, die.yMax() - pin_length, x + pin_width // 2, die.yMax())
    else:
        odb.dbBox.create(pin, m5, x - pin_width // 2, die.yMin(), x + pin_width // 2, die.yMin() + pin_length)
    pin.setPlacementStatus("FIRM")


def spread(names, west, east, north):
    """Place names at a whole number of M5 tracks, centred between west and east."""
    pitch_tracks = math.floor((east - west) / len(names) / track_step)
    if pitch_tracks < 2:
        sys.exit(f"pins: {len(names)} pins do not fit in {(east - west) / dbu:.3f} um on M5")
    pitch = pitch_tracks * track_step
    first = snap((west + east) / 2 - pitch * (len(names) - 1) / 2)
    for index, name in enumerate(names):
        place(name, first + index * pitch, north)
    side = "north" if north else "south"
    print(f"Pins: {len(names)} on the {side} edge from {first / dbu:.3f} to "
          f"{(first + (len(names) - 1) * pitch) / dbu:.3f} um, pitch {pitch / dbu:.3f} um ({pitch_tracks} M5 tracks)")


# Place the north pins over the whole die
# macros.tcl centres the SRAM pairs by this same pitch.
spread(north_order(), die.xMin() + margin, die.xMax() - margin, True)

# Find the south gaps between the SRAMs
srams = sorted((inst.getBBox().xMin(), inst.getBBox().xMax())
               for inst in block.getInsts() if inst.getMaster().isBlock())
edges = [core.xMin()] + [x for box in srams for x in box] + [core.xMax()]
gaps = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2) if edges[i + 1] - edges[i] > 0]
gaps = [gap for gap in gaps if gap[1] - gap[0] > 2 * track_step]
if len(gaps) != 7:
    sys.exit(f"pins: expected seven gaps along the south edge, found {len(gaps)}")
print("Pins: south gaps " + ", ".join(f"{west / dbu:.2f}-{east / dbu:.2f}" for west, east in gaps))

# Place the register port between pairs 0 and 1 and scan in the other gaps
# The channels inside the pairs stay free for the SRAM wiring. Chains 0 to 2
# go west, 3 to 5 with scan_en and chain 8 between pairs 1 and 2, and 6
# and 7 east, near the stripes of flops that they serve.
halo = 2 * dbu
west_gap, channel_0, gap_01, channel_1, gap_12, channel_2, east_gap = [(west + halo, east - halo) for west, east in gaps]
spread(REGISTER_PORT, *gap_01, False)
spread(scan_pair(0) + scan_pair(1) + scan_pair(2), *west_gap, False)
spread(scan_pair(3) + scan_pair(4) + scan_pair(5) + ["scan_en"] + scan_pair(8), *gap_12, False)
spread(scan_pair(6) + scan_pair(7), *east_gap, False)

# Check that every port has a pin
missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if missing:
    sys.exit(f"pins: no place for {', '.join(missing)}")

design.writeDb(sys.argv[2])
