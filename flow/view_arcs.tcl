# ARCS OF THE WRITTEN MODEL
# Every values line of the Liberty text, with its port, clock, timing type,
# table and load axis
proc model_slots {lines} {
  set slots {}
  set port ""
  set clock ""
  set type ""
  set table ""
  set axis {}
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
      set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set axis [lmap value [split $values ,] {string trim $value}]
    } elseif {[regexp {^\s*values\(} $line]} {
      lappend slots [list $index $port $clock $type $table $axis]
    }
    incr index
  }
  return $slots
}

# FLAT TIMING OF ONE ARC
# Setup and hold as write_timing_model computes them, data arrival against
# the capture clock's latency plus the check, here with the derates on. The
# largest over the path groups (clock, recovery and removal, path delay)
# binds. The port's delay must be 0 on the arc's clock.
proc constraint_value {port clock rf check} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $min_max]
  if {[llength $ends] == 0} {
    error "no flat $check path from $port ($rf) to a register on $clock"
  }
  set values {}
  foreach end $ends {
    set data [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    lappend values [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
  }
  return [tcl::mathfunc::max {*}$values]
}

# Arrival at an output from a clock edge at the clock pin, or from an input
# with its delay at 0, clock tree and derates included, the latest or earliest
# over the path groups. The output's delay must be on the launching clock.
proc output_arrival {from port rf min_max} {
  set ends [find_timing_paths -from $from -${rf}_to [get_ports $port] -path_delay $min_max]
  if {[llength $ends] == 0} {
    error "no flat $min_max path from [get_full_name $from] to $port ($rf)"
  }
  return [tcl::mathfunc::$min_max {*}[lmap end $ends {sta::time_sta_ui [$end data_arrival_time]}]]
}

# ARCS FROM FLAT TIMING
# Fills a dict with the late and early value of every slot. Output tables are
# timed at each load of their axis, and the parasitics are read again after
# every change of load, since the timer keeps the reduced parasitics of the
# old one.
proc flat_arcs {slots corner spef} {
  set values [dict create]
  set inputs [dict create]
  set outputs [dict create]
  set paths [dict create]
  set axes [dict create]
  foreach slot $slots {
    lassign $slot index port clock type table axis
    switch -- $type {
      setup_rising - hold_rising {
        dict set inputs $clock $port 1
      }
      rising_edge {
        dict set outputs $clock $port 1
        dict set axes $port $axis
      }
      combinational {
        if {![regexp {^(?:cell_)?(rise|fall)(?:_transition)?$} $table -> rf]} {
          error "table $table of the combinational arc $clock to $port has no edge"
        }
        dict set paths $port $clock $rf 1
        dict set axes $port $axis
      }
      min_clock_tree_path - max_clock_tree_path {}
      default {
        error "arc $type of $port is not filled from flat timing"
      }
    }
  }

  dict for {clock ports} $inputs {
    set_input_delay 0 -clock $clock [get_ports [dict keys $ports]]
    foreach port [dict keys $ports] {
      foreach rf {rise fall} {
        foreach check {setup hold} {
          if {![catch {constraint_value $port $clock $rf $check} value]} {
            dict set values "$port $clock ${check}_rising ${rf}_constraint" $value
          }
        }
      }
    }
    # Clock-to-output counts the registers alone, as in the written model
    unset_input_delay -clock $clock [get_ports [dict keys $ports]]
  }

  set loads [llength [lindex [dict values $axes] 0]]
  for {set load 0} {$load < $loads} {incr load} {
    dict for {port axis} $axes {
      if {[llength $axis] != $loads} {
        error "$port has [llength $axis] loads in its table, others $loads"
      }
      set_load [lindex $axis $load] [get_ports $port]
    }
    read_spef -corner $corner $spef
    dict for {clock ports} $outputs {
      set_output_delay 0 -clock $clock [get_ports [dict keys $ports]]
      foreach port [dict keys $ports] {
        foreach rf {rise fall} {
          foreach edge {late early} min_max {max min} {
            dict lappend values "$edge $port $clock rising_edge cell_$rf" [output_arrival [get_clocks $clock] $port $rf $min_max]
            dict lappend values "$edge $port $clock rising_edge ${rf}_transition" [get_property [get_ports $port] slew_${min_max}_$rf]
          }
        }
      }
    }

    # Input to output, both delays at 0 on one clock. A reset reaches its
    # gated outputs through the synchronizer's clear, which only lowers them,
    # so such an arc has a fall table alone and only the edges that the
    # model wrote are timed. The timer follows a clear arc on late paths
    # only, and the reset's hold is waived, so such an arc's early value is
    # its late one.
    set clock [get_full_name [lindex [all_clocks] 0]]
    dict for {port froms} $paths {
      set_output_delay 0 -clock $clock [get_ports $port]
      dict for {from edges} $froms {
        set_input_delay 0 -clock $clock [get_ports $from]
        foreach rf [dict keys $edges] {
          set arrival [output_arrival [get_ports $from] $port $rf max]
          set slew [get_property [get_ports $port] slew_max_$rf]
          dict lappend values "late $port $from combinational cell_$rf" $arrival
          dict lappend values "late $port $from combinational ${rf}_transition" $slew
          if {[llength [find_timing_paths -from [get_ports $from] -${rf}_to [get_ports $port] -path_delay min]] > 0} {
            set arrival [output_arrival [get_ports $from] $port $rf min]
            set slew [get_property [get_ports $port] slew_min_$rf]
          } elseif {$from ni {rst_n cfg_rst_n}} {
            error "no flat min path from $from to $port ($rf)"
          } elseif {$load == 0} {
            puts "View: the early arc $from to $port ($rf) takes the late values"
          }
          dict lappend values "early $port $from combinational cell_$rf" $arrival
          dict lappend values "early $port $from combinational ${rf}_transition" $slew
        }
        unset_input_delay -clock $clock [get_ports $from]
      }
    }
  }
  return $values
}

# LIBERTY VIEW
# The written model with each filled slot replaced by its late or early value.
# Setup and hold arcs are the same in both views.
proc write_view {lines slots values edge file library comment} {
  foreach slot $slots {
    lassign $slot index port clock type table
    if {$type in {min_clock_tree_path max_clock_tree_path}} continue
    set key "$port $clock $type $table"
    if {$type in {rising_edge combinational}} {
      set key "$edge $key"
    }
    if {![dict exists $values $key]} {
      error "no flat timing for the $table of $type arc $clock to $port"
    }
    set numbers [join [lmap value [dict get $values $key] {format %.5f $value}] ,]
    lset lines $index [regsub {values\("[^"]*"\)} [lindex $lines $index] "values(\"$numbers\")"]
  }
  set text [join $lines \n]
  if {![regsub {library \([^)]*\)} $text "library ($library)" text]
      || ![regsub {comment\s*: "[^"]*";} $text "comment : \"$comment\";" text]} {
    error "the written model has no library name or comment to replace"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
