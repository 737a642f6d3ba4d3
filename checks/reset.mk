# FOUR-STATE RESET SIMULATION

BUILD ?= build
BANK_NETLIST ?= $(BUILD)/brc_bank/6_final.v
TOP_NETLIST ?= $(BUILD)/brc_top/6_final.v

.PHONY: reset-x-bank reset-x-top

reset-x-bank:
	bash checks/reset/reset_x.sh bank $(BUILD)/checks_reset/bank $(BANK_NETLIST)

reset-x-top:
	bash checks/reset/reset_x.sh top $(BUILD)/checks_reset/top $(BANK_NETLIST) $(TOP_NETLIST)
