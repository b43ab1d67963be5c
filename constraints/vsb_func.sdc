# Functional mode constraints (ps, fF)

# Clocks
create_clock -name clk -period 900 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10% instead, because they have a typical view only.
# Skip a macro whose library is not loaded, because an empty list would derate the whole design.
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
    # Lengthen their setup and hold by 10% as well (50 ps to 55 ps). The timer applies the
    # early check derate to hold, so 1.10 there is the pessimistic value.
    set_timing_derate -late -cell_check 1.10 $macro_cells
    set_timing_derate -early -cell_check 1.10 $macro_cells
  }
}

# Hold the scan enable low, which selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Interfaces on clk

# Store port
set store_inputs [get_ports {st_valid st_addr* st_data* st_mask* st_commit st_epoch*}]
set store_outputs [get_ports {st_ready st_commit_ready}]
set_input_delay {*}$core -max 400 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max 400 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# Load port
set load_inputs [get_ports {ld_valid ld_addr* ld_mask* ld_epoch*}]
set load_outputs [get_ports {ld_data* ld_hit*}]
set_input_delay {*}$core -max 585 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 585 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# Abort port
set abort_outputs [get_ports abort_*]
set_output_delay {*}$core -max 400 $abort_outputs
set_output_delay {*}$core -min 0 $abort_outputs

# Snoop port
set snoop_inputs [get_ports {sn_valid sn_type* sn_addr* sn_tag* sn_flit*}]
set snoop_outputs [get_ports sn_ready]
set_input_delay {*}$core -max 450 $snoop_inputs
set_input_delay {*}$core -min 0 $snoop_inputs
set_output_delay {*}$core -max 450 $snoop_outputs
set_output_delay {*}$core -min 0 $snoop_outputs

# Commit port
set commit_inputs [get_ports cm_credit]
set commit_outputs [get_ports {cm_valid cm_flit*}]
set_input_delay {*}$core -max 450 $commit_inputs
set_input_delay {*}$core -min 0 $commit_inputs
set_output_delay {*}$core -max 450 $commit_outputs
set_output_delay {*}$core -min 0 $commit_outputs

# Drain port
set drain_inputs [get_ports dr_credit]
set drain_outputs [get_ports {dr_valid dr_addr* dr_data* dr_mask*}]
set_input_delay {*}$core -max 495 $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set_output_delay {*}$core -max 495 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Scan chains 0 to 30 on the core clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core -max 450 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 450 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Bound the core reset pin, which is asynchronous and reaches only the reset synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
# Leave out hold on the core reset pin, since the synchronizer samples it at any phase
set_false_path -hold -from [get_ports rst_n]

# Interfaces on ring_clk

# Register ring
set ring_inputs [get_ports {ring_in ring_in_valid}]
set ring_outputs [get_ports {ring_out ring_out_valid}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chain 31 on the ring clock
set ring_scan_inputs [get_ports {scan_in[31]}]
set ring_scan_outputs [get_ports {scan_out[31]}]
set_input_delay {*}$ring -max 1600 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 1600 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# Bound the ring reset pin, which is asynchronous and reaches only the reset synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_ports ring_rst_n]
# Leave out hold on the ring reset pin, since the synchronizer samples it at any phase
set_false_path -hold -from [get_ports ring_rst_n]

# Crossing between clk and ring_clk

# Bound ring-to-core paths to one core period, ignoring the trees. The ring node holds address
# and data stable until the acknowledge returns through two-flop synchronizers, so the held
# words settle well before the synchronized request selects them.
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Leave out hold from ring_clk to clk, because the clocks have no fixed phase and the
# handshake keeps the data stable
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound core-to-ring paths to one core period as well. The answer is written in the cycle that
# raises the acknowledge, which needs at least a ring cycle to pass its synchronizer, and the
# answer then stays stable until the request falls.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Leave out hold from clk to ring_clk for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
