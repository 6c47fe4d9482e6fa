# SCAN FLOPS
# Each plain flop has a scan twin with the same D, CLK and QN pins and two more
# (SE, SI). The database swaps masters only between equal pin lists, so the
# twin takes the flop's name and nets in its place. Flops with an asynchronous
# reset (the reset synchronizers) have no twin and stay off the chains.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  if {$swapped == 0} {
    error "no flop to swap"
  }
  return $swapped
}

# SCAN CHAINS
# Chain 7 holds the cfg_clk flops and chains 0 to 6 the clk flops, in equal
# parts. Each domain's flops are ordered along a serpentine of horizontal bands
# so that neighbors in a chain are neighbors on the die.
proc scan_stitch {band_height} {
  set block [ord::get_db_block]
  set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]
  set domains [dict create clk {} cfg_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "[$inst getName] is clocked from $root"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $root [list $row $key $inst]
  }

  set ordered {}
  foreach domain {clk cfg_clk} {
    dict set ordered $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {lindex $entry 2}]
  }

  set flops [dict get $ordered clk]
  set count [llength $flops]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [lrange $flops $first $last]
  }
  lappend chains [dict get $ordered cfg_clk]

  set chain 0
  foreach flops $chains {
    if {[llength $flops] == 0} {
      error "scan chain $chain is empty"
    }
    # A chain must not end on a synchronizer's first stage, whose output may be
    # metastable and would then drive a port directly.
    if {[synchronizer_first_stage [lindex $flops end]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    stitch_chain $chain $flops
    incr chain
  }
  return $chains
}

proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # The scan output is tied low in the RTL, through a tie cell or a buffer of one
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  set driver [net_driver $tied]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    remove_if_idle $tie
  } else {
    $output disconnect
    $output connect $previous
    remove_if_idle $tied
  }
}

# The output pin that drives a net, or NULL
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A tie cell left with no load goes, and so does its net
proc remove_if_idle {net} {
  if {$net eq "NULL"} return
  set driver [net_driver $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

# A synchronizer's first stage is the register named meta in dxu_sync
proc synchronizer_first_stage {inst} {
  regexp {(^|\.)meta\$} [$inst getName]
}

# SCAN CHAINS BY CLOCK LEAF
# Once the clock tree is built, chains 0 to 6 are stitched again in the
# order of the tree: the flops of one leaf buffer in a row, leaves of one
# driver next to each other. A link between far branches carries the on-chip
# variation of both clock paths below their common driver, and hold repair
# paid for it in buffers. Each chain keeps its length, chain 7 stays as it
# is, and buffers that served only the old links are removed.
proc scan_restitch {report_file} {
  set block [ord::get_db_block]
  set chains {}
  set heads {}
  set tails {}
  set old_buffers {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $chain] flops head tail buffers
    lappend chains $flops
    lappend heads $head
    lappend tails $tail
    lappend old_buffers {*}$buffers
  }

  set ordered [order_by_clock_tree [concat {*}[lrange $chains 0 6]] [[$block findBTerm "scan_in\[0\]"] getBBox]]
  set restitched {}
  set first 0
  foreach flops [lrange $chains 0 6] {
    set last [expr {$first + [llength $flops] - 1}]
    set part [lrange $ordered $first $last]
    if {[synchronizer_first_stage [lindex $part end]]} {
      set part [lreplace $part end-1 end [lindex $part end] [lindex $part end-1]]
    }
    lappend restitched $part
    set first [expr {$last + 1}]
  }

  foreach inst [concat {*}$restitched] {
    [$inst findITerm SI] disconnect
  }
  set chain 0
  foreach flops $restitched {
    set previous [lindex $heads $chain]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    incr chain
  }

  # Old link buffers left without a load go, last first
  set removed 0
  foreach inst [lreverse $old_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL" && [llength [$input getITerms]] + [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
    incr removed
  }

  lappend restitched [lindex $chains 7]
  set report [open $report_file w]
  set chain 0
  foreach flops $restitched {
    set position 0
    foreach inst $flops {
      puts $report "$chain $position [$inst getName]"
      incr position
    }
    incr chain
  }
  close $report
  puts "Scan chains 0 to 6 restitched by clock leaf: [llength [concat {*}[lrange $restitched 0 6]]] flops, $removed link buffers removed"
  return $restitched
}

# A chain as stitched: its flops from scan_in, the net that feeds the first
# scan input, the pin that carries the last output towards scan_out, and the
# buffers on its links between flops
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head NULL
  set buffers {}
  while 1 {
    set path [scan_load $net]
    if {$path eq ""} break
    lassign $path si through
    if {$head eq "NULL"} {
      set head [$si getNet]
    } else {
      lappend buffers {*}$through
    }
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "scan chain $chain has no flop"
  }

  # Back from the port through its buffers to the last flop's output net. The
  # tail is the pin nearest the port whose net carries other loads as well:
  # repair buffers on that output can also drive functional pins, and those
  # must stay on the flop that drives them now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set tail_net [$port getNet]
  set cut ""
  while {$tail_net ne $net} {
    if {$cut eq "" && [llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] > 2} {
      set cut $tail
    }
    set driver [net_driver $tail_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by the last flop of its chain, [[lindex $flops end] getName]"
    }
    set tail [[$driver getInst] findITerm A]
    set tail_net [$tail getNet]
  }
  if {$cut ne ""} {
    set tail $cut
  }
  list $flops $head $tail $buffers
}

# The one scan input that a net reaches through buffers, with those buffers
proc scan_load {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm {}]
    } elseif {[string match BUF* $master]} {
      set below [scan_load [[$inst findITerm Y] getNet]]
      if {$below ne ""} {
        lappend found [list [lindex $below 0] [list $inst {*}[lindex $below 1]]]
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] reaches [llength $found] scan inputs"
  }
  lindex $found 0
}

# The clock drivers above a flop, from the port down to its leaf buffer
proc clock_ancestry {inst} {
  set net [[$inst findITerm CLK] getNet]
  set drivers {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    set drivers [linsert $drivers 0 [$parent getName]]
    set net [[$parent findITerm [expr {[string match ICG* [[$parent getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    error "[$inst getName] is not clocked from the clk port"
  }
  return $drivers
}

# Flops in the order of a walk down the clock tree. At each driver its own
# flops come first, nearest first, and then the branch whose registers lie
# nearest to the walk's present point.
proc order_by_clock_tree {flops start} {
  set tree {}
  set direct {}
  set points {}
  foreach inst $flops {
    set node {}
    lassign [$inst getLocation] x y
    dict set points $inst [list $x $y]
    set drivers [clock_ancestry $inst]
    if {![llength $drivers]} {
      error "the clock tree is not built: [$inst getName] hangs on the clk port"
    }
    foreach driver $drivers {
      lappend node $driver
      dict lappend tree $node $inst
    }
    dict lappend direct $node $inst
  }
  set centers [dict map {node members} $tree {
    set xs [lmap inst $members {lindex [dict get $points $inst] 0}]
    set ys [lmap inst $members {lindex [dict get $points $inst] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  }]
  set children {}
  set roots {}
  foreach node [dict keys $tree] {
    if {[llength $node] == 1} {
      lappend roots $node
    } else {
      dict lappend children [lrange $node 0 end-1] $node
    }
  }

  set ordered {}
  set here [list [$start xMin] [$start yMin]]
  set stack [list $roots]
  while {[llength $stack]} {
    set level [lindex $stack end]
    if {![llength $level]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set node [lindex [nearest_first $level $centers $here] 0]
    lset stack end [lsearch -all -inline -not -exact $level $node]
    set leaf [expr {[dict exists $direct $node] ? [dict get $direct $node] : {}}]
    while {[llength $leaf]} {
      set inst [lindex [nearest_first $leaf $points $here] 0]
      lappend ordered $inst
      set here [dict get $points $inst]
      set leaf [lsearch -all -inline -not -exact $leaf $inst]
    }
    if {[dict exists $children $node]} {
      lappend stack [dict get $children $node]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "the clock tree walk ordered [llength $ordered] of [llength $flops] flops"
  }
  return $ordered
}

# Items sorted by the Manhattan distance of their points from here
proc nearest_first {items points here} {
  lassign $here x y
  set ranked [lmap item $items {
    lassign [dict get $points $item] item_x item_y
    list $item [expr {abs($item_x - $x) + abs($item_y - $y)}]
  }]
  lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}
}
