# Quokka-EOC top level

.PHONY: quokka_eoc-supply-eco quokka_eoc quokka_eoc-synth quokka_eoc-floorplan quokka_eoc-place quokka_eoc-cts quokka_eoc-shift-hold quokka_eoc-shift-hold-report quokka_eoc-grt quokka_eoc-route quokka_eoc-antenna \
  quokka_eoc-eco quokka_eoc-eco-again quokka_eoc-final quokka_eoc-checks quokka_eoc-early \
  quokka_eoc-picture quokka_eoc-clean

QUOKKA_WORK = $(CURDIR)/build/$(QUOKKA_LEVEL)
QUOKKA_VARIANT ?= base
QUOKKA_RESULTS = $(QUOKKA_WORK)/results/sky130hd/quokka_eoc/$(QUOKKA_VARIANT)
QUOKKA_REPORTS = $(QUOKKA_WORK)/reports/sky130hd/quokka_eoc/$(QUOKKA_VARIANT)
QUOKKA_STAMPS = $(QUOKKA_WORK)/stamps/$(QUOKKA_VARIANT)
QUOKKA_FLOORPLAN = $(QUOKKA_WORK)/floorplan/quokka_eoc.json
QUOKKA_PLACED = $(QUOKKA_WORK)/place/quokka_eoc.odb

# Top sources
QUOKKA_MODULES = quokka_eoc clock_mux reset_sync sync_bits ring_segment ring_controller \
  command_decoder hb_writer hit_buffer sram_512x32 clock_gate merge_unit head_engine trigger_store \
  event_queue lane_framer
QUOKKA_RTL = $(foreach module,$(QUOKKA_MODULES),$(CURDIR)/rtl/$(module).sv)
QUOKKA_SDC = $(wildcard constraints/quokka_eoc/*.sdc)

# Partition abstract from its own flow
QUOKKA_COLGROUP_VIEWS ?= $(CURDIR)/build/$(COLGROUP_LEVEL)/views
QUOKKA_PARTITION_PLAN = $(CURDIR)/build/$(COLGROUP_LEVEL)/floorplan/colgroup.json
QUOKKA_COLGROUP_FILES = $(addprefix $(QUOKKA_COLGROUP_VIEWS)/,colgroup.lef colgroup_ss_100C_1v60.lib colgroup_ff_n40C_1v95.lib)

# Run-time SRAM views
QUOKKA_MACROS = $(QUOKKA_WORK)/macros
QUOKKA_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
QUOKKA_SRAM_VIEWS = $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(QUOKKA_MACROS)/colgroup.lef \
  $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib

# Call the flow
# Allow an empty serializer cell, because the black box has no GDS of its own.
# Skip the metrics reports, because their register-to-register report did not
# end in 20 minutes on the routed top, where test_mode selects the clock ahead
# of the budgets' reference pins.
QUOKKA_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/quokka_eoc/config.mk WORK_HOME=$(QUOKKA_WORK) \
  FLOW_VARIANT=$(QUOKKA_VARIANT) NUM_CORES=$(NUM_CORES) QUOKKA_RTL="$(QUOKKA_RTL)" QUEUE_DEPTH=$(QUEUE_DEPTH) \
  MACRO_VIEWS=$(QUOKKA_MACROS) COLGROUP_VIEWS=$(QUOKKA_COLGROUP_VIEWS) \
  ADDITIONAL_GDS="$(QUOKKA_SRAM)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $(CURDIR)/build/$(COLGROUP_LEVEL)/final/colgroup.gds" \
  SKIP_REPORT_METRICS=1 GDS_ALLOW_EMPTY=eoc_serializer

QUOKKA_VIEWS = $(QUOKKA_SRAM_VIEWS) $(QUOKKA_COLGROUP_FILES) $(wildcard views/eoc_serializer/eoc_serializer*)
QUOKKA_SYNTH_INPUTS = $(QUOKKA_RTL) constraints/quokka_eoc/flow.sdc constraints/quokka_eoc/main.sdc $(QUOKKA_VIEWS) \
  flow/quokka_eoc/config.mk flow/common/synth.tcl flow/common/clock_gate_map.v
QUOKKA_FLOORPLAN_INPUTS = $(QUOKKA_STAMPS)/synth $(QUOKKA_FLOORPLAN) flow/quokka_eoc/floorplan.tcl \
  flow/quokka_eoc/pdn.tcl flow/quokka_eoc/pdn_pins.tcl flow/common/scan_replace.tcl
QUOKKA_PLACE_INPUTS = $(QUOKKA_STAMPS)/floorplan flow/quokka_eoc/global_place_post.tcl flow/common/global_place_post.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/quokka_eoc/detail_place_pre.tcl flow/common/padding.tcl \
  flow/common/place_repair.tcl flow/quokka_eoc/place_report.tcl flow/common/report_timing.tcl

quokka_eoc: quokka_eoc-place

# Drop the SRAM pin slew limit
# No driver reaches the view's 0.04 ns limit, and the constraints hold the SRAM
# pins to the design's own limit instead.
$(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib: $(QUOKKA_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Copy the view for the fast corner
# Rename the library, because OpenSTA skips a second library of one name and
# would leave the fast corner without it.
$(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib: $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	sed '1s/_lib *(/_fast_lib (/; 1s/_lib){/_fast_lib){/' $< > $@

# Add antenna gate area to SRAM inputs
$(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef: $(QUOKKA_SRAM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Add antenna gate area to partition inputs
# The abstract states no antenna values, so the top's repair would not see its
# inputs without them.
$(QUOKKA_MACROS)/colgroup.lef: $(QUOKKA_COLGROUP_VIEWS)/colgroup.lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Stop when the partition abstract is missing
$(QUOKKA_COLGROUP_FILES):
	@echo "quokka_eoc: the partition abstract $@ is missing; build it in the colgroup flow first"
	@exit 1

# Synthesize the top
quokka_eoc-synth: $(QUOKKA_SRAM_VIEWS) $(QUOKKA_COLGROUP_FILES)
	$(call run_stage,$(QUOKKA_STAMPS)/synth,$(QUOKKA_SYNTH_INPUTS),,$(QUOKKA_RESULTS)/1_synth.odb,\
	  $(QUOKKA_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@mkdir -p $(QUOKKA_WORK)/synth
	cp $(QUOKKA_RESULTS)/1_2_yosys.v $(QUOKKA_WORK)/synth/quokka_eoc.v

# Derive the top outline
# It follows from the top's synthesis and the partition's floorplan. At depth 2
# the core is held at release 1.2's 346 rows (6340 x 946.56 um), on which the
# partition positions and the strip's hand-off rest. Later cells must fit in it.
# At depth 4 it is held at the 390 rows that the generator gave on the first
# depth-4 synthesis: the partitions' 44 more rows, with everything below them
# where it is at depth 2.
QUOKKA_CORE_ROWS_2 = 346
QUOKKA_CORE_ROWS_4 = 390
QUOKKA_CORE_ROWS = $(QUOKKA_CORE_ROWS_$(DEPTH))
$(QUOKKA_FLOORPLAN): quokka_eoc-synth flow/quokka_eoc/outline.py
	@test -f $(QUOKKA_PARTITION_PLAN) || { echo "quokka_eoc: $(QUOKKA_PARTITION_PLAN) is missing; run the colgroup floorplan first"; exit 1; }
	$(PYTHON_EXE) flow/quokka_eoc/outline.py generate $(QUOKKA_REPORTS)/synth_stat.json $(QUOKKA_PARTITION_PLAN) \
	  $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef views/eoc_serializer/eoc_serializer.lef \
	  $(QUOKKA_COLGROUP_VIEWS)/colgroup.lef $(dir $@) --rows $(QUOKKA_CORE_ROWS)

# Run stages to the clock tree
quokka_eoc-floorplan: $(QUOKKA_FLOORPLAN)
	$(call run_stage,$(QUOKKA_STAMPS)/floorplan,$(QUOKKA_FLOORPLAN_INPUTS),,$(QUOKKA_RESULTS)/2_floorplan.odb,\
	  $(QUOKKA_ORFS) do-floorplan)

quokka_eoc-place: quokka_eoc-floorplan
	$(call run_stage,$(QUOKKA_STAMPS)/place,$(QUOKKA_PLACE_INPUTS),,$(QUOKKA_RESULTS)/3_place.odb,\
	  $(QUOKKA_ORFS) do-place)
	@mkdir -p $(dir $(QUOKKA_PLACED))
	cp $(QUOKKA_RESULTS)/3_place.odb $(QUOKKA_PLACED)

quokka_eoc-cts: quokka_eoc-place
	$(call run_stage,$(QUOKKA_STAMPS)/cts,$(QUOKKA_STAMPS)/place flow/quokka_eoc/cts_pre.tcl flow/quokka_eoc/cts_post.tcl \
	  flow/common/cts_post.tcl flow/common/padding.tcl flow/common/report_timing.tcl,,$(QUOKKA_RESULTS)/4_cts.odb,\
	  $(QUOKKA_ORFS) do-cts)

# Time shift-mode hold after the tree
# Time the tree with the shift SDC, one corner per session, and list the pins
# that the GRT stage delays, because the flow's stand-in shift clock starts at the
# clock sources and misses the real test_clk's path through the muxes. Each
# corner's margin is 0.05 ns over the worst optimism of the placement estimate,
# measured against sign-off extraction on the crossings and ports of the routed top.
QUOKKA_SHIFT_HOLD = $(QUOKKA_WORK)/shift_hold
QUOKKA_SHIFT_HOLD_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
QUOKKA_SHIFT_HOLD_MARGINS = ss_100C_1v60=0.39 tt_025C_1v80=0.23 ff_n40C_1v95=0.11
QUOKKA_SHIFT_HOLD_THREADS ?= $(NUM_CORES)
QUOKKA_SHIFT_HOLD_FILES = $(foreach corner,$(QUOKKA_SHIFT_HOLD_CORNERS),$(QUOKKA_SHIFT_HOLD)/$(corner).txt)
QUOKKA_SHIFT_HOLD_INPUTS = $(QUOKKA_STAMPS)/cts flow/quokka_eoc/shift_hold.tcl constraints/quokka_eoc/shift.sdc \
  $(QUOKKA_SRAM_VIEWS) $(wildcard views/eoc_serializer/eoc_serializer_*.lib) \
  $(foreach corner,$(QUOKKA_SHIFT_HOLD_CORNERS),$(QUOKKA_COLGROUP_VIEWS)/colgroup_$(corner).lib)
define shift_hold_corner
	$(5) SHIFT_HOLD_CORNER=$(1) SHIFT_HOLD_MARGIN=$(4) \
	  SHIFT_HOLD_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	    views/eoc_serializer/eoc_serializer_$(1).lib $(QUOKKA_COLGROUP_VIEWS)/colgroup_$(1).lib" \
	  SHIFT_HOLD_ODB=$(2) SHIFT_HOLD_SDC=constraints/quokka_eoc/shift.sdc \
	  SHIFT_HOLD_OUT=$(3)/$(1).txt PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  openroad -no_init -no_splash -threads $(QUOKKA_SHIFT_HOLD_THREADS) -exit flow/quokka_eoc/shift_hold.tcl > $(3)/$(1).log 2>&1 \
	  || { tail -20 $(3)/$(1).log; rm -f $(3)/$(1).txt; exit 1; }; \
	grep "^shift hold: .* pins" $(3)/$(1).log
endef
shift_hold_margin = $(patsubst $(1)=%,%,$(filter $(1)=%,$(QUOKKA_SHIFT_HOLD_MARGINS)))
quokka_eoc-shift-hold: quokka_eoc-cts
	@mkdir -p $(QUOKKA_SHIFT_HOLD)
	$(call run_stage,$(QUOKKA_STAMPS)/shift_hold,$(QUOKKA_SHIFT_HOLD_INPUTS),$(QUOKKA_SHIFT_HOLD_MARGINS),$(QUOKKA_SHIFT_HOLD)/ff_n40C_1v95.txt,\
	  rm -f $(QUOKKA_SHIFT_HOLD_FILES) && $(foreach corner,$(QUOKKA_SHIFT_HOLD_CORNERS),\
	    $(call shift_hold_corner,$(corner),$(QUOKKA_RESULTS)/4_cts.odb,$(QUOKKA_SHIFT_HOLD),$(call shift_hold_margin,$(corner))) &&) true)

# Report shift hold on the global routes
# The same sessions on global-route parasitics list the pins within 0.5 ns and
# show what the delay cells left.
QUOKKA_SHIFT_HOLD_REPORT = $(QUOKKA_SHIFT_HOLD)/global_route
quokka_eoc-shift-hold-report:
	@mkdir -p $(QUOKKA_SHIFT_HOLD_REPORT)
	$(foreach corner,$(QUOKKA_SHIFT_HOLD_CORNERS),\
	  $(call shift_hold_corner,$(corner),$(QUOKKA_RESULTS)/5_1_grt.odb,$(QUOKKA_SHIFT_HOLD_REPORT),0.5,SHIFT_HOLD_PARASITICS=-global_routing) &&) true

# Route globally with shift-hold delays
quokka_eoc-grt: quokka_eoc-shift-hold
	$(call run_stage,$(QUOKKA_STAMPS)/grt,$(QUOKKA_STAMPS)/cts $(QUOKKA_SHIFT_HOLD_FILES) flow/quokka_eoc/config.mk flow/quokka_eoc/route_pre.tcl \
	  flow/common/route_post.tcl flow/common/report_timing.tcl,,$(QUOKKA_RESULTS)/5_1_grt.odb,\
	  SHIFT_HOLD_FILES="$(QUOKKA_SHIFT_HOLD_FILES)" $(QUOKKA_ORFS) do-5_1_grt)

# Route in detail like the partition
# It takes the partition's thread count and the same iteration cap, and the
# project's antenna rounds replace the stock repair after detailed routing.
QUOKKA_ROUTE_ITERATIONS = 20
quokka_eoc-route: quokka_eoc-grt
	$(call run_stage,$(QUOKKA_STAMPS)/route,$(QUOKKA_STAMPS)/grt flow/quokka_eoc/route_post_detail.tcl flow/common/antenna_rounds.tcl,ROUTE_CORES=$(ROUTE_CORES) ITER=$(QUOKKA_ROUTE_ITERATIONS),$(QUOKKA_RESULTS)/5_route.odb,\
	  $(QUOKKA_ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(QUOKKA_ROUTE_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	  POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/quokka_eoc/route_post_detail.tcl \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  && cp $(QUOKKA_RESULTS)/5_route.odb $(QUOKKA_RESULTS)/5_route_routed.odb)

# Split the nets that keep routing markers, then those that the antenna rounds leave
# The first session splits each net that holds markers in the routing report,
# without its diodes (flow/quokka_eoc/drc_eco.tcl). The second is the
# partition's antenna stage, on the routed top. Top run 33's five rounds left
# hb_read_data[7], 461 against 400 on met1. The clock ECO reads the result.
QUOKKA_ANTENNA = $(QUOKKA_WORK)/antenna_eco/$(QUOKKA_VARIANT)
QUOKKA_DRC_ECO = $(QUOKKA_WORK)/drc_eco/$(QUOKKA_VARIANT)
quokka_eoc-antenna: quokka_eoc-route
	$(call run_stage,$(QUOKKA_STAMPS)/antenna,$(QUOKKA_STAMPS)/route flow/quokka_eoc/drc_eco.tcl flow/colgroup/antenna_eco.tcl flow/common/eco_steps.tcl flow/common/eco_session.sh flow/common/antenna_rounds.tcl,ROUTE_CORES=$(ROUTE_CORES),$(QUOKKA_RESULTS)/5_route_antenna.odb,\
	  rm -rf $(QUOKKA_ANTENNA) $(QUOKKA_DRC_ECO) && mkdir -p $(QUOKKA_ANTENNA) $(QUOKKA_DRC_ECO) \
	  && PROJECT_ROOT=$(CURDIR) ECO_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib ECO_IN=$(QUOKKA_RESULTS)/5_route_routed.odb \
	    ECO_OUT=$(QUOKKA_RESULTS)/5_route_drc_eco.odb ECO_DRC_REPORT=$(QUOKKA_REPORTS)/5_route_drc.rpt ECO_REPORTS=$(QUOKKA_DRC_ECO) \
	    ECO_THREADS=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(QUOKKA_ROUTE_ITERATIONS) FILL_CELLS="$(FILL_CELL_LIST)" \
	    flow/common/eco_session.sh $(QUOKKA_DRC_ECO)/drc_eco.log openroad -no_init -no_splash -exit flow/quokka_eoc/drc_eco.tcl \
	  && grep "^drc eco:" $(QUOKKA_DRC_ECO)/drc_eco.log \
	  && PROJECT_ROOT=$(CURDIR) ECO_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib ECO_IN=$(QUOKKA_RESULTS)/5_route_drc_eco.odb \
	    ECO_OUT=$(QUOKKA_RESULTS)/5_route_antenna.odb ECO_REPORTS=$(QUOKKA_ANTENNA) ECO_THREADS=$(ROUTE_CORES) \
	    DETAILED_ROUTE_END_ITERATION=$(QUOKKA_ROUTE_ITERATIONS) FILL_CELLS="$(FILL_CELL_LIST)" ECO_LAYERS=met1-met5 \
	    flow/common/eco_session.sh $(QUOKKA_ANTENNA)/antenna_eco.log openroad -no_init -no_splash -exit flow/colgroup/antenna_eco.tcl \
	  || { tail -20 $(QUOKKA_ANTENNA)/antenna_eco.log; exit 1; })
	@grep "^antenna eco:" $(QUOKKA_ANTENNA)/antenna_eco.log

# Apply the clock ECO
# Extract the routed top at each corner and time it in each mode, one session
# each, then place the port registers inside their clock's window at the skew
# corner, repair hold at register inputs at the hold corner, and repair leaves
# over the clock-pin slew aim at the typical corner. Only the changed nets are
# routed again, and the final stage reads the result. The windows and the slew
# limit sit under the aims of 0.4 ns (clk), 1.2 ns (test_clk) and 140 ps by the
# difference seen between this extraction and sign-off's. ring_clk has the
# Specification's 3 ns.
QUOKKA_ECO = $(QUOKKA_WORK)/clock_eco/$(QUOKKA_VARIANT)
QUOKKA_ECO_MODES = func ring shift
QUOKKA_ECO_CORNERS = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
QUOKKA_ECO_RC = ss_100C_1v60 $(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
  ff_n40C_1v95 $(RCX_DIR)/rules.openrcx.sky130A.min.calibre tt_025C_1v80 $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
QUOKKA_ECO_SETTINGS = ECO_SKEW_CORNER=ss_100C_1v60 ECO_HOLD_CORNER=ff_n40C_1v95 ECO_SLEW_CORNER=tt_025C_1v80 \
  ECO_WINDOWS="clk 0.35 ring_clk 2.5 test_clk 1.1" ECO_SLEW_LIMIT=0.135 ECO_MARGIN=0.1 ECO_HOLD_MARGIN=0.05
QUOKKA_ECO_SCRIPTS = flow/quokka_eoc/clock_eco.tcl flow/quokka_eoc/clock_eco_measure.tcl flow/quokka_eoc/clock_eco_extract.tcl \
  flow/common/eco_steps.tcl flow/common/eco_session.sh
QUOKKA_ECO_INPUTS = $(QUOKKA_STAMPS)/antenna $(QUOKKA_ECO_SCRIPTS) $(foreach mode,$(QUOKKA_ECO_MODES),constraints/quokka_eoc/$(mode).sdc) \
  constraints/quokka_eoc/main.sdc $(QUOKKA_SRAM_VIEWS) $(wildcard views/eoc_serializer/eoc_serializer_*.lib) \
  $(foreach corner,$(QUOKKA_ECO_CORNERS),$(QUOKKA_COLGROUP_VIEWS)/colgroup_$(corner).lib) \
  flow/quokka_eoc/route_post_detail.tcl flow/common/antenna_rounds.tcl
define eco_measure
	ECO_MODE=$(2) ECO_CORNER=$(3) ECO_ODB=$(1) ECO_SDC=constraints/quokka_eoc/$(2).sdc ECO_SPEF=$(4)/$(3).spef \
	  ECO_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(3).lib $(QUOKKA_MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	    views/eoc_serializer/eoc_serializer_$(3).lib $(QUOKKA_COLGROUP_VIEWS)/colgroup_$(3).lib" \
	  ECO_REPORT=$(4)/$(2)_$(3).txt ECO_THREADS=$(NUM_CORES) \
	  openroad -no_init -no_splash -exit flow/quokka_eoc/clock_eco_measure.tcl > $(4)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(4)/$(2)_$(3).log; exit 1; }
endef
# Arguments: routed database in, database out, folder for reports and logs
define clock_eco
	rm -rf $(3) && mkdir -p $(3) \
	&& ECO_ODB=$(1) ECO_DIR=$(3) ECO_THREADS=$(NUM_CORES) ECO_RC_CORNERS="$(QUOKKA_ECO_RC)" \
	  openroad -no_init -no_splash -exit flow/quokka_eoc/clock_eco_extract.tcl > $(3)/extract.log 2>&1 \
	  || { tail -20 $(3)/extract.log; exit 1; }; \
	$(foreach mode,$(QUOKKA_ECO_MODES),$(foreach corner,$(QUOKKA_ECO_CORNERS),$(call eco_measure,$(1),$(mode),$(corner),$(3)) &&)) true \
	&& $(QUOKKA_ECO_SETTINGS) ECO_MODES="$(QUOKKA_ECO_MODES)" ECO_MEASURES="$(foreach mode,$(QUOKKA_ECO_MODES),$(foreach corner,$(QUOKKA_ECO_CORNERS),$(3)/$(mode)_$(corner).txt))" \
	  PROJECT_ROOT=$(CURDIR) REPORTS_DIR=$(3) RESULTS_DIR=$(QUOKKA_RESULTS) DETAILED_ROUTE_END_ITERATION=$(QUOKKA_ROUTE_ITERATIONS) \
	  ECO_IN=$(1) ECO_OUT=$(2) ECO_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib ECO_REPORTS=$(3) ECO_THREADS=$(ROUTE_CORES) \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  flow/common/eco_session.sh $(3)/clock_eco.log openroad -no_init -no_splash -exit flow/quokka_eoc/clock_eco.tcl \
	  || { tail -20 $(3)/clock_eco.log; exit 1; }; \
	grep "^clock eco: .*edits" $(3)/clock_eco.log
endef
quokka_eoc-eco: quokka_eoc-antenna
	$(call run_stage,$(QUOKKA_STAMPS)/eco,$(QUOKKA_ECO_INPUTS),$(QUOKKA_ECO_SETTINGS) $(QUOKKA_ECO_RC) ROUTE_CORES=$(ROUTE_CORES),$(QUOKKA_RESULTS)/5_route.odb,\
	  $(call clock_eco,$(QUOKKA_RESULTS)/5_route_antenna.odb,$(QUOKKA_RESULTS)/5_route.odb,$(QUOKKA_ECO)))

# Run the clock ECO on its own result
# A second pass over the ECO's output must find nothing to change. Its database
# goes to a scratch folder and is not used.
quokka_eoc-eco-again: quokka_eoc-eco
	$(call clock_eco,$(QUOKKA_RESULTS)/5_route.odb,$(QUOKKA_ECO)_again/again.odb,$(QUOKKA_ECO)_again)
	grep -q "^clock eco: 0 edits" $(QUOKKA_ECO)_again/clock_eco.log \
	  || { echo "quokka_eoc-eco-again: the second pass changed the design"; exit 1; }

# Finish and copy for sign-off
QUOKKA_FINAL = $(QUOKKA_WORK)/final
quokka_eoc-final: quokka_eoc-eco
	$(call run_stage,$(QUOKKA_STAMPS)/final,$(QUOKKA_STAMPS)/eco,,$(QUOKKA_RESULTS)/6_final.gds,\
	  $(QUOKKA_ORFS) do-finish do-gds)
	@mkdir -p $(QUOKKA_FINAL)
	cp $(QUOKKA_RESULTS)/6_final.odb $(QUOKKA_FINAL)/quokka_eoc.odb
	cp $(QUOKKA_RESULTS)/6_final.gds $(QUOKKA_FINAL)/quokka_eoc.gds
	cp $(QUOKKA_RESULTS)/6_final.v $(QUOKKA_FINAL)/quokka_eoc.v

# Check floorplan, scan and spares
quokka_eoc-checks: quokka_eoc-place
	openroad -python -exit checks/floorplan_check.py quokka_eoc $(QUOKKA_PLACED) $(QUOKKA_FLOORPLAN) flow/quokka_eoc/config.mk $(QUEUE_DEPTH)

# Sign off placement early
quokka_eoc-early: quokka_eoc-place
	signoff run signoff/$(QUOKKA_LEVEL).toml --early $(QUOKKA_PLACED)

# Draw the placed top
quokka_eoc-picture: quokka_eoc-place
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(QUOKKA_PLACED) PICTURE_PNG=runs/quokka_eoc/placed.png \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl

# Remove the top build
quokka_eoc-clean:
	rm -rf $(QUOKKA_WORK)/results $(QUOKKA_WORK)/logs $(QUOKKA_WORK)/reports $(QUOKKA_WORK)/objects \
	  $(QUOKKA_WORK)/stamps $(QUOKKA_WORK)/floorplan $(QUOKKA_WORK)/synth $(QUOKKA_WORK)/place

# Connect supplies of the final top
# This repairs in place a top routed before the flow connected the shift-hold
# cells.
quokka_eoc-supply-eco:
	PROJECT_ROOT=$(CURDIR) ECO_ODB=$(QUOKKA_FINAL)/quokka_eoc.odb openroad -no_init -no_splash -exit flow/quokka_eoc/supply_eco.tcl
