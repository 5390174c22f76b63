# Upolu-BRX global placement

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
source flow/libraries.tcl
read_sdc constraints/upolu_brx.func.sdc

# Estimate wires on the kit's layers
# Clock nets are taken on M5, whose resistance is a third of the
# platform's clock estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Place for timing at both corners
# A target density of 60% spreads the cells evenly, so that no third of the
# die fills beyond it. The placer's own repair only weighs the nets, and
# repair_design after placement does the buffering.
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0

# Report the density of each third of the die
source flow/density.tcl

write_db $build/3_1_global.odb
