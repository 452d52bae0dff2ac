# Colgroup main constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 12.475 [get_ports clk]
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

# Drivers and loads
# The top drives every input from a buffer and buffers every output next to the pin.
# Timing views are written without the driver, since the top times its own buffer
# and the model would count it into every arc again.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Main clock budgets
set main [at_mean_arrival clk]

# Column bus from the matrix
# Rebudgeted from flat timing, where the top's 5.6 ns, its port buffer and wire
# reached 6.49 ns at the latest and -0.44 ns at the earliest at ss_100C_1v60.
set column_inputs [get_ports {col_data[*] col_valid[*]}]
set_input_delay {*}$main -max 6.8 $column_inputs
set_input_delay {*}$main -min -0.5 $column_inputs

# Column ready to the matrix
# It crosses the same column lines as the bus. Flat timing gave the top 6.76 ns
# at the latest.
set_output_delay {*}$main -max 7.1 [get_ports {col_ready[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {col_ready[*]}]

# Word bus to the hit-buffer writer
# Rebudgeted from flat timing. The writers' registers sit late on the top's tree,
# so the top takes 6.24 ns at the latest and needs the word held 0.87 ns past
# the mean clock. The partition keeps over 5 ns for its output register.
set word_outputs [get_ports {word_data[*] word_valid word_first}]
set_output_delay {*}$main -max 6.6 $word_outputs
set_output_delay {*}$main -min -1.0 $word_outputs

# Hold from the hit-buffer writer
# It comes from a top register beside the partition's hit buffer and is
# registered at once inside. Flat timing gave 1.04 ns at the latest and -0.37 ns
# at the earliest.
set_input_delay {*}$main -max 3.0 [get_ports word_hold]
set_input_delay {*}$main -min -0.5 [get_ports word_hold]

# Bunch count from the top
# It comes from top registers in the centre, up to 2.4 mm of repeated wire from
# the outer partitions (clock to output 0.45 ns and about 2 ns of wire), and is
# registered at once. Flat timing gave 1.80 ns at the latest and -0.53 ns at the
# earliest.
set bunch_inputs [get_ports {bunch_count[*] bunch_locked}]
set_input_delay {*}$main -max 4.0 $bunch_inputs
set_input_delay {*}$main -min -0.6 $bunch_inputs

# Test controls and scan ports
# Static in functional use and held by case analysis in each mode.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$main -max 4.0 $test_inputs
set_input_delay {*}$main -min 0.0 $test_inputs
set_output_delay {*}$main -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]

# Ring clock budgets
set ring [at_mean_arrival ring_clk]

# Ring chain and load
# ring_load comes from the top's port (40 ns) through up to 3 mm of buffered wire
# (3 ns), and ring_in from the previous segment's register, which is faster.
# ring_out goes to the next segment or to the top's port (40 ns) the same way.
set ring_inputs [get_ports {ring_in ring_load}]
set_input_delay {*}$ring -max 45.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 45.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Asynchronous resets
# Each counts from the pin in the domain that it resets.
set reset_inputs [get_ports {rst_n rst_ring_n}]
set_input_delay {*}$main 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]

# Both resets assert at once and are released through two-stage synchronizers in
# each domain, so only their spread needs a bound, less than one clk period.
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

# Shift clocks for the flow's repair
# In shift the top sends test_clk to both clock ports, so the crossing paths get a
# hold check there that the two functional clocks never see. The flow adds it on
# the built tree only (two clocks on one port would stop the tree builder), and
# sign-off times shift mode from its own constraints. Each port gets a clock of
# its own, so that paths between the two ports can carry more hold margin.
if {[info exists ::env(FLOW_SHIFT_CLOCK)] && [info exists ::clock_tree_built] && $::clock_tree_built
    && !([info exists ::timing_view] && $::timing_view)} {
    create_clock -name test_clk -period 50.0 -add [get_ports clk]
    create_clock -name test_ring_clk -period 50.0 -add [get_ports ring_clk]
    set shift_clocks [get_clocks {test_clk test_ring_clk}]
    set_propagated_clock $shift_clocks
    set_clock_uncertainty -setup 0.35 $shift_clocks
    set_clock_uncertainty -hold 0.05 $shift_clocks
    # Flat timing of the strip found ring_clk 0.21 ns after clk at a partition's
    # pins in shift at ff_n40C_1v95. Repair the paths between the two pins with
    # 0.30 ns added, so that either pin may lead by that much.
    set_clock_uncertainty -hold 0.35 -from [get_clocks test_clk] -to [get_clocks test_ring_clk]
    set_clock_uncertainty -hold 0.35 -from [get_clocks test_ring_clk] -to [get_clocks test_clk]
    # test_clk and the functional clocks never run on the ports together.
    set_clock_groups -physically_exclusive -group $shift_clocks -group [get_clocks {clk ring_clk}]
}
