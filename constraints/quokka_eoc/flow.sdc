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
