source [file join $::env(DXU_ROOT) flow corners.tcl]
source [file join $root flow view_arcs.tcl]

set views $build/views
file mkdir $views
load_stage $build/6_final.odb
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
set mode $::env(DXU_MODE)

# CONSTRAINTS OF ONE MODE
# Written flat, with the port budgets already placed against the built tree
if {![info exists ::env(DXU_CORNER)]} {
  read_sdc_checked [file join $root constraints dxu_$mode.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views/dxu_$mode.sdc
  exit
}

# TIMING MODEL
# Each corner's views are written in a session that loads that corner alone:
# with both loaded, the fast views take the slow clock-to-output and hide
# hold misses at the level above. The integrator's own drivers replace the
# specification's port driver, which would otherwise be counted into every
# input arc and, at the clock pins, into the latency of every arc. set_drive
# leaves a driving cell in place, so the SDC is read without it. The port
# delays are left out as well: the model sets them aside while it writes, and
# the timer can neither replace nor unset one with a reference pin when the
# arcs are timed again below.
set corner [dict keys $corners]
if {[llength $corner] != 1} {
  error "a timing view needs one corner, named by DXU_CORNER"
}
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
  rename ::$command ::sdc_$command
  proc ::$command {args} {}
}
read_sdc_checked [file join $root constraints dxu_$mode.sdc]
foreach command $left_out {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
# The SDC takes the fall of the register port's outputs from cfg_rst_n out of
# the reset bound, which make reset-order holds at the pins instead. The views
# carry that arc like the other reset arcs, so it is timed here.
if {$mode ne "shift"} {
  unset_path_exceptions -setup -from [get_ports cfg_rst_n] -fall_to [get_ports {cfg_ack cfg_rdata[*]}]
}
set_propagated_clock [all_clocks]
# The ports' loads are timed right only once the parasitics are read again
read_spef -corner $corner $build/6_final.spef
set model $views/dxu_${mode}_${corner}_model.lib
write_timing_model -library_name dxu_${mode}_$corner -cell_name dxu $model

# ARCS FROM FLAT TIMING
# The timing model holds only the late clock-to-output and leaves out the
# derates, so every setup, hold and clock-to-output value is timed again here
# with the SDC's derates. The late view takes the late clock-to-output, the
# early view the early one, and both carry the same setup and hold arcs. The
# clock tree arcs stay as the model wrote them.
# clk and cfg_clk share no period in func, which the timer repeats at every
# update
suppress_message STA 1010
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set slots [model_slots $lines]
set values [flat_arcs $slots $corner $build/6_final.spef]
foreach edge {late early} {
  write_view $lines $slots $values $edge $views/dxu_${mode}_${corner}_$edge.lib dxu_${mode}_${corner}_$edge \
    "$mode mode at [dict get $corners $corner], $edge clock-to-output, setup and hold from flat timing with the block's derates"
}
file delete $model
set filled [lsearch -all -inline -not -regexp $slots {_clock_tree_path}]
puts "Views of $mode at $corner: [llength $filled] tables filled from flat timing"

# LAYOUT ABSTRACT
# The abstract obstructs the whole bounding box on every occupied layer. The
# notch belongs to the fixed-point unit's register file, so each of those
# rectangles is cut back to the L's two legs.
if {$corner eq "slow" && $mode eq "func"} {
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
