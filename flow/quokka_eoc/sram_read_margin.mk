# SRAM read margin of the top

.PHONY: quokka_eoc-sram-margin

# Time the SRAM reads at the slow corner
# The routed top and its parasitics are the sign-off run's own, and the SRAM is
# read through the flow's copy of its view.
SRAM_MARGIN_DIR = build/sram_margin$(LEVEL_SUFFIX)
SRAM_MARGIN_ODB ?= build/signoff/$(QUOKKA_LEVEL)/layout/final.odb
SRAM_MARGIN_SPEF ?= build/signoff/$(QUOKKA_LEVEL)/parasitics/ss_100C_1v60.spef
SRAM_MARGIN_LIMIT ?= 20.00
SRAM_MARGIN_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEW).lib \
  views/eoc_serializer/eoc_serializer_ss_100C_1v60.lib $(COLGROUP_VIEWS)/colgroup_ss_100C_1v60.lib
quokka_eoc-sram-margin:
	@mkdir -p $(SRAM_MARGIN_DIR)
	@echo "sram margin: $(QUOKKA_LEVEL) at ss_100C_1v60, log in $(SRAM_MARGIN_DIR)/sram_read_margin.log"
	SRAM_MARGIN_LIBS="$(SRAM_MARGIN_LIBS)" SRAM_MARGIN_ODB=$(SRAM_MARGIN_ODB) SRAM_MARGIN_SPEF=$(SRAM_MARGIN_SPEF) \
	  SRAM_MARGIN_SDC=constraints/quokka_eoc/func.sdc SRAM_MARGIN_OUT=$(SRAM_MARGIN_DIR) SRAM_MARGIN_LIMIT=$(SRAM_MARGIN_LIMIT) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/quokka_eoc/sram_read_margin.tcl \
	  > $(SRAM_MARGIN_DIR)/sram_read_margin.log 2>&1 \
	  || { tail -20 $(SRAM_MARGIN_DIR)/sram_read_margin.log; exit 1; }
	@grep "^sram margin:" $(SRAM_MARGIN_DIR)/sram_read_margin.log
