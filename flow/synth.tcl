# Upolu-BRX synthesis

yosys -import

set build $::env(BUILD_DIR)
set libs $::env(LIB_DIR)
# ABC's target leaves the flop's clock-to-output and setup and the wires
# out of the 941 ps period.
set period 720

# Pick the slow-corner cells
set flop_lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend logic_libs $libs/asap7sc7p5t_[format $group $vt].lib
    }
}

# Bar cells that the flow must not pick
# DFFHQx4 has no scan twin, and the scan, latch, clock-gate, asynchronous
# and falling-edge flops are left to the RTL's wrappers and the scan step.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# Read the cells and SRAM as black boxes
foreach lib [concat $flop_lib $logic_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Read the RTL
read_slang -j $::env(THREADS) -D SYNTHESIS --ignore-assertions --top upolu_brx {*}$::env(RTL_FILES)
setattr -unset init

# Elaborate and optimize flat
# Adders take the Kogge-Stone carry tree rather than the kit's full-adder
# cells, which were too slow at this clock.
synth -top upolu_brx -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register it holds, so that equivalence can match it
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQN
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic for delay at the slow corner
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $period -constr $build/abc.constr {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report
tee -o $build/reports/synth_check.txt check -mapped
set stat_libs {}
foreach lib [concat $flop_lib $logic_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs -liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
check -assert -mapped
set stat [open $build/reports/synth_stat.txt]
set text [read $stat]
close $stat
regexp {\n\s*(\d+)\s+\S+\s+cells\n} $text -> cells
regexp {Chip area for module '\\upolu_brx': ([0-9.]+)} $text -> area
puts "Synthesis: $cells cells, $area um2 with the SRAMs"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp

# Move the logic to LVT
# ABC picks the small regular cells because its delay model has no wires.
# The LVT twins have the same pins and functions, and the placement repair
# then takes SLVT only where a path still needs it.
set netlist [open $build/1_synth.v.tmp]
set text [read $netlist]
close $netlist
set text [string map {_ASAP7_75t_R\  _ASAP7_75t_L\  _ASAP7_75t_SL\  _ASAP7_75t_L\ } $text]
set netlist [open $build/1_synth.v.tmp w]
puts -nonewline $netlist $text
close $netlist
