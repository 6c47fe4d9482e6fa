# Writes a copy of the final database in which one spare group is used as an
# ECO would use it, the list of those spares, and the same list less the gate.
# The group's NAND2 takes the spare flop's QN and the QN of the nearest
# register, and drives the flop's D.
source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $::env(DXU_ROOT) flow spares.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# GROUP
set group ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_nand20$} [$inst getName] -> number] && ($group eq "" || $number < $group)} {
    set group $number
  }
}
if {$group eq ""} {
  error "$::env(CHECK_DB) holds no spare NAND2"
}
set gate [$block findInst spare_g${group}_nand20]
set flop [$block findInst spare_g${group}_flop0]
set tie_net [$block findNet spare_g${group}_tie_net]
if {$flop eq "NULL" || $tie_net eq "NULL"} {
  error "spare group $group has no flop or no tie net"
}

# NEAREST REGISTER
set here [spare_center $gate]
set register ""
foreach inst [$block getInsts] {
  if {![spare_is_register $inst]} continue
  set distance [spare_nearest $here [list [spare_center $inst]]]
  if {$register eq "" || $distance < $best} {
    set register $inst
    set best $distance
  }
}
set signal [[$register findITerm QN] getNet]

# RECONNECT
# The gate and the tie net are dont_touch, so both are cleared first, and the
# tie net gets it back.
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
set flop_output [[$flop findITerm QN] getNet]
foreach {pin net} [list A $flop_output B $signal] {
  set iterm [$gate findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
set next_state [odb::dbNet_create $block spare_g${group}_next_state]
[$gate findITerm Y] connect $next_state
[$flop findITerm D] disconnect
[$flop findITerm D] connect $next_state
$tie_net setDoNotTouch 1
puts "Spare group $group used: [$gate getName] from [$flop getName] and [$register getName], driving the flop's D"

write_db $::env(USED_DB)

# LISTS
set full [open $::env(USED_LIST) w]
puts $full "# Spares used on a copy of the final database"
puts $full ""
puts $full "[$gate getName] next state, NAND of the flop and its nearest register"
puts $full "[$flop getName] register of the next state"
close $full
set short [open $::env(SHORT_LIST) w]
puts $short "[$flop getName] register of the next state"
close $short
