# Writes a copy of the final database with one signal net given a wire on M8,
# which carries power only.
source [file join $::env(DXU_ROOT) flow platform.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [$block findNet cmp_valid]
if {$net eq "NULL"} {
  error "cmp_valid is not a net of $::env(CHECK_DB)"
}
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}

# ONE SEGMENT ON M8
set layer [[ord::get_db_tech] findLayer M8]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 30000 20000
$encoder end
puts "cmp_valid routed on M8"

write_db $::env(BAD_DB)
