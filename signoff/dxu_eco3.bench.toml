# ECO 3 FAULTS
# Release 1.3's read data still holds a read's value at the first cfg_clk
# edge of cfg_rst_n, with cfg_ack low
[[fault]]
patch = "tests/cases/eco3_release_1_3_rtl.patch"
fails = "bench:run/test=registers,clear_meets_event,counter_resets,rdata_reset"
