# COVERAGE

.PHONY: coverage coverage-top coverage-bank

coverage: coverage-top coverage-bank

coverage-top:
	signoff run signoff/brc_top.toml --only coverage -j $(JOBS) --out $(BUILD)/checks_coverage/brc_top

coverage-bank:
	signoff run signoff/brc_bank.toml --only coverage -j $(JOBS) --out $(BUILD)/checks_coverage/brc_bank
