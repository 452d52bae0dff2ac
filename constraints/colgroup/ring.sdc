# Colgroup ring configuration mode

# Scan and the reset bypass are off while the ring is configured.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The matrix offers no record while the ring is configured.
set_case_analysis 0 [get_ports {col_valid[*]}]

source constraints/colgroup/main.sdc
