# Functional constraints with a hold margin longer than any bank path

source [file join [file dirname [info script]] .. .. constraints vsb_func.sdc]

# Ask 500 ps of hold margin on clk, which no path from a bank to the return registers can meet at the fast corner
set_clock_uncertainty -hold 500 [get_clocks clk]
