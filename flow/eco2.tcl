source [file join $::env(DXU_ROOT) flow corners.tcl]
source [file join $root flow spares.tcl]

load_stage $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# REGISTERS
# Found by the RTL register name that synthesis keeps ahead of the '$' of
# its cell type. Synthesis maps each register so that QN carries its inverse,
# so every net below is named after the value that it inverts.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  lindex $found 0
}

proc value {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

set start_n [value u_regs.mbist_start]
set states_n [lmap bit {0 1 2} {value "u_mbist.state\[$bit\]"}]
set accessing_n [value u_regs.accessing]
set write_n [value u_regs.write]
set address_n [lmap bit {0 1 2 3 4 5} {value "u_regs.address\[$bit\]"}]
set read_bit [register "u_regs.access_rdata\[3\]"]
set read_next [[$read_bit findITerm D] getNet]

# CORE RESET
# The synchronizer's last stage and test_mode meet in an OA21 with
# NAND2(test_mode, rst_n), which gives the reset as asserted high, and in an
# OAI21 beside it for core_rst_n. The flag takes the OA21's net or a buffer of
# it, so that its reset is exactly the core's.
set stage_net [value "u_reset_core.stages\[1\]"]
set bypass {}
foreach iterm [$stage_net getITerms] {
  set inst [$iterm getInst]
  set inputs [lmap pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    [$pin getNet] getName
  }]
  if {[lsearch -exact $inputs test_mode] >= 0 && [string match OA21x* [[$inst getMaster] getName]]} {
    lappend bypass $inst
  }
}
if {[llength $bypass] != 1} {
  error "[llength $bypass] non-inverting reset bypass cells on the synchronizer's output"
}
set reset_nets [list [[[lindex $bypass 0] findITerm Y] getNet]]
for {set i 0} {$i < [llength $reset_nets]} {incr i} {
  foreach iterm [[lindex $reset_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_nets [[$inst findITerm Y] getNet]
    }
  }
}

# SPARE GROUPS
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group cell]} {
    dict set groups $group $cell $inst
  }
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

proc nearest_group {nets taken} {
  set sum_x 0
  set sum_y 0
  foreach net $nets {
    lassign [driver_center $net] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
  set best {}
  foreach group [dict keys $::groups] {
    if {$group in $taken} continue
    set d [distance $mean [center [dict get $::groups $group flop0]]]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $group $d]
    }
  }
  return [lindex $best 0]
}

# The flag's group lies nearest the registers of its next state, the read
# group nearest the register port's access registers. The decode needs a
# second AND3, which the next nearest group to address[2:0] gives.
set flag_group [nearest_group [list $start_n {*}$states_n $stage_net] {}]
set read_group [nearest_group [list $accessing_n $write_n {*}$address_n $read_next] [list $flag_group]]
set extra_group [nearest_group [lrange $address_n 0 2] [list $flag_group $read_group]]
set flag_center [center [dict get $groups $flag_group flop0]]
set reset {}
foreach net $reset_nets {
  set d [distance [driver_center $net] $flag_center]
  if {$reset eq "" || $d < [lindex $reset 1]} {
    set reset [list $net $d]
  }
}
set reset [lindex $reset 0]
puts "ECO: flag in spare group $flag_group, read term in groups $read_group and $extra_group, core reset from [$reset getName]"

# CONNECTIONS
# Each used spare leaves dont_touch and its tie net, and every net whose pins
# change is routed again.
set touched {}
set used {}

proc spare {group cell} {
  dict get $::groups $group $cell
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc gate {group cell function inputs output} {
  set inst [spare $group $cell]
  foreach {pin net} $inputs {
    wire $inst $pin $net
  }
  if {[catch {$output getName}]} {
    set output [odb::dbNet_create $::block eco2_$output]
  }
  wire $inst Y $output
  lappend ::used [list [$inst getName] $function]
  return $output
}

foreach group [list $flag_group $read_group $extra_group] {
  [$block findNet spare_g${group}_tie_net] setDoNotTouch 0
}

# FLAG
# The spare flop is mapped as synthesis maps the register: D takes the next
# state and QN gives the inverted flag.
# flag_next = !(reset | (start ? idle : !flag))
set flop [spare $flag_group flop0]
set flag_n [[$flop findITerm QN] getNet]
touch $flag_n
lassign $states_n state0_n state1_n state2_n
set idle [gate $flag_group and30 "idle, state == IDLE" [list A $state0_n B $state1_n C $state2_n] idle]
set start [gate $flag_group inv0 "start" [list A $start_n] start]
set hold [gate $flag_group ao220 "start ? idle : !flag" [list A1 $start A2 $idle B1 $start_n B2 $flag_n] hold]
set flag_next [gate $flag_group nor20 "next state of the flag" [list A $reset B $hold] flag_next]
wire $flop D $flag_next
lappend used [list [$flop getName] "u_regs.mbist_ignored, the inverted flag on QN"]
set flag_far [gate $flag_group buf0 "inverted flag to the read term" [list A $flag_n] flag_n_far]

# READ TERM
# access_rdata[3] loads accessing & !write & (address == 0x08) & flag on top
# of its old next state, which is 0 at that address.
lassign $address_n a0_n a1_n a2_n a3_n a4_n a5_n
set upper [gate $read_group and30 "!write & address\[5:4\] == 0" [list A $write_n B $a5_n C $a4_n] upper]
set lower [gate $extra_group and30 "address\[2:0\] == 0" [list A $a2_n B $a1_n C $a0_n] lower]
set either [gate $read_group or20 "!accessing | !address\[3\]" [list A $accessing_n B $a3_n] not_selected]
set selected [gate $read_group nor20 "accessing & address\[3\] & flag" [list A $either B $flag_far] selected]
set low_selected [gate $read_group ao220 "address\[2:0\] == 0 & selected" [list A1 $lower A2 $selected B1 $lower B2 $selected] low_selected]
set read_d [odb::dbNet_create $block eco2_read_next]
wire $read_bit D $read_d
gate $read_group ao210 "next access_rdata\[3\]" [list A1 $upper A2 $low_selected B $read_next] $read_d

# TIE NETS
foreach group [list $flag_group $read_group $extra_group] {
  [$block findNet spare_g${group}_tie_net] setDoNotTouch 1
}

# ROUTING
# The touched nets lose their wires, existing nets that gained a load too.
# They are routed again in a scratch session in which every other net holds
# its wires (scripts/eco_held_route.py), and flow/eco_splice.tcl takes their
# new wiring into this database. Routed here, in place, the detailed router
# rewrote 46 nets that the change does not touch, 29 of them clock nets.
source [file join $root flow eco_wires.tcl]
file mkdir $build/reports $build/eco
set record [open $build/eco_changes.tsv w]
set names [open $build/eco/routed_nets.txt w]
foreach {name net} $touched {
  puts $record "rerouted\t$name\tbefore\t[join [wire_layers $net] ,]"
  puts $names $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $names
puts "ECO: [dict size $touched] nets to route again"

# USED SPARES
# The floorplan check judges these as used and leaves them out of the reach
set list [open $build/spares_used.txt w]
foreach entry $used {
  puts $list [join $entry "\t"]
  puts $record "used\t[join $entry \t]"
}
close $list
close $record

global_connect
check_supplies
report_design_area
write_db $build/eco/6_eco_edit.odb
write_def $build/eco/6_eco_edit.def
