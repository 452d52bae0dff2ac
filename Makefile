# Quokka-EOC build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE
override NUM_CORES := 4
export NUM_CORES

# Select the queue depth
# Depth 2 is the released strip. DEPTH=4 builds the derivative's levels,
# colgroup_d4 and quokka_eoc_d4, in build folders of their own. The depth itself
# is the define that the level's design file sets.
DEPTH ?= 2
LEVEL_SUFFIX := $(if $(filter-out 2,$(DEPTH)),_d$(DEPTH))
COLGROUP_LEVEL := colgroup$(LEVEL_SUFFIX)
QUOKKA_LEVEL := quokka_eoc$(LEVEL_SUFFIX)
QUEUE_DEPTH ?= $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("designs/$(COLGROUP_LEVEL).json"))["defines"]["QUEUE_DEPTH"])' 2>/dev/null)

.DEFAULT_GOAL := colgroup-place
.PHONY: ci ci-levels quokka_eoc-ci colgroup-ci colgroup-checks colgroup-views colgroup-place-views colgroup-synth colgroup-floorplan colgroup-global-place colgroup-place colgroup-cts colgroup-grt colgroup-route colgroup-antenna colgroup-final colgroup-picture colgroup-congestion colgroup-wires colgroup-early colgroup-counts colgroup-unit-counts colgroup-clean

# Rerun stages on changed inputs
# Arguments: stamp file, input files, settings, result, command. The stage runs
# again only when the hash of its inputs changes or its result is gone.
define run_stage
	@mkdir -p $(dir $(1))
	@hash=$$( { echo "$(3)"; cat $(2); } | sha256sum | cut -c1-32 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, kept $(notdir $(4))"; \
	else \
	  rm -f $(1) && $(5) && echo $$hash > $(1); \
	fi
endef

# Colgroup partition
COLGROUP_WORK = $(CURDIR)/build/$(COLGROUP_LEVEL)
COLGROUP_VARIANT ?= base
COLGROUP_RESULTS = $(COLGROUP_WORK)/results/sky130hd/colgroup/$(COLGROUP_VARIANT)
COLGROUP_STAMPS = $(COLGROUP_WORK)/stamps/$(COLGROUP_VARIANT)
COLGROUP_FLOORPLAN = $(COLGROUP_WORK)/floorplan/colgroup.json
COLGROUP_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(COLGROUP_LEVEL).json"))["files"]))' 2>/dev/null)
COLGROUP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/colgroup/config.mk WORK_HOME=$(COLGROUP_WORK) \
  FLOW_VARIANT=$(COLGROUP_VARIANT) QUEUE_DEPTH=$(QUEUE_DEPTH) NUM_CORES=$(NUM_CORES) \
  COLGROUP_RTL="$(abspath $(COLGROUP_RTL))"
COLGROUP_SDC = constraints/colgroup/main.sdc
COLGROUP_SYNTH_INPUTS = $(COLGROUP_RTL) $(COLGROUP_SDC) flow/colgroup/config.mk flow/common/synth.tcl
COLGROUP_FLOORPLAN_INPUTS = $(COLGROUP_STAMPS)/synth flow/common/floorplan.py flow/colgroup/pins.tcl \
  flow/colgroup/pdn.tcl flow/common/scan_replace.tcl
COLGROUP_GLOBAL_PLACE_INPUTS = $(COLGROUP_STAMPS)/floorplan flow/common/global_place_post.tcl flow/common/scan_stitch.tcl \
  flow/common/spare_cells.tcl
COLGROUP_PLACE_INPUTS = $(COLGROUP_STAMPS)/global_place flow/colgroup/port_buffers.tcl flow/common/place_repair.tcl flow/common/padding.tcl \
  flow/common/report_timing.tcl

# Synthesize the partition
colgroup-synth:
	@test -n "$(COLGROUP_RTL)" || { echo "colgroup: no RTL listed in designs/$(COLGROUP_LEVEL).json"; exit 1; }
	@test -n "$(QUEUE_DEPTH)" || { echo "colgroup: no QUEUE_DEPTH define in designs/$(COLGROUP_LEVEL).json"; exit 1; }
	$(call run_stage,$(COLGROUP_STAMPS)/synth,$(COLGROUP_SYNTH_INPUTS),QUEUE_DEPTH=$(QUEUE_DEPTH),$(COLGROUP_RESULTS)/1_synth.odb,\
	  $(COLGROUP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@mkdir -p $(COLGROUP_WORK)/synth
	if [ "$(COLGROUP_VARIANT)" = base ]; then cp $(COLGROUP_RESULTS)/1_2_yosys.v $(COLGROUP_WORK)/synth/colgroup.v; fi

# Size the partition from synthesis
$(COLGROUP_FLOORPLAN): colgroup-synth
	$(PYTHON_EXE) flow/common/floorplan.py generate $(COLGROUP_WORK)/reports/sky130hd/colgroup/$(COLGROUP_VARIANT)/synth_stat.json $(COLGROUP_WORK)/floorplan

# Run stages to global routing
colgroup-floorplan: $(COLGROUP_FLOORPLAN)
	$(call run_stage,$(COLGROUP_STAMPS)/floorplan,$(COLGROUP_FLOORPLAN_INPUTS) $(COLGROUP_FLOORPLAN),,$(COLGROUP_RESULTS)/2_floorplan.odb,\
	  $(COLGROUP_ORFS) do-floorplan)

colgroup-global-place: colgroup-floorplan
	$(call run_stage,$(COLGROUP_STAMPS)/global_place,$(COLGROUP_GLOBAL_PLACE_INPUTS),,$(COLGROUP_RESULTS)/3_3_place_gp.odb,\
	  $(COLGROUP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

colgroup-place: colgroup-global-place
	$(call run_stage,$(COLGROUP_STAMPS)/place,$(COLGROUP_PLACE_INPUTS),,$(COLGROUP_RESULTS)/3_place.odb,\
	  $(COLGROUP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

colgroup-cts: colgroup-place
	$(call run_stage,$(COLGROUP_STAMPS)/cts,$(COLGROUP_STAMPS)/place flow/colgroup/cts_pre.tcl flow/common/cts_post.tcl flow/common/padding.tcl,,$(COLGROUP_RESULTS)/4_cts.odb,\
	  $(COLGROUP_ORFS) do-cts)

colgroup-grt: colgroup-cts
	$(call run_stage,$(COLGROUP_STAMPS)/grt,$(COLGROUP_STAMPS)/cts flow/colgroup/config.mk flow/colgroup/route_pre.tcl \
	  flow/common/route_post.tcl flow/common/report_timing.tcl,,$(COLGROUP_RESULTS)/5_1_grt.odb,\
	  $(COLGROUP_ORFS) do-5_1_grt)

# Route in detail
# Give detailed routing 8 pinned threads, because it takes most of the run. Cap
# the iterations, so that a router that does not converge stops with its markers
# listed. The project's antenna rounds replace the stock repair after it.
ROUTE_CORES = 8
COLGROUP_ROUTE_ITERATIONS = 20
colgroup-route: colgroup-grt
	$(call run_stage,$(COLGROUP_STAMPS)/route,$(COLGROUP_STAMPS)/grt flow/common/antenna_rounds.tcl,ROUTE_CORES=$(ROUTE_CORES) ITER=$(COLGROUP_ROUTE_ITERATIONS),$(COLGROUP_RESULTS)/5_route.odb,\
	  $(COLGROUP_ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(COLGROUP_ROUTE_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	  POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/common/antenna_rounds.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  && cp $(COLGROUP_RESULTS)/5_route.odb $(COLGROUP_RESULTS)/5_route_routed.odb)

# Split the nets that the antenna rounds leave
# A buffer halfway along each net that still breaks the rule, placed and routed
# incrementally on the routed partition. The final stage reads the result.
COLGROUP_ANTENNA = $(COLGROUP_WORK)/antenna_eco/$(COLGROUP_VARIANT)
FILL_CELL_LIST = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
colgroup-antenna: colgroup-route
	$(call run_stage,$(COLGROUP_STAMPS)/antenna,$(COLGROUP_STAMPS)/route flow/colgroup/antenna_eco.tcl flow/common/eco_steps.tcl flow/common/eco_session.sh flow/common/antenna_rounds.tcl,ROUTE_CORES=$(ROUTE_CORES),$(COLGROUP_RESULTS)/5_route.odb,\
	  rm -rf $(COLGROUP_ANTENNA) && mkdir -p $(COLGROUP_ANTENNA) \
	  && PROJECT_ROOT=$(CURDIR) ECO_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib ECO_IN=$(COLGROUP_RESULTS)/5_route_routed.odb \
	    ECO_OUT=$(COLGROUP_RESULTS)/5_route.odb ECO_REPORTS=$(COLGROUP_ANTENNA) ECO_THREADS=$(ROUTE_CORES) \
	    DETAILED_ROUTE_END_ITERATION=$(COLGROUP_ROUTE_ITERATIONS) FILL_CELLS="$(FILL_CELL_LIST)" \
	    flow/common/eco_session.sh $(COLGROUP_ANTENNA)/antenna_eco.log openroad -no_init -no_splash -exit flow/colgroup/antenna_eco.tcl \
	  || { tail -20 $(COLGROUP_ANTENNA)/antenna_eco.log; exit 1; })
	@grep "^antenna eco:" $(COLGROUP_ANTENNA)/antenna_eco.log

# Finish and copy for sign-off
COLGROUP_FINAL = $(COLGROUP_WORK)/final
colgroup-final: colgroup-antenna
	$(call run_stage,$(COLGROUP_STAMPS)/final,$(COLGROUP_STAMPS)/antenna,,$(COLGROUP_RESULTS)/6_final.gds,\
	  $(COLGROUP_ORFS) do-finish do-gds)
	@mkdir -p $(COLGROUP_FINAL)
	cp $(COLGROUP_RESULTS)/6_final.odb $(COLGROUP_FINAL)/colgroup.odb
	cp $(COLGROUP_RESULTS)/6_final.gds $(COLGROUP_FINAL)/colgroup.gds
	cp $(COLGROUP_RESULTS)/6_final.v $(COLGROUP_FINAL)/colgroup.v

# Write the partition views
# Write each corner in its own session, because with several corners loaded the
# fast view would get the slow clock-to-output.
COLGROUP_VIEWS = $(COLGROUP_WORK)/views
COLGROUP_VIEW_INPUTS = $(COLGROUP_STAMPS)/final flow/common/abstract.tcl $(COLGROUP_SDC)
VIEW_ENV = VIEW_DESIGN=colgroup VIEW_ODB=$(COLGROUP_FINAL)/colgroup.odb VIEW_DIR=$(COLGROUP_VIEWS) \
  VIEW_SDC=$(COLGROUP_SDC)
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define view_corner
	$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	  VIEW_RC_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(2).calibre VIEW_LEF=$(3) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/abstract.tcl > $(COLGROUP_VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(COLGROUP_VIEWS)/$(1).log; exit 1; }
endef
colgroup-views: colgroup-final
	@mkdir -p $(COLGROUP_VIEWS)
	$(call run_stage,$(COLGROUP_STAMPS)/views,$(COLGROUP_VIEW_INPUTS),,$(COLGROUP_VIEWS)/colgroup.lef,\
	  $(call view_corner,ss_100C_1v60,max,1) && $(call view_corner,ff_n40C_1v95,min,0) && $(call view_corner,tt_025C_1v80,nom,0))

# Write placed partition views
# CI's top synthesis and early sign-off read these. They take the place of the
# routed views, which the next colgroup-views writes again.
colgroup-place-views: colgroup-place
	@mkdir -p $(COLGROUP_VIEWS)
	rm -f $(COLGROUP_STAMPS)/views
	$(COLGROUP_ORFS) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	sed '1s/library *( *[A-Za-z0-9_]* *)/library (colgroup_ss_100C_1v60)/' $(COLGROUP_RESULTS)/colgroup_slow.lib > $(COLGROUP_VIEWS)/colgroup_ss_100C_1v60.lib
	$(COLGROUP_ORFS) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	sed '1s/library *( *[A-Za-z0-9_]* *)/library (colgroup_ff_n40C_1v95)/' $(COLGROUP_RESULTS)/colgroup_fast.lib > $(COLGROUP_VIEWS)/colgroup_ff_n40C_1v95.lib
	$(COLGROUP_ORFS) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract
	sed '1s/library *( *[A-Za-z0-9_]* *)/library (colgroup_tt_025C_1v80)/' $(COLGROUP_RESULTS)/colgroup_typical.lib > $(COLGROUP_VIEWS)/colgroup_tt_025C_1v80.lib
	cp $(COLGROUP_RESULTS)/colgroup.lef $(COLGROUP_VIEWS)/colgroup.lef

# Report wire demand by unit
colgroup-wires: colgroup-grt
	REPORT_ODB=$(COLGROUP_RESULTS)/5_1_grt.odb openroad -no_init -no_splash -exit flow/common/wire_report.tcl

# Draw the congestion map
colgroup-congestion: colgroup-grt
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(COLGROUP_RESULTS)/5_1_grt.odb PICTURE_PNG=runs/colgroup/congestion.png \
	  PICTURE_ROUTE_SETUP=flow/colgroup/route_pre.tcl PICTURE_TOP_LAYER=met4 \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/congestion_picture.tcl

# Draw the placed partition
colgroup-picture: colgroup-place
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(COLGROUP_RESULTS)/3_place.odb PICTURE_PNG=runs/colgroup/placed.png \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl

# Sign off placement early
colgroup-early: colgroup-place
	signoff run signoff/$(COLGROUP_LEVEL).toml --early $(COLGROUP_RESULTS)/3_place.odb

# Run continuous integration
# Both depths run side by side. The depth-4 half writes its own log, which is
# printed when it ends, and either half failing fails the run.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-levels DEPTH=4 > build/ci-depth4.log 2>&1 & derivative=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-levels DEPTH=2 || status=1; \
	wait $$derivative || status=1; \
	echo "CI: depth-4 levels, log build/ci-depth4.log"; \
	cat build/ci-depth4.log; \
	if [ $$status -ne 0 ]; then echo "CI: failed"; exit 1; fi; \
	echo "CI: both depths passed"

ci-levels:
	$(MAKE) --no-print-directory colgroup-ci
	$(MAKE) --no-print-directory quokka_eoc-ci

# Check the top in CI
# Function and mutants come first, then early sign-off on the synthesized netlist.
quokka_eoc-ci:
	checks/late_pending_equivalence.sh
	signoff run signoff/$(QUOKKA_LEVEL).toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/$(QUOKKA_LEVEL).function
	$(MAKE) --no-print-directory colgroup-place-views
	$(MAKE) --no-print-directory quokka_eoc-synth
	signoff run signoff/$(QUOKKA_LEVEL).toml --early build/$(QUOKKA_LEVEL)/synth/quokka_eoc.v

# Check the partition in CI
colgroup-ci:
	checks/arbiter_equivalence.sh rtl/column_arbiter.sv $(QUEUE_DEPTH)
	signoff run signoff/$(COLGROUP_LEVEL).toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/$(COLGROUP_LEVEL).function
	$(MAKE) --no-print-directory colgroup-global-place
	$(MAKE) --no-print-directory colgroup-checks COLGROUP_CHECKED=$(COLGROUP_RESULTS)/3_3_place_gp.odb
	signoff run signoff/$(COLGROUP_LEVEL).toml --early $(COLGROUP_RESULTS)/3_3_place_gp.odb

# Check floorplan, scan and supplies
COLGROUP_CHECKED ?= $(COLGROUP_RESULTS)/3_place.odb
colgroup-checks:
	openroad -python -exit checks/floorplan_check.py colgroup $(COLGROUP_CHECKED) $(COLGROUP_FLOORPLAN) flow/colgroup/config.mk $(QUEUE_DEPTH)
	CHECK_DATABASE=$(COLGROUP_CHECKED) openroad -no_init -exit checks/supply_check.tcl

# Count cells per queue depth
colgroup-counts:
	for depth in 1 2 3 4; do \
	  $(MAKE) --no-print-directory colgroup-synth QUEUE_DEPTH=$$depth COLGROUP_VARIANT=depth$$depth || exit 1; \
	done
	$(PYTHON_EXE) flow/common/cell_counts.py $(foreach depth,1 2 3 4,$(COLGROUP_WORK)/reports/sky130hd/colgroup/depth$(depth)/synth_stat.json)

# Count cells by unit at both built depths
# Each level's own synthesis is read, so run colgroup-synth at DEPTH=2 and 4 first.
colgroup-unit-counts:
	$(PYTHON_EXE) flow/common/cell_counts.py --units build/colgroup/reports/sky130hd/colgroup/base/synth_stat.json \
	  build/colgroup_d4/reports/sky130hd/colgroup/base/synth_stat.json

# Remove the partition build
colgroup-clean:
	rm -rf $(COLGROUP_WORK)

# Top level
ifneq ($(wildcard flow/quokka_eoc/quokka_eoc.mk),)
include flow/quokka_eoc/quokka_eoc.mk
else
quokka_eoc quokka_eoc-%:
	@echo "flow/quokka_eoc/quokka_eoc.mk is missing"; exit 1
endif

# Metal-only ECO of the partition
include flow/colgroup/metal_eco.mk
include flow/quokka_eoc/sram_read_margin.mk
include flow/common/power_idle.mk

# Protocol models
ifneq ($(wildcard model/murphi/murphi.mk),)
include model/murphi/murphi.mk
else
model model-%:
	@echo "model/murphi/murphi.mk is missing"; exit 1
endif

# Own checks on the final netlists
COLGROUP_NETLIST = build/$(COLGROUP_LEVEL)/final/colgroup.v
QUOKKA_NETLIST = build/$(QUOKKA_LEVEL)/final/quokka_eoc.v
.PHONY: arbiter-equivalence late-pending-equivalence scan-check four-state-check own-checks signoff handoff quokka_eoc-views flat-timing ir-total

# Shift every scan chain
scan-check:
	$(PYTHON_EXE) checks/scan_shift.py colgroup $(COLGROUP_NETLIST) --depth $(QUEUE_DEPTH) --out build/scan_shift/$(COLGROUP_LEVEL)
	$(PYTHON_EXE) checks/scan_shift.py quokka_eoc $(QUOKKA_NETLIST) $(COLGROUP_NETLIST) --depth $(QUEUE_DEPTH) --out build/scan_shift/$(QUOKKA_LEVEL)

# Check reset from unknown state
four-state-check:
	checks/four_state.sh --depth $(QUEUE_DEPTH)
	checks/four_state.sh --top $(QUOKKA_NETLIST) --colgroup $(COLGROUP_NETLIST) --depth $(QUEUE_DEPTH)

# Time both levels flat
# The netlists and parasitics are the sign-off runs' own, and the SRAM view is
# the level's own copy.
flat-timing:
	FLAT_SRAM_LIB=$(CURDIR)/$(SRAM_VIEW).lib $(PYTHON_EXE) checks/flat_timing.py build/signoff/$(QUOKKA_LEVEL)/layout/final.v build/signoff/$(COLGROUP_LEVEL)/layout/final.v \
	  build/signoff/$(QUOKKA_LEVEL)/parasitics build/signoff/$(COLGROUP_LEVEL)/parasitics build/flat/final$(LEVEL_SUFFIX) --threads $(NUM_CORES)

# Add both levels' IR drop
ir-total:
	$(PYTHON_EXE) checks/ir_total.py build/signoff/$(QUOKKA_LEVEL)/report.json build/signoff/$(COLGROUP_LEVEL)/report.json

# Break down each level's sign-off power
# Read the sign-off runs' instance table, activity and parasitics, and the
# routed database for wire lengths.
POWER_BREAKDOWN = build/power/breakdown
.PHONY: power-breakdown
power-breakdown:
	@for level in $(COLGROUP_LEVEL) $(QUOKKA_LEVEL); do \
	  mkdir -p $(POWER_BREAKDOWN)/$$level && \
	  POWER_ODB=build/signoff/$$level/layout/final.odb POWER_OUT=$(POWER_BREAKDOWN)/$$level \
	    openroad -no_init -no_splash -exit flow/common/power_nets.tcl > $(POWER_BREAKDOWN)/$$level/connectivity.log 2>&1 \
	    || { tail -5 $(POWER_BREAKDOWN)/$$level/connectivity.log; echo "POWER BREAKDOWN FAIL"; exit 1; }; \
	  $(PYTHON_EXE) flow/common/power_breakdown.py $$level build/signoff/$$level $(POWER_BREAKDOWN)/$$level \
	    flow/common/power_units.json > $(POWER_BREAKDOWN)/$$level.log || { tail -5 $(POWER_BREAKDOWN)/$$level.log; exit 1; }; \
	  echo "power breakdown: $(POWER_BREAKDOWN)/$$level/breakdown.txt"; \
	done

# Check the queue slots' clock gates
# Every slot register must sit behind a clock gate that serves its slot alone,
# so that a slot that is not written draws no clock power.
colgroup-queue-gating:
	$(PYTHON_EXE) checks/queue_gating.py $(COLGROUP_NETLIST) $(QUEUE_DEPTH)

# Prove the arbiter ranking
arbiter-equivalence:
	checks/arbiter_equivalence.sh rtl/column_arbiter.sv $(QUEUE_DEPTH)

# Prove the late pending mutant equivalent
late-pending-equivalence:
	checks/late_pending_equivalence.sh

own-checks: arbiter-equivalence late-pending-equivalence colgroup-checks quokka_eoc-checks scan-check four-state-check flat-timing \
  ir-total quokka_eoc-eco-again colgroup-queue-gating

# Sign off both levels
# Every step runs, and the target fails at the end if any of them failed. The
# partition's sign-off runs beside the top's flow, which reads only its views.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory colgroup-views || failed=" colgroup-views"; \
	mkdir -p build; \
	echo "make signoff: partition sign-off beside the top's flow, log in build/signoff-$(COLGROUP_LEVEL).log"; \
	signoff run signoff/$(COLGROUP_LEVEL).toml -j $(NUM_CORES) > build/signoff-$(COLGROUP_LEVEL).log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory quokka_eoc-final || failed="$$failed quokka_eoc-final"; \
	wait $$partition || failed="$$failed run-$(COLGROUP_LEVEL)"; \
	tail -3 build/signoff-$(COLGROUP_LEVEL).log; \
	for step in "run $(QUOKKA_LEVEL)" arbiter-equivalence late-pending-equivalence colgroup-checks quokka_eoc-checks scan-check \
	  four-state-check flat-timing ir-total quokka_eoc-eco-again colgroup-queue-gating; do \
	  case "$$step" in \
	    run*) set -- $$step; signoff run signoff/$$2.toml -j $(NUM_CORES) || failed="$$failed $$step" ;; \
	    *) $(MAKE) --no-print-directory $$step || failed="$$failed $$step" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Write the top views
# Write each corner in its own session, and only when the routed top, the script
# or a view they read is newer, because each session extracts the whole top.
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_THREADS ?= $(NUM_CORES)
QUOKKA_VIEWS_DIR = build/$(QUOKKA_LEVEL)/views
QUOKKA_VIEW_ODB = build/$(QUOKKA_LEVEL)/final/quokka_eoc.odb
QUOKKA_VIEW_ENV = VIEW_DESIGN=quokka_eoc VIEW_ODB=$(QUOKKA_VIEW_ODB) VIEW_DIR=$(QUOKKA_VIEWS_DIR) \
  VIEW_SDC=constraints/quokka_eoc/func.sdc
SRAM_VIEW = build/$(QUOKKA_LEVEL)/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C
define top_view_corner
	$(QUOKKA_VIEW_ENV) VIEW_CORNER=$(1) VIEW_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	  VIEW_MACRO_LIBS="$(2) views/eoc_serializer/eoc_serializer_$(1).lib $(COLGROUP_VIEWS)/colgroup_$(1).lib" \
	  VIEW_RC_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(3).calibre VIEW_LEF=$(4) \
	  openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/common/abstract.tcl > $(QUOKKA_VIEWS_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(QUOKKA_VIEWS_DIR)/$(1).log; exit 1; }
endef
QUOKKA_VIEW_FILES = $(QUOKKA_VIEWS_DIR)/quokka_eoc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(QUOKKA_VIEWS_DIR)/quokka_eoc_$(corner).lib $(QUOKKA_VIEWS_DIR)/quokka_eoc_$(corner).spef)
QUOKKA_VIEW_INPUTS = $(QUOKKA_VIEW_ODB) flow/common/abstract.tcl constraints/quokka_eoc/func.sdc constraints/quokka_eoc/main.sdc \
  $(SRAM_VIEW).lib $(SRAM_VIEW)_fast.lib \
  $(foreach corner,$(HANDOFF_CORNERS),views/eoc_serializer/eoc_serializer_$(corner).lib $(COLGROUP_VIEWS)/colgroup_$(corner).lib)

# Require a sign-off run
$(QUOKKA_VIEW_ODB) $(COLGROUP_VIEWS)/colgroup_tt_025C_1v80.lib:
	@echo "handoff: $@ is missing; run make signoff first"
	@exit 1

$(QUOKKA_VIEW_FILES) &: $(QUOKKA_VIEW_INPUTS)
	@mkdir -p $(QUOKKA_VIEWS_DIR)
	@echo "views: $(QUOKKA_LEVEL) at $(HANDOFF_CORNERS), logs in $(QUOKKA_VIEWS_DIR)"
	$(call top_view_corner,ss_100C_1v60,$(SRAM_VIEW).lib,max,1)
	$(call top_view_corner,ff_n40C_1v95,$(SRAM_VIEW)_fast.lib,min,0)
	$(call top_view_corner,tt_025C_1v80,$(SRAM_VIEW).lib,nom,0)

quokka_eoc-views: $(QUOKKA_VIEW_FILES)

# Hand off both levels
# Only the top's views are written here. Every other file is taken as the last
# make signoff left it, so that the partition's abstract is the one that the top
# was built and signed off on. The script fails on any file that is missing or
# differs from what the sign-off runs read.
HANDOFF = build/handoff$(LEVEL_SUFFIX)
handoff: $(QUOKKA_VIEW_FILES)
	$(PYTHON_EXE) flow/common/handoff.py $(HANDOFF)$(if $(LEVEL_SUFFIX), --suffix $(LEVEL_SUFFIX))
