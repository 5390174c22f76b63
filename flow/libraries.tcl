# Upolu-BRX corners and libraries

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load the slow and fast corners
# The SRAM has only its typical view, which serves both corners.
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $suffix]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Bar cells that repair must not pick
# The kit's smallest cells crowd the pins, and scan, clock-gate, latch and
# asynchronous cells come only from the RTL's wrappers and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Give M8 and M9 a resistance
# The platform leaves them without one, which stops the grid analysis. The
# values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
