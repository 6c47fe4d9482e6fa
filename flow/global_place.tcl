source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $root flow checks.tcl]
source [file join $root flow scan.tcl]
source [file join $root flow spares.tcl]

read_db $build/3_pdn.odb
setup_design
read_sdc_checked [file join $root flow dxu_flow.sdc]

# GLOBAL PLACEMENT
# Timing-driven placement weighs nets by slack but keeps none of its trial
# buffers: repair comes after the scan chains are stitched.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0

# SPARE CELLS
# Placed before the stitch, so that their flops join chains 0 to 6
place_spares

# SCAN CHAINS
set chains [scan_stitch 10.0]
# One line a flop: chain, position from scan_in, instance
set report [open $build/reports/scan_chains.rpt w]
set chain 0
foreach flops $chains {
  puts "Scan chain $chain: [llength $flops] flops"
  set position 0
  foreach inst $flops {
    puts $report "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
close $report

# CHECKS
check_constrained
check_macros
check_supplies global

write_db $build/4_1_global_place.odb
