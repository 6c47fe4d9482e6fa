# ECO 2 FAULTS
# Release 1.2's RTL has no flag, so the runs in which it reads 1 fail
[[fault]]
patch = "tests/cases/eco2_release_1_2_rtl.patch"
fails = "bench:run/test=mbist,mbist_ignored,mbist_edges"

# Behaviours that read 0 on release 1.2 as well, each planted in the patched RTL
[[fault]]
patch = "tests/cases/eco2_flag_kept_by_rst_n.patch"
fails = "bench:run/test=resets,mbist_resets,start_meets_reset,start_meets_port_reset"

[[fault]]
patch = "tests/cases/eco2_flag_cleared_by_cfg_rst_n.patch"
fails = "bench:run/test=resets,mbist_resets,start_meets_reset,start_meets_port_reset"

[[fault]]
patch = "tests/cases/eco2_flag_set_by_taken_start.patch"
fails = "bench:run/test=mbist,mbist_ignored,mbist_edges"

[[fault]]
patch = "tests/cases/eco2_flag_cleared_by_write.patch"
fails = "bench:run/test=mbist,mbist_ignored,mbist_edges"

# Starts that meet a reset. A start over rst_n in the flag alone is cleared
# at the second reset edge and never reaches the ports, so it is planted in
# the start register, which then holds the start through the reset.
[[fault]]
patch = "tests/cases/eco2_start_over_rst_n.patch"
fails = "bench:run/test=resets,mbist_resets,start_meets_reset,start_meets_port_reset"

[[fault]]
patch = "tests/cases/eco2_flag_frozen_by_cfg_rst_n.patch"
fails = "bench:run/test=resets,mbist_resets,start_meets_reset,start_meets_port_reset"
