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
# input arc.
set corner [dict keys $corners]
if {[llength $corner] != 1} {
  error "a timing view needs one corner, named by DXU_CORNER"
}
read_sdc_checked [file join $root constraints dxu_func.sdc]
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name dxu_$corner -cell_name dxu $views/dxu_$corner.lib

# LAYOUT ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dxu.lef
}
