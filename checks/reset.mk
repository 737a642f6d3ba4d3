# FOUR-STATE RESET SIMULATION

BUILD ?= build
BANK_NETLIST ?= $(BUILD)/brc_bank/6_final.v
TOP_NETLIST ?= $(BUILD)/brc_top/6_final.v
RESET_OUT ?= $(BUILD)/checks_reset

.PHONY: reset-x-bank reset-x-top

reset-x-bank:
	bash checks/reset/reset_x.sh bank $(RESET_OUT)/bank $(BANK_NETLIST)

reset-x-top:
	bash checks/reset/reset_x.sh top $(RESET_OUT)/top $(BANK_NETLIST) $(TOP_NETLIST)
