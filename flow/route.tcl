source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $build/5_grt.odb
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# A diode placed now needs its own route, so each round ends in another
# detailed route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/antennas.rpt

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Taps stay where the floorplan put them. Each threshold voltage's
# implant needs fillers of its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies

report_design_area
write_db $build/6_route.odb
