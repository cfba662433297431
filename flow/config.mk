export DESIGN_NAME = cqi_engine
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT)/build/flow
export WORK_HOME = $(BUILD)
export NUM_CORES = 4

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BUILD)/synth/cqi_engine.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT)/constraints/flow.sdc
export CORE_SDC_FILE = $(SDC_FILE)
export CORNER = WC
# LVT throughout, SLVT only where repair needs it; the plan has no RVT, which
# repair_design otherwise picks for its smaller input pins.
export ASAP7_USE_VT = LVT SLVT

PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_LEF)/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_LIB)/$(memory).lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
# Repair before placement has no wires to judge and swapped half the cells to
# faster Vt, so the floorplan stage only removes synthesis buffers.
export REMOVE_ABC_BUFFERS = 1
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.70
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(BUILD)/floorplan/anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/spares.tcl
export SPARE_CELLS_FILE = $(BUILD)/spares/spares.tcl
export SCAN_CHAIN_FILE = $(BUILD)/scan/chains.txt
export SCAN_CHAINS = 25
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT)/flow/cts.tcl
# Every clock gate becomes an SLVT ICGx4, and a gate with more registers than
# GATE_CLONE_REGISTERS is split by location into groups of at most
# GATE_CLONE_GROUP. Only the QR unit's gate (2,859 registers) is that large,
# and it is split in four groups of 714 or 715: in halves of about 1,430, the
# tree builder hung both halves a level deeper than the lanes' gates of 1,700
# and padded the rest of the tree to them. The lanes' gates stay whole, since
# splitting them too cost 0.24 mW of clock power for little insertion.
# The root is an SLVT BUFx16f. The tree builder's own options, SLVT buffers
# with a relaxed leaf slew among them, are in the tools' make include.
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export GATE_CLONE_REGISTERS = 2000
export GATE_CLONE_GROUP = 1000
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree and at global routing aims 5 ps past zero. At
# 15 the repair at global routing was taken back whole, and the routed layout
# missed by 53 ps (int22). The repair can also be taken back at 5 with another
# tree (int23), so the last setup margin comes from the timing ECO.
export SETUP_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_report.tcl
# The flow drops HOLD_SLACK_MARGIN after global routing, so the repair after
# detailed routing reads the same margin under a name of its own.
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Setup repair on the routed layout aims 14 ps past zero: release 1.1 holds
# 10 ps at sign-off, whose extraction read setup 0.9 ps worse than the flow's
# on int19.
export ROUTE_SETUP_MARGIN = 14
# LVT fillers without decap; the platform appends the SLVT fillers and decap
# cells to the list all the same. Placed after the wires, those 2,072 decaps
# left the router's check of the final layout clean.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final.tcl
# The platform ships no layout for the memories, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
