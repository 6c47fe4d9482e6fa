source [file join $::env(DXU_ROOT) flow corners.tcl]

set views $build/views
file mkdir $views
load_stage $build/6_final.odb
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# Written flat, with the port budgets already placed against the built tree
if {[info exists ::env(DXU_MODE)]} {
  read_sdc_checked [file join $root constraints dxu_$::env(DXU_MODE).sdc]
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views/dxu_$::env(DXU_MODE).sdc
  exit
}

# TIMING MODEL
# Each corner's view is written in a session that loads that corner alone:
# with both loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the level above. The integrator's own drivers replace the
# specification's port driver, which would otherwise be counted into every
# input arc and, at the clock pins, into the latency of every arc. set_drive
# leaves a driving cell in place, so the SDC is read without it.
set corner [dict keys $corners]
if {[llength $corner] != 1} {
  error "a timing view needs one corner, named by DXU_CORNER"
}
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc_checked [file join $root constraints dxu_func.sdc]
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
# The ports' loads are timed right only once the parasitics are read again
read_spef -corner $corner $build/6_final.spef
write_timing_model -library_name dxu_$corner -cell_name dxu $views/dxu_$corner.lib

# LAYOUT ABSTRACT
# The abstract obstructs the whole bounding box on every occupied layer. The
# notch belongs to the fixed-point unit's register file, so each of those
# rectangles is cut back to the L's two legs.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dxu_box.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [notch_box] notch_x notch_y
  set box [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set legs [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {$notch_y / double($dbu)}] \
    [expr {$notch_y / double($dbu)}] [expr {$notch_x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set channel [open $views/dxu_box.lef]
  set lef [read $channel]
  close $channel
  set obstruction [string first "\n  OBS" $lef]
  if {$obstruction < 0} {
    error "the abstract has no obstruction section"
  }
  set cut [string map [list $box $legs] [string range $lef $obstruction end]]
  if {$cut eq [string range $lef $obstruction end]} {
    error "no obstruction of the abstract covers the bounding box ($box)"
  }
  set channel [open $views/dxu.lef w]
  puts -nonewline $channel "[string range $lef 0 [expr {$obstruction - 1}]]$cut"
  close $channel
  file delete $views/dxu_box.lef
}
