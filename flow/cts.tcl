source [file join $::env(DXU_ROOT) flow corners.tcl]
source [file join $root flow scan.tcl]

load_stage $build/4_place.odb
read_sdc_checked [file join $root flow dxu_flow.sdc]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK BUFFERS
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_branch_buffer BUFx16f_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L
set balance_tolerance 10.0
set balance_rounds 6

# SRAM CLOCKS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net now and join the register
# tree's leaves once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}

# CLOCK REGIONS
# The short leg, the long leg's west end and its east end, the last under the
# notch with operand buffer B, the register port and the MBIST engine
lassign [notch_box] notch_x notch_y
proc region_of {inst} {
  upvar notch_x notch_x notch_y notch_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $notch_y} {
    return short
  }
  expr {$x < $notch_x ? "west" : "east"}
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Clock gates hang on the trunk beside the branch buffers, so that a gated
# register sees about the same depth as a free one: gate and gated tree in
# place of a branch buffer and its tree.
set clock_net [$block findNet clk]
set gates {}
set sinks [dict create short {} west {} east {}]
set flop_x 0.0
set flop_y 0.0
set flop_count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
  } else {
    dict lappend sinks [region_of $inst] $iterm
    set loads [list $iterm]
  }
  foreach load $loads {
    lassign [center_of [$load getInst]] x y
    set flop_x [expr {$flop_x + $x}]
    set flop_y [expr {$flop_y + $y}]
    incr flop_count
  }
}
set root_x [expr {$flop_x / $flop_count / $dbu}]
set root_y [expr {$flop_y / $flop_count / $dbu}]
puts [format "Clock root at the centroid of %d registers: (%.1f, %.1f) um" $flop_count $root_x $root_y]

# TRUNK
# The port drives one root buffer at the centroid, which drives a branch buffer
# at the middle of each region's registers and the clock gates
set root_buffer [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell $clock_root_buffer \
  -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_trunk]]
set trunk [[$root_buffer findITerm Y] getNet]
set branch_buffers {}
set branch_nets {}
dict for {region iterms} [dict get $sinks] {
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set x [expr {$x / [llength $iterms] / $dbu}]
  set y [expr {$y / [llength $iterms] / $dbu}]
  set buffer [sta::sta_to_db_inst [insert_buffer -net [$trunk getName] -load_pins $pins -buffer_cell $clock_branch_buffer \
    -location [list $x $y] -buffer_name clk_branch_$region -net_name clk_$region]]
  dict set branch_buffers $region $buffer
  dict set branch_nets $region [[$buffer findITerm Y] getNet]
  puts [format "Clock branch %s: %d sinks, buffer at (%.1f, %.1f) um" $region [llength $iterms] $x $y]
}

# CLOCK TREE SYNTHESIS
# Trees grow below each branch, each clock gate and the cfg_clk port, whose
# registers sit at the east edge. The trunk above stays as built. The tree
# builder skips a net whose driver is one of its own buffers, so the trunk
# buffers are of other sizes.
set tree_nets [lmap net [dict values $branch_nets] {$net getName}]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_nets cfg_clk
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Leaf nets
proc is_leaf {net clock_buffer} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
    return 0
  }
  # A buffer or inverter below is a tree level, unless its output drives
  # nothing: the builder's dummy loads (clkload) balance a leaf's capacitance
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

# LEAF BUFFERS AT THEIR REGISTERS
# The builder hangs each cluster of registers on the nearest tap of its tree,
# which can lie across a bank from the cluster. In the third full pass the
# write-stage gate had leaf buffers 17 to 32 um from their registers, routed
# at up to four times their span, and their registers saw up to 117 ps of
# clock slew at the typical corner. A leaf buffer further than the offset
# below from the middle of its registers moves there with its dummy loads, so
# that the distance is carried by the level above, ahead of a stronger driver.
set max_leaf_offset 10.0
set moved_count 0
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_leaf $net $clock_buffer]} continue
  lappend queue $net
  set x 0.0
  set y 0.0
  set registers 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr registers
  }
  if {!$registers} continue
  set x [expr {round($x / $registers)}]
  set y [expr {round($y / $registers)}]
  set driver [[net_driver $net] getInst]
  lassign [center_of $driver] driver_x driver_y
  set offset [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
  if {$offset <= $max_leaf_offset} continue
  foreach inst [list $driver {*}$dummies] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  incr moved_count
  puts [format "Clock leaf %s: buffer moved %.1f um to its %d registers" [$net getName] $offset $registers]
}
puts "Clock leaf buffers moved: $moved_count"

# WIDE LEAVES
# The builder's clusters reach 50 um across, and in the first full pass a
# gated leaf 63 um wide (half perimeter) with 14 flops gave its far pins 93 ps
# of slew at the typical corner, against the specification's 60 ps. A leaf
# wider than the limit below is split across its longer side: the far half of
# its registers moves to a copy of its buffer, fed from the same net, so that
# no register is clocked a level deeper. Each part is split again while it is
# still too wide.
set max_leaf_span 40.0
set split_count 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $max_leaf_span * $dbu} continue
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  set driver [[net_driver $net] getInst]
  incr split_count
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$split_count"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$split_count"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $loads $half end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  # Each buffer goes to the middle of its own registers
  foreach {inst part} [list $driver [lrange $loads 0 [expr {$half - 1}]] $copy [lrange $loads $half end]] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]] / [llength $part])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]]] / [llength $part])}]
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $box / 2}] $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Clock leaf %s, %.1f um wide, split: %d registers to %s" [$net getName] \
    [expr {($width + $height) / double($dbu)}] [expr {[llength $loads] - $half}] [$copy getName]]
  lappend queue $net $copy_net
}
puts "Clock leaves split: $split_count"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# The trees below the branches and gates differ in depth. The mean latency of
# each group of registers is measured at the slow corner, and every group
# earlier than the latest branch by more than the tolerance gets one more
# buffer ahead of its branch buffer or clock gate, until none does.
proc tree_of {iterm roots} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      return [$net getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc group_latencies {roots} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set root [tree_of [sta::sta_to_db_pin $pin] $roots]
    if {$root eq ""} continue
    dict incr counts $root
    if {![dict exists $sums $root]} {
      dict set sums $root 0.0
    }
    dict set sums $root [expr {[dict get $sums $root] + [dict get $corners $::slow_corner] * 1e12}]
  }
  dict map {root sum} $sums {expr {$sum / [dict get $counts $root]}}
}

set roots {}
dict for {region net} $branch_nets {
  dict set roots [$net getName] [dict get $branch_buffers $region]
}
foreach gate $gates {
  dict set roots [[[$gate findITerm GCLK] getNet] getName] $gate
}
set delay_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set latencies [group_latencies $roots]
  set target [tcl::mathfunc::max {*}[lmap net [dict values $branch_nets] {dict get $latencies [$net getName]}]]
  set early {}
  dict for {net latency} $latencies {
    puts [format "Round %d: %-48s %6.1f ps" $round $net $latency]
    if {$latency < $target - $balance_tolerance} {
      lappend early [dict get $roots $net]
    }
  }
  if {![llength $early]} break
  foreach inst $early {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    insert_buffer -net [[$input getNet] getName] -load_pins [sta::find_pin [$input getName]] -buffer_cell $clock_buffer \
      -location [lmap value [center_of $inst] {expr {$value / $dbu}}] -buffer_name clk_delay_buffer -net_name clk_delay
    incr delay_count
  }
  estimate_parasitics -placement
}
puts "Clock balance: $delay_count delay buffers"

# SRAM CLOCKS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf buffer of a free branch, so that the banks
# are clocked with the registers that drive and capture them. A shared leaf
# would carry 25 fF for each macro pin and arrive over 100 ps late.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set root [tree_of [$inst findITerm Y] $roots]
  if {$root eq "" || [string match ICG* [[[dict get $roots $root] getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst {*}[center_of $inst]]
      break
    }
  }
}
set feeds {}
foreach {read write} $sram_clocks {
  set macro [$read getInst]
  lassign [$read getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  set feed [[[lindex $best 0] findITerm A] getNet]
  $read connect $feed
  $write connect $feed
  lappend feeds $feed $read $write [list $pin_x $pin_y]
  puts [format "SRAM clock of %s from %s, beside leaf %s" [$macro getName] [$feed getName] [[lindex $best 0] getName]]
}

# A macro's clock buffer is one of the busiest cells in its channel. It sits
# on the channel's nearest core M5 strap, level with the pins, since in the
# first IR maps one placed at the pins, 4.5 um along the rails from the strap,
# read 6 mV more drop than its row. Core straps run the whole channel, while
# the banks' own straps are no longer than a bank.
set channel_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    if {[$box yMax] - [$box yMin] < 40 * $dbu} continue
    lappend channel_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
set placed {}
set on_strap {}
foreach {feed read write location} $feeds {
  lassign $location pin_x pin_y
  set best ""
  foreach strap $channel_straps {
    lassign $strap x low high
    if {$pin_y < $low || $pin_y > $high} continue
    if {$best eq "" || abs($x - $pin_x) < abs($best - $pin_x)} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "no core M5 strap beside the clock pins of [[$read getInst] getName]"
  }
  # The two macros of a channel share its strap, so their buffers sit four
  # rows apart, on rails of their own
  dict incr on_strap $best
  set row [dict get $on_strap $best]
  lappend placed $feed $read $write [list [expr {$best / double($dbu)}] [expr {$pin_y / double($dbu) + ($row - 1) * 1.08}]]
  puts [format "SRAM clock buffer of %s at x %.2f um, %.2f um from its pins" [[$read getInst] getName] \
    [expr {$best / double($dbu)}] [expr {abs($best - $pin_x) / double($dbu)}]]
}
set feeds $placed

# Buffers go in once the parasitics know the new loads
estimate_parasitics -placement
set sram_buffers {}
foreach {feed read write location} $feeds {
  lappend sram_buffers [sta::sta_to_db_inst [insert_buffer -net [$feed getName] \
    -load_pins [list [sta::find_pin [$read getName]] [sta::find_pin [$write getName]]] \
    -buffer_cell $clock_buffer -location $location -buffer_name clk_sram_buffer -net_name clk_sram]]
}
estimate_parasitics -placement

# SRAM CLOCK BALANCE
# A macro whose nearest leaf lies far away is clocked late, which costs its
# read path. Such a macro buffer takes its input one level further up the
# tree, a buffer delay earlier, while it stays later than the registers' mean
# arrival by more than the tolerance.
proc slow_arrival {pin_name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  expr {[dict get $arrivals clk $::slow_corner] * 1e12}
}
set register_mean [mean_clock_arrival clk $slow_corner]
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set late {}
  foreach buffer $sram_buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin [$iterm getName]
      }
    }
    set arrival [slow_arrival $macro_pin]
    puts [format "Round %d: %-40s %6.1f ps, registers %6.1f ps" $round $macro_pin $arrival $register_mean]
    if {$arrival > $register_mean + $balance_tolerance} {
      lappend late $buffer
    }
  }
  if {![llength $late]} break
  foreach buffer $late {
    set input [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    disconnect_pin [[$input getNet] getName] [$input getName]
    connect_pin [$upper getName] [$input getName]
  }
  estimate_parasitics -placement
}
report_clock_skew -setup
report_clock_latency -clocks clk

# SCAN CHAINS BY CLOCK LEAF
scan_restitch $build/reports/scan_chains.rpt

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
estimate_parasitics -placement
puts [format "Clock tree built: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_constrained
check_macros
check_supplies

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_corners "Clock tree and repair"

write_db $build/5_cts.odb
