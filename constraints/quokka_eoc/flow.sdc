# Quokka-EOC flow constraints

# The flow times the functional clocks with scan_en left free, so that repair
# also sees the shift paths. test_mode only selects the scan clock and the reset
# bypass, so it is held off here.
set_case_analysis 0 [get_ports test_mode]

source $::env(PROJECT_ROOT)/constraints/quokka_eoc/main.sdc

# Scan enable
# It settles between shift and capture over several test_clk periods, so its
# paths into both clock domains get 40 ns in the flow.
set_max_delay 40.0 -from [get_ports scan_en]

# Shift clock on the built tree
# test_mode is held off here, so test_clk never reaches the registers. In shift
# it runs both trees from the two muxes, and paths between the trees then get a
# hold check that clk and ring_clk never see. The clock is added on the sources
# of clk and ring_clk once the tree is built, for repair only. A clock created
# at the mux outputs instead would stop clk and ring_clk there.
if {[info exists ::env(FLOW_SHIFT_CLOCK)] && [info exists ::clock_tree_built] && $::clock_tree_built
    && !([info exists ::timing_view] && $::timing_view)} {
    create_clock -name test_clk -period 50.0 -add [list [get_pins u_serializer/clk_out] [get_ports ring_clk]]
    set_propagated_clock [get_clocks test_clk]
    set_clock_uncertainty -setup 0.35 [get_clocks test_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
    # test_clk and the functional clocks never run on the registers together.
    set_clock_groups -physically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk ring_clk ref_clk}]
}
