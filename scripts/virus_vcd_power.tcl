# LIBRARIES
# The typical corner and the macro view that the power check reads
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $::env(SRAM_LIB)

# DESIGN
read_db $::env(VIRUS_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(VIRUS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(VIRUS_SPEF)
sta::set_path_divider /
read_sdc constraints/dxu_func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope $::env(VIRUS_SCOPE) $::env(VIRUS_VCD)
report_activity_annotation
report_power
