# Colgroup scan capture mode

source /opt/signoff/sdc.tcl

# Capture with the reset bypass on
# scan_en is not held at 0, because its change between shift and capture must
# be timed here. The scan flops' functional inputs are timed all the same.
set_case_analysis 1 [get_ports test_mode]

# Clock
# The top's clock muxes send test_clk to both clock ports in capture, so the
# ring segment's paths between the two trees are paths of one clock here.
create_clock -name test_clk -period 50.0 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Test clock budgets
set test [at_mean_arrival test_clk]

# Scan ports
# The top's scan ports take the shift budget in capture too.
set_input_delay {*}$test -max 15.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]

# Other ports
# Every register of both levels runs on test_clk in capture, so the top launches
# and captures the functional ports on it with the same share as in shift.
set data_inputs [get_ports {col_data[*] col_valid[*] word_hold bunch_count[*] bunch_locked ring_in ring_load test_mode scan_en}]
set data_outputs [get_ports {col_ready[*] word_data[*] word_valid word_first ring_out}]
set_input_delay {*}$test -max 15.0 $data_inputs
set_input_delay {*}$test -min 0.0 $data_inputs
set_output_delay {*}$test -max 15.0 $data_outputs
set_output_delay {*}$test -min 0.0 $data_outputs

# Scan enable
# It changes once between the last shift edge and the capture edge. Its paths
# into both trees are bounded to 40 ns, as in the flow, so that they settle
# 10 ns ahead of the next test_clk edge.
set_max_delay 40.0 -from [get_ports scan_en]

# Asynchronous resets
# Both count from the pin.
set reset_inputs [get_ports {rst_n rst_ring_n}]
set_input_delay -clock test_clk 0.0 $reset_inputs

# The reset bypass sends both resets straight to the registers, which a tester
# releases well away from a capture edge, so only their spread needs a bound.
set_max_delay -ignore_clock_latency 10.0 -from $reset_inputs
# The release is kept away from capture edges, so a hold check means nothing here.
set_false_path -hold -from $reset_inputs
