source [file join $::env(DXU_ROOT) flow platform.tcl]
source [file join $root flow checks.tcl]

read_db $build/4_1_global_place.odb
setup_design
read_sdc_checked [file join $root flow dxu_flow.sdc]
estimate_parasitics -placement

# PORT BUFFERS
# Every port but the clocks meets a buffer of its own beside its pin. Timing
# repair later sizes these buffers but never removes them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# TIE CELLS
# Synthesis leaves one tie cell for every constant pin of the die, which gave
# a slew of over 14 ns at the far end. Each constant pin gets its own.
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# REPAIR
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_constrained
check_macros
check_supplies

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/4_place.odb
