# Quokka-EOC functional mode

# Scan and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/quokka_eoc/main.sdc
