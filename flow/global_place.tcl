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
#
# The middle third takes more of the later repair and hold buffers than the
# sides (route run 4: 54.3% after global placement, 60.1% routed, against
# 57.6% and 55.9% at the sides), so the placer sees 3% of its sites blocked
# by a partial blockage, which moves about a point and a half of its cells
# to the sides. Blocking 12% moved six points and filled the sides to 59% at
# the clock tree. The blockage exists only for this command.
set block [ord::get_db_block]
set core [$block getCoreArea]
set third [expr {[$core dx] / 3}]
set blockage [odb::dbBlockage_create $block [expr {[$core xMin] + $third}] [$core yMin] \
    [expr {[$core xMin] + 2 * $third}] [$core yMax]]
$blockage setMaxDensity 97
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0
odb::dbBlockage_destroy $blockage

# Report the density of each third of the die
source flow/density.tcl

write_db $build/3_1_global.odb
