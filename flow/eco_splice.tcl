source [file join $::env(DXU_ROOT) flow corners.tcl]
source [file join $root flow eco_wires.tcl]

# SPLICE
# The ECO's edited database takes the wiring of the nets that the scratch
# session routed with every other net held (scripts/eco_held_route.py). In
# read_def's floorplan mode each listed net keeps its connections and gets
# the DEF's wires in place of its own; no other net is read.
load_stage $build/eco/6_eco_edit.odb
set block [ord::get_db_block]
read_def -floorplan_initialize $build/eco/routed_nets.def

set record [open $build/eco_changes.tsv a]
set names [open $build/eco/routed_nets.txt]
set routed [split [string trim [read $names]] \n]
close $names
set names [open $build/eco/spliced_nets.txt]
set unrouted {}
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the ECO is not in the database"
  }
  set layers [wire_layers $net]
  if {$layers eq ""} {
    lappend unrouted $name
  }
  # A held neighbour that was routed with the change is recorded as released
  set kind [expr {$name in $routed ? "routed" : "released"}]
  puts $record "$kind\t$name\tafter\t[join $layers ,]"
}
close $names
close $record
if {$unrouted ne ""} {
  error "nets without wires after the splice: $unrouted"
}

set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
check_antennas -report_file $build/reports/eco_antennas.rpt
if {[check_antennas]} {
  error "antenna violations after the ECO's routing, see $build/reports/eco_antennas.rpt"
}
global_connect
check_supplies
report_design_area
write_def $build/eco/6_eco_spliced.def
write_db $build/6_eco.odb
