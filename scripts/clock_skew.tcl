source [file join $::env(DXU_ROOT) flow corners.tcl]

set design $build/6_final.odb
if {[info exists ::env(CLOCK_DB)]} {
  set design $::env(CLOCK_DB)
}
set parasitics $build/6_final.spef
if {[info exists ::env(CLOCK_SPEF)]} {
  set parasitics $::env(CLOCK_SPEF)
}
set report_file [file join $root build checks clock_skew clock_skew.rpt]
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}
file delete $report_file
set lines {}
set failures 0

proc say {line} {
  lappend ::lines $line
  puts $line
}

proc fail {message} {
  incr ::failures
  say "FAIL $message"
}

proc finish {} {
  if {$::failures} {
    say "CLOCK SKEW CHECK FAILED: $::failures faults"
  } else {
    say "CLOCK SKEW CHECK PASSED"
  }
  file mkdir [file dirname $::report_file]
  set out [open $::report_file w]
  puts $out [join $::lines \n]
  close $out
  exit [expr {$::failures ? 1 : 0}]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# INPUTS
say "Clock report of $design"
if {![file readable $design]} {
  fail "database $design is missing"
  finish
}
if {$parasitics ne "" && ![file readable $parasitics]} {
  fail "parasitics $parasitics are missing"
  finish
}
load_stage $design
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# TREE BUILT
# With the tree missing, propagated clocks still give a latency (the port's
# net delay to every sink), so the netlist is looked at first
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "the design has no clk port"
  finish
}
set direct 0
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]]} {
    incr direct
  }
}
if {$direct} {
  fail "the clock tree of clk is not built: its port drives $direct register and SRAM clock pins directly"
  finish
}

# CONSTRAINTS AND PARASITICS
# Wire estimates follow the SDC, so that the clock nets get their own layers
set ::clock_tree_built 1
read_sdc_checked [file join $root constraints dxu_func.sdc]
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
  estimate_parasitics -placement
  say "Parasitics estimated from placement"
} else {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $parasitics
  }
  say "Parasitics from $parasitics"
}
if {![[sta::find_clock clk] is_propagated]} {
  fail "clk is not a propagated clock"
  finish
}

# REGISTER INSERTION DELAY
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $arrivals clk] || ![dict size [dict get $arrivals clk]]} {
  fail "clk has no propagated latency at any register"
  finish
}
set register_latencies [dict get $arrivals clk]
say ""
say "Insertion delay of clk at [dict size $register_latencies] registers"
say [format "%-8s %9s %9s %9s" corner "min ps" "mean ps" "max ps"]
set means {}
dict for {corner process} $corners {
  set values [lmap times [dict values $register_latencies] {
    if {![dict exists $times $corner]} continue
    dict get $times $corner
  }]
  set mean [sta::time_ui_sta [mean_clock_arrival clk $corner]]
  if {[llength $values] != [dict size $register_latencies] || $mean <= 0} {
    fail "clk has no propagated latency at every register at $corner"
    continue
  }
  dict set means $corner $mean
  say [format "%-8s %9s %9s %9s" "$corner $process" [ps [tcl::mathfunc::min {*}$values]] [ps $mean] \
    [ps [tcl::mathfunc::max {*}$values]]]
}
if {[dict size $means] != [dict size $corners]} {
  finish
}

# SKEW REPORT
# report_clock_skew fails on -clocks in this version, so it reports both clocks
foreach corner [dict keys $corners] {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner -digits 1
  set skew [string trim [sta::redirect_string_end]]
  if {$skew eq ""} {
    fail "report_clock_skew printed nothing at $corner"
    continue
  }
  say ""
  say "report_clock_skew -setup at $corner"
  foreach line [split $skew \n] {
    say $line
  }
}

# SRAM CLOCK PINS
# A macro clocked late loses the time on its read path into the rotator, and
# one clocked early needs hold buffers on its 50 ps hold inputs
set sram_window 25.0
set sram_count 0
say ""
say "SRAM clock pins against the mean register latency, limit $sram_window ps"
say [format "%-5s %-40s %9s %8s %9s %8s" "" pin {*}[concat {*}[lmap corner [dict keys $corners] {list "$corner ps" offset}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  incr sram_count
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set pin_name [$iterm getName]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    set fields {}
    set verdict PASS
    foreach corner [dict keys $corners] {
      if {![dict exists $arrival clk $corner]} {
        lappend fields "no clk" -
        set verdict FAIL
        continue
      }
      set latency [dict get $arrival clk $corner]
      set offset [expr {($latency - [dict get $means $corner]) * 1e12}]
      lappend fields [ps $latency] [format %+.1f $offset]
      if {abs($offset) > $sram_window} {
        set verdict FAIL
      }
    }
    say [format "%-5s %-40s %9s %8s %9s %8s" $verdict $pin_name {*}$fields]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}
if {$sram_count != 10} {
  fail "$sram_count instances of fakeregfile_64x64 found, not 10"
}

# PORT REGISTERS
# Registers reached from an input port, or reaching an output port, through
# combinational cells only. Their skew is judged by sign-off, so they are
# printed and never judged here.
proc stops_at {inst} {
  expr {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
    || [dict exists $::registers [$inst getName]]}
}

proc port_registers {bterm} {
  set found {}
  set seen {}
  set waiting [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set register_pins [expr {$input ? {D SI} : {Q QN}}]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[stops_at $inst]} {
        if {[dict exists $::registers [$inst getName]] && $pin in $register_pins} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend waiting [$other getNet]
        }
      }
    }
  }
  dict keys $found
}

set register_clocks {}
dict for {clock pins} $arrivals {
  dict for {pin times} $pins {
    dict set register_clocks [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock $times]
  }
}

say ""
say "Port registers, for the record only"
say [format "%-6s %-6s %-8s %9s  %-8s %8s %8s %8s %8s" ports edge clock registers corner "min ps" "mean ps" "max ps" "spread"]
foreach {prefix edge} {iss_ west cmp_ west fil_ south stq_ south cfg_ east scan_ east} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $prefix* [$bterm getName]]} {
      foreach name [port_registers $bterm] {
        dict set found $name 1
      }
    }
  }
  if {![dict size $found]} {
    fail "no register found at the $prefix* ports"
    continue
  }
  set groups {}
  set unclocked 0
  foreach name [dict keys $found] {
    if {![dict exists $register_clocks $name]} {
      incr unclocked
      continue
    }
    lassign [dict get $register_clocks $name] clock times
    dict lappend groups $clock $times
  }
  dict for {clock group} $groups {
    foreach corner [dict keys $corners] {
      set values [lmap times $group {dict get $times $corner}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      say [format "%-6s %-6s %-8s %9d  %-8s %8s %8s %8s %8s" $prefix $edge $clock [llength $group] $corner \
        [ps $low] [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [ps $high] [ps [expr {$high - $low}]]]
    }
  }
  if {$unclocked} {
    say "$prefix: $unclocked registers without a clock latency"
  }
}

say ""
finish
