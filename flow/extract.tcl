source [file join $::env(DXU_ROOT) flow corners.tcl]

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the parasitics
read_db $::env(EXTRACT_DB)

# insert_buffer gave some buffers and their output nets one name, and the
# SPEF reader then takes the net's nodes for the buffer's pins. Such nets are
# renamed here and in the ECO, which reads this SPEF, in the same way.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
