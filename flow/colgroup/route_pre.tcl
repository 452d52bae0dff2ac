# Colgroup routing setup

# Keep the tie cell padding
source $::env(PROJECT_ROOT)/flow/common/padding.tcl

# Adjust layer capacity
# Most wire runs horizontally on met1 and met3, because the partition is a wide,
# low strip with its buses along it. met1 keeps 70% of its capacity, which the
# detailed router can deliver over dense cells. met4 carries a fifth of its
# capacity, which leaves it nearly free for the antenna repair's reroutes.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# Set repair margins
# Leave 20% of slew and load for extraction, which after detailed routing added
# about 6% to the worst slew and load.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Repair antennas by jumpers only
# Add no diodes at global routing, because they move cells in rows that are full
# and the incremental route that follows detours the granted-record chain. One
# round (840 diodes) took it to -1.515 ns, where the worst path had been
# -0.031 ns before, and with the setup margin the same round overflowed
# (GRT-0232). Jumpers change only the routes, and the diodes come after detailed
# routing, where they join wires that are already routed. Without jumpers, 10 long
# met3 nets kept their violations there, because the repair adds no second diode
# to a net.
set ::antenna_repair_args {-jumper_only}
