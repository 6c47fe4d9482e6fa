# USED SPARES
# An ECO lists the spares that it used in the file that SPARES_USED names, one
# a line: the instance, then a note of its function. Blank lines and lines
# starting with # are skipped, and with SPARES_USED unset no spare is used.
# Returns a dictionary of the used spares, each with its group, kind and note,
# and the faults of the list. A list that cannot be read is an error.
proc read_used_spares {kinds} {
  set used [dict create]
  set faults {}
  if {![info exists ::env(SPARES_USED)]} {
    return [list $used $faults]
  }
  set file $::env(SPARES_USED)
  if {[catch {open $file} channel] || [catch {read $channel} text]} {
    error "SPARES_USED names '$file', which cannot be read"
  }
  close $channel

  set block [ord::get_db_block]
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name note
    if {[$block findInst $name] eq "NULL"} {
      lappend faults "line $number of the used spares names $name, which is no instance"
    } elseif {![regexp {^spare_g(\d+)_(\w+)\d$} $name -> group kind] || $kind ni $kinds} {
      lappend faults "line $number of the used spares names $name, which is no spare"
    } elseif {[dict exists $used $name]} {
      lappend faults "line $number of the used spares names $name a second time"
    } else {
      dict set used $name [list $group $kind $note]
    }
  }
  return [list $used $faults]
}

# Loads of a net through buffers, less the scan path (SI pins and scan_out)
proc functional_loads {net} {
  set loads {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} continue
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend waiting [[$inst findITerm Y] getNet]
      } else {
        lappend loads "[$inst getName]/$pin"
      }
    }
  }
  return $loads
}
