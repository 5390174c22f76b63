# Upolu-BRX release 1.1 sign-off
include = "signoff/upolu_brx.limits.toml"
design = "build/release_1_1/design.json"

# About 50,000 cells flat with six SRAMs runs several times past the default
# time-outs.
patience = 4

# The design is the patched copy that make release-1-1 writes, and the
# netlist is its synthesis by make synth-1-1, against which equivalence
# proves the ECO's netlist.
[files]
synth = "build/upolu_brx_1_1/1_synth.v"
odb = "build/upolu_brx_1_1/6_final.odb"
gds = "build/upolu_brx_1_1/6_final.gds"

# The counter ECO adds cells in the fill beside the counters and routes only
# the nets that it changes, so every start cell keeps its place and every
# other net its wires. The fill cells that give up their sites are not
# counted as moved cells.
[frozen]
start = "build/upolu_brx_leakage/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = [
    "eco_*",
    "_02363_", "_02364_", "_02533_", "_02534_", "_03709_", "_03710_", "_03711_",
    "_03712_", "_03713_", "_03714_", "_03715_", "_03716_", "_03717_", "_03718_",
    "_03719_", "_03720_", "_03721_", "_03722_", "_03723_", "_03724_", "_03725_",
    "_03726_", "_03727_", "_03728_", "_03729_", "_03730_", "_03731_", "_03732_",
    "_03733_", "_03734_", "_03735_", "_03736_", "_04042_", "_08607_", "_08608_",
    "_08609_", "_08610_", "_08611_", "_08612_", "_08613_", "_08614_", "_08615_",
    "_08616_", "_08617_", "_08618_", "_08619_", "_08620_", "_08621_", "_08622_",
    "_08623_", "_08624_", "_08625_", "_08626_", "_08627_", "_08628_", "_08629_",
    "_08630_", "_08631_", "_08632_", "_08633_", "_08634_", "_08635_", "_08636_",
    "_09894_", "_09895_", "_36499_", "_36535_",
    "_01546_", "_02487_", "_02510_", "_02710_", "_03095_", "_03098_",
    "_03676_", "_03679_", "_32901_", "_36475_", "_36479_", "_36481_",
    "_36482_", "_36486_", "_36502_", "_36517_", "_36520_", "_36530_",
    "_37958_", "_37986_", "_38018_", "_41724_", "_41868_", "_41873_",
    "_41894_", "_41895_", "clknet_leaf_65_clk_regs", "net12822", "net8619",
    "u_buffer.input_data\\[68\\]",
]
reason = "the new cells (eco_*) and their nets are added; the first 67 named nets are the counters' sums, inverted counts, event flops' outputs and inverted resets, which the new cells load and which are routed again, and the other 30 are nets that the ECO released in route run 9, because their wires blocked its route or broke a corner spacing rule beside it, and routed again with them; a rebuild whose clock tree stage mirrors differently releases others, which scripts/released_nets.py lists (release 1.1 counter ECO document)"

[[mode]]
name = "func"
sdc = ["constraints/upolu_brx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upolu_brx.shift.sdc"]

# Every port is driven by a BUFx4 of the neighbouring block and loaded by a
# flop input there behind about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry nothing in functional mode and keep the budget of the
# burst-control ports there. While shifting, the tester reaches them through
# the chip's pads and test routing, which takes 4 ns of the 10 ns period
# each way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional ports keep their budgets while shifting
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "burst_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "soft_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to SDFH after the floorplan and stitched into nine chains after global placement, so the RTL's scan outputs are tied low"

# Unused write-data bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field in bits 7:6, 15:14, 23:22 or 31:30, so writes ignore them (interface, Registers)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute-domain reset is an outside pin, sampled by the two-flop reset synchronizer u_clk_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register-port reset is an outside pin, sampled by the two-flop reset synchronizer u_reg_reset"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_port.request_level"]
reason = "the request level enters clk through the two-flop synchronizer u_port.u_clk_synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.acknowledge_level", "u_port.ready"]
reason = "the acknowledge and ready levels enter reg_clk through the two-flop synchronizer u_port.u_reg_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_write", "u_port.held_address", "u_port.held_wdata"]
reason = "the access is held from the rise of the request level and copied into clk only once the synchronized request level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_read"]
reason = "the read data is held before the acknowledge level rises and read in reg_clk only once the synchronized acknowledge level is seen"

[power]
workload = "test=workload"

# Outline, fixed at RTL freeze
# The floorplan sized the core for 53.83% starting utilization in placement
# run 2. The die and the core keep that outline from here on.
[[goal]]
figure = "die_width_um"
min = 188.51
max = 188.52

[[goal]]
figure = "die_height_um"
min = 96.65
max = 96.67

[[goal]]
figure = "core_area_um2"
min = 17008.0
max = 17009.0

# Counter ECO, as derived in the release 1.1 counter ECO document: 50 cells,
# and 117 nets for the logic with the 30 released nets whose wires changed in
# route run 9
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 147
