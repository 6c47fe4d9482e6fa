source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
set record [open $build/eco_changes.tsv w]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# NEW GATES
# Gates and nets of the resynthesized netlist that the database lacks, named
# after their netlist names. Their inputs come from new nets or from nets
# whose logic the database already has.
set new_insts {}
set new_nets {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$master_name of $name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $::env(ECO_NAME)[string trim $name _]]
  dict set new_insts $name $inst
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set new_nets $net [odb::dbNet_create $block $::env(ECO_NAME)_net[string trim $net _]]
    }
  }
}

proc eco_net {net} {
  global new_nets eco_reused block
  if {[dict exists $new_nets $net]} {
    return [dict get $new_nets $net]
  }
  if {![dict exists $eco_reused $net]} {
    error "$net is neither a new net nor one that the database has"
  }
  lassign [dict get $eco_reused $net] kind name
  set found [$block findNet $name]
  if {$found eq "NULL"} {
    error "$name is not in the database"
  }
  return $found
}

set touched {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set inst [dict get $new_insts $name]
  foreach {pin net} $pins {
    set db_net [eco_net $net]
    [$inst findITerm $pin] connect $db_net
    dict set touched [$db_net getName] $db_net
  }
  $inst setSourceType TIMING
  puts $record "added\t[$inst getName]\t$master_name"
}

# CHANGED REGISTERS
# Each changed input leaves its old driver. Gates that then drive nothing,
# back to the first one that still has a load, are removed.
set removed 0
proc sweep {net} {
  global block record removed touched
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  dict unset touched [$net getName]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
      error "[$inst getName] drives nothing once the ECO is made, and is not a gate that may go"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts $record "removed\t[$inst getName]\t[$master getName]"
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      dict set touched [$input getName] $input
      sweep $input
    }
  }
  odb::dbNet_destroy $net
}

set moved_inputs {}
foreach register $eco_registers {
  lassign $register name pin net
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set db_net [eco_net $net]
  $iterm connect $db_net
  dict set touched [$db_net getName] $db_net
  puts $record "rewired\t[$inst getName]/$pin\t[expr {$old eq "NULL" ? "none" : [$old getName]}]\t[$db_net getName]"
  lappend moved_inputs $old
}
foreach old $moved_inputs {
  if {$old ne "NULL" && [$block findNet [$old getName]] ne "NULL"} {
    dict set touched [$old getName] $old
    sweep $old
  }
}
puts "ECO: [dict size $new_insts] gates added, $removed removed, [llength $eco_registers] register inputs rewired"

# PLACEMENT
# Each new gate starts at the register whose cone it belongs to, the first
# such register for a shared gate, and keeps a site clear on each side, so
# that no pin of a placed cell loses an access point. Every release cell is
# locked. The fillers leave first and the gaps are filled again at the end.
remove_fillers
set new_list [dict values $new_insts]
set register_of {}
foreach register $eco_registers {
  lassign $register name pin net
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach gate $eco_gates {
      lassign $gate gate_name master_name pins
      if {[dict exists $register_of $gate_name] || [lsearch -exact $pins $net] < 0} continue
      set output [lindex $pins [expr {[lsearch -exact $pins $net] - 1}]]
      if {[[[ord::get_db] findMaster $master_name] findMTerm $output] eq "NULL" ||
          [[[[ord::get_db] findMaster $master_name] findMTerm $output] getIoType] ne "OUTPUT"} continue
      dict set register_of $gate_name $name
      foreach {gate_pin gate_net} $pins {
        if {[[[[ord::get_db] findMaster $master_name] findMTerm $gate_pin] getIoType] ne "OUTPUT"} {
          lappend stack $gate_net
        }
      }
    }
  }
}
foreach gate $eco_gates {
  lassign $gate name
  if {![dict exists $register_of $name]} {
    error "new gate $name lies in the cone of no changed register"
  }
  lassign [[$block findInst [db_name [dict get $register_of $name]]] getLocation] x y
  set inst [dict get $new_insts $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_list $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [lmap inst $new_list {$inst getName}] -left 1 -right 1
detailed_placement

# LONG INPUTS
# A cone input from across the die would hang a long wire on its release
# driver. Where a new gate's input lies more than 30 um from its driver, a
# buffer at the driver takes the new loads, so that the release cell keeps its
# own load and size. In the second trial of this ECO, a new gate that drove
# such a wire itself gave 0.40 ns of slew at SS.
set reach [expr {30 * $dbu}]
set new_names [lmap inst $new_list {$inst getName}]
set buffers 0
foreach net [dict values $touched] {
  if {[$block findNet [$net getName]] eq "NULL"} continue
  set driver {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [lsearch -exact $new_names [[$driver getInst] getName]] >= 0} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $new_names [[$iterm getInst] getName]] < 0} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [sta::find_pin [$iterm getName]]
    }
  }
  if {![llength $far]} continue
  insert_buffer -net [$net getName] -load_pins $far -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name $::env(ECO_NAME)_buffer -net_name $::env(ECO_NAME)_buffer_net
  incr buffers
  puts "ECO: [$net getName] from [[$driver getInst] getName] buffered for [llength $far] new loads over 30 um away"
}
set new_list {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_list $inst
  } elseif {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    error "the ECO changed the release cell [$inst getName]"
  }
}
set_placement_padding -instances [lmap inst $new_list {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_list {
  lassign [$inst getLocation] x y
  if {[lsearch -exact [dict values $new_insts] $inst] < 0} {
    puts $record "buffer\t[$inst getName]\t[[$inst getMaster] getName]"
  }
  puts $record [format "placed\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [llength $new_list] new cells placed, $buffers of them buffers"

# ROUTING
# Only the nets whose pins changed are routed again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $record "rerouted\t[$net getName]"
}
puts "ECO: [dict size $touched] nets to route again"
close $record
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_patch.rpt
detailed_route -output_drc $build/reports/eco_patch_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/eco_patch_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_patch_antennas.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_macros
check_supplies

report_design_area
write_db $build/6_eco.odb
