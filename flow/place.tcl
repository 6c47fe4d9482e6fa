source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $root flow checks.tcl]

read_db $build/4_1_global_place.odb
setup_design
read_sdc_checked [file join $root flow dxu_flow.sdc]
estimate_parasitics -placement

# PORT BUFFERS
# Every port but the clocks meets a buffer of its own beside its pin. Timing
# repair later sizes these buffers but never removes them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# TIE CELLS
# Synthesis leaves one tie cell for every constant pin of the die, which gave
# a slew of over 14 ns at the far end. Each constant pin gets its own.
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# SCAN ENABLE TREE
# The enable reaches every SE pin, about 5,700 of them. Left to repair it
# became a chain of slew buffers 20 levels deep across the die. Its pins are
# grouped instead by location, each leaf buffer at the centre of the pins of
# one 14 um bin, and the leaf buffers by 40 um regions. A bin of fewer than
# four pins stays on the net above. Repair then sizes the tree and splits the
# few leaves that break the slew limit.
proc drive_by_bins {net iterms bin cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend groups [expr {int($x / $bin)}],[expr {int($y / $bin)}] [list $iterm $x $y]
  }
  set inputs {}
  dict for {key members} $groups {
    if {[llength $members] < 4} continue
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member iterm member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -load_pins $pins -buffer_cell $cell \
      -location $location -buffer_name $name -net_name ${name}_net]]
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set block [ord::get_db_block]
set enable_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$enable_port_buffer findITerm Y] getNet]
set enable_sinks [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set leaf_inputs [drive_by_bins [$enable_net getName] $enable_sinks 14.0 BUFx8_ASAP7_75t_R scan_en_leaf]
set region_inputs [drive_by_bins [$enable_net getName] $leaf_inputs 40.0 BUFx16f_ASAP7_75t_R scan_en_region]
puts [format "Scan enable tree: %d pins, %d leaf buffers, %d region buffers" \
  [llength $enable_sinks] [llength $leaf_inputs] [llength $region_inputs]]

# REPAIR
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_constrained
check_macros
check_supplies

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/4_place.odb
