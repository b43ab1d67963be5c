# Router options beyond OpenROAD's

# Build the macros' early clock, set as a clock latency on their pins, as real skew.
# Copy the wide stations' clock gates into their register clusters, so that each copy is
# clocked late enough for its enable, and keep the register pins' clock slew within the
# sign-off bar of 60 ps at the typical corner (about 85 ps at the slow one).
set clock_tree_options {-latency_as_skew -clone_clock_gates -max_sink_slew 80}

# Let setup repair spend area on the last ends that miss, since the band has room
set repair_setup_config {set_opt_config -area_per_period 20 -close_reachable 1}

# Keep the extraction of a route that still has shorts, so that the final views and timing exist;
# the route stage counts the violations
set extraction_options {-allow_connection_faults}
