# Upolu-BRX DEF for streaming

read_db $::env(ODB_FILE)

# Write the DEF that KLayout streams
set block [ord::get_db_block]
puts "GDS: [llength [$block getInsts]] instances, [llength [$block getNets]] nets in [$block getName]"
write_def $::env(DEF_FILE)
puts "GDS: wrote $::env(DEF_FILE)"
