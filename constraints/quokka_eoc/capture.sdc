# Quokka-EOC scan capture mode

source /opt/signoff/sdc.tcl

# Capture with the reset bypass on
# scan_en is not held at 0, because its change between shift and capture must
# be timed here. The scan flops' functional inputs are timed all the same.
set_case_analysis 1 [get_ports test_mode]

# Clocks
# Both clock muxes send test_clk to every register of both levels in capture,
# so the ring segments' paths between the two trees are paths of one clock here.
# The reference clock still runs the serializer, whose clk_out the muxes leave.
create_clock -name test_clk -period 50.0 [get_ports test_clk]
create_clock -name ref_clk -period 12.475 [get_ports ref_clk]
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

# SRAM derate
# The SRAMs have only a typical view, so their delays carry 10% each way.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The SRAM view's own 0.04 ns pin limit lies under what any driver reaches, so
# the flow reads a copy without it and the SRAM pins are held to this one.
set_max_transition 1.5 [current_design]

# Test clock budgets
set test [at_mean_arrival test_clk]

# Scan chains
# The tester takes 10 ns of the 50 ns period at the bottom-edge pins.
set_input_delay {*}$test -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]

# Other ports
# Every register runs on test_clk in capture, so the tester drives and samples
# the functional ports on it with the same share as the scan ports.
set data_inputs [get_ports {col_data[*] col_valid[*] cmd_trigger cmd_valid cmd_code[*] ring_in ring_load scan_en}]
set data_outputs [get_ports {col_ready[*] ring_out}]
set_input_delay {*}$test -max 10.0 $data_inputs
set_input_delay {*}$test -min 0.0 $data_inputs
set_output_delay {*}$test -max 10.0 $data_outputs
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
