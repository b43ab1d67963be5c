# Router options beyond OpenROAD's

# Build the macros' early clock, set as a clock latency on their pins, as real skew
set clock_tree_options {-latency_as_skew}
