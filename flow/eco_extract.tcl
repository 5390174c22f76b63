# Upolu-BRX routed ECO: extraction of the routed database
#
# The closing ECO reads these parasitics from a session of its own.
# extract_parasitics re-encodes the wires of the database that it reads:
# on route run 5 the DEF written after it held 32,340 stacked vias
# ("VIA23 VIA12" at one point) where the DEF written before held none, and
# KLayout's DEF reader, joining paths with short end segments, lost two M2
# wires of that encoding from the GDS, which the sign-off's LVS found. The
# ECO therefore never extracts the database that it writes before writing
# it.

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_routed.spef
