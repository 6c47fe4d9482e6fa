# Writes a copy of the final database with a chain of 24 delay cells ahead of
# the output buffer of cfg_ack, which puts its fall from cfg_rst_n well past
# one core period while the read-data bits still fall ahead of it.
source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $::env(ORDER_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# OUTPUT BUFFER OF CFG_ACK
set port_net [[$block findBTerm cfg_ack] getNet]
set driver ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set input [$driver findITerm A]
set net [$input getNet]
lassign [$driver getLocation] x y

# DELAY CHAIN
for {set index 0} {$index < 24} {incr index} {
  set cell [odb::dbInst_create $block $master reset_planted_$index]
  set delayed [odb::dbNet_create $block reset_planted_net_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  set net $delayed
}
$input disconnect
$input connect $net
puts "Delay chain of 24 cells planted ahead of [$driver getName]"

write_db $::env(BAD_DB)
