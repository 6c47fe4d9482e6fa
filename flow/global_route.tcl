source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $build/5_cts.odb
set ::clock_tree_built 1
read_sdc_checked [file join $root flow dxu_flow.sdc]
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# M1 holds the cells' pins and rails, so signals start on M2. The clock keeps
# to M5 to M7, where its wires were estimated. M8 and M9 carry power only.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers

# M2 and M3 carry most of the pin access, so global routing leaves the
# detailed router more room there than the platform's 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
# A signal can cross a bank row only on M6, and the rows under the banks hold
# no pins, so M5 to M7 keep more of their tracks. In the third full pass the
# nets between the channels of the B row were routed round the row at two to
# four times their span, and one scan enable net read 0.49 ns of slew at SS.
set_global_routing_layer_adjustment M5-$max_routing_layer 0.1

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners "Global route"
# The first full pass still had 48 slew and 2 capacitance misses once
# detailed routes were extracted, so the global-route repair keeps a margin
repair_design -slew_margin 15 -cap_margin 15
# 10 ps covers the 6.8 ps of setup that sign-off lost against this estimate in
# the second clean make signoff, on the endpoints within 60 ps of failing.
set global_route_setup_margin 10.0
repair_timing -setup -setup_margin $global_route_setup_margin -repair_tns 100 -skip_buffer_removal
# 9 ps covers the 99th percentile of this estimate's hold loss against
# sign-off in every class of endpoint (8.6 ps, on paths from input ports)
set global_route_hold_margin 9.0
repair_timing -hold -hold_margin $global_route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners "Repaired on global routes"
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $build/5_grt.odb
