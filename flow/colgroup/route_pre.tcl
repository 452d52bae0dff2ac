# Colgroup routing setup

source $::env(PROJECT_ROOT)/flow/common/padding.tcl

# Layer adjustments
# Lower met1 and met2 capacity keeps detailed routing short on sky130hd.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
