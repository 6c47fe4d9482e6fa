source [file join $::env(DXU_ROOT) flow corners.tcl]

set design $build/6_final.odb
if {[info exists ::env(SCAN_LINK_DB)]} {
  set design $::env(SCAN_LINK_DB)
}
set parasitics $build/6_final.spef
if {[info exists ::env(SCAN_LINK_SPEF)]} {
  set parasitics $::env(SCAN_LINK_SPEF)
}
set out [file join $root build checks scan_link_hold]
if {[info exists ::env(SCAN_LINK_OUT)]} {
  set out $::env(SCAN_LINK_OUT)
}
file mkdir $out
set inputs [list $design]
if {$parasitics ne ""} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}

# The hold corner, the last of the session's corners
set corner [lindex [dict keys $corners] end]

load_stage $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHIFT MODE TIMING
# Shift leaves scan_en free, so every scan link has its hold check
set ::clock_tree_built 1
read_sdc_checked [file join $root constraints dxu_shift.sdc]
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
  estimate_parasitics -placement
} else {
  foreach name [dict keys $corners] {
    read_spef -corner $name $parasitics
  }
}
say "Scan links of $design, parasitics [expr {$parasitics eq "" ? "from placement" : $parasitics}], corner $corner"

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# CLOCK ANCESTRY
# The drivers from a register's clock pin up to the port: leaf buffer first
proc ancestry {inst} {
  set net [[$inst findITerm CLK] getNet]
  set drivers {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    lappend drivers [$parent getName]
    set input [expr {[string match ICG* [[$parent getMaster] getName]] ? "CLK" : "A"}]
    set net [[$parent findITerm $input] getNet]
  }
  if {![llength $drivers]} {
    error "the clock tree is not built: [$inst getName] hangs on a clock port"
  }
  return $drivers
}

# Levels from the leaves up to the first driver that both registers share (0
# on one leaf, 1 for two leaves of one buffer), and whether that driver is
# the topmost one, the root buffer
proc clock_distance {launch capture} {
  set level 0
  foreach driver $capture {
    set found [lsearch -exact $launch $driver]
    if {$found >= 0} {
      return [list [tcl::mathfunc::max $level $found] [expr {$driver eq [lindex $capture end]}]]
    }
    incr level
  }
  list [llength $capture] 1
}

# CLOCK ARRIVALS
set arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $times $corner]]
  }
}
if {![dict size $arrival]} {
  error "no register has a propagated clock arrival"
}

# BUFFER LOADS
# Each buffer is sorted by what its output reaches through further buffers:
# scan inputs only, functional pins only, or both
proc reach {net} {
  if {[dict exists $::reached $net]} {
    return [dict get $::reached $net]
  }
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend kinds {*}[reach $output]
      }
    } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan
    } elseif {[[$inst getMaster] isBlock]} {
      lappend kinds sram
    } else {
      lappend kinds functional
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds port
  }
  set kinds [lsort -unique $kinds]
  dict set ::reached $net $kinds
  return $kinds
}
set reached {}
set buffer_kinds {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
  set kinds [reach $output]
  set kind [expr {$kinds eq "scan" ? "scan" : ("scan" in $kinds ? "shared" : ("sram" in $kinds ? "sram" : "functional"))}]
  set origin [expr {[string match hold* [$inst getName]] ? "hold" : "other"}]
  dict incr buffer_kinds "$origin $kind"
}
say ""
say "Buffers by origin and by the pins that they reach"
say [format "%-8s %8s %8s %8s %8s" "" scan shared sram functional]
foreach origin {hold other} {
  say [format "%-8s %8d %8d %8d %8d" $origin {*}[lmap kind {scan shared sram functional} {
    expr {[dict exists $buffer_kinds "$origin $kind"] ? [dict get $buffer_kinds "$origin $kind"] : 0}
  }]]
}

# SCAN LINKS
# Each scan input is traced back through buffers to a flop or a port
set links {}
set port_links 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  set buffers {}
  set source ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    if {[is_buffer $parent]} {
      lappend buffers $parent
      set net [[$parent findITerm A] getNet]
      continue
    }
    if {[[$parent getMaster] isSequential]} {
      set source $parent
    }
    break
  }
  if {$source eq "port"} {
    incr port_links
    continue
  }
  if {$source eq ""} {
    error "the scan input of [$inst getName] is not driven by a flop, a port or a buffer"
  }
  lappend links [list $source $inst $buffers]
}
if {![llength $links]} {
  error "no scan link found"
}

# HOLD CHECKS
# The clock term of a hold check is the capture clock's late arrival, plus
# the uncertainty, less the common path's credit, less the launch clock's
# early arrival. It carries the on-chip variation of both clock paths below
# the driver that they share, which the mean arrivals above do not show.
set checks {}
set ends [find_timing_paths -to [lmap link $links {get_pins "[[lindex $link 1] getName]/SI"}] -path_delay min \
  -group_path_count [expr {2 * [llength $links]}] -endpoint_path_count 1 -corner $corner]
foreach end $ends {
  dict set checks [[[sta::sta_to_db_pin [$end pin]] getInst] getName] \
    [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [expr {[$end data_required_time] - [$end margin]}]]]
}

proc early_arrival {inst} {
  set vertex [lindex [[sta::find_pin [[$inst findITerm CLK] getName]] vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    lassign $key clock corner edge
    if {$corner eq $::corner && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  error "[$inst getName] has no early clock arrival at $::corner"
}

set rows {}
foreach link $links {
  lassign $link launch capture buffers
  lassign [center $launch] x0 y0
  lassign [center $capture] x1 y1
  set hold_buffers [llength [lsearch -all -glob [lmap buffer $buffers {$buffer getName}] hold*]]
  foreach inst [list $launch $capture] {
    if {![dict exists $arrival [$inst getName]]} {
      error "[$inst getName] has no clock arrival"
    }
  }
  set skew [expr {[dict get $arrival [$capture getName]] - [dict get $arrival [$launch getName]]}]
  if {![dict exists $checks [$capture getName]]} {
    error "the scan input of [$capture getName] has no hold check"
  }
  lassign [dict get $checks [$capture getName]] slack required
  set check_skew [expr {$required - [early_arrival $launch]}]
  lassign [clock_distance [ancestry $launch] [ancestry $capture]] levels root_only
  lappend rows [dict create launch [$launch getName] capture [$capture getName] \
    distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}] levels $levels root_only $root_only \
    skew $skew check_skew $check_skew hold $hold_buffers buffers [llength $buffers] slack $slack]
}

# LINKS BY CLOCK DISTANCE
proc mean {rows key} {
  expr {[tcl::mathop::+ 0.0 {*}[lmap row $rows {dict get $row $key}]] / [llength $rows]}
}
proc total {rows key} {
  tcl::mathop::+ 0 {*}[lmap row $rows {dict get $row $key}]
}
say ""
say "[llength $rows] links from flop to flop, $port_links from scan_in ports"
say ""
say "Links by clock tree levels up to the driver that both flops share (0: one leaf)"
say [format "%-6s %6s %9s %9s %8s %8s %7s %10s %10s" levels links "with hold" "hold bufs" "a link" "all bufs" "mean um" "skew ps" "check ps"]
set groups {}
foreach row $rows {
  dict lappend groups [dict get $row levels] $row
}
foreach level [lsort -integer [dict keys $groups]] {
  set group [dict get $groups $level]
  set with_hold [llength [lmap row $group {if {[dict get $row hold] == 0} continue; set row}]]
  say [format "%-6d %6d %9d %9d %8.2f %8d %7.1f %10.1f %10.1f" $level [llength $group] $with_hold [total $group hold] \
    [mean $group hold] [total $group buffers] [mean $group distance] [mean $group skew] [mean $group check_skew]]
}
set crossing [llength [lmap row $rows {if {[dict get $row levels] == 0} continue; set row}]]
say "Links across leaves: $crossing of [llength $rows]; hold buffers on links: [total $rows hold]"
set at_root [lmap row $rows {if {![dict get $row root_only] || [dict get $row levels] == 0} continue; set row}]
if {[llength $at_root]} {
  say [format "Links that share only the root buffer: %d, %d hold buffers, %.2f a link, clock term %.1f ps" \
    [llength $at_root] [total $at_root hold] [mean $at_root hold] [mean $at_root check_skew]]
} else {
  say "Links that share only the root buffer: 0"
}

# SKEW DISTRIBUTION
# Positive skew, capture later than launch, adds to the hold need
proc distribution {title rows key step} {
  say ""
  say $title
  set bins {}
  foreach row $rows {
    dict lappend bins [expr {int(floor([dict get $row $key] / $step))}] [dict get $row hold]
  }
  say [format "%18s %7s %12s" "" links "hold a link"]
  foreach bin [lsort -integer [dict keys $bins]] {
    set values [dict get $bins $bin]
    say [format "%7.0f to %7.0f %7d %12.2f" [expr {$bin * $step}] [expr {($bin + 1) * $step}] [llength $values] \
      [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
  }
}
distribution "Capture minus launch mean clock arrival at $corner, ps" $rows skew 10.0
distribution "Clock term of the hold check at $corner, ps" $rows check_skew 10.0
distribution "Distance between linked flops, um" $rows distance 10.0

# WORST LINKS
say ""
say "Worst hold slack on scan inputs at $corner"
say [format "%9s %8s %8s %6s %6s %5s  %s" "slack ps" "skew ps" "check ps" um levels hold "launch -> capture"]
foreach row [lrange [lsort -real -index 1 [lmap row $rows {list $row [dict get $row slack]}]] 0 9] {
  set row [lindex $row 0]
  say [format "%9.2f %8.1f %8.1f %6.1f %6d %5d  %s -> %s" [dict get $row slack] [dict get $row skew] [dict get $row check_skew] \
    [dict get $row distance] [dict get $row levels] [dict get $row hold] [dict get $row launch] [dict get $row capture]]
}

# HOLD BUFFER BOUNDS
# Release 1.2's bounds, derived in the specification's closure section
set max_hold_buffers 2500
set max_scan_link_hold_buffers 1000
set hold_count 0
dict for {key count} $buffer_kinds {
  if {[lindex $key 0] eq "hold"} {
    incr hold_count $count
  }
}
set scan_link_count [total $rows hold]
set failed 0
say ""
foreach {name count bound} [list "hold buffers in all" $hold_count $max_hold_buffers \
    "hold buffers on scan links" $scan_link_count $max_scan_link_hold_buffers] {
  set verdict [expr {$count <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  say "$verdict $name: $count, bound $bound"
}

set report [open [file join $out scan_link_hold.rpt] w]
puts $report [join $lines \n]
close $report
set columns {launch capture distance levels root_only skew check_skew hold buffers slack}
set table [open [file join $out scan_links.tsv] w]
puts $table [join $columns \t]
foreach row $rows {
  puts $table [join [lmap column $columns {
    set value [dict get $row $column]
    expr {[string is double $value] && ![string is integer $value] ? [format %.2f $value] : $value}
  }] \t]
}
close $table

if {$failed} {
  puts "HOLD BUFFER CHECK FAILED"
  exit 1
}
puts "HOLD BUFFER CHECK PASSED"
