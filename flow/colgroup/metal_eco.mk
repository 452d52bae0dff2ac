# Metal-only ECO of the partition

ifndef COLGROUP_ECO_MK
COLGROUP_ECO_MK := 1

.PHONY: colgroup-eco colgroup-eco-rehearsal colgroup-eco-unmappable

# Released level
COLGROUP_ECO_START ?= $(COLGROUP_WORK)/final/colgroup.odb
COLGROUP_ECO_SYNTH ?= $(COLGROUP_WORK)/synth/colgroup.v
COLGROUP_ECO_SDC ?= $(COLGROUP_WORK)/results/sky130hd/colgroup/base/6_final.sdc

# Spare reach, as the spare clusters are placed
COLGROUP_ECO_REACH_UM = 100
COLGROUP_ECO_REPORTS = $(COLGROUP_WORK)/eco/$(COLGROUP_VARIANT)

# Patch the released layout on spare cells
# Run it in a copy of the repository that holds the changed RTL, under a variant
# of its own. The cone step fails on a change that adds state or touches clock
# gating, and the layout step on a cone that the free spares in reach can't hold.
colgroup-eco:
	@test "$(COLGROUP_VARIANT)" != base || { echo "colgroup-eco: give the change a variant, COLGROUP_VARIANT=..."; exit 1; }
	$(MAKE) --no-print-directory colgroup-synth
	@mkdir -p $(COLGROUP_ECO_REPORTS)
	$(PYTHON_EXE) flow/common/metal_eco_cones.py --released $(COLGROUP_ECO_SYNTH) --patched $(COLGROUP_RESULTS)/1_2_yosys.v \
	  --final $(basename $(COLGROUP_ECO_START)).v --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --work $(COLGROUP_ECO_REPORTS)/cones --patch $(COLGROUP_ECO_REPORTS)/patch.tcl
	@echo "colgroup-eco: spares and routing, log in $(COLGROUP_ECO_REPORTS)/metal_eco.log"
	ECO_START=$(COLGROUP_ECO_START) ECO_PATCH=$(COLGROUP_ECO_REPORTS)/patch.tcl ECO_OUT=$(COLGROUP_RESULTS)/6_1_fill.odb \
	  ECO_REPORTS=$(COLGROUP_ECO_REPORTS) ECO_REACH_UM=$(COLGROUP_ECO_REACH_UM) ECO_THREADS=$(NUM_CORES) \
	  ECO_ROUTE_ITERATIONS=$(COLGROUP_ROUTE_ITERATIONS) PROJECT_ROOT=$(CURDIR) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/metal_eco.tcl > $(COLGROUP_ECO_REPORTS)/metal_eco.log 2>&1 \
	  || { grep -E "^metal eco: FAILED|^Error|ERROR" $(COLGROUP_ECO_REPORTS)/metal_eco.log || tail -20 $(COLGROUP_ECO_REPORTS)/metal_eco.log; exit 1; }
	grep "^metal eco:" $(COLGROUP_ECO_REPORTS)/metal_eco.log
	cp $(COLGROUP_ECO_SDC) $(COLGROUP_RESULTS)/6_1_fill.sdc
	$(COLGROUP_ORFS) do-6_report do-gds

# Apply a change in a scratch copy
# Argument: the case in tests/cases/eco_CASE.patch. The copy takes the
# checkout's files as they are, and the released level's files at their usual
# paths, so that the stage's defaults and the sign-off configuration hold there.
# The stage in the copy inherits DEPTH, so it works on the same level.
COLGROUP_ECO_WORK ?= $(CURDIR)/build/$(COLGROUP_LEVEL)_eco
COLGROUP_ECO_CHECKS = frozen,equiv,routing,antenna,drc,lvs,slack
COLGROUP_ECO_LEVEL = build/$(COLGROUP_LEVEL)
define eco_tree
	@test -n "$(COLGROUP_ECO_WORK)" && rm -rf $(COLGROUP_ECO_WORK)/$(1)
	mkdir -p $(COLGROUP_ECO_WORK)/$(1)/tree/$(COLGROUP_ECO_LEVEL)/final $(COLGROUP_ECO_WORK)/$(1)/tree/$(COLGROUP_ECO_LEVEL)/synth \
	  $(COLGROUP_ECO_WORK)/$(1)/tree/$(COLGROUP_ECO_LEVEL)/results/sky130hd/colgroup/base
	git ls-files -z -co --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(COLGROUP_ECO_WORK)/$(1)/tree
	patch -p1 -d $(COLGROUP_ECO_WORK)/$(1)/tree < tests/cases/eco_$(1).patch
	cp $(COLGROUP_ECO_START) $(basename $(COLGROUP_ECO_START)).v $(COLGROUP_ECO_WORK)/$(1)/tree/$(COLGROUP_ECO_LEVEL)/final/
	cp $(COLGROUP_ECO_SYNTH) $(COLGROUP_ECO_WORK)/$(1)/tree/$(COLGROUP_ECO_LEVEL)/synth/colgroup.v
	cp $(COLGROUP_ECO_SDC) $(COLGROUP_ECO_WORK)/$(1)/tree/$(COLGROUP_ECO_LEVEL)/results/sky130hd/colgroup/base/6_final.sdc
endef
define eco_stage
	$(MAKE) -C $(COLGROUP_ECO_WORK)/$(1)/tree --no-print-directory -f Makefile -f flow/colgroup/metal_eco.mk colgroup-eco \
	  COLGROUP_VARIANT=eco_$(1) COLGROUP_ECO_START=$(COLGROUP_ECO_LEVEL)/final/$(notdir $(COLGROUP_ECO_START)) \
	  COLGROUP_ECO_SYNTH=$(COLGROUP_ECO_LEVEL)/synth/colgroup.v COLGROUP_ECO_SDC=$(COLGROUP_ECO_LEVEL)/results/sky130hd/colgroup/base/6_final.sdc
endef

# Rehearse the ECO and sign it off
COLGROUP_ECO_SIGNOFF = signoff/$(COLGROUP_LEVEL)_eco.toml
colgroup-eco-rehearsal:
	$(call eco_tree,rehearsal)
	$(call eco_stage,rehearsal)
	cd $(COLGROUP_ECO_WORK)/rehearsal/tree && signoff validate $(COLGROUP_ECO_SIGNOFF)
	cd $(COLGROUP_ECO_WORK)/rehearsal/tree && signoff run $(COLGROUP_ECO_SIGNOFF) --only $(COLGROUP_ECO_CHECKS) \
	  -j $(NUM_CORES) --out $(COLGROUP_ECO_WORK)/rehearsal/signoff

# Show that a change beyond the spares fails
# COLGROUP_ECO_FAILING names the case, so that the target itself can be seen to
# fail on one that maps.
COLGROUP_ECO_FAILING ?= unmappable
colgroup-eco-unmappable:
	$(call eco_tree,$(COLGROUP_ECO_FAILING))
	@echo "colgroup-eco-unmappable: running the stage, log in $(COLGROUP_ECO_WORK)/$(COLGROUP_ECO_FAILING)/eco.log"
	@if $(call eco_stage,$(COLGROUP_ECO_FAILING)) > $(COLGROUP_ECO_WORK)/$(COLGROUP_ECO_FAILING)/eco.log 2>&1; then \
	  echo "colgroup-eco-unmappable: the stage passed a change that the spares should not hold"; exit 1; \
	fi
	@grep -E "^metal eco: FAILED: .*(beyond the .* reach|is left)" $(COLGROUP_ECO_WORK)/$(COLGROUP_ECO_FAILING)/eco.log \
	  || { echo "colgroup-eco-unmappable: the stage failed, but not on the spares"; tail -20 $(COLGROUP_ECO_WORK)/$(COLGROUP_ECO_FAILING)/eco.log; exit 1; }
	@echo "colgroup-eco-unmappable: the stage failed as expected"

endif
