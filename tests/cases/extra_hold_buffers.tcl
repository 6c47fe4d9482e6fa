# Writes a copy of the final database with a hold buffer added on 1,001 scan
# links, more than the bound on scan links allows whatever the design holds.
source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $::env(HOLD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# ONE BUFFER AHEAD OF EACH SCAN INPUT
set count 0
foreach inst [$block getInsts] {
  if {$count == 1001} break
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set buffer [odb::dbInst_create $block $master hold_planted_$count]
  set buffered [odb::dbNet_create $block hold_planted_net_$count]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $scan_input disconnect
  $scan_input connect $buffered
  [$buffer findITerm Y] connect $buffered
  incr count
}
puts "Hold buffers planted on $count scan links"

write_db $::env(BAD_DB)
