PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(PROJECT)/build/flow
LANES ?= 3

include $(PROJECT)/tools/tools.mk
include $(PROJECT)/tools/reports.mk

RTL = $(wildcard $(PROJECT)/rtl/*.sv)
NETLIST = $(BUILD)/synth/cqi_engine.v
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEFS = $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_LEF)/$(memory).lef)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
MARKER_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui

.PHONY: synth floorplan place checks cts route eco recovery vt-recovery final handoff liberty-diff view-digests clean

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL) $(PROJECT)/constraints/cqi_engine.sdc $(PROJECT)/constraints/synth.sdc $(PROJECT)/tools/synth.tcl
	mkdir -p $(BUILD)/synth
	cd $(PROJECT) && $(SYNTHESIZE) $@ $(BUILD)/synth/reports $(LANES) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	python3 $(PROJECT)/scripts/slvt_share.py $@ | tee $(BUILD)/synth/slvt.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan/2_floorplan.def

$(BUILD)/floorplan/floorplan.tcl: $(NETLIST) $(PROJECT)/flow/floorplan.py
	python3 $(PROJECT)/flow/floorplan.py --netlist $(NETLIST) --out $(BUILD)/floorplan $(FLOORPLAN_ARGS) \
		$(foreach lef,$(CELL_LEFS) $(MEMORY_LEFS),--lef $(lef))

$(BUILD)/floorplan/2_floorplan.def: $(BUILD)/floorplan/floorplan.tcl $(PROJECT)/flow/config.mk $(PROJECT)/flow/scan_swap.tcl $(PROJECT)/flow/pdn.tcl
	$(FLOW) synth
	$(FLOW_AFTER_SYNTH) floorplan
	DEF_FROM=$(FLOW_RESULTS)/2_floorplan.odb DEF_TO=$@ $(ROUTER_SCRIPT) $(PROJECT)/flow/write_def.tcl
	$(PICTURE) -python $(PROJECT)/flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $@ $(BUILD)/floorplan/2_floorplan.png

# SPARE CELLS
# Groups planned on the floorplan's rows, inserted after detailed placement.
$(BUILD)/spares/spares.tcl: $(BUILD)/floorplan/2_floorplan.def $(PROJECT)/flow/spare_plan.py $(PROJECT)/flow/spare_group.txt
	python3 $(PROJECT)/flow/spare_plan.py --def $< --group $(PROJECT)/flow/spare_group.txt --out $(BUILD)/spares \
		$(foreach lef,$(CELL_LEFS) $(MEMORY_LEFS),--lef $(lef))

# PLACEMENT
place: $(BUILD)/place/3_place.def

$(BUILD)/place/3_place.def: $(BUILD)/floorplan/2_floorplan.def $(BUILD)/spares/spares.tcl $(PROJECT)/flow/scan_stitch.tcl \
		$(PROJECT)/flow/spares.tcl
	mkdir -p $(BUILD)/scan $(BUILD)/place
	$(FLOW_AFTER_SYNTH) place
	DEF_FROM=$(FLOW_RESULTS)/3_place.odb DEF_TO=$@ $(ROUTER_SCRIPT) $(PROJECT)/flow/write_def.tcl
	$(PICTURE) -python $(PROJECT)/flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $@ $(BUILD)/place/3_place.png
	$(MAKE) --no-print-directory checks

# CLOCK TREE
cts: $(BUILD)/cts/4_cts.def

$(BUILD)/cts/4_cts.def: $(BUILD)/place/3_place.def $(PROJECT)/flow/cts.tcl $(PROJECT)/flow/gate_clones.tcl \
		$(PROJECT)/flow/memory_clock.tcl $(PROJECT)/flow/post_cts.tcl $(PROJECT)/flow/scan_ends.tcl
	mkdir -p $(BUILD)/cts
	$(FLOW_AFTER_PLACE) cts
	DEF_FROM=$(FLOW_RESULTS)/4_cts.odb DEF_TO=$@ $(ROUTER_SCRIPT) $(PROJECT)/flow/write_def.tcl
	STAGE_DB=$(FLOW_RESULTS)/4_cts.odb STAGE_SDC=$(FLOW_RESULTS)/4_cts.sdc $(ROUTER_SCRIPT) $(PROJECT)/flow/stage_report.tcl | tee $(BUILD)/cts/timing.rpt

# ROUTING
route: $(BUILD)/route/5_route.def

$(BUILD)/route/5_route.def: $(BUILD)/cts/4_cts.def $(PROJECT)/flow/route.tcl $(PROJECT)/flow/route_report.tcl
	mkdir -p $(BUILD)/route
	$(FLOW_AFTER_CTS) route
	DEF_FROM=$(FLOW_RESULTS)/5_route.odb DEF_TO=$@ $(ROUTER_SCRIPT) $(PROJECT)/flow/write_def.tcl
	STAGE_DB=$(FLOW_RESULTS)/5_route.odb STAGE_SDC=$(FLOW_RESULTS)/5_route.sdc STAGE_PARASITICS=extracted \
		$(ROUTER_SCRIPT) $(PROJECT)/flow/stage_report.tcl | tee $(BUILD)/route/timing.rpt
	$(PICTURE) -python $(PROJECT)/flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $@ $(BUILD)/route/5_route.png
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" PICTURE_DEF=$@ PICTURE_FILE=$(BUILD)/route/congestion.png \
		PICTURE_REPORT=$(FLOW_REPORTS)/congestion_post_repair_timing.rpt $(MARKER_PICTURE) $(PROJECT)/flow/congestion_picture.tcl

# TIMING ECO
eco: $(BUILD)/eco/5_eco.def

$(BUILD)/eco/5_eco.def: $(BUILD)/route/5_route.def $(PROJECT)/flow/eco.tcl $(PROJECT)/flow/route.tcl $(PROJECT)/constraints/cqi_engine.sdc
	mkdir -p $(BUILD)/eco
	cd $(PROJECT) && ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_DEF=$(BUILD)/route/5_route.def ECO_SPEF=$(FLOW_RESULTS)/5_route_report.spef ECO_DIR=$(BUILD)/eco \
		DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ROUTER_SCRIPT) $(PROJECT)/flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
		|| (tail -20 $(BUILD)/eco/eco.log; false)

# CLOCK LEAF RECOVERY
# SLVT leaf buffers of the clock tree whose registers keep their margins
# become their LVT twins, of the same footprint, on the repaired database
# and its parasitics.
recovery: $(BUILD)/recovery/5_recovery.def

# The budget trades mean insertion against clock power along one line: on
# release 2.3's netlist with the QR gate in four and a leaf slew of 46 ps,
# 7 ps gave 252.7 ps and 3.73 mW, 4 ps 249.8 ps and 3.79 mW, and 2 ps
# 247.9 ps and 3.88 mW, against bars of 250 ps and 3.92 mW. Insertion is a
# property of the layout alone, while power also follows the workload's
# activity, so the leaves may take 4 ps.
LEAF_RECOVERY_BUDGET_PS ?= 4.0

$(BUILD)/recovery/5_recovery.def: $(BUILD)/eco/5_eco.def $(PROJECT)/flow/leaf_recovery.tcl $(PROJECT)/constraints/cqi_engine.sdc
	mkdir -p $(BUILD)/recovery
	cd $(PROJECT) && RECOVERY_DB=$(BUILD)/eco/5_eco.odb RECOVERY_SPEF=$(BUILD)/eco/5_eco.spef RECOVERY_DIR=$(BUILD)/recovery \
		RECOVERY_BUDGET_PS=$(LEAF_RECOVERY_BUDGET_PS) \
		$(ROUTER_SCRIPT) $(PROJECT)/flow/leaf_recovery.tcl > $(BUILD)/recovery/recovery.log 2>&1 \
		|| (tail -20 $(BUILD)/recovery/recovery.log; false)

# THRESHOLD VOLTAGE RECOVERY
# SLVT logic cells whose paths keep the routed repair's setup aim become their
# LVT twins, of the same footprint, on the recovered database.
vt-recovery: $(BUILD)/vt_recovery/5_vt_recovery.def

$(BUILD)/vt_recovery/5_vt_recovery.def: $(BUILD)/recovery/5_recovery.def $(PROJECT)/flow/vt_recovery.tcl $(PROJECT)/constraints/cqi_engine.sdc
	mkdir -p $(BUILD)/vt_recovery
	cd $(PROJECT) && VT_RECOVERY_DB=$(BUILD)/recovery/5_recovery.odb VT_RECOVERY_SPEF=$(BUILD)/eco/5_eco.spef \
		VT_RECOVERY_DIR=$(BUILD)/vt_recovery \
		$(ROUTER_SCRIPT) $(PROJECT)/flow/vt_recovery.tcl > $(BUILD)/vt_recovery/vt_recovery.log 2>&1 \
		|| (tail -20 $(BUILD)/vt_recovery/vt_recovery.log; false)

# FINISH
# The finishing stage starts from the repaired database, which takes the
# routed one's place; the routed one is kept beside it. The flow takes the
# routed database as older than its own results, so those are removed first.
final: $(BUILD)/final/6_final.png

$(BUILD)/final/6_final.png: $(BUILD)/vt_recovery/5_vt_recovery.def $(PROJECT)/flow/final.tcl
	mkdir -p $(BUILD)/final
	test -f $(FLOW_RESULTS)/5_route_unrepaired.odb || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_unrepaired.odb
	cp $(BUILD)/vt_recovery/5_vt_recovery.odb $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	cp $(BUILD)/eco/5_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_AFTER_ROUTE) finish
	STAGE_DB=$(FLOW_RESULTS)/6_final.odb STAGE_SDC=$(FLOW_RESULTS)/6_final.sdc STAGE_PARASITICS=extracted \
		$(ROUTER_SCRIPT) $(PROJECT)/flow/stage_report.tcl | tee $(BUILD)/final/timing.rpt
	$(PICTURE) -python $(PROJECT)/flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(FLOW_RESULTS)/6_final.def $@

# ROUTER MARKERS AND FLOW GATE
# The router's own check of the final database, whatever stage last moved a
# wire, then the gate on its markers and on the final stage's slack. Only the
# markers at the pins on the notch's edges may stand, under their pending row
# and at its figure. A metal-only ECO build has no stage report, so it is
# gated with GATE_TIMING= on its markers alone. The self-test runs the gate on
# copies of the marker report with one planted fault each.
FINAL_MARKERS = $(BUILD)/final/6_final_drc.rpt
GATE_TIMING ?= $(BUILD)/final/timing.rpt

.PHONY: final-markers final-gate final-gate-selftest

final-markers:
	mkdir -p $(BUILD)/final
	rm -f $(FINAL_MARKERS)
	MARKER_DB=$(FLOW_RESULTS)/6_final.odb MARKER_REPORT=$(FINAL_MARKERS) $(ROUTER_CHECK) > $(BUILD)/final/router_check.log 2>&1 \
		|| (tail -20 $(BUILD)/final/router_check.log; false)

final-gate: final-markers
	cd $(PROJECT) && python3 scripts/flow_gate.py --stage final $(if $(GATE_TIMING),--report $(GATE_TIMING)) \
		--markers $(FINAL_MARKERS) --def $(FLOW_RESULTS)/6_final.def

final-gate-selftest:
	cd $(PROJECT) && python3 scripts/flow_gate_selftest.py --markers $(FINAL_MARKERS) --def $(FLOW_RESULTS)/6_final.def \
		--report $(BUILD)/final/timing.rpt --pending signoff/pending --out $(BUILD)/checks/gate_selftest

# METAL-ONLY ECO
# A change on a copy of a finished base: BASE names the base's build folder and
# CHANGE the change file. Spares are rewired and the touched nets routed again
# on the base's final database; the finishing steps then write the copy's
# database, DEF, netlist, SPEF and GDS. The base's final DEF stays in start/
# for sign-off's frozen check.
BASE ?=
CHANGE ?=
BASE_RESULTS = $(BASE)/results/asap7/cqi_engine/base
METAL_ECO = $(BUILD)/metal_eco

.PHONY: metal-eco rehearsal-change route-changes

metal-eco:
	test -f $(BASE_RESULTS)/6_final.odb && test -f $(CHANGE)
	rm -rf $(BUILD)
	mkdir -p $(BUILD)/start $(METAL_ECO)
	cp -a $(BASE)/synth $(BASE)/floorplan $(BASE)/spares $(BASE)/scan $(BASE)/objects $(BASE)/results $(BUILD)/
	mkdir -p $(BUILD)/logs/asap7/cqi_engine/base $(BUILD)/reports/asap7/cqi_engine/base
	cp $(BASE_RESULTS)/6_final.def $(BUILD)/start/6_final.def
	cp $(CHANGE) $(METAL_ECO)/change.txt
	cd $(PROJECT) && METAL_ECO_DB=$(BASE_RESULTS)/6_final.odb METAL_ECO_CHANGE=$(METAL_ECO)/change.txt \
		METAL_ECO_DIR=$(METAL_ECO) METAL_ECO_OUT=$(FLOW_RESULTS)/6_1_fill.odb \
		METAL_ECO_CHAINS=$(BASE)/scan/chains.txt METAL_ECO_CHAINS_OUT=$(BUILD)/scan/chains.txt \
		SPARE_GROUP_FILE=$(PROJECT)/flow/spare_group.txt \
		$(ROUTER_SCRIPT) $(PROJECT)/flow/metal_eco.tcl > $(METAL_ECO)/metal_eco.log 2>&1 || (tail -20 $(METAL_ECO)/metal_eco.log; false)
	rm -f $(FLOW_RESULTS)/6_final.*
	$(FLOW_AFTER_ROUTE) -o $(FLOW_RESULTS)/6_1_fill.odb -o $(FLOW_RESULTS)/6_1_fill.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	mkdir -p $(BUILD)/final
	$(PICTURE) -python $(PROJECT)/flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(FLOW_RESULTS)/6_final.def $(BUILD)/final/6_final.png

# Nets that the router wired anew in a metal-only ECO build, with their wire
# by layer before and after.
route-changes:
	python3 $(PROJECT)/scripts/route_changes.py --before $(BUILD)/start/6_final.def --after $(FLOW_RESULTS)/6_final.def \
		> $(METAL_ECO)/route_changes.txt
	head -n 10 $(METAL_ECO)/route_changes.txt

# The rehearsal's change, generated from a finished base.
rehearsal-change:
	test -n "$(CHANGE)"
	mkdir -p $(dir $(abspath $(CHANGE)))
	cd $(PROJECT) && REHEARSAL_DB=$(FLOW_RESULTS)/6_final.odb REHEARSAL_SPEF=$(FLOW_RESULTS)/6_final.spef \
		REHEARSAL_CHANGE=$(abspath $(CHANGE)) SPARE_GROUP_FILE=$(PROJECT)/flow/spare_group.txt \
		$(ROUTER_SCRIPT) $(PROJECT)/scripts/rehearsal_change.tcl

# BASE FINGERPRINT
# Cells, fill and taps of the final DEF in BUILD by name, master, place and
# orientation, written to its checks/ folder. Where BASE_FINGERPRINT names a
# committed fingerprint, the DEF must match it as well. The self-test checks
# the DEF against the fingerprint just written, then copies with one planted
# fault each, every one of which must fail. eco/base_rel20.fingerprint is
# release 2.0's base, written by the release run (rel20); release 2.0.1 was
# held to it. A release that keeps an earlier layout names that fingerprint
# here and runs base-fingerprint-check; this one builds its own.
BASE_FINGERPRINT ?=
FINGERPRINT = $(BUILD)/checks/base.fingerprint
FINAL_DEF_NAME = $(patsubst $(PROJECT)/%,%,$(abspath $(FLOW_RESULTS)/6_final.def))

.PHONY: base-fingerprint base-fingerprint-check base-fingerprint-selftest

base-fingerprint:
	mkdir -p $(BUILD)/checks
	cd $(PROJECT) && python3 scripts/base_fingerprint.py --def $(FINAL_DEF_NAME) --write $(FINGERPRINT) \
		--name $(notdir $(abspath $(BUILD)))

base-fingerprint-check:
	test -n "$(BASE_FINGERPRINT)"
	cd $(PROJECT) && python3 scripts/base_fingerprint.py --def $(FINAL_DEF_NAME) --check $(BASE_FINGERPRINT)

base-fingerprint-selftest:
	python3 $(PROJECT)/scripts/base_fingerprint_selftest.py --def $(FLOW_RESULTS)/6_final.def \
		--fingerprint $(FINGERPRINT) --out $(BUILD)/checks/fingerprint_selftest

# MASKS
# A metal-only ECO build's GDS against its base's, layer by layer, with BASE
# and BUILD as make metal-eco takes them; no layer below the first metal may
# differ. The self-test plants one shape in each copy of the base's GDS, on a
# front-end layer, inside a leaf cell, on a layer outside the map and on M3,
# and only the M3 copy may pass.
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
MASK_BASE_NAME ?= final layout of $(patsubst $(PROJECT)/%,%,$(abspath $(BASE)))

.PHONY: mask-compare mask-compare-selftest

mask-compare:
	test -n "$(BASE)"
	mkdir -p $(BUILD)/checks
	$(KLAYOUT_PYTHON) $(PROJECT)/scripts/mask_compare.py --base $(BASE_RESULTS)/6_final.gds --base-name "$(MASK_BASE_NAME)" \
		--new $(FLOW_RESULTS)/6_final.gds --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--report $(BUILD)/checks/masks.txt

mask-compare-selftest:
	test -n "$(BASE)"
	$(KLAYOUT_PYTHON) $(PROJECT)/scripts/mask_compare_selftest.py --base $(BASE_RESULTS)/6_final.gds \
		--out $(BUILD)/checks/mask_selftest

# LIBERTY AGAINST AN EARLIER BUILD
# The hand-off timing views against those of the build in BASE, arc by arc,
# for the integration notes.
liberty-diff:
	test -f $(BASE)/handoff/cqi_engine_ss.lib
	mkdir -p $(BUILD)/checks
	for corner in ss ff; do \
		python3 $(PROJECT)/scripts/liberty_diff.py --old $(BASE)/handoff/cqi_engine_$$corner.lib \
			--new $(HANDOFF)/cqi_engine_$$corner.lib --report $(BUILD)/checks/liberty_diff_$$corner.txt || exit 1; \
	done

# VIEW DIGESTS
# The final layout, netlist and parasitics and every hand-off view of BUILD
# against a base build's, by digest (GDS with its date fields masked).
view-digests:
	test -n "$(BASE)"
	mkdir -p $(BUILD)/checks
	python3 $(PROJECT)/scripts/view_digests.py --base $(abspath $(BASE)) --build $(abspath $(BUILD)) \
		--report $(BUILD)/checks/view_digests.txt

# HAND-OFF VIEWS
HANDOFF = $(BUILD)/handoff
VIEWS_SDC = { echo "set sdc_mode func"; sed '/set_driving_cell/d' $(PROJECT)/constraints/cqi_engine.sdc; }

handoff: $(HANDOFF)/cqi_engine_ff.lib

$(HANDOFF)/cqi_engine_ff.lib: $(BUILD)/final/6_final.png $(PROJECT)/flow/handoff.tcl $(PROJECT)/flow/abstract.py $(PROJECT)/constraints/cqi_engine.sdc
	$(MAKE) --no-print-directory views

# The views of the final database as it stands, without remaking the stages
# before it. A metal-only ECO build holds only the results that it copied
# from its base, so make handoff there would run the whole flow again.
.PHONY: views

views:
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/cqi_engine.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/cqi_engine.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/cqi_engine.spef
	$(VIEWS_SDC) > $(HANDOFF)/views.sdc
	cd $(PROJECT) && for job in "slow views" "fast views" "slow func" "slow shift"; do \
		set -- $$job; \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$1 HANDOFF_MODE=$$2 HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb \
			HANDOFF_TIMING_SETTINGS='$(VIEWS_TIMING_SETTINGS)' \
			$(ROUTER_SCRIPT) $(PROJECT)/flow/handoff.tcl > $(HANDOFF)/$$1_$$2.log 2>&1 || exit 1; \
	done
	python3 $(PROJECT)/flow/abstract.py --lef $(HANDOFF)/bounding_box.lef --def $(FLOW_RESULTS)/6_final.def \
		--out $(HANDOFF)/cqi_engine.lef
	rm $(HANDOFF)/views.sdc $(HANDOFF)/bounding_box.lef

# CHECKS
checks:
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(BUILD)/place/3_place.def
	python3 $(PROJECT)/scripts/slvt_share.py $(BUILD)/place/3_place.def
	python3 $(PROJECT)/scripts/l_utilization.py --max 75 $(CELL_LEFS) $(MEMORY_LEFS) $(BUILD)/place/3_place.def
	python3 $(PROJECT)/scripts/floorplan_targets.py --def $(BUILD)/place/3_place.def \
		--chains $(BUILD)/scan/chains.txt --config $(PROJECT)/flow/config.mk $(foreach lef,$(MEMORY_LEFS),--lef $(lef))

clean:
	rm -rf $(BUILD)

# OWN CHECKS
# LAYOUT_DB and SKEW_DEF default to placement. After routing, point them at
# the final database and DEF, and SKEW_SPEF at its parasitics.
LAYOUT_DB ?= $(FLOW_RESULTS)/3_place.odb
LAYOUT_NETLIST = $(BUILD)/checks/$(basename $(notdir $(LAYOUT_DB))).v
SKEW_DEF ?= $(BUILD)/place/3_place.def
SKEW_SPEF ?=
TIMER = openroad -no_init -no_splash -threads 4 -exit

.PHONY: scan-shift four-state equiv equiv-selftest skew

$(LAYOUT_NETLIST): $(LAYOUT_DB)
	mkdir -p $(BUILD)/checks
	NETLIST_FROM=$< NETLIST_TO=$@ $(ROUTER_SCRIPT) $(PROJECT)/scripts/write_netlist.tcl

scan-shift: $(LAYOUT_NETLIST)
	python3 $(PROJECT)/scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) --chains $(BUILD)/scan/chains.txt \
		--out $(BUILD)/checks/scan_shift

four-state: $(NETLIST)
	$(FOUR_STATE) $(BUILD)/checks/four_state $(NETLIST) $(wildcard $(LAYOUT_NETLIST))

equiv: $(NETLIST)
	$(EQUIVALENCE) $(BUILD)/checks/equiv $(LANES) $(NETLIST) $(RTL)

# The proof of the last equiv run, on a copy with one fault.
equiv-selftest:
	$(EQUIVALENCE_SELFTEST) $(BUILD)/checks/equiv

skew:
	mkdir -p $(BUILD)/checks
	for corner in SS FF; do \
		cd $(PROJECT) && SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SKEW_CORNER=$$corner \
			SKEW_REPORT=$(BUILD)/checks/skew_$$corner.txt $(TIMER) $(PROJECT)/scripts/clock_skew.tcl || exit 1; \
	done

# SPARE CELLS
# Count, ties, scan and reach of the spare cells, on the final DEF unless
# SPARE_DEF names another; after a metal-only change SPARE_CHANGES names its
# change record, and the base's final DEF in start/ gives the used spares'
# places. The self-test plants three faults, each in a copy, and after a
# change three more in the wiring, the chains and the record.
SPARE_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_CHANGES ?=
SPARE_CHECK_ARGS = $(foreach lef,$(CELL_LEFS) $(MEMORY_LEFS),--lef $(lef)) --group $(PROJECT)/flow/spare_group.txt \
	--chains $(BUILD)/scan/chains.txt --reach 25 --min-pct 1 --max-pct 2
SPARE_CHANGE_ARGS = $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES) --base $(BUILD)/start/6_final.def)

.PHONY: spare-check spare-check-selftest spare-picture

spare-check:
	mkdir -p $(BUILD)/checks
	python3 $(PROJECT)/scripts/spare_check.py --def $(SPARE_DEF) $(SPARE_CHECK_ARGS) --table $(BUILD)/checks/spares.tsv \
		$(SPARE_CHANGE_ARGS)

spare-check-selftest:
	python3 $(PROJECT)/scripts/spare_check_selftest.py --def $(SPARE_DEF) $(SPARE_CHECK_ARGS) $(SPARE_CHANGE_ARGS) \
		--out $(BUILD)/checks/spare_selftest

spare-picture:
	python3 $(PROJECT)/scripts/spare_picture.py --def $(FLOW_RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
		$(foreach lef,$(MEMORY_LEFS),--lef $(lef)) --out $(BUILD)/final/spare_groups.png --name $(notdir $(BUILD))

# CLOCK TREE AND ESTIMATES
# Insertion delay and skew of clk by leg of the L on the final layout, and the
# estimate after the tree against extraction for the worst routed paths.
ROUTED_DB = $(firstword $(wildcard $(FLOW_RESULTS)/5_route_unrepaired.odb) $(FLOW_RESULTS)/5_route.odb)

.PHONY: clock-legs clock-network correlation

clock-legs:
	mkdir -p $(BUILD)/checks
	cd $(PROJECT) && LEGS_DEF=$(FLOW_RESULTS)/6_final.def LEGS_SPEF=$(FLOW_RESULTS)/6_final.spef \
		LEGS_REPORT=$(BUILD)/checks/clock_legs_SS.txt $(TIMER) $(PROJECT)/scripts/clock_legs.tcl

# The clock network by leg, level and gate at SS and FF, the latency below the
# shared part of the 200 worst setup paths, and the clock power at TT on the
# workload's pin activities, which sign-off's power check annotates for the
# same layout (NETWORK_ACTIVITY). The mean insertion of clk at SS and the
# network's power at TT, without the sinks' pins, are held to the targets.
NETWORK_ACTIVITY ?= $(BUILD)/signoff/activity/activity.tcl
NETWORK_MAX_INSERTION_PS = 250
NETWORK_MAX_POWER_MW = 3.92
NETWORK_NAME ?= $(notdir $(BUILD))
NETWORK_TABLES = $(BUILD)/checks/clock_network

clock-network:
	mkdir -p $(NETWORK_TABLES)
	cd $(PROJECT) && for job in "SS 200 -" "FF 0 -" "TT 0 $(NETWORK_ACTIVITY)"; do \
		set -- $$job; \
		NETWORK_DEF=$(FLOW_RESULTS)/6_final.def NETWORK_SPEF=$(FLOW_RESULTS)/6_final.spef NETWORK_OUT=$(NETWORK_TABLES) \
			NETWORK_CORNER=$$1 NETWORK_PATHS=$$2 NETWORK_ACTIVITY=$$(test "$$3" = - || echo $$3) \
			$(TIMER) $(PROJECT)/scripts/clock_network.tcl > $(NETWORK_TABLES)/$$1.log 2>&1 \
			|| { tail -n 5 $(NETWORK_TABLES)/$$1.log; exit 1; }; \
	done
	python3 $(PROJECT)/scripts/clock_network.py --tables $(NETWORK_TABLES) --name $(NETWORK_NAME) \
		--report $(BUILD)/checks/clock_network.txt --json $(BUILD)/checks/clock_network.json \
		--max-insertion-ps $(NETWORK_MAX_INSERTION_PS) --max-power-mw $(NETWORK_MAX_POWER_MW)

correlation:
	python3 $(PROJECT)/scripts/estimate_correlation.py --timer "$(ROUTER_SCRIPT)" \
		--routed-db $(ROUTED_DB) --routed-sdc $(FLOW_RESULTS)/5_route.sdc --spef $(FLOW_RESULTS)/5_route_report.spef \
		--cts-db $(FLOW_RESULTS)/4_cts.odb --cts-sdc $(FLOW_RESULTS)/4_cts.sdc \
		--estimate-tcl $(LAYER_PARASITICS_FILE) --same-netlist --out $(BUILD)/correlation

# ROUTING USAGE
# Nets per g-cell in the global router's guides over the free tracks, one
# picture per layer pair, beside the routed layout's picture.
.PHONY: usage-map

usage-map:
	python3 $(PROJECT)/scripts/usage_map.py --guides $(FLOW_RESULTS)/route.guide --def $(BUILD)/route/5_route.def \
		--tech-lef $(TECH_LEF) $(foreach lef,$(MEMORY_LEFS),--lef $(lef)) --out $(BUILD)/route --name $(notdir $(BUILD))

# STANDBY LEAKAGE
# Leakage at TT by threshold voltage on the final netlist and parasitics, with
# the spare cells' share, then by unit with the part in SLVT cells.
.PHONY: leakage

leakage:
	mkdir -p $(BUILD)/checks
	PLATFORM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM NETLIST=$(FLOW_RESULTS)/6_final.v SPEF=$(FLOW_RESULTS)/6_final.spef \
		sta -no_init -no_splash -exit $(PROJECT)/scripts/leakage.tcl > $(BUILD)/checks/leakage.log 2>&1 \
		|| (tail -5 $(BUILD)/checks/leakage.log; false)
	sed -n '/^group/,$$p' $(BUILD)/checks/leakage.log | tee $(BUILD)/checks/leakage.txt
	grep -q '^unit' $(BUILD)/checks/leakage.txt

# RESET TO OUTPUTS
# The time from each reset pin to the handshake outputs that it forces low, at
# SS on the final layout (integration notes, section Resets).
.PHONY: reset-outputs

reset-outputs:
	mkdir -p $(BUILD)/checks
	PLATFORM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM NETLIST=$(FLOW_RESULTS)/6_final.v SPEF=$(FLOW_RESULTS)/6_final.spef \
		SDC=$(PROJECT)/constraints/func.sdc sta -no_init -no_splash -exit $(PROJECT)/scripts/reset_outputs.tcl \
		> $(BUILD)/checks/reset_outputs.log 2>&1 || (tail -5 $(BUILD)/checks/reset_outputs.log; false)
	grep '^reset outputs: ' $(BUILD)/checks/reset_outputs.log
	grep -q '^RESET OUTPUTS DONE' $(BUILD)/checks/reset_outputs.log

# POWER REPORT
# Sign-off's workload power of the final layout in BUILD by unit, class,
# register group and memory, with the candidates for gating, written to
# POWER_OUT. BUILD may also name a make signoff folder (build/rel20), whose
# layout build is its signoff/. The register activity comes from the
# workload run again under a top that samples the RTL's registers.
POWER_OUT ?= $(BUILD)/reports/power
POWER_NAME ?= $(notdir $(abspath $(BUILD)))
POWER_SAMPLES = $(POWER_OUT)/workload
MACRO_LIBS = $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

.PHONY: power-report

power-report:
	mkdir -p $(POWER_OUT)
	python3 $(PROJECT)/scripts/register_sampler.py --out $(POWER_SAMPLES) $(RTL)
	$(POWER_WORKLOAD) $(POWER_SAMPLES) $(POWER_SAMPLES)/power_sampler.sv $(PROJECT)/tb/cqi_engine_tb.sv $(RTL)
	python3 $(PROJECT)/scripts/power_report.py --build $(BUILD) --name $(POWER_NAME) --samples $(POWER_SAMPLES) \
		--limits $(PROJECT)/signoff/cqi_engine.limits.toml --units $(PROJECT)/scripts/cell_units.txt \
		$(foreach lib,$(MACRO_LIBS),--macro-lib $(lib)) --out $(POWER_OUT) > $(POWER_OUT)/summary.log 2>&1 \
		|| { tail -n 1 $(POWER_OUT)/summary.log; exit 1; }
	tail -n 1 $(POWER_OUT)/summary.log

# CLOCK TREE PICTURE
# The routed nets of clk on the final layout as trunk, gated branches and
# leaves, with the clock gates and the root buffer marked.
.PHONY: clock-picture

clock-picture:
	python3 $(PROJECT)/scripts/clock_picture.py --def $(FLOW_RESULTS)/6_final.def \
		--stages $(BUILD)/checks/clock_network/stages_SS.tsv --tech-lef $(TECH_LEF) \
		$(foreach lef,$(MEMORY_LEFS),--lef $(lef)) --out $(BUILD)/final/clock_tree.png --name $(notdir $(BUILD))

# HAND-OFF VIEW CHECKS
# The abstract against the final DEF, and each corner's timing view against
# the block's own timing on the hand-off netlist and parasitics.
VIEWS_CHECKS = $(BUILD)/checks/views
VIEWS_TIMER = sta -no_init -no_splash -threads 4 -exit

.PHONY: check-views check-views-lef check-views-SS check-views-FF check-views-selftest

check-views:
	$(MAKE) --no-print-directory -k check-views-lef check-views-SS check-views-FF

check-views-lef:
	python3 $(PROJECT)/scripts/check_lef.py --lef $(HANDOFF)/cqi_engine.lef --def $(FLOW_RESULTS)/6_final.def

$(VIEWS_CHECKS)/views.sdc: $(PROJECT)/constraints/cqi_engine.sdc
	mkdir -p $(VIEWS_CHECKS)
	$(VIEWS_SDC) > $@

check-views-SS check-views-FF: check-views-%: $(VIEWS_CHECKS)/views.sdc
	cd $(PROJECT) && python3 scripts/check_liberty.py --corner $* --lib $(HANDOFF)/cqi_engine_$(subst S,s,$(subst F,f,$*)).lib \
		--netlist $(HANDOFF)/cqi_engine.v --spef $(HANDOFF)/cqi_engine.spef --sdc $< --timer "$(VIEWS_TIMER)" \
		--timing $(VIEWS_CHECKS)/arcs_$*.csv --report $(VIEWS_CHECKS)/compare_$*.txt

# Each check is run once more on a copy with one pin moved or one arc 5 ps
# off, against the block arcs that check-views measured, and must fail there.
check-views-selftest:
	python3 $(PROJECT)/scripts/views_selftest.py --lef $(HANDOFF)/cqi_engine.lef --def $(FLOW_RESULTS)/6_final.def \
		--lib $(HANDOFF)/cqi_engine_ss.lib --sdc $(VIEWS_CHECKS)/views.sdc --timing $(VIEWS_CHECKS)/arcs_SS.csv \
		--out $(VIEWS_CHECKS)/selftest

# CHECKS ON THE FINAL LAYOUT
FINAL_SETTINGS = LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb SKEW_DEF=$(FLOW_RESULTS)/6_final.def \
	SKEW_SPEF=$(FLOW_RESULTS)/6_final.spef

.PHONY: layout-netlist final-scan-shift final-four-state final-skew final-slvt final-utilization final-floorplan

layout-netlist: $(LAYOUT_NETLIST)

final-scan-shift final-skew:
	$(MAKE) --no-print-directory $(subst final-,,$@) $(FINAL_SETTINGS)

final-four-state:
	$(MAKE) --no-print-directory layout-netlist four-state $(FINAL_SETTINGS)

final-slvt:
	python3 $(PROJECT)/scripts/slvt_share.py $(FLOW_RESULTS)/6_final.def

final-utilization:
	python3 $(PROJECT)/scripts/l_utilization.py --max 75 $(CELL_LEFS) $(MEMORY_LEFS) $(FLOW_RESULTS)/6_final.def

final-floorplan:
	python3 $(PROJECT)/scripts/floorplan_targets.py --def $(FLOW_RESULTS)/6_final.def \
		--chains $(BUILD)/scan/chains.txt --config $(PROJECT)/flow/config.mk $(foreach lef,$(MEMORY_LEFS),--lef $(lef)) \
		$(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES))

# LEF AGAINST RELEASE 1.3
# The hand-off LEF's outline and pins must equal those of release 1.3, which
# are held in a committed extract of its LEF. Obstruction differences are
# listed by layer and not judged. The self-test plants a moved pin, a renamed
# pin and a changed outline, each in a copy, and every one must fail.
LEF_REFERENCE = $(PROJECT)/flow/lef_release13.txt

.PHONY: lef-compare lef-compare-selftest

lef-compare:
	python3 $(PROJECT)/scripts/lef_compare.py compare --lef $(HANDOFF)/cqi_engine.lef --reference $(LEF_REFERENCE) \
		--report $(BUILD)/checks/lef_compare.txt

lef-compare-selftest:
	python3 $(PROJECT)/scripts/lef_compare_selftest.py --lef $(HANDOFF)/cqi_engine.lef --tech-lef $(TECH_LEF) \
		--out $(BUILD)/checks/lef_compare_selftest

# SIGN-OFF
# Rebuilds to the hand-off views in its own folder, runs the sign-off command
# on it and then every own check on the final layout, and beside those the
# metal-only ECO rehearsal on a copy of it with its own whole sign-off run.
# make signoff RECORD=1 writes the base's figures to the runs table.
SIGNOFF_BUILD ?= $(PROJECT)/build/signoff
SIGNOFF_OPTIONS = $(if $(filter 1,$(RECORD)),--record)
# Named apart from MAKE, so that make -n prints the driver line without
# running it and the sign-off command behind it.
SIGNOFF_MAKE = $(MAKE)

.PHONY: signoff

signoff:
	cd $(PROJECT) && bash scripts/signoff.sh "$(SIGNOFF_MAKE) --no-print-directory -C $(PROJECT) BUILD=$(abspath $(SIGNOFF_BUILD)) LANES=$(LANES)" \
		$(abspath $(SIGNOFF_BUILD)) $(patsubst $(PROJECT)/%,%,$(abspath $(SIGNOFF_BUILD))) $(SIGNOFF_OPTIONS)

# MODEL AND CONTINUOUS INTEGRATION
.PHONY: model ci

model:
	cd $(PROJECT) && python3 model/check_model.py

ci:
	CI_BUILD=$(PROJECT)/build/ci $(PROJECT)/scripts/ci.sh
