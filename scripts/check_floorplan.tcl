source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $root flow checks.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
lassign [notch_box] notch_x notch_y
set margin [expr {[$core xMin] - [$die xMin]}]
set core_notch [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [$die xMax] [$die yMax]]
if {abs($width - $outline_width) > 0.001 || abs($height - $outline_height) > 0.001} {
  fail [format "outline %.3f x %.3f um is not the frozen outline %.3f x %.3f um" $width $height $outline_width $outline_height]
}
if {abs($width / $height - $aspect_ratio) > 0.01} {
  fail [format "outline %.2f x %.2f um is not %.1f:1" $width $height $aspect_ratio]
}
if {abs(3 * $notch_x - 2 * [$die xMax]) > 3 || abs(2 * $notch_y - [$die yMax]) > 2} {
  fail "the notch is not the northeast third of the width by half the height"
}
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
if {[llength $corners] != 6 || [list $notch_x $notch_y] ni $corners} {
  fail "the die is not an L with its inner corner at the notch: $corners"
}

# UTILIZATION
# Cells, taps and macros over the L-shaped core, which is the core box less the
# notch widened by the core margin. Filler cells of a routed database are left
# out.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns [expr {[$core xMax] - [lindex $core_notch 0]}]] * [microns [expr {[$core yMax] - [lindex $core_notch 1]}]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set share [expr {$used / $core_area}]
puts [format "Utilization %.1f%% of the L-shaped core (%.1f of %.1f um2)" [expr {100 * $share}] $used $core_area]
# The specification's 53% is the starting figure. The tree, repair and the
# spares add cells later, so a routed database reports it only.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {!$routed && abs($share - $utilization) > 0.03} {
  fail [format "utilization %.1f%% is not within 3 points of %.0f%%" [expr {100 * $share}] [expr {100 * $utilization}]]
}

# KEEP-OUTS
# The notch carries a placement blockage and an obstruction on every routing
# layer. No row or cell enters the notch or a macro's halo.
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $notch_x $notch_y [$die xMax] [$die yMax]]} {
    incr covered
  }
}
if {!$covered} {
  fail "no placement blockage covers the notch"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $notch_x $notch_y [$die xMax] [$die yMax]]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    fail "the notch is open to routing on [$layer getName]"
  }
}

set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
        fail "[$net getName] has a shape in the notch"
        break
      }
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set keepouts [list $core_notch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      fail "row [$row getName] enters a keep-out at $keepout"
    }
  }
}
# Cells are held to the keep-outs once they are legal. Global placement leaves
# some overlap by design, and rows and blockages keep them out until then.
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.270 * $dbu)}]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells lie in the notch or a macro halo"
  }
} else {
  puts "Cells are not legalized yet: rows and blockages hold them to the keep-outs"
}

# MACROS
# Five facing pairs: the left macro of each is mirrored so that both pin edges
# face a shared channel, and each pair sits flush with its north edge
foreach {left right top} [list a0 a1 [$core yMax] a2 a3 [$core yMax] r0 r1 [$core yMax] \
    b0 b1 [lindex $core_notch 1] b2 b3 [lindex $core_notch 1]] {
  set pair {}
  foreach name [list $left $right] {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*u_bank_$name.u_sram"]
    if {[llength $found] != 1} {
      fail "bank $name has [llength $found] macros"
      continue
    }
    lappend pair [$block findInst [lindex $found 0]]
  }
  if {[llength $pair] != 2} continue
  lassign $pair west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "banks $left and $right are [$west getOrient] and [$east getOrient], not MY and R0"
  }
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $macro_channel) > 0.5} {
    fail [format "the channel between banks %s and %s is %.2f um" $left $right $channel]
  }
  foreach inst $pair {
    if {abs([[$inst getBBox] yMax] - $top) > 0.5 * $dbu} {
      fail "[$inst getName] does not sit flush with its north edge"
    }
  }
}

# PINS
# Each port on its own edge, and none on the north edges or along the notch
proc side_of {bterm} {
  upvar width width height height notch_x notch_x notch_y notch_y
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax] && [$box yMax] <= $notch_y} { return east }
  return elsewhere
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {side patterns} [list west $west_pins south $south_pins east $east_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set side [side_of $bterm]
  if {$wanted eq ""} {
    fail "$name belongs to no interface edge"
  } elseif {$side ne $wanted} {
    fail "$name lies on the $side edge, not the $wanted one"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], through any
# repair buffers. Chain 7 holds the cfg_clk flops and chains 0 to 6 the clk
# flops in equal parts, and no chain ends on a synchronizer's first stage.
source [file join $root flow scan.tcl]

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend found [list buffer $inst]
    }
  }
  return $found
}

proc chain_outputs {net} {
  set outputs {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      lappend outputs [$bterm getName]
    }
    foreach load [scan_loads $net] {
      lassign $load kind inst
      if {$kind eq "buffer"} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  return $outputs
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next {}
    set waiting [list $net]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      foreach load [scan_loads $net] {
        lassign $load kind inst
        if {$kind eq "buffer"} {
          lappend waiting [[$inst findITerm Y] getNet]
        } else {
          lappend next $inst
        }
      }
    }
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "[$flop getName] lies on two chains or a loop"
      break
    }
    dict set on_chain [$flop getName] $chain
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set outputs [expr {[llength $flops] ? [chain_outputs [[[lindex $flops end] findITerm QN] getNet]] : {}}]
  if {"scan_out\[$chain\]" ni $outputs} {
    fail "chain $chain does not reach scan_out\[$chain\] ([llength $flops] flops traced)"
    continue
  }
  set wanted [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  foreach flop $flops {
    if {[clock_root [$flop findITerm CLK]] ne $wanted} {
      fail "chain $chain holds [$flop getName], which is not on $wanted"
      break
    }
  }
  if {[synchronizer_first_stage [lindex $flops end]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan chains: lengths $lengths, [dict size $on_chain] of $scan_flops scan flops stitched"
if {[dict size $on_chain] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}
if {[llength $lengths] == $scan_chain_count} {
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "chains 0 to 6 are not balanced: $core_lengths"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a plain flop"
    break
  }
}

# SPARE CELLS
# Every group holds the whole mix at its masters, with dont_touch gates, and
# every spare input is tied. A spare flop has only D tied: it sits on one of
# chains 0 to 6, with its clock on clk and SE on scan_en. Every register lies
# within the reach of a spare of each kind, Manhattan between centres.
source [file join $root flow spares.tcl]
source [file join $root scripts used_spares.tcl]
set wanted {}
set kinds {}
foreach {kind master count} $spare_mix {
  dict set wanted $kind [list $master $count]
  lappend kinds $kind
}

# A spare on the ECO's list is judged as used: no input tied, a load on its
# output, and a flop still clocked, scan enabled and on its chain. The reach
# is then measured over the spares left and reported only, since spending
# spares may leave a register beyond it.
if {[catch {read_used_spares $kinds} listed]} {
  fail $listed
  puts "FLOORPLAN CHECK FAILED: [llength $failures] faults"
  exit 1
}
lassign $listed used list_faults
foreach fault $list_faults {
  fail $fault
}

proc feeds_chain {net} {
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach load [scan_loads $net] {
      lassign $load kind inst
      if {$kind eq "flop"} {
        return 1
      }
      lappend waiting [[$inst findITerm Y] getNet]
    }
  }
  return 0
}

proc judge_used {inst name kind} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      fail "used spare $name has $pin unconnected"
    } elseif {[spare_tied $iterm]} {
      fail "used spare $name has $pin still tied"
    }
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      set loads [functional_loads [$iterm getNet]]
    }
  }
  if {![llength $loads]} {
    fail "used spare $name drives nothing"
  }
  if {$kind ne "flop"} return
  if {[clock_root [$inst findITerm CLK]] ne "clk"} {
    fail "used spare flop $name is not clocked from clk"
  }
  if {[clock_root [$inst findITerm SE]] ne "scan_en"} {
    fail "used spare flop $name has SE off scan_en"
  }
  if {![dict exists $::on_chain $name] || [dict get $::on_chain $name] > 6} {
    fail "used spare flop $name is on none of chains 0 to 6"
  }
  if {![feeds_chain [[$inst findITerm QN] getNet]]} {
    fail "used spare flop $name has QN off its chain"
  }
}

set groups {}
set group_cells {}
set spare_centers [dict create]
foreach kind $kinds {
  dict set spare_centers $kind {}
}
proc spare_tied {iterm} {
  set driver [net_driver [$iterm getNet]]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g(\d+)_tie$} $name -> group]} {
    dict lappend groups $group tie
    continue
  }
  if {![regexp {^spare_g(\d+)_(\w+)\d$} $name -> group kind] || ![dict exists $wanted $kind]} continue
  dict lappend groups $group $kind
  dict lappend group_cells $group [spare_center $inst]
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $wanted $kind] 0]} {
    fail "spare $name is $master, not [lindex [dict get $wanted $kind] 0]"
  }
  if {[dict exists $used $name]} {
    judge_used $inst $name $kind
    continue
  }
  dict lappend spare_centers $kind [spare_center $inst]
  if {$kind eq "flop"} {
    if {![spare_tied [$inst findITerm D]]} {
      fail "spare flop $name has D untied"
    }
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
      fail "spare flop $name is not clocked from clk"
    }
    if {[clock_root [$inst findITerm SE]] ne "scan_en"} {
      fail "spare flop $name has SE off scan_en"
    }
    if {[spare_tied [$inst findITerm SI]]} {
      fail "spare flop $name has SI tied"
    }
    if {![dict exists $on_chain $name] || [dict get $on_chain $name] > 6} {
      fail "spare flop $name is on none of chains 0 to 6"
    }
    continue
  }
  if {![$inst isDoNotTouch]} {
    fail "spare $name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && ![spare_tied $iterm]} {
      fail "spare $name has [[$iterm getMTerm] getName] untied"
    }
  }
}
if {![dict size $groups]} {
  fail "no spare cells"
}
dict for {group members} $groups {
  foreach kind $kinds {
    set count [llength [lsearch -all -exact $members $kind]]
    if {$count != [lindex [dict get $wanted $kind] 1]} {
      fail "spare group $group holds $count $kind, not [lindex [dict get $wanted $kind] 1]"
    }
  }
  if {"tie" ni $members} {
    fail "spare group $group has no tie cell"
  }
  if {[dict exists $group_cells $group]} {
    set cells [dict get $group_cells $group]
    puts [format "Spare group %d at (%.1f, %.1f) um" $group \
      [microns [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / [llength $cells]}]] \
      [microns [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]]]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[spare_is_register $inst]} {
    lappend registers [spare_center $inst]
  }
}
set reach [expr {round($spare_reach * $dbu)}]
set figures {}
foreach kind $kinds {
  set centers [dict get $spare_centers $kind]
  if {![llength $centers]} {
    fail "no spare $kind"
    continue
  }
  set worst 0
  set beyond 0
  foreach register $registers {
    set distance [spare_nearest $register $centers]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      incr beyond
    }
  }
  set figure [format "%s %.1f" $kind [microns $worst]]
  if {$beyond && [dict size $used]} {
    append figure [format " (%d beyond %.0f um)" $beyond $spare_reach]
  } elseif {$beyond} {
    fail [format "%d registers lie beyond %.0f um of a spare %s, the farthest %.1f um" $beyond $spare_reach $kind [microns $worst]]
  }
  lappend figures $figure
}
set spare_count [tcl::mathop::+ {*}[lmap kind $kinds {llength [dict get $spare_centers $kind]}]]
if {![dict size $used]} {
  puts "Spare cells: [dict size $groups] groups, $spare_count spares and their tie cells, farthest register from each kind (um): [join $figures {, }]"
} else {
  puts "Spare cells: [dict size $groups] groups, [expr {$spare_count + [dict size $used]}] spares and their tie cells, [dict size $used] used, farthest register from each kind left (um): [join $figures {, }]"
}

# LAYERS
# Signals use M1 to M7, and M8 and M9 carry power only
set top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
if {$top > 7} {
  fail "the flow routes signals up to $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  if {[llength [$net getSWires]]} {
    fail "signal net [$net getName] has special wires"
  }
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
