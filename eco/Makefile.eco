# FAIRNESS ECO
# The ECO's sources are the frozen rtl/ and tb/ with the patches of
# eco/fairness applied, in a copy under the build folder. rsync -c leaves a
# file's date alone where its content is unchanged, so later stages rerun only
# for a real change.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/fairness/rtl.patch eco/fairness/tb.patch

.PHONY: eco-sources eco-ci bench-top-eco bench-bank-eco mutants-top-eco mutants-bank-eco coverage-eco

eco-ci: bench-top-eco bench-bank-eco mutants-top-eco mutants-bank-eco

eco-sources:
	rm -rf $(BUILD)/eco/patched
	mkdir -p $(BUILD)/eco/patched $(ECO_SRC)
	cp -r rtl tb $(BUILD)/eco/patched/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 -d $(BUILD)/eco/patched --no-backup-if-mismatch < $$patch; fi; \
	done
	rsync -rc --delete $(BUILD)/eco/patched/ $(ECO_SRC)/

# TESTS ON THE PATCHED SOURCES

bench-top-eco: eco-sources
	signoff run signoff/brc_top_eco.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/brc_top_eco.bench

bench-bank-eco: eco-sources
	signoff run signoff/brc_bank_eco.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/brc_bank_eco.bench

mutants-top-eco: eco-sources
	signoff run signoff/brc_top_eco.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/brc_top_eco.mutants

mutants-bank-eco: eco-sources
	signoff run signoff/brc_bank_eco.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/brc_bank_eco.mutants

coverage-eco: eco-sources
	signoff run signoff/brc_top_eco.toml --only coverage -j $(JOBS) --out $(BUILD)/checks_coverage/brc_top_eco
	signoff run signoff/brc_bank_eco.toml --only coverage -j $(JOBS) --out $(BUILD)/checks_coverage/brc_bank_eco

# RESYNTHESIS
# The patched RTL is synthesized with the level's own settings, as the frozen
# RTL was. The ECO is taken from the difference between the two netlists, and
# sign-off proves the ECO'd layout's netlist against this one.
ECO := $(FLOW_BUILD)/eco
# The lists are made when the recipe runs, after eco-sources, in the frozen
# configuration's order.
eco_rtl = $$(cd $(ECO_SRC) && { LC_ALL=C ls rtl/common/brc_pkg.sv; LC_ALL=C ls rtl/common/*.sv | grep -v brc_pkg; \
  LC_ALL=C ls $(foreach dir,$(1),rtl/$(dir)/*.sv); } | sed 's|^|$(ECO_SRC)/|' | tr '\n' ' ')
ECO_BANK_RTL = $(call eco_rtl,bank)
ECO_TOP_RTL = $(call eco_rtl,bank top)

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(ECO)/$(1) RESULTS_DIR=$(ECO)/$(1) LOG_DIR=$(ECO)/$(1)/logs \
  REPORTS_DIR=$(ECO)/$(1)/reports OBJECTS_DIR=$(ECO)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' BUILD_DIR=$(ECO)/$(1) \
  FLOW_SDC=constraints/$(1)_flow.sdc MODE_SDC='constraints/$(1)_func.sdc constraints/$(1)_shift.sdc'

.PHONY: eco-bank-synth eco-top-synth

eco-bank-synth: $(ECO)/brc_bank/1_synth.v
eco-top-synth: $(ECO)/brc_top/1_synth.v

$(ECO)/brc_bank/synth.stamp: eco-sources
	@$(call stamp,$@,$(ECO_BANK_RTL),$(call synth_settings,brc_bank))

$(ECO)/brc_top/synth.stamp: eco-sources
	@$(call stamp,$@,$(ECO_TOP_RTL),$(call synth_settings,brc_top))

$(ECO)/brc_bank/1_synth.v: $(ECO)/brc_bank/synth.stamp
	$(call eco_orfs,brc_bank) clean_synth
	$(call eco_orfs,brc_bank) VERILOG_FILES="$(ECO_BANK_RTL)" synth
	cp $(ECO)/brc_bank/1_2_yosys.v $@

$(ECO)/brc_top/1_synth.v: $(ECO)/brc_top/synth.stamp
	$(call eco_orfs,brc_top) clean_synth
	$(call eco_orfs,brc_top) VERILOG_FILES="$(ECO_TOP_RTL)" BANK_VIEWS=$(BANK) $(ECO)/brc_top/1_2_yosys.v
	cp $(ECO)/brc_top/1_2_yosys.v $@

# NETLIST EDITS
# flow/scripts/eco_netlist.py takes the edits from the difference between the
# frozen level's final netlist and the patched RTL's synthesis, cut at the
# rectification points of eco/fairness, proves the edited netlist against the
# synthesis, and writes the edits as a Tcl script. The script is committed in
# eco/fairness, and make regenerates it and stops if the two differ.
ECO_LIBERTY := '$(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*' $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
ECO_JOBS ?= 4

eco_netlist = $(PYTHON) flow/scripts/eco_netlist.py --frozen $(2)/6_final.v --patched $(ECO)/$(1)/1_synth.v \
  --top $(1) --liberty $(ECO_LIBERTY) $(3) --ignore 'scan_out*' --points eco/fairness/$(1).points \
  --prefix eco_fairness_ --tcl $(ECO)/$(1)/eco_netlist.tcl.new --work $(ECO)/$(1)/netlist --jobs $(ECO_JOBS) && \
  cmp $(ECO)/$(1)/eco_netlist.tcl.new eco/fairness/$(1)_netlist.tcl && \
  mv $(ECO)/$(1)/eco_netlist.tcl.new $(ECO)/$(1)/eco_netlist.tcl

# PHYSICAL ECO
# Each level's stage runs on its own routed database of release 1.3 and keeps
# its wires where the edits leave them, and the base flow's threshold-voltage,
# final and stream steps follow in the ECO's folder. The top is built on the
# ECO'd bank's views. As in the base flow, a stage reruns when the content of
# its inputs changes.
eco_stage = $(call eco_orfs,$(1)) $(2) run RUN_SCRIPT=flow/scripts/$(3) RUN_LOG_NAME_STEM=$(4)

ECO_BANK := $(ECO)/brc_bank
ECO_TOP := $(ECO)/brc_top
ECO_BANK_VIEWS := $(ECO_BANK)/brc_bank.lef $(ECO_BANK)/brc_bank_WC.lib $(ECO_BANK)/brc_bank_BC.lib \
  $(ECO_BANK)/brc_bank_TC.lib $(ECO_BANK)/brc_bank_latency_WC.tcl

.PHONY: eco-bank eco-bank-views eco-top

eco-bank: $(ECO_BANK)/6_final.gds
eco-bank-views: $(ECO_BANK_VIEWS)
eco-top: $(ECO_TOP)/6_final.gds

# bank
$(ECO_BANK)/netlist.stamp: $(BANK)/final.stamp $(ECO_BANK)/synth.stamp FORCE
	@$(call stamp,$@,$(BANK)/final.stamp $(ECO_BANK)/synth.stamp flow/scripts/eco_netlist.py eco/fairness/brc_bank.points eco/fairness/brc_bank_netlist.tcl)

$(ECO_BANK)/eco_netlist.tcl: $(ECO_BANK)/netlist.stamp | $(BANK)/6_final.odb $(ECO_BANK)/1_synth.v
	$(call eco_netlist,brc_bank,$(BANK))

$(ECO_BANK)/route.stamp: $(ECO_BANK)/netlist.stamp FORCE
	@$(call stamp,$@,$< flow/brc_bank/backend.tcl flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl flow/scripts/clock_pins.tcl flow/scripts/layers.tcl)

$(ECO_BANK)/repair.stamp: $(ECO_BANK)/route.stamp FORCE
	@$(call stamp,$@,$< flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl)

$(ECO_BANK)/vt.stamp: $(ECO_BANK)/repair.stamp FORCE
	@$(call stamp,$@,$< flow/scripts/vt_eco.tcl)

$(ECO_BANK)/final.stamp: $(ECO_BANK)/vt.stamp FORCE
	@$(call stamp,$@,$< flow/scripts/final.tcl)

$(ECO_BANK)/5_3_eco_routed.odb: $(ECO_BANK)/route.stamp | $(ECO_BANK)/eco_netlist.tcl
	$(call eco_stage,brc_bank,ECO_START=$(BANK)/6_final.odb ECO_NETLIST=$(ECO_BANK)/eco_netlist.tcl,eco_route.tcl,5_3_eco_route)

$(ECO_BANK)/5_3_eco.odb: $(ECO_BANK)/repair.stamp | $(ECO_BANK)/5_3_eco_routed.odb
	$(call eco_stage,brc_bank,,eco_extract.tcl,5_3_eco_extract)
	$(call eco_stage,brc_bank,,eco_repair.tcl,5_3_eco_repair)

$(ECO_BANK)/5_4_vt.tcl: $(ECO_BANK)/vt.stamp | $(ECO_BANK)/5_3_eco.odb
	$(call eco_stage,brc_bank,,vt_eco.tcl,5_4_vt)

$(ECO_BANK)/6_final.odb: $(ECO_BANK)/final.stamp | $(ECO_BANK)/5_4_vt.tcl
	$(call eco_stage,brc_bank,,final.tcl,6_final)

$(ECO_BANK)/6_final.gds: $(ECO_BANK)/6_final.odb
	$(call eco_orfs,brc_bank) do-gds

$(ECO_BANK)/brc_bank.lef $(ECO_BANK)/brc_bank_WC.lib $(ECO_BANK)/brc_bank_latency_WC.tcl &: $(ECO_BANK)/6_final.odb constraints/brc_bank_views.sdc flow/scripts/bank_views.tcl
	$(call eco_stage,brc_bank,VIEW_CORNER=WC VIEW_STAGE=6_final,bank_views.tcl,6_final_views_WC)

$(ECO_BANK)/brc_bank_BC.lib $(ECO_BANK)/brc_bank_TC.lib: $(ECO_BANK)/brc_bank_%.lib: $(ECO_BANK)/6_final.odb constraints/brc_bank_views.sdc flow/scripts/bank_views.tcl
	$(call eco_stage,brc_bank,VIEW_CORNER=$* VIEW_STAGE=6_final,bank_views.tcl,6_final_views_$*)

# top
eco_top_stage = $(call eco_stage,brc_top,BANK_VIEWS=$(ECO_BANK) $(1),$(2),$(3))

$(ECO_TOP)/netlist.stamp: $(TOP)/final.stamp $(ECO_TOP)/synth.stamp FORCE
	@$(call stamp,$@,$(TOP)/final.stamp $(ECO_TOP)/synth.stamp flow/scripts/eco_netlist.py eco/fairness/brc_top.points eco/fairness/brc_top_netlist.tcl)

$(ECO_TOP)/eco_netlist.tcl: $(ECO_TOP)/netlist.stamp | $(TOP)/6_final.odb $(ECO_TOP)/1_synth.v
	$(call eco_netlist,brc_top,$(TOP),$(BANK)/brc_bank_WC.lib)

$(ECO_TOP)/route.stamp: $(ECO_TOP)/netlist.stamp $(ECO_BANK_VIEWS) FORCE
	@$(call stamp,$@,$< $(ECO_BANK_VIEWS) flow/brc_top/backend.tcl eco/fairness/brc_top_eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl flow/scripts/clock_pins.tcl flow/scripts/layers.tcl)

$(ECO_TOP)/repair.stamp: $(ECO_TOP)/route.stamp FORCE
	@$(call stamp,$@,$< flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl)

$(ECO_TOP)/vt.stamp: $(ECO_TOP)/repair.stamp FORCE
	@$(call stamp,$@,$< flow/scripts/vt_eco.tcl)

$(ECO_TOP)/final.stamp: $(ECO_TOP)/vt.stamp FORCE
	@$(call stamp,$@,$< flow/scripts/final.tcl)

$(ECO_TOP)/5_3_eco_routed.odb: $(ECO_TOP)/route.stamp | $(ECO_TOP)/eco_netlist.tcl
	$(call eco_top_stage,ECO_START=$(TOP)/6_final.odb ECO_NETLIST=$(ECO_TOP)/eco_netlist.tcl,eco_route.tcl,5_3_eco_route)

$(ECO_TOP)/5_3_eco.odb: $(ECO_TOP)/repair.stamp | $(ECO_TOP)/5_3_eco_routed.odb
	$(call eco_top_stage,,eco_extract.tcl,5_3_eco_extract)
	$(call eco_top_stage,,eco_repair.tcl,5_3_eco_repair)

$(ECO_TOP)/5_4_vt.tcl: $(ECO_TOP)/vt.stamp | $(ECO_TOP)/5_3_eco.odb
	$(call eco_top_stage,,vt_eco.tcl,5_4_vt)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/final.stamp | $(ECO_TOP)/5_4_vt.tcl
	$(call eco_top_stage,,final.tcl,6_final)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_BANK)/6_final.gds
	$(call eco_orfs,brc_top) BANK_VIEWS=$(ECO_BANK) do-gds

# The final stage writes the netlist beside the database.
$(BANK)/6_final.v: $(BANK)/6_final.odb ;
$(TOP)/6_final.v: $(TOP)/6_final.odb ;

# SIGN-OFF OF RELEASE 1.4
# As for release 1.3: the top's run reads the bank's whatever its verdict,
# so it waits for the bank's run to end, and signoff-bank-eco then gives that
# verdict. The own checks read the ECO'd layouts in a make of their own, with
# their outputs under checks_eco.
.PHONY: signoff-eco signoff-bank-eco signoff-top-eco eco-bank-run eco-own-checks

ECO_BANK_EXIT := $(BUILD)/signoff/brc_bank_eco.exit
ECO_CHECKS := $(BUILD)/checks_eco

signoff-eco: signoff-bank-eco signoff-top-eco eco-own-checks eco-equiv-bank eco-equiv-top

eco-bank-run: eco-bank eco-bank-views | eco-sources
	mkdir -p $(BUILD)/signoff
	status=0; signoff run signoff/brc_bank_eco.toml -j $(JOBS) || status=$$?; echo $$status > $(ECO_BANK_EXIT)

signoff-bank-eco: eco-bank-run
	@status=$$(cat $(ECO_BANK_EXIT)); echo "brc_bank_eco sign-off exit status $$status"; test "$$status" = 0

signoff-top-eco: eco-top eco-bank-run | eco-sources
	signoff run signoff/brc_top_eco.toml -j $(JOBS)

eco-own-checks: | eco-bank eco-top
	$(MAKE) --no-print-directory -k scan-flush-bank scan-flush-top reset-x-bank reset-x-top layout-bank layout-top flat-timing \
	  BANK_NETLIST=$(ECO_BANK)/6_final.v TOP_NETLIST=$(ECO_TOP)/6_final.v \
	  SCAN_OUT=$(ECO_CHECKS)/scan RESET_OUT=$(ECO_CHECKS)/reset \
	  LAYOUT_BANK_ODB=$(ECO_BANK)/6_final.odb LAYOUT_BANK_SPEF=$(ECO_BANK)/6_final.spef \
	  LAYOUT_TOP_ODB=$(ECO_TOP)/6_final.odb LAYOUT_TOP_SPEF=$(ECO_TOP)/6_final.spef \
	  LAYOUT_TOP_VIEWS=$(ECO_BANK) LAYOUT_OUT=$(ECO_CHECKS)/layout \
	  FLAT_TOP_NETLIST=$(ECO_TOP)/6_final.v FLAT_BANK_NETLIST=$(ECO_BANK)/6_final.v \
	  FLAT_TOP_SPEF=$(ECO_TOP)/6_final.spef FLAT_BANK_SPEF=$(ECO_BANK)/6_final.spef FLAT_OUT=$(ECO_CHECKS)/flat

# EQUIVALENCE STAND-IN
# Sign-off's equiv leaves registers of the bank's unchanged staging logic
# undecided at its fixed conflict limit, because the frozen netlist and the
# resynthesis map its SECDED trees differently (signoff/pending). The
# generator's own proof stands in: every register input, clock-gate enable,
# macro input and output port of the ECO'd level's final netlist against
# the patched RTL's synthesis.
.PHONY: eco-equiv-bank eco-equiv-top

eco_equiv = $(PYTHON) flow/scripts/eco_netlist.py --check --frozen $(ECO)/$(1)/6_final.v --patched $(ECO)/$(1)/1_synth.v \
  --top $(1) --liberty $(ECO_LIBERTY) $(2) --ignore 'scan_out*' --prefix eco_fairness_ \
  --work $(ECO_CHECKS)/equiv/$(1) --jobs $(ECO_JOBS)

eco-equiv-bank: | eco-bank
	$(call eco_equiv,brc_bank)

eco-equiv-top: | eco-top
	$(call eco_equiv,brc_top,$(ECO_BANK)/brc_bank_WC.lib)

# The final stage writes the netlist and the parasitics beside the database.
$(ECO_BANK)/6_final.v $(ECO_BANK)/6_final.spef: $(ECO_BANK)/6_final.odb ;
$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/6_final.odb ;
