# SYNTHESIS
SYNTHESIZE = gatesyn $(PROJECT)/tools/synth.tcl

# LAYOUT
ROUTER = /usr/local/bin/laypnr
ROUTER_SCRIPT = $(ROUTER) -threads 4 -exit

# The platform's list is repeated here because it overwrites the variable;
# DFFHQx4 is added since it has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Without -o on the copied netlist and constraints the flow would redo synthesis
# on every call.
FLOW_RESULTS = $(BUILD)/results/asap7/cqi_engine/base
FLOW_REPORTS = $(BUILD)/reports/asap7/cqi_engine/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	OPENROAD_EXE=$(ROUTER) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	POST_DETAIL_ROUTE_TCL=$(PROJECT)/tools/routed_repair.tcl \
	BUILD=$(BUILD)
FLOW_AFTER_SYNTH = $(FLOW) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_AFTER_PLACE = $(FLOW_AFTER_SYNTH) -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.sdc
FLOW_AFTER_CTS = $(FLOW_AFTER_PLACE) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc
FLOW_AFTER_ROUTE = $(FLOW_AFTER_CTS) -o $(FLOW_RESULTS)/5_route.odb -o $(FLOW_RESULTS)/5_route.sdc

# OWN CHECKS
FOUR_STATE = $(PROJECT)/tools/four_state.sh
EQUIVALENCE = $(PROJECT)/tools/equiv.sh

# HAND-OFF VIEWS
# The router's timer takes the inputs of one gate that carry the same signal
# as switching together, where OpenSTA times them one by one. The views are
# written the second way, as the block's own timing and the block above see it.
VIEWS_TIMING_SETTINGS = set_joint_inputs 0

# ESTIMATES
# Placement and global-route estimates take the extraction rules, through the
# flow's hook for layer parasitics and in the stage reports alike.
export LAYER_PARASITICS_FILE = $(PROJECT)/tools/estimate_rules.tcl
