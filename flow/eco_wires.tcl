# The layers of a net's wires, for the ECO's record
proc wire_layers {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set found [$layer getName] 1
    }
  }
  lsort [dict keys $found]
}

# A net of the clock tree: typed so, or joined to a clock pin
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The markers of a router's check report, each as its type, sources and
# box. An unparsed line, or a marker without its sources, is an error.
proc drc_markers {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  set marker {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: (.*)$} $line -> type]} {
      if {$marker ne ""} {
        error "a marker without its sources or box in $report: $marker"
      }
      set marker [list $type]
    } elseif {[regexp {^srcs:(.*)$} $line -> sources] && [llength $marker] == 1} {
      lappend marker [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^bbox = (.*)$} $line -> box] && [llength $marker] == 2} {
      lappend marker $box
      lappend markers $marker
      set marker {}
    } else {
      error "unparsed line in $report: $line"
    }
  }
  if {$marker ne ""} {
    error "a marker without its sources or box in $report: $marker"
  }
  return $markers
}

# The router's check report over an ECO's database, against the same check on
# the release's database: the number of markers, the number that the
# release's database has too (same type, sources and box), the sorted held
# signal nets that a new marker names beside a spliced net, and the new
# markers that no release can cure (no spliced net, spliced nets only, or a
# clock net, special net, instance or port beside one).
proc drc_neighbours {report release block spliced} {
  set known {}
  foreach marker [drc_markers $release] {
    dict set known $marker 1
  }
  set markers [drc_markers $report]
  set old 0
  set neighbours {}
  set problems {}
  foreach marker $markers {
    lassign $marker type sources
    if {[dict exists $known $marker]} {
      incr old
      continue
    }
    set changed 0
    set others {}
    foreach source $sources {
      if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
        error "unparsed source $source in $report"
      }
      if {$kind eq "net" && $name in $spliced} {
        set changed 1
      } else {
        lappend others $kind $name
      }
    }
    if {!$changed} {
      lappend problems "$type between [join $sources], no spliced net"
    } elseif {$others eq ""} {
      lappend problems "$type between spliced nets only, [join $sources]"
    }
    if {!$changed || $others eq ""} {
      continue
    }
    foreach {kind name} $others {
      set net [expr {$kind eq "net" ? [$block findNet $name] : "NULL"}]
      if {$net eq "NULL" || [$net isSpecial] || [clock_net $net]} {
        lappend problems "$type beside $kind $name, which cannot be released"
      } else {
        dict set neighbours $name 1
      }
    }
  }
  list [llength $markers] $old [lsort [dict keys $neighbours]] $problems
}
