# Quokka-EOC main constraints

source /opt/signoff/sdc.tcl

# Clocks
# The main clock starts at the serializer's output pin, in phase with ref_clk.
# The reference clock reaches only the serializer, which starts clk afresh.
create_clock -name ref_clk -period 12.475 [get_ports ref_clk]
create_clock -name clk -period 12.475 [get_pins u_serializer/clk_out]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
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

# Main clock budgets
set main [at_mean_arrival clk]

# Column bus from the matrix
set column_inputs [get_ports {col_data[*] col_valid[*]}]
set_input_delay {*}$main -max 5.6 $column_inputs
set_input_delay {*}$main -min 0.0 $column_inputs

# Column ready to the matrix
# It runs back along the same column lines as the bus, so it gets the same share.
set_output_delay {*}$main -max 5.6 [get_ports {col_ready[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {col_ready[*]}]

# Trigger and command bus
set command_inputs [get_ports {cmd_trigger cmd_valid cmd_code[*]}]
set_input_delay {*}$main -max 4.4 $command_inputs
set_input_delay {*}$main -min 0.0 $command_inputs

# Test controls and scan ports
# Static in functional use and held by case analysis in each mode.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$main -max 4.0 $test_inputs
set_input_delay {*}$main -min 0.0 $test_inputs
set_output_delay {*}$main -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]

# Ring clock budgets
set ring [at_mean_arrival ring_clk]

# Configuration ring
set ring_inputs [get_ports {ring_in ring_load}]
set_input_delay {*}$ring -max 40.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 40.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Asynchronous resets
set reset_inputs [get_ports {rst_n rst_ring_n}]

# Both resets assert at once and are released through two-stage synchronizers
# at each level, so only their spread over the strip needs a bound.
set_max_delay -ignore_clock_latency 10.0 -from $reset_inputs
# The synchronizers resolve the release, so a hold check means nothing here.
set_false_path -hold -from $reset_inputs

# Main and ring crossings
# Configuration words cross to clk by a four-phase handshake. The shadow register
# stays stable while the request passes two clk stages, so its data must settle
# within one clk period.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Status words cross to ring_clk the same way, behind two ring_clk stages.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# The handshake holds the data, so no hold check applies towards clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake holds the data, so no hold check applies towards ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
