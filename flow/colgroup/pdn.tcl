# Colgroup power grid

# Connect the supply nets
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Define the grid with met4 pins
# Make the met4 straps the block's pins, because the top joins them from met5.
define_pdn_grid -name core -voltage_domains CORE -pins met4

# Add met1 rails
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# Add met4 straps
# Alternate VPWR and VGND every 13.6 um, so that no met1 rail runs more than
# about 7 um to a strap.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6

# Connect rails to straps
add_pdn_connect -grid core -layers {met1 met4}
