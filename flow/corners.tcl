set root $::env(DXU_ROOT)
set build $::env(DXU_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join $root flow settings.tcl]
source [file join $root flow checks.tcl]

# CORNERS AND CLOCK WIRES
set corners {slow SS fast FF}
if {[info exists ::env(DXU_CORNER)]} {
  set corners [dict filter $corners key $::env(DXU_CORNER)]
}
set clock_estimate_layers {M5 M6}
set clock_routing_layers M5-M7
# Each stage repairs hold to the 99th percentile of its own view's loss
# against sign-off, and the ECO on extracted parasitics catches the tail. The
# tree's placement estimate lost up to 11.5 ps at that percentile (functional
# pins), and a scan link within one leaf has 14.8 ps or more before any
# buffer, so this margin leaves those links alone.
set hold_margin 12.0

# LIBRARIES
# Both corners carry the SRAM's view, so that repair sees setup at SS and the
# macro's hold at FF in one session
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
define_corners {*}[dict keys $corners]
set slow_corner [lindex [dict keys $corners] 0]
dict for {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(SRAM_LIB)
}

# DESIGN SETUP
# The clock tree is routed on M5 to M7, so its wires are estimated on the
# vertical M5 and the horizontal M6 instead of the platform's 51 ohm/um
# average. M8 and M9 carry no resistance in the platform, which stops grid
# analysis.
proc load_stage {odb} {
  read_db $odb
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layers $::clock_estimate_layers
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

proc report_corners {stage} {
  foreach corner [dict keys $::corners] {
    set scene [sta::find_scene $corner]
    puts [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
