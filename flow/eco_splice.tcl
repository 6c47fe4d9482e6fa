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

# NEIGHBOUR CHECK
# In the scratch session the router keeps the new wires clear of held special
# wiring by spacing, but not by corner-to-corner spacing or end-of-line
# keep-out. The router's own check, run here on the whole database, finds
# those. It also finds markers on release 1.2's database, where sign-off's
# routing check passed (637 there), and flow/eco_release_drc.tcl writes those
# before the first round: a marker that the release has too is counted and
# left alone. Each held signal net that a new marker names beside a spliced
# net is written to eco/neighbours.txt, and the session ends with status 3,
# so that the Makefile releases those nets too and routes again. A new
# marker with no spliced net, between spliced nets only, or beside a clock
# net, a special net, an instance or a port cannot be cured by releasing a
# net, and fails the stage. Over a box round the change the check left out
# markers that lay inside the box, so it judges the whole database. On
# release 1.2's database it took 95 s on 8 threads and 45 GB of memory, so
# nothing else should run beside this stage.
set names [open $build/eco/spliced_nets.txt]
set spliced [split [string trim [read $names]] \n]
close $names
set report $build/reports/eco_splice_drc.rpt
file delete $report
drt::check_drc -output_file $report
if {![file exists $report]} {
  error "the router's check wrote no report $report"
}
lassign [drc_neighbours $report $build/reports/release_drc.rpt $block $spliced] markers old neighbours problems
puts "ECO: the router's check left $markers markers, $old of them on the release's database too, [llength $neighbours] held neighbours named"
if {$problems ne ""} {
  error "markers that no release can cure: [join $problems {; }]"
}
if {$neighbours ne ""} {
  set list [open $build/eco/neighbours.txt w]
  puts $list [join $neighbours \n]
  close $list
  puts "ECO: held neighbours to release: $neighbours"
  exit 3
}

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
