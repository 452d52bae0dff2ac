# Colgroup routing setup

source $::env(PROJECT_ROOT)/flow/common/padding.tcl

# Layer adjustments
# The partition is a wide, low strip and its buses run along it, so the
# horizontal layers met1 and met3 keep most of their capacity. The vertical
# layers are held back to keep detailed routing short.
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05
