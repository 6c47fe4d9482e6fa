source [file join $::env(DXU_ROOT) flow corners.tcl]

# NEW PATHS OF A METAL-ONLY ECO
# Worst setup and hold through each net that the ECO made, from its final
# database and parasitics, one mode and corner a session
set corner [lindex [dict keys $corners] 0]
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc_checked [file join $root constraints dxu_$::env(DXU_MODE).sdc]
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set nets [get_nets $::env(ECO_NETS)]
if {![llength $nets]} {
  error "no net matches $::env(ECO_NETS)"
}
set out [open $::env(ECO_TIMING) w]
foreach net [lsort [lmap net $nets {get_full_name $net}]] {
  set row [list $::env(DXU_MODE) $corner $net]
  foreach side {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side]
    if {![llength $paths]} {
      error "no $side path through $net"
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [get_property $path endpoint]]
  }
  puts $out [join $row \t]
}
close $out
