# Quokka-EOC top-level settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT

export PLATFORM = sky130hd
export DESIGN_NAME = quokka_eoc
export DESIGN_NICKNAME = quokka_eoc

# Sources
# The partitions, SRAMs and serializer come in as black boxes from their views.
export VERILOG_FILES = $(QUOKKA_RTL)
QUEUE_DEPTH ?= 2
export VERILOG_DEFINES = -D QUEUE_DEPTH=$(QUEUE_DEPTH)
export PROJECT_SDC = $(PROJECT_ROOT)/constraints/quokka_eoc/flow.sdc
export SDC_FILE = $(PROJECT_SDC)

# Macro views
# The SRAM views are run-time copies, the Liberty without its 0.04 ns pin slew
# limit and the LEF with antenna gate area on every input.
MACRO_VIEWS ?= $(WORK_HOME)/macros
COLGROUP_VIEWS ?= $(PROJECT_ROOT)/build/colgroup/views
SERIALIZER_VIEWS = $(PROJECT_ROOT)/views/eoc_serializer
SRAM_LIB = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(SERIALIZER_VIEWS)/eoc_serializer.lef $(MACRO_VIEWS)/colgroup.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SERIALIZER_VIEWS)/eoc_serializer_tt_025C_1v80.lib \
  $(COLGROUP_VIEWS)/colgroup_ss_100C_1v60.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Corners
# Read the SRAM's typical view at both corners, because it has no other, and
# the fast corner's from a copy under another library name.
LIBERTY_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) \
  $(SERIALIZER_VIEWS)/eoc_serializer_ss_100C_1v60.lib $(COLGROUP_VIEWS)/colgroup_ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib \
  $(SERIALIZER_VIEWS)/eoc_serializer_ff_n40C_1v95.lib $(COLGROUP_VIEWS)/colgroup_ff_n40C_1v95.lib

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
export CLOCK_GATE_MAP = $(PROJECT_ROOT)/flow/common/clock_gate_map.v
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
FLOORPLAN_JSON = $(WORK_HOME)/floorplan/quokka_eoc.json
FLOORPLAN_GET = $(PYTHON_EXE) $(PROJECT_ROOT)/flow/quokka_eoc/outline.py get $(FLOORPLAN_JSON)
export DIE_AREA := $(shell $(FLOORPLAN_GET) top.die_area 2>/dev/null)
export CORE_AREA := $(shell $(FLOORPLAN_GET) top.core_area 2>/dev/null)
export TOP_FLOORPLAN_TCL = $(WORK_HOME)/floorplan/quokka_eoc.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/pdn_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Placement
# Use a low density to spread the top's logic along the SRAM row, because it
# gathers round the serializer, whose keep-out blocks routing below met5.
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/global_place_post.tcl
# Spare clusters within 150 um of every register, beside each head engine, the
# trigger store, the merge unit's own registers, the lane framer, the command
# decoder and each hit-buffer writer
export SPARE_RADIUS_UM = 150
export SPARE_SHARE = 0.02
export SPARE_UNITS = ^u_merge_unit/g_engine.[0-9]+..u_head_engine/ ^u_merge_unit/u_trigger_store/ \
  ^(u_merge_unit/)[^/]+$$ ^u_lane_framer/ ^u_command_decoder/ ^u_hb_writer_[0-9]/
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/place_report.tcl

# Clock tree
# The hooks build the top's trees for its own registers and SRAMs, and separate
# trunks from the clock muxes to the partitions' clock pins.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/cts_pre.tcl
# Set the tree builder's options
# Turn off the balancing of macro against register trees, because it crashes on
# this top (signal 11 in the latency balancer) where clk starts at a macro pin.
# Leaf clusters of 20 sinks within 50 um cut the top's flop spread at
# ss_100C_1v60 from 2.7 to 1.9 ns. Buffers 800 um apart on the H-tree, against
# about 450 um by the builder's choice, took a path from seven clkbuf_16 to four
# and the top's latest flop from 5.27 to 4.83 ns.
# Above depth 2 the builder adds no dummy loads, because the legalizer moved one
# 890 um from its driver, above partition 2, which put 409 flops up to 5.439 ns
# (depth-4 top run 3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size 20 -sink_clustering_max_diameter 50 -distance_between_buffers 800 \
  $(if $(filter 1 2,$(QUEUE_DEPTH)),,-dont_use_dummy_load)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/cts_post.tcl
# Above depth 2, repair slew and load with margins, because the antenna diodes
# that routing adds later put two long merge nets 5% over both limits, and the
# clock ECO's repair of them left a met5 short over the serializer's keep-out
# (depth-4 top runs 4 to 7).
ifeq ($(filter 1 2,$(QUEUE_DEPTH)),)
export SLEW_MARGIN = 50
export CAP_MARGIN = 20
endif
export HOLD_SLACK_MARGIN = 0.05
# Repair setup with 0.2 ns to spare, because the merge's closing path missed by
# 0.12 ns after routing.
export SETUP_SLACK_MARGIN = 0.2
# Let the SDC add the shift clock after the tree, so that hold is repaired
# between trees.
export FLOW_SHIFT_CLOCK = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/quokka_eoc/route_pre.tcl
# Leave antenna repair to the hook, because the stock repair has no margin.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/padding.tcl
