# Idle power of both levels

ifndef POWER_IDLE_MK
POWER_IDLE_MK := 1

.PHONY: colgroup-power-idle quokka_eoc-power-idle

# Inputs
# The parasitics and the macro views are the sign-off runs' own, so the
# figures stand beside the sign-off's workload figures.
POWER_IDLE_COLGROUP_FINAL ?= $(or $(COLGROUP_FINAL),$(CURDIR)/build/colgroup/final)
POWER_IDLE_QUOKKA_FINAL ?= $(or $(QUOKKA_FINAL),$(CURDIR)/build/quokka_eoc/final)
POWER_IDLE_SIGNOFF ?= $(CURDIR)/build/signoff
POWER_IDLE_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
POWER_IDLE_CELL_MODELS = $(POWER_IDLE_KIT)/verilog/primitives.v $(POWER_IDLE_KIT)/verilog/sky130_fd_sc_hd.v
POWER_IDLE_CELL_LIBERTY = $(POWER_IDLE_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_IDLE_COLGROUP_SIGNOFF = $(POWER_IDLE_SIGNOFF)/$(COLGROUP_LEVEL)
POWER_IDLE_TOP_SIGNOFF = $(POWER_IDLE_SIGNOFF)/$(QUOKKA_LEVEL)
POWER_IDLE_MACRO_LIBERTY = $(addprefix $(POWER_IDLE_TOP_SIGNOFF)/power/,macro0.lib macro1.lib macro2.lib)

# Settings
POWER_IDLE_DIR = $(CURDIR)/build/power/idle
POWER_IDLE_CYCLES ?= 2400
POWER_IDLE_LEAST_ANNOTATED ?= 95
POWER_IDLE_TOLERANCE ?= 2
POWER_IDLE_SCRIPTS = flow/common/power_idle.tcl flow/common/power_idle.py flow/common/power_idle.mk
# Define the queue depth for the derivative only, because the testbenches
# default to depth 2.
POWER_IDLE_SIMULATE = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1$(if $(LEVEL_SUFFIX), -DQUEUE_DEPTH=$(QUEUE_DEPTH))

# Run one step into its log
# Arguments: what the step does, log file, command.
define power_idle_step
	@echo "power idle: $(1), log in $(2)"
	@start=$$(date +%s); \
	( $(3) ) > $(2) 2>&1 || { tail -20 $(2); echo "power idle: FAILED: $(1)"; exit 1; }; \
	echo "power idle: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Partition
POWER_IDLE_COLGROUP = $(POWER_IDLE_DIR)/$(COLGROUP_LEVEL)
POWER_IDLE_COLGROUP_INPUTS = $(POWER_IDLE_COLGROUP_FINAL)/colgroup.v $(POWER_IDLE_COLGROUP_FINAL)/colgroup.odb \
  $(POWER_IDLE_COLGROUP_SIGNOFF)/parasitics/tt_025C_1v80.spef $(POWER_IDLE_COLGROUP_SIGNOFF)/report.json \
  $(POWER_IDLE_CELL_MODELS) $(POWER_IDLE_CELL_LIBERTY) tests/power/idle_colgroup_tb.sv $(POWER_IDLE_SCRIPTS)

$(POWER_IDLE_COLGROUP)/summary.json: $(POWER_IDLE_COLGROUP_INPUTS)
	@mkdir -p $(POWER_IDLE_COLGROUP)
	rm -f $@
	$(call power_idle_step,compiling the partition's testbench,$(POWER_IDLE_COLGROUP)/compile.log,\
	  $(POWER_IDLE_SIMULATE) -s idle_colgroup_tb -o $(POWER_IDLE_COLGROUP)/idle.vvp $(POWER_IDLE_CELL_MODELS) \
	  $(POWER_IDLE_COLGROUP_FINAL)/colgroup.v tests/power/idle_colgroup_tb.sv)
	$(call power_idle_step,simulating $(POWER_IDLE_CYCLES) idle cycles,$(POWER_IDLE_COLGROUP)/simulation.log,\
	  vvp -n $(POWER_IDLE_COLGROUP)/idle.vvp +vcd=$(POWER_IDLE_COLGROUP)/idle.vcd +idle_cycles=$(POWER_IDLE_CYCLES))
	$(PYTHON_EXE) flow/common/power_idle.py simulation colgroup $(POWER_IDLE_COLGROUP)/simulation.log $(POWER_IDLE_COLGROUP)/idle.vcd
	$(call power_idle_step,finding the partition's power,$(POWER_IDLE_COLGROUP)/power.log,\
	  POWER_DESIGN=colgroup POWER_ODB=$(POWER_IDLE_COLGROUP_FINAL)/colgroup.odb \
	  POWER_SPEF=$(POWER_IDLE_COLGROUP_SIGNOFF)/parasitics/tt_025C_1v80.spef POWER_LIBERTY="$(POWER_IDLE_CELL_LIBERTY)" \
	  POWER_VCD=$(POWER_IDLE_COLGROUP)/idle.vcd POWER_SCOPES=idle_colgroup_tb/dut POWER_JSON=$(POWER_IDLE_COLGROUP)/power.json \
	  POWER_MIN_ANNOTATED=$(POWER_IDLE_LEAST_ANNOTATED) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/power_idle.tcl)
	$(PYTHON_EXE) flow/common/power_idle.py colgroup --power $(POWER_IDLE_COLGROUP)/power.json --scope idle_colgroup_tb/dut \
	  --odb $(POWER_IDLE_COLGROUP_FINAL)/colgroup.odb --signoff $(POWER_IDLE_COLGROUP_SIGNOFF)/report.json \
	  --least-annotated $(POWER_IDLE_LEAST_ANNOTATED) --out $(POWER_IDLE_COLGROUP)

colgroup-power-idle: $(POWER_IDLE_COLGROUP)/summary.json

# Top
# Icarus does not parse a package function called as a statement, so the SRAM
# model is copied with the probe package imported and the call made plain. The
# copy also gets power-up contents (tests/power/sram_power_up.svh): the scan
# fill's random register contents start reads of unwritten words, and a capture
# register that the fill leaves enabled would otherwise hold X through the
# stretch.
# The partitions are checked a second time with the top's own activity.
POWER_IDLE_TOP = $(POWER_IDLE_DIR)/$(QUOKKA_LEVEL)
POWER_IDLE_TOP_SCOPE = idle_quokka_eoc_tb/dut
POWER_IDLE_TOP_INPUTS = $(POWER_IDLE_QUOKKA_FINAL)/quokka_eoc.v $(POWER_IDLE_QUOKKA_FINAL)/quokka_eoc.odb \
  $(POWER_IDLE_TOP_SIGNOFF)/parasitics/tt_025C_1v80.spef $(POWER_IDLE_TOP_SIGNOFF)/report.json \
  $(POWER_IDLE_MACRO_LIBERTY) signoff/$(QUOKKA_LEVEL).limits.toml tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tb/bench_probe_pkg.sv views/eoc_serializer/eoc_serializer_model.sv tests/power/idle_quokka_eoc_tb.sv \
  tests/power/sram_power_up.svh \
  $(POWER_IDLE_COLGROUP)/summary.json $(POWER_IDLE_COLGROUP_INPUTS)

$(POWER_IDLE_TOP)/summary.json: $(POWER_IDLE_TOP_INPUTS)
	@mkdir -p $(POWER_IDLE_TOP)
	rm -f $@
	sed -e 's/bench_probe_pkg::record_write(/record_write(/' -e 's/^  timeprecision 1ps;$$/&\n  import bench_probe_pkg::*;/' \
	  -e '/^  int          memory_id;$$/r tests/power/sram_power_up.svh' \
	  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv > $(POWER_IDLE_TOP)/sram_model.sv
	@grep -q "import bench_probe_pkg" $(POWER_IDLE_TOP)/sram_model.sv && ! grep -q "bench_probe_pkg::record_write" $(POWER_IDLE_TOP)/sram_model.sv \
	  || { echo "power idle: FAILED: the SRAM model no longer has the probe call that the copy rewrites"; exit 1; }
	@grep -q "begin : power_up_contents" $(POWER_IDLE_TOP)/sram_model.sv \
	  || { echo "power idle: FAILED: the SRAM model no longer has the memory_id line after which the copy adds power-up contents"; exit 1; }
	$(call power_idle_step,compiling the top's testbench,$(POWER_IDLE_TOP)/compile.log,\
	  $(POWER_IDLE_SIMULATE) -s idle_quokka_eoc_tb -o $(POWER_IDLE_TOP)/idle.vvp $(POWER_IDLE_CELL_MODELS) \
	  tb/bench_probe_pkg.sv $(POWER_IDLE_TOP)/sram_model.sv views/eoc_serializer/eoc_serializer_model.sv \
	  $(POWER_IDLE_QUOKKA_FINAL)/quokka_eoc.v $(POWER_IDLE_COLGROUP_FINAL)/colgroup.v tests/power/idle_quokka_eoc_tb.sv)
	$(call power_idle_step,simulating $(POWER_IDLE_CYCLES) idle cycles,$(POWER_IDLE_TOP)/simulation.log,\
	  vvp -n $(POWER_IDLE_TOP)/idle.vvp +vcd=$(POWER_IDLE_TOP)/idle.vcd +idle_cycles=$(POWER_IDLE_CYCLES))
	$(PYTHON_EXE) flow/common/power_idle.py simulation quokka_eoc $(POWER_IDLE_TOP)/simulation.log $(POWER_IDLE_TOP)/idle.vcd
	$(call power_idle_step,finding the top's power,$(POWER_IDLE_TOP)/power.log,\
	  POWER_DESIGN=quokka_eoc POWER_ODB=$(POWER_IDLE_QUOKKA_FINAL)/quokka_eoc.odb \
	  POWER_SPEF=$(POWER_IDLE_TOP_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	  POWER_LIBERTY="$(POWER_IDLE_CELL_LIBERTY) $(POWER_IDLE_MACRO_LIBERTY)" \
	  POWER_VCD=$(POWER_IDLE_TOP)/idle.vcd POWER_SCOPES=$(POWER_IDLE_TOP_SCOPE) POWER_JSON=$(POWER_IDLE_TOP)/power.json \
	  POWER_MIN_ANNOTATED=$(POWER_IDLE_LEAST_ANNOTATED) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/power_idle.tcl)
	$(call power_idle_step,finding the partitions' power with the top's activity,$(POWER_IDLE_TOP)/partitions.log,\
	  POWER_DESIGN=colgroup POWER_ODB=$(POWER_IDLE_COLGROUP_FINAL)/colgroup.odb \
	  POWER_SPEF=$(POWER_IDLE_COLGROUP_SIGNOFF)/parasitics/tt_025C_1v80.spef POWER_LIBERTY="$(POWER_IDLE_CELL_LIBERTY)" \
	  POWER_VCD=$(POWER_IDLE_TOP)/idle.vcd POWER_SCOPES="$(foreach index,0 1 2 3,$(POWER_IDLE_TOP_SCOPE)/u_colgroup_$(index))" \
	  POWER_JSON=$(POWER_IDLE_TOP)/partitions.json POWER_MIN_ANNOTATED=$(POWER_IDLE_LEAST_ANNOTATED) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/power_idle.tcl)
	$(PYTHON_EXE) flow/common/power_idle.py quokka_eoc --power $(POWER_IDLE_TOP)/power.json --scope $(POWER_IDLE_TOP_SCOPE) \
	  --odb $(POWER_IDLE_QUOKKA_FINAL)/quokka_eoc.odb --signoff $(POWER_IDLE_TOP_SIGNOFF)/report.json \
	  --cross $(POWER_IDLE_TOP)/partitions.json --partition $(POWER_IDLE_COLGROUP)/summary.json \
	  --limits signoff/$(QUOKKA_LEVEL).limits.toml --tolerance $(POWER_IDLE_TOLERANCE) \
	  --least-annotated $(POWER_IDLE_LEAST_ANNOTATED) --out $(POWER_IDLE_TOP)

quokka_eoc-power-idle: $(POWER_IDLE_TOP)/summary.json

endif
