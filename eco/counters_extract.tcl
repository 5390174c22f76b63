# Upolu-BRX release 1.1 counter ECO: extraction

# The database is never written after extract_parasitics, which re-encodes
# the wires that it reads.
set_thread_count $::env(THREADS)
set out $::env(ECO_DIR)

read_db $out/8_3_splice.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
