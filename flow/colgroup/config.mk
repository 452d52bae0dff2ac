# Colgroup partition settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT

export PLATFORM = sky130hd
export DESIGN_NAME = colgroup
export DESIGN_NICKNAME = colgroup

# Sources
# The make call passes the level's files and its QUEUE_DEPTH define.
QUEUE_DEPTH ?= 2
COLGROUP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/colgroup.json"))["files"]))' 2>/dev/null))
export VERILOG_FILES = $(COLGROUP_RTL)
export VERILOG_DEFINES = -D QUEUE_DEPTH=$(QUEUE_DEPTH)
export PROJECT_SDC = $(PROJECT_ROOT)/constraints/colgroup/main.sdc
export SDC_FILE = $(PROJECT_SDC)

# Corners
LIBERTY_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Read the typical corner only for the abstract's typical view.
export TYPICAL_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 12475
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS = 4
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
FLOORPLAN_JSON = $(WORK_HOME)/floorplan/colgroup.json
FLOORPLAN_GET = $(PYTHON_EXE) $(PROJECT_ROOT)/flow/common/floorplan.py get $(FLOORPLAN_JSON)
export DIE_AREA := $(shell $(FLOORPLAN_GET) partition.die_area 2>/dev/null)
export CORE_AREA := $(shell $(FLOORPLAN_GET) partition.core_area 2>/dev/null)
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/colgroup/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/colgroup/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export MAX_ROUTING_LAYER = met4
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Placement
# Spread the cells over the whole strip, because its buses congest the middle.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/global_place_post.tcl
# Spare clusters within 100 um of every register, beside the packer, tree
# encoder, arbiter and each column queue
export SPARE_RADIUS_UM = 100
export SPARE_SHARE = 0.02
export SPARE_UNITS = ^u_record_packer/ ^u_tree_encoder/ ^u_column_arbiter/ ^g_column.[0-9]+..u_col_queue/
# Put a scan lockup latch at the flop that launches into it, because at depth 4
# the capturing flop stood 490 um from the latch's clock leaf and the leaf's slew
# reached 172 ps at tt_025C_1v80, over 150 ps. Depth 2 keeps its released place.
export SCAN_LOCKUP_AT = $(if $(filter 1 2,$(QUEUE_DEPTH)),capture,launch)
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/colgroup/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/report_timing.tcl

# Clock tree
# The hook builds its own trunk and taps, and the stock builder works below the
# clock gates.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/colgroup/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05
# Repair setup with 0.3 ns to spare, because routing and extraction can take it back.
export SETUP_SLACK_MARGIN = 0.3
# Let the SDC add the shift clock after the tree, so that hold is repaired across
# domains.
export FLOW_SHIFT_CLOCK = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/colgroup/route_pre.tcl
# Leave antenna repair to the hook, because the stock repair has no margin.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/padding.tcl
