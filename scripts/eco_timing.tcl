source [file join $::env(DXU_ROOT) flow corners.tcl]

# NEW PATHS OF A METAL-ONLY ECO
# Worst setup and hold through each net that the ECO made or connected again,
# and on its own to each scan input that such a net drives, from the final
# database and parasitics, one mode and corner a session
set corner [lindex [dict keys $corners] 0]
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc_checked [file join $root constraints dxu_$::env(DXU_MODE).sdc]
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set nets [dict create]
foreach name $names {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "net $name of $::env(ECO_NETS) is not in the design"
  }
  dict set nets [get_full_name $net] $net
}
if {![dict size $nets]} {
  error "$::env(ECO_NETS) lists no net"
}
set out [open $::env(ECO_TIMING) w]
proc worst {name through to} {
  set row [list $::env(DXU_MODE) $::corner $name]
  foreach side {max min} {
    set paths [find_timing_paths -through $through {*}$to -path_delay $side]
    if {![llength $paths]} {
      error "no $side path through $name"
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [get_property $path endpoint]]
  }
  return [join $row \t]
}

foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  puts $out [worst $name $net {}]

  # Scan links
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      puts $out [worst "$name to [get_full_name $pin]" $net [list -to $pin]]
    }
  }
}
close $out
