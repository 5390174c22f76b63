# Upolu-BRX leakage recovery sign-off
include = "signoff/upolu_brx.limits.toml"
design = "design.json"

# About 50,000 cells flat with six SRAMs runs several times past the default
# time-outs.
patience = 4

# The recovery changes only the Vt of cells on the closed database, so its
# netlist is proved against the same synthesized netlist.
[files]
synth = "build/upolu_brx/1_synth.v"
odb = "build/upolu_brx_leakage/6_final.odb"
gds = "build/upolu_brx_leakage/6_final.gds"

# The Vt variants of a cell share their footprint, pins and wiring, so only
# masters may differ from the closed database.
[frozen]
start = "build/upolu_brx/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a Vt swap by dbInst swapMaster keeps every place, pin and wire"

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

# scan_en comes through the same pads and test routing, and the shift-mode
# constraints hold the pins that it reaches by case analysis
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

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
