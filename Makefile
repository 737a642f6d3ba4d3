SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD ?= build
JOBS ?= 4
PYTHON ?= python3

RTL := $(shell cat designs/brc_top.json | $(PYTHON) -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))')

# TESTS

.PHONY: test model-test latency bench-top bench-bank mutants-top mutants-bank early-bank early-top ci

test: model-test latency bench-top bench-bank

model-test:
	$(PYTHON) -m pytest -q tests

latency:
	mkdir -p $(BUILD)/latency
	verilator --binary --timing -j $(JOBS) -Wno-fatal -O1 --output-split-cfuncs 1000 -CFLAGS -O1 -Mdir $(BUILD)/latency/obj \
	  -Irtl/common $(RTL) tb/macros/fakeregfile_128x64.sv tb/models/icgx1_model.sv \
	  tb/brc_latency_tb.sv --top-module brc_latency_tb -o brc_latency_tb > $(BUILD)/latency/build.log 2>&1
	$(BUILD)/latency/obj/brc_latency_tb +period_ns=0.943 | tee $(BUILD)/latency/run.log
	grep -v '^- ' $(BUILD)/latency/run.log | tail -n 1 | grep -qx 'BENCH PASS'

bench-top:
	signoff run signoff/brc_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/brc_top.bench

bench-bank:
	signoff run signoff/brc_bank.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/brc_bank.bench

mutants-top:
	signoff run signoff/brc_top.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/brc_top.mutants

mutants-bank:
	signoff run signoff/brc_bank.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/brc_bank.mutants

# CONSTRAINTS BEFORE ROUTING

early-bank: bank-ci
	signoff run signoff/brc_bank.toml --early $(BUILD)/brc_bank/3_place.odb -j $(JOBS) --out $(BUILD)/signoff/brc_bank.early

early-top: bank-views top-synth
	signoff run signoff/brc_top.toml --early $(BUILD)/brc_top/1_synth.v -j $(JOBS) --out $(BUILD)/signoff/brc_top.early

# CI

# The early top check takes views of the placed bank, so that CI stops at
# placement.
ci: test coverage mutants-top mutants-bank early-bank
	$(MAKE) early-top BANK_STAGE=3_place

# SIGN-OFF
# The top's run reads the bank's from build/signoff/brc_bank whatever its
# verdict, so it waits for the bank's run to end, not to pass, and
# signoff-bank then gives that verdict. With -k all checks run despite a
# failure.

.PHONY: signoff signoff-bank signoff-top own-checks bank-run

BANK_EXIT := $(BUILD)/signoff/brc_bank.exit

signoff: signoff-bank signoff-top own-checks

bank-run: bank-gds bank-views
	mkdir -p $(BUILD)/signoff
	status=0; signoff run signoff/brc_bank.toml -j $(JOBS) || status=$$?; echo $$status > $(BANK_EXIT)

signoff-bank: bank-run
	@status=$$(cat $(BANK_EXIT)); echo "brc_bank sign-off exit status $$status"; test "$$status" = 0

signoff-top: top-gds bank-run
	signoff run signoff/brc_top.toml -j $(JOBS)

own-checks: scan-flush-bank scan-flush-top reset-x-bank reset-x-top layout-bank layout-top flat-timing

# The own checks read the final layouts, which these build first.
scan-flush-bank reset-x-bank layout-bank: | bank-final
scan-flush-top reset-x-top layout-top flat-timing: | bank-final top-final

# OWN CHECKS

include checks/coverage.mk
include checks/scan.mk
include checks/reset.mk
include checks/layout.mk
include checks/flat.mk

# MODEL CHECKING (outside CI)

-include model/Makefile.model

# FLOW

-include flow/Makefile.flow
-include flow/Makefile.handoff
