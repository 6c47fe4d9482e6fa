source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $build/6_route.odb
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED TIMING
# The routed wires, extracted in a session of their own, are read at both
# corners, so that repair sees the misses that the routes left
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/eco/6_route.spef
}
report_corners "Routed, extracted"

# REPAIR
# Fillers leave, every cell's place and master are kept, and after repair the
# nets of new, resized or moved cells lose their wires and are routed again
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# PORT BUFFERS
# Every port meets a buffer or an inverter of its own: an input drives only
# such cells, and an output is driven by one. A port that meets logic
# directly gets a buffer beside its pin, on a net of its own.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk cfg_clk} || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm $iterms {
    set buffered [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
    if {!$buffered && ($input || [$iterm isOutputSignal])} {
      set bare 1
    }
  }
  if {!$bare} continue
  regsub -all {[][]} [$bterm getName] _ base
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$base]
  set inner [odb::dbNet_create $block port_net_$base]
  # The port keeps the net of its own name, since a netlist names both alike
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "ECO: $port_buffers ports met logic and got a buffer"

# TIE CELLS
# One tie cell drove every constant pin across the die, with a slew of over
# 14 ns at the far end. Each constant pin gets a tie cell beside it.
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# A cell placed beside an unchanged pin can take that pin's access point, and
# the router then stops (DRT-1231) on a net that still has its old wire. The
# nets of every cell within a bin of a changed cell are routed again too.
set bin [expr {2 * $dbu}]
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  set box [$inst getBBox]
  dict set changed [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] 1
  dict set changed [expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}] 1
}
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1 && !$near} {incr x} {
    for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} {
      if {[dict exists $changed $x,$y]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets of changed cells and their neighbours to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_macros
check_supplies

report_design_area
write_db $build/6_eco.odb
