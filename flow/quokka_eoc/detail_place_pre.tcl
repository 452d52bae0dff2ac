# Top detailed placement setup

source $::env(PROJECT_ROOT)/flow/common/padding.tcl
source $::env(PROJECT_ROOT)/flow/common/place_repair.tcl
