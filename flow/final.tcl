source [file join $::env(DXU_ROOT) flow corners.tcl]

# Worst endpoints, one path each
proc write_worst_endpoints {side file {count 20}} {
  set out [open $file w]
  set seen {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
    set pin [get_full_name [$path pin]]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    puts $out [format "%.3f\t%s\t%s" [sta::time_sta_ui [$path slack]] $pin [get_full_name [get_property $path startpoint]]]
    if {[dict size $seen] == $count} break
  }
  close $out
}

# TIMING OF ONE MODE AT ONE CORNER
# Each mode and corner is timed in a session of its own. The modes' case
# analysis and exceptions cannot be taken back once read, and with both
# corners loaded the port budgets count from a register chosen to suit both
# at once, which put the worst input path 3.7 ps off at SS in the second clean
# make signoff.
if {[info exists ::env(DXU_MODE)]} {
  if {[dict size $corners] != 1} {
    error "the final timing of mode $::env(DXU_MODE) needs DXU_CORNER, one of slow and fast"
  }
  set mode $::env(DXU_MODE)
  set corner [lindex [dict keys $corners] 0]
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_sdc_checked [file join $root constraints dxu_$mode.sdc]
  set_propagated_clock [all_clocks]

  # The ports' loads are timed right only once the parasitics are read again
  read_spef $build/6_final.spef

  set report [open $build/reports/final_timing_${mode}_$corner.rpt w]
  puts $report [format "mode %s at %s, routed, extracted: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, mean clk arrival %.1f ps" \
    $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [mean_clock_arrival clk]]
  close $report
  set prefix $build/reports/final_timing_${mode}_$corner
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
  foreach {side check} {max setup min hold} {
    write_worst_endpoints $side ${prefix}_${check}_endpoints.rpt
  }
  report_clock_skew -setup > $build/reports/final_clock_skew_${mode}_$corner.rpt
  exit
}

read_db $build/6_eco.odb
global_connect
check_supplies

# LAYOUT VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# GDS
# KLayout's technology finds the LEFs relative to the DEF's folder, so it is
# generated there. The SRAM has no layout in the kit and stays an empty cell.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef {*}[lmap vt {L R SL} {format $platform/lef/asap7sc7p5t_28_%s_1x_220121a.lef $vt}] \
  $platform/lef/fakeregfile_64x64.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build --map-files >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) fakeregfile_64x64
exec klayout -zz -rd design_name=dxu -rd in_def=$build/6_final.def \
  -rd in_files=[join [lmap vt {L R SL} {format $platform/gds/asap7sc7p5t_28_%s_220121a.gds $vt}] " "] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
