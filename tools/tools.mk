# SYNTHESIS
SYNTHESIZE = gatesyn $(PROJECT)/tools/synth.tcl

# LAYOUT
ROUTER = /usr/local/bin/laypnr
ROUTER_SCRIPT = $(ROUTER) -threads 4 -exit

# The platform's list is repeated here because it overwrites the variable;
# DFFHQx4 is added since it has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# CLOCK TREE
# SLVT buffers, 24 sinks a cluster within 40 um, and a leaf slew of 46 ps in
# place of the libraries' 36 ps, which saves leaf power: against 42 ps the
# leaves take smaller buffers and the network 0.39 mW less, for 13 ps more
# insertion, and setup still meets at 625 ps. At 50 ps the tree took 13% less
# power again, but a lane register's clock-to-output grew from 69 to 73 ps and
# its setup time by 8 ps, on the paths that set the period.
# Skew is bounded so that the builder does not trade it for setup slack.
CLOCK_TREE_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
	-max_skew 25 -max_slew 46 -apply_ndr none -repair_clock_nets

# Without -o on the copied netlist and constraints the flow would redo synthesis
# on every call.
FLOW_RESULTS = $(BUILD)/results/asap7/cqi_engine/base
FLOW_REPORTS = $(BUILD)/reports/asap7/cqi_engine/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	OPENROAD_EXE=$(ROUTER) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	CTS_ARGS='$(CLOCK_TREE_ARGS)' \
	POST_DETAIL_ROUTE_TCL=$(PROJECT)/tools/routed_repair.tcl \
	BUILD=$(BUILD)
FLOW_AFTER_SYNTH = $(FLOW) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_AFTER_PLACE = $(FLOW_AFTER_SYNTH) -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.sdc
FLOW_AFTER_CTS = $(FLOW_AFTER_PLACE) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc
FLOW_AFTER_ROUTE = $(FLOW_AFTER_CTS) -o $(FLOW_RESULTS)/5_route.odb -o $(FLOW_RESULTS)/5_route.sdc

# OWN CHECKS
FOUR_STATE = $(PROJECT)/tools/four_state.sh
ROUTER_CHECK = $(ROUTER_SCRIPT) $(PROJECT)/tools/router_check.tcl
EQUIVALENCE = $(PROJECT)/tools/equiv.sh
EQUIVALENCE_SELFTEST = $(PROJECT)/tools/equiv_selftest.sh

# HAND-OFF VIEWS
# The router's timer takes the inputs of one gate that carry the same signal
# as switching together, where OpenSTA times them one by one. The views are
# written the second way, as the block's own timing and the block above see it.
VIEWS_TIMING_SETTINGS = set_joint_inputs 0

# ESTIMATES
# Placement and global-route estimates take the extraction rules, through the
# flow's hook for layer parasitics and in the stage reports alike.
export LAYER_PARASITICS_FILE = $(PROJECT)/tools/estimate_rules.tcl
