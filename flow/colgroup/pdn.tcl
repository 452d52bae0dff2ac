# Colgroup power grid

# Supply nets
# Every cell joins VPWR and VGND, wells included.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Grid with its met4 straps as pins
# The top joins the straps from met5, so they run the full core height.
define_pdn_grid -name core -voltage_domains CORE -pins met4

# Rails on met1
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# Straps on met4
# VPWR and VGND alternate every 13.6 um, so no met1 rail runs more than about
# 7 um to a strap.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6

# Rails to straps
add_pdn_connect -grid core -layers {met1 met4}
