source [file join $::env(DXU_ROOT) flow corners.tcl]
source [file join $root flow eco_wires.tcl]

load_stage $::env(ECO_START_DB)
set ::clock_tree_built 1
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REGISTERS AND DRIVERS
# A register is found by the RTL name that synthesis keeps ahead of the '$'
# of its cell type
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# The cell that computes a port's value, behind the port buffers
proc port_gate {port} {
  set net [[$::block findBTerm $port] getNet]
  set inst [driver $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver [lindex [input_nets $inst] 0]]
  }
  return $inst
}

# EXTRACTED TIMING
# Hold is repaired on the release's extracted wires, with the nets that the
# ECO makes estimated from placement. Fillers leave first, or the estimate
# stops with EST-0104.
remove_fillers
estimate_parasitics -placement
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_sdc_checked [file join $root constraints dxu_shift.sdc]
set_propagated_clock [all_clocks]

# CROSSING HOLD IN SHIFT
# In shift, cfg_clk and clk are one test clock, and the cfg_clk tree reaches
# its registers about 100 ps before the clk tree reaches its own at FF, so a
# cfg_clk register that feeds a clk register through one gate or none fails
# hold. The shift mode's SDC is read, since only there are those paths
# timed for hold, and repair takes the routed ECO stage's margin of the
# release. Every other hold path is set aside in this session alone, so
# that repair buffers the crossing and nothing else: the release's own
# endpoints lie at that margin already.
file mkdir $build/reports
report_corners "Release, shift mode"
report_checks -path_delay min -corner fast -group_path_count 40 -format end > $build/reports/eco_shift_hold_before.rpt
set cfg_side [all_registers -clock cfg_clk]
set core_side [all_registers -clock clk]
set_false_path -hold -from $core_side -to $core_side
set_false_path -hold -from $cfg_side -to $cfg_side
set_false_path -hold -from $core_side -to $cfg_side
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
report_checks -path_delay min -corner fast -group_path_count 40 -format end > $build/reports/eco_shift_hold_crossing.rpt
repair_timing -hold -hold_margin 10.0
report_corners "Hold repaired, shift mode"
report_checks -path_delay min -corner fast -group_path_count 40 -format end > $build/reports/eco_shift_hold_after.rpt

# REGISTER PORT RESET
# cfg_ack is NOR2(QN of the acknowledge register, the register-port reset
# asserted high). The read data gates take that reset from a buffer of their
# own.
set ack_gate [port_gate cfg_ack]
set ack_n [[[register u_cfg_port.cfg_ack] findITerm QN] getNet]
if {![string match NOR2* [[$ack_gate getMaster] getName]] || $ack_n ni [input_nets $ack_gate]} {
  error "cfg_ack is not NOR2 of the acknowledge register's QN and the reset: [$ack_gate getName]"
}
set reset [lsearch -inline -not -exact [input_nets $ack_gate] $ack_n]
puts "ECO: register-port reset, asserted high, on [$reset getName] at [$ack_gate getName]"

# READ DATA GATES
# Each of cfg_rdata[15:0] is the inverter of its register's QN. The inverter
# becomes NOR2(QN, reset), which is 0 from the moment the reset asserts. Bits
# 16 to 31 are tied to 0.
set touched {}
set record [open $build/eco_changes.tsv w]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

set reset_net [odb::dbNet_create $block eco3_rdata_reset]
set reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] eco3_rdata_reset_buffer]
[$reset_buffer findITerm A] connect $reset
[$reset_buffer findITerm Y] connect $reset_net
touch $reset
touch $reset_net
set gates {}
set nor2 [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
for {set bit 0} {$bit < 16} {incr bit} {
  set value_n [[[register "u_cfg_port.cfg_rdata\[$bit\]"] findITerm QN] getNet]
  set inverter [port_gate "cfg_rdata\[$bit\]"]
  set output [[$inverter findITerm Y] getNet]
  if {![string match INV* [[$inverter getMaster] getName]] || [input_nets $inverter] ne [list $value_n]} {
    error "cfg_rdata\[$bit\] is not the inverter of its register's QN: [$inverter getName]"
  }
  if {[loads $output] != 1} {
    error "the inverter [$inverter getName] of cfg_rdata\[$bit\] drives [loads $output] loads, not the port buffer alone"
  }
  lassign [$inverter getLocation] x y
  puts $record "removed\t[$inverter getName]\t[[$inverter getMaster] getName]"
  odb::dbInst_destroy $inverter
  set gate [odb::dbInst_create $block $nor2 eco3_rdata_gate$bit]
  [$gate findITerm A] connect $value_n
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $output
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  touch $value_n
  touch $output
  lappend gates $gate
  puts $record "added\t[$gate getName]\tNOR2x1_ASAP7_75t_R"
}
set sum_x 0
set sum_y 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
$reset_buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
$reset_buffer setPlacementStatus PLACED
puts $record "added\t[$reset_buffer getName]\tBUFx4f_ASAP7_75t_R"

# ACKNOWLEDGE AFTER THE READ DATA
# cfg_rdata must be 0 at every cfg_clk edge at which cfg_ack is low, so
# cfg_ack must fall after the last read-data bit when cfg_rst_n asserts. Its
# gate takes the reset behind the read data's buffer and two more
# (make reset-order).
set ack_reset_pin ""
foreach iterm [$ack_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $reset} {
    set ack_reset_pin $iterm
  }
}
set previous $reset_net
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach stage {0 1} {
  set net [odb::dbNet_create $block eco3_ack_reset$stage]
  set buffer [odb::dbInst_create $block $buffer_master eco3_ack_reset_buffer$stage]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$ack_gate getLocation]
  $buffer setPlacementStatus PLACED
  touch $net
  puts $record "added\t[$buffer getName]\tBUFx2_ASAP7_75t_R"
  set previous $net
}
$ack_reset_pin disconnect
$ack_reset_pin connect $previous

# CORE RESET TO THE GATED OUTPUTS
# With the synchronizers' clear timed, rst_n reaches iss_ready, fil_ready,
# cmp_valid and stq_valid through the whole reset tree of the core, and
# release 1.2 missed the bound by up to 93 ps at SS. The synchronizer's
# output meets test_mode in an OAI21, which gives core_rst_n, and in an OA21
# beside it, which gives the reset asserted high. Each output gate takes its
# reset from a buffer of its own at that root instead of from a leaf.
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set stage_net [[[register "u_reset_core.stages\[1\]"] findITerm QN] getNet]
set roots {}
foreach iterm [$stage_net getITerms] {
  set inst [$iterm getInst]
  set inputs [lmap net [input_nets $inst] {$net getName}]
  if {"test_mode" ni $inputs} continue
  switch -glob [[$inst getMaster] getName] {
    OAI21* { dict set roots low [[$inst findITerm Y] getNet] }
    OA21* { dict set roots high [[$inst findITerm Y] getNet] }
  }
}
if {[dict size $roots] != 2} {
  error "the core reset synchronizer's output meets test_mode in [dict size $roots] known gates, not in an OAI21 and an OA21"
}
set trees {}
dict for {polarity root} $roots {
  dict set trees $polarity [tree_nets $root]
}
set output_gates {}
foreach port {iss_ready[0] iss_ready[1] fil_ready cmp_valid stq_valid} {
  set gate [port_gate $port]
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict for {polarity nets} $trees {
      if {[$iterm getNet] in $nets} {
        lappend found [list $polarity $iterm]
      }
    }
  }
  if {[llength $found] != 1} {
    error "the gate [$gate getName] of $port takes the core reset on [llength $found] pins"
  }
  dict lappend output_gates [lindex $found 0 0] [lindex $found 0 1]
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
dict for {polarity pins} $output_gates {
  set root [dict get $roots $polarity]
  set net [odb::dbNet_create $block eco3_core_reset_$polarity]
  set buffer [odb::dbInst_create $block $buffer_master eco3_core_reset_${polarity}_buffer]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[driver $root] getLocation]
  $buffer setPlacementStatus PLACED
  touch $root
  touch $net
  foreach iterm $pins {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  puts $record "added\t[$buffer getName]\tBUFx4f_ASAP7_75t_R"
  puts "ECO: core reset asserted $polarity from [$root getName] to [join [lmap iterm $pins {[$iterm getInst] getName}] {, }]"
}

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    if {![string match eco3_* $name]} {
      puts $record "added\t$name\t[[$inst getMaster] getName]"
    }
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    error "the ECO changed the release cell $name"
  }
}

# PLACEMENT
# The new cells are legalized with every release cell locked, and keep a
# site clear on each side, so that no pin of a placed cell loses an access
# point. The gaps are then filled again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [format "placed\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
puts "ECO: [llength $added] cells added, 16 removed"

# ROUTING
# The touched nets lose their wires and are routed again in a scratch session
# in which every other net holds its wires (scripts/eco_held_route.py)
file mkdir $build/eco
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
close $record
puts "ECO: [dict size $touched] nets to route again"

# USED SPARES
# The release's list stands, since this change takes no spare
file copy -force [file join [file dirname $::env(ECO_START_DB)] spares_used.txt] $build/spares_used.txt

global_connect
check_supplies
report_design_area
write_db $build/eco/6_eco_edit.odb
write_def $build/eco/6_eco_edit.def
