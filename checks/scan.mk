# SCAN SHIFT SIMULATION

BUILD ?= build
BANK_NETLIST ?= $(BUILD)/brc_bank/6_final.v
TOP_NETLIST ?= $(BUILD)/brc_top/6_final.v
SCAN_OUT ?= $(BUILD)/checks_scan

.PHONY: scan-flush-bank scan-flush-top

scan-flush-bank:
	bash checks/scan/scan_flush.sh bank $(SCAN_OUT)/bank $(BANK_NETLIST)

# The top's chains 0 to 19 run through the banks, so the bank's netlist is
# simulated with it.
scan-flush-top:
	bash checks/scan/scan_flush.sh top $(SCAN_OUT)/top $(BANK_NETLIST) $(TOP_NETLIST)
