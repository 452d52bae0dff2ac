# Colgroup routing setup

source $::env(PROJECT_ROOT)/flow/common/padding.tcl

# Layer adjustments
# The partition is a wide, low strip and its buses run along it, so most wire
# is horizontal on met1 and met3. met1 keeps 70% of its capacity, which the
# detailed router can deliver over dense cells. met4 carries a fifth of its
# capacity, so it is left nearly free for the antenna repair's reroutes.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# Cap antenna repair after global routing at one round
# One round put 840 diodes on 332 nets and routed, and a second round's 368 more
# overflowed the incremental global route (GRT-0232). The rest is repaired after
# detailed routing.
set ::antenna_iterations 1
