# Writes a copy of the placed database with seven floorplan faults: a test pin
# on the north edge, bank A0 unmirrored, one scan flop cut from its chain, a
# die one site wider than the frozen outline, the spare group that most
# registers lie near removed, one spare input untied, and one spare flop's SI
# tied in place of its chain link.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# TEST PIN ON THE NORTH EDGE
set pin [lindex [[$block findBTerm test_mode] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 20000 [expr {$top - 192}] 20024 $top

# BANK A0 IN R0
foreach inst [$block getInsts] {
  if {[string match *u_bank_a0.u_sram [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# ONE SCAN INPUT CUT
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# SPARE GROUP REMOVED
# The group with the most registers within 6 um of its tie cell
set dbu [$block getDbUnitsPerMicron]
set registers {}
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master] && ![string match spare_* [$inst getName]]} {
    lappend registers [$inst getLocation]
  } elseif {[string match spare_g*_tie [$inst getName]]} {
    lappend ties $inst
  }
}
set best {}
foreach tie $ties {
  lassign [$tie getLocation] x y
  set near 0
  foreach register $registers {
    lassign $register register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= 6 * $dbu} {
      incr near
    }
  }
  if {![llength $best] || $near > [lindex $best 1]} {
    set best [list $tie $near]
  }
}
# The database refuses to change a dont_touch cell or net, so each fault
# below clears the flag first.
regexp {^(spare_g\d+)_} [[lindex $best 0] getName] -> group
set tie_net [$block findNet ${group}_tie_net]
$tie_net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $tie_net

# SPARE INPUT UNTIED
foreach inst [$block getInsts] {
  if {[string match spare_g*_nand20 [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
    break
  }
}

# SPARE FLOP SI TIED
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop0 [$inst getName]]} {
    set tie_net [[$inst findITerm D] getNet]
    $tie_net setDoNotTouch 0
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $tie_net
    break
  }
}

# DIE ONE SITE WIDER
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * [$block getDbUnitsPerMicron])}] [$die yMax]]

write_db $::env(BAD_DB)
