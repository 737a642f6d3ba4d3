export DESIGN_NAME = brc_top
export PLATFORM = asap7

# SYNTHESIS
# The banks are hardened on their own, so the top synthesizes brc_bank as a
# black box and links it to the bank's views from the floorplan on.
export VERILOG_FILES = rtl/common/brc_pkg.sv \
                       $(filter-out rtl/common/brc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       $(sort $(wildcard rtl/bank/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
export SYNTH_BLACKBOXES = brc_bank
# The front end resolves every cell that the RTL names, the bank's SRAM
# too, so the SRAM's Liberty is listed although the top has no SRAM.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SDC_FILE = constraints/brc_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# BANK VIEWS
export BANK_VIEWS ?= build/brc_bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/brc_bank.lef
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/brc_bank_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/brc_bank_BC.lib

# FLOORPLAN
export SPINE_WIDTH = 50.004
export BANK_CHANNEL = 10.008
export STRIP_HEIGHT = 29.952
export CORE_MARGIN = 0.27
# The leaf and AXI pins stand on M5 along the north and south edges and stop
# the M5 straps 0.3 um short of them. The core keeps two rows off those
# edges, so that the straps cross its outer rails.
export CORE_MARGIN_NS = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export CEILING_LAYER = M8
export EDGE_PIN_LAYER = M5
export SIDE_PIN_LAYER = M4

# POWER GRID
export PDN_TCL = flow/scripts/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
# The top skips the placement's mirroring step, which does not repeat from
# run to run (flow/scripts/place.tcl).
export PLACE_MIRRORING = 0
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# SCAN
export SCAN_CHAIN_LENGTH = 1000

# ROUTE FIX
# At 1 the route-fix stage builds the scan-enable net again as a tree
# (flow/scripts/route_fix.tcl, SCAN ENABLE TREE), since the repair stages
# buffer it as a chain that misses the shift mode's budget.
export SCAN_ENABLE_TREE = 1
