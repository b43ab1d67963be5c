# Functional constraints with half the period lost to uncertainty

source [file join [file dirname [info script]] .. .. constraints vsb_func.sdc]

# Leave 400 ps of the 900 ps cycle, which no bank path can meet
set_clock_uncertainty -setup 500 [get_clocks clk]
