# FLOORPLAN
set utilization 0.53
set aspect_ratio 1.6
set outline_width 171.720   ;# frozen with the RTL
set outline_height 107.460
set core_margin 1.08
set macro_halo 1.0
set macro_channel 8.0
set tap_distance 25

# PINS
set pin_layers {M4 M5}
set west_pins {iss_* cmp_*}
set south_pins {fil_* stq_* clk rst_n}
set east_pins {cfg_* scan_* test_*}

# SCAN
set scan_chain_count 8

# ROUTING
set min_routing_layer M1
set max_routing_layer M7

# PLACEMENT
set place_density 0.62
