# Quokka-EOC ring configuration mode

# Scan and the reset bypass are off while the ring is configured.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The matrix offers no record and no command comes while the ring is configured.
set_case_analysis 0 [get_ports {col_valid[*] cmd_valid cmd_trigger}]

source constraints/quokka_eoc/main.sdc
