export DESIGN_NAME = brc_bank
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = rtl/common/brc_pkg.sv \
                       $(filter-out rtl/common/brc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       $(sort $(wildcard rtl/bank/*.sv))
export SDC_FILE = constraints/brc_bank_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_WIDTH = 151.578
export DIE_HEIGHT = 68.04
export CORE_MARGIN = 0.27
export SRAM_CHANNEL = 8.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export PIN_LAYER = M4

# POWER GRID
export PDN_TCL = flow/scripts/bank_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# SCAN
export SCAN_CHAIN_LENGTH = 1000
