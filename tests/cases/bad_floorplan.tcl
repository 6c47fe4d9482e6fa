# Writes a copy of the placed database with four floorplan faults: a test pin
# on the north edge, bank A0 unmirrored, one scan flop cut from its chain, and
# a die one site wider than the frozen outline.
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

# DIE ONE SITE WIDER
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * [$block getDbUnitsPerMicron])}] [$die yMax]]

write_db $::env(BAD_DB)
