# FLAT TIMING
# The top's netlist with the bank's netlist under its four instances, each
# level's SPEF, and one mode and one corner a session (WC is SS, BC is FF).

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLAT_TOP_NETLIST ?= $(BUILD)/brc_top/6_final.v
FLAT_BANK_NETLIST ?= $(BUILD)/brc_bank/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/brc_top/6_final.spef
FLAT_BANK_SPEF ?= $(BUILD)/brc_bank/6_final.spef
FLAT_CONSTRAINTS ?= constraints
FLAT_OUT ?= $(BUILD)/checks_flat
FLAT_JOBS ?= 2
FLAT_THREADS ?= 1

# Set FLAT_DEV=1 to time netlists that have no SPEF yet. The run then says
# that no parasitics were read instead of failing on it.
FLAT_DEV ?=

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,WC BC,flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing $(FLAT_SESSIONS)

# All sessions run even when one fails, and a session without its closing
# PASS line counts as failed.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) $(FLAT_SESSIONS)
	@failed=0; \
	for session in $(FLAT_SESSIONS:flat-timing-%=%); do \
	  log=$(FLAT_OUT)/$$session.log; \
	  echo "== $$session"; \
	  if [ -f $$log ]; then grep -v '^Warning' $$log || true; fi; \
	  if ! grep -q '^FLAT TIMING PASS' $$log 2>/dev/null; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL: $$failed of 4 sessions"; exit 1; fi; \
	echo "FLAT TIMING PASS"

$(FLAT_SESSIONS): flat-timing-%:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$*.log $(FLAT_OUT)/$*.rpt
	@echo "flat-timing: $*, log $(FLAT_OUT)/$*.log"
	@libraries="$$(MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/brc_bank/config.mk \
	  print-$(lastword $(subst -, ,$*))_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	FLAT_MODE=$(firstword $(subst -, ,$*)) FLAT_CORNER=$(lastword $(subst -, ,$*)) FLAT_LIBS="$$libraries" \
	FLAT_SDC=$(FLAT_CONSTRAINTS)/brc_top_$(firstword $(subst -, ,$*)).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_DEV=$(FLAT_DEV) \
	FLAT_THREADS=$(FLAT_THREADS) FLAT_REPORT=$(FLAT_OUT)/$*.rpt \
	sta -no_init -no_splash -exit checks/flat/flat.tcl > $(FLAT_OUT)/$*.log 2>&1

# BOUNDARY SLEW
# A report, not a check: the slew at the banks' input pins in the assembled
# design, at SS and FF in the functional mode (checks/flat/boundary_slew.tcl).
.PHONY: boundary-slew boundary-slew-WC boundary-slew-BC
boundary-slew: boundary-slew-WC boundary-slew-BC

boundary-slew-WC boundary-slew-BC: boundary-slew-%:
	@mkdir -p $(FLAT_OUT)
	@libraries="$$(MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/brc_bank/config.mk \
	  print-$*_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	FLAT_CORNER=$* FLAT_LIBS="$$libraries" FLAT_SDC=$(FLAT_CONSTRAINTS)/brc_top_func.sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	FLAT_REPORT=$(FLAT_OUT)/boundary_slew_$*.rpt \
	sta -no_init -no_splash -exit checks/flat/boundary_slew.tcl > $(FLAT_OUT)/boundary_slew_$*.log 2>&1; \
	status=$$?; grep '^boundary slew' $(FLAT_OUT)/boundary_slew_$*.log; exit $$status
