# After global placement

# Stitch the scan chains, then add the spares off the chains
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
