# LAYOUT CHECKS

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_BANK_ODB ?= $(BUILD)/brc_bank/6_final.odb
LAYOUT_BANK_SPEF ?= $(BUILD)/brc_bank/6_final.spef
LAYOUT_TOP_ODB ?= $(BUILD)/brc_top/6_final.odb
LAYOUT_TOP_SPEF ?= $(BUILD)/brc_top/6_final.spef
LAYOUT_BANK_SDC ?= constraints/brc_bank_func.sdc constraints/brc_bank_shift.sdc
LAYOUT_TOP_SDC ?= constraints/brc_top_func.sdc constraints/brc_top_shift.sdc
LAYOUT_OUT ?= $(BUILD)/checks_layout
# Views of the bank under the top
LAYOUT_TOP_VIEWS ?= $(FLOW_BUILD)/brc_bank
LAYOUT_THREADS ?= 2

# Set LAYOUT_DEV=1 for a database from before routing, with its SPEF
# variable empty. Parasitics are then estimated from placement, and a level
# without a clock tree is reported instead of failed. A SPEF of another
# database fails the check.
LAYOUT_DEV ?=

# The clock reports read the first SDC, the functional mode's. The top's
# configuration has no typical corner, so it is given here with the bank's
# typical view.
layout_check = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(LAYOUT_OUT)/$(1) RESULTS_DIR=$(LAYOUT_OUT)/$(1) LOG_DIR=$(LAYOUT_OUT)/$(1) \
  REPORTS_DIR=$(LAYOUT_OUT)/$(1) OBJECTS_DIR=$(LAYOUT_OUT)/$(1) NUM_CORES=$(LAYOUT_THREADS) \
  CORNERS='WC BC TC' $(5) run RUN_SCRIPT=checks/layout/layout.tcl RUN_LOG_NAME_STEM=layout \
  LAYOUT_ODB=$(2) LAYOUT_SPEF=$(3) LAYOUT_DEV=$(LAYOUT_DEV) LAYOUT_SDC='$(4)'

.PHONY: layout-bank layout-top

layout-bank:
	$(call layout_check,brc_bank,$(LAYOUT_BANK_ODB),$(LAYOUT_BANK_SPEF),$(LAYOUT_BANK_SDC))

layout-top:
	$(call layout_check,brc_top,$(LAYOUT_TOP_ODB),$(LAYOUT_TOP_SPEF),$(LAYOUT_TOP_SDC),BANK_VIEWS=$(LAYOUT_TOP_VIEWS) TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_VIEWS)/brc_bank_TC.lib')
