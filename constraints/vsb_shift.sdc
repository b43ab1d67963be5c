# Scan shift mode constraints (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# Hold the scan enable high, which selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Interfaces on clk

# Scan chains 0 to 30 on the core clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Functional ports on the core clock
set core_inputs [get_ports {st_valid st_addr* st_data* st_mask* st_commit st_epoch* ld_valid ld_addr* ld_mask* ld_epoch* sn_valid sn_type* sn_addr* sn_tag* sn_flit* cm_credit dr_credit}]
set core_outputs [get_ports {st_ready st_commit_ready ld_data* ld_hit* abort_* sn_ready cm_valid cm_flit* dr_valid dr_addr* dr_data* dr_mask*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Bound the core reset pin, which is asynchronous and reaches only the reset synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
# Leave out hold on the core reset pin, since the synchronizer samples it at any phase
set_false_path -hold -from [get_ports rst_n]

# Interfaces on ring_clk

# Scan chain 31 on the ring clock
set ring_scan_inputs [get_ports {scan_in[31]}]
set ring_scan_outputs [get_ports {scan_out[31]}]
set_input_delay {*}$ring -max 4000 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 4000 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# Functional ports on the ring clock
set ring_inputs [get_ports {ring_in ring_in_valid}]
set ring_outputs [get_ports {ring_out ring_out_valid}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Bound the ring reset pin, which is asynchronous and reaches only the reset synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_ports ring_rst_n]
# Leave out hold on the ring reset pin, since the synchronizer samples it at any phase
set_false_path -hold -from [get_ports ring_rst_n]

# Crossing between clk and ring_clk

# Keep the functional bound of one core period on ring-to-core paths. No chain crosses between
# the clocks, so these paths end only on the deselected data inputs of the handshake's flops.
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Leave out hold from ring_clk to clk, because the two test clocks have no fixed phase
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Keep the same bound on core-to-ring paths
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Leave out hold from clk to ring_clk, because the two test clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
