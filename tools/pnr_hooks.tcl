# Router options beyond OpenROAD's

# Build the macros' early clock, set as a clock latency on their pins, as real skew
set clock_tree_options {-latency_as_skew}

# Let setup repair spend area on the last ends that miss, since the band has room
set repair_setup_config {set_opt_config -area_per_period 20 -close_reachable 1}
