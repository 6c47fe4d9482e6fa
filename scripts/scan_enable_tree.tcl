source [file join $::env(DXU_ROOT) flow platform.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENABLE TREE
# Every buffer and inverter reached from the scan_en port through buffers and
# inverters alone
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set tree {}
set sinks 0
set depth 0
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  set depth [expr {max($depth, $level)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend tree $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } else {
      incr sinks
    }
  }
}

set area 0.0
set masters [dict create]
foreach inst $tree {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr masters [$master getName]
}
puts [format "scan_en tree: %d buffers and inverters, %.2f um2, %d levels, %d sink pins" [llength $tree] $area $depth $sinks]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts [format "  %-28s %d" $name $count]
}

# LEAKAGE AT SS
# The enable is 0 throughout the virus window, so the tree adds only leakage
set leakage 0.0
foreach inst $tree {
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  set leakage [expr {$leakage + [lindex $power 2]}]
}
puts [format "scan_en tree leakage at SS: %.3f uW" [expr {$leakage * 1e6}]]
