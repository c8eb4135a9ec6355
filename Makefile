SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export PYTHON_EXE ?= python3

DESIGN := xpb_slice
BUILD ?= build/$(DESIGN)
export BUILD_DIR := $(abspath $(BUILD))
PLATFORM := build/platform
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -exit -no_init -threads 6
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_COMMON := flow/config.tcl flow/library.tcl
PLATFORM_INPUTS := flow/config.tcl flow/platform.tcl
SYNTH_INPUTS := flow/config.tcl flow/synth.tcl flow/abc.script design.json $(RTL)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/power_grid.tcl \
	flow/pins.tcl constraints/xpb_slice_func.sdc
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl constraints/xpb_slice_func.sdc
PLACE_REPORT_INPUTS := $(FLOW_COMMON) flow/place_reports.tcl flow/layout_image.py constraints/xpb_slice_func.sdc
CTS_INPUTS := $(FLOW_COMMON) flow/post_place.tcl flow/clock.tcl flow/cts.tcl flow/scan_reorder.tcl flow/port_clock.tcl \
	constraints/xpb_slice_func.sdc
CTS_REPAIR_INPUTS := $(FLOW_COMMON) flow/post_place.tcl flow/clock.tcl flow/cts_repair.tcl flow/port_clock.tcl \
	constraints/xpb_slice_func.sdc
GRT_INPUTS := $(FLOW_COMMON) flow/post_place.tcl flow/clock.tcl flow/global_route.tcl constraints/xpb_slice_func.sdc
ROUTE_INPUTS := $(FLOW_COMMON) flow/detail_route.tcl flow/rail_stacks.tcl
REPAIR_INPUTS := $(FLOW_COMMON) flow/route_repair.tcl flow/post_place.tcl flow/clock.tcl flow/port_clock.tcl
SWAP_INPUTS := $(FLOW_COMMON) flow/post_place.tcl flow/clock.tcl flow/port_clock.tcl flow/swap.tcl flow/swap_apply.tcl flow/swap_hold.tcl flow/swap_report.tcl \
	constraints/xpb_slice_func.sdc
SPLIT_INPUTS := $(FLOW_COMMON) flow/clock_split.tcl flow/route_repair.tcl flow/post_place.tcl flow/clock.tcl \
	constraints/xpb_slice_func.sdc
HOLD_INPUTS := $(FLOW_COMMON) flow/hold_eco.tcl flow/route_repair.tcl flow/post_place.tcl flow/clock.tcl \
	constraints/xpb_slice_func.sdc
ECO_INPUTS := $(FLOW_COMMON) flow/post_place.tcl flow/clock.tcl flow/eco.tcl constraints/xpb_slice_func.sdc
FINAL_INPUTS := $(FLOW_COMMON) flow/final.tcl flow/layout_image.py flow/floorplan_image.py constraints/xpb_slice_func.sdc

.PHONY: all platform synth floorplan place cts global_route route repair split swap hold eco final check_floorplan check_floorplan_bad check_xstate check_xstate_bad \
	check_scan check_scan_bad clean FORCE

all: place check_floorplan

platform: $(PLATFORM)/asap7_tech_m7.lef
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place_timing.rpt
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
repair: $(BUILD)/5_2_repair.odb
split: $(BUILD)/5_2_split.odb
swap: $(BUILD)/5_3_swap.odb
hold: $(BUILD)/5_4_hold.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb

# A stage reruns when the content of its inputs changes, since a fresh checkout gives every file a new date.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS); $(if $(STAGE_SETTINGS),echo "$(STAGE_SETTINGS)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/platform.sha: STAGE_INPUTS = $(PLATFORM_INPUTS) $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
$(STAMPS)/synth.sha: STAGE_INPUTS = $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sha: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/place.sha: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/place_reports.sha: STAGE_INPUTS = $(PLACE_REPORT_INPUTS)
$(STAMPS)/cts.sha: STAGE_INPUTS = $(CTS_INPUTS)
$(STAMPS)/cts_repair.sha: STAGE_INPUTS = $(CTS_REPAIR_INPUTS)
$(STAMPS)/grt.sha: STAGE_INPUTS = $(GRT_INPUTS)
$(STAMPS)/route.sha: STAGE_INPUTS = $(ROUTE_INPUTS)
$(STAMPS)/route.sha: STAGE_SETTINGS = ROUTE_THREADS=$(ROUTE_THREADS)
$(STAMPS)/repair.sha: STAGE_INPUTS = $(REPAIR_INPUTS)
$(STAMPS)/split.sha: STAGE_INPUTS = $(SPLIT_INPUTS)
$(STAMPS)/swap.sha: STAGE_INPUTS = $(SWAP_INPUTS)
$(STAMPS)/swap.sha: STAGE_SETTINGS = SWAP_FROM=$(SWAP_FROM)
$(STAMPS)/hold.sha: STAGE_INPUTS = $(HOLD_INPUTS)
$(STAMPS)/eco.sha: STAGE_INPUTS = $(ECO_INPUTS)
# the stage also reruns when it takes another database; the database itself is a prerequisite made here
$(STAMPS)/final.sha: STAGE_INPUTS = $(FINAL_INPUTS)
$(STAMPS)/final.sha: STAGE_SETTINGS = FINAL_FROM=$(FINAL_FROM)

$(PLATFORM)/asap7_tech_m7.lef: $(STAMPS)/platform.sha
	@mkdir -p $(LOGS)
	tclsh flow/platform.tcl 2>&1 | tee $(LOGS)/0_platform.log

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha $(PLATFORM)/asap7_tech_m7.lef
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
	@tail -n 4 $(BUILD)/reports/1_synth_stat.rpt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD)/1_synth.v
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_place.odb: $(STAMPS)/place.sha $(BUILD)/2_floorplan.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(BUILD)/4_1_tree.odb: $(STAMPS)/cts.sha $(BUILD)/3_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log

$(BUILD)/4_cts.odb: $(STAMPS)/cts_repair.sha $(BUILD)/4_1_tree.odb
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha $(BUILD)/4_cts.odb
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# the router's thread count; flow/detail_route.tcl says why and checks memory and swap for it
export ROUTE_THREADS ?= 12
$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha $(BUILD)/5_1_grt.odb
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# the nets of the router's last markers routed again alone
$(BUILD)/5_2_repair.odb: $(STAMPS)/repair.sha $(BUILD)/5_2_route.odb
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_2_repair.log

# Clock leaves split on the routed database wherever a macro stands between a leaf buffer and some of its
# registers, outside the sign-off chain since the tree stage splits such leaves before routing; the swaps take its
# database with SWAP_FROM=5_2_split.
$(BUILD)/5_2_split.odb: $(STAMPS)/split.sha $(BUILD)/5_2_repair.odb
	$(OPENROAD) flow/clock_split.tcl 2>&1 | tee $(LOGS)/5_2_split.log

# setup repaired by threshold swaps on extracted parasitics of the routed design, with no new routing
export SWAP_FROM ?= 5_2_repair
$(BUILD)/5_3_swap.odb: $(STAMPS)/swap.sha $(BUILD)/$(SWAP_FROM).odb
	$(OPENROAD) flow/swap.tcl 2>&1 | tee $(LOGS)/5_3_swap.log
	SWAP_STEP=setup $(OPENROAD) flow/swap_apply.tcl 2>&1 | tee $(LOGS)/5_3_swap_apply.log
	SWAP_STEP=hold $(OPENROAD) flow/swap_apply.tcl 2>&1 | tee $(LOGS)/5_3_swap_hold.log

# hold repaired with new buffers after the swaps, each group's nets routed again in a window of their pins; outside
# the sign-off chain until a sign-off run of its result (make final FINAL_FROM=5_4_hold)
$(BUILD)/5_4_hold.odb: $(STAMPS)/hold.sha $(BUILD)/5_3_swap.odb
	$(OPENROAD) flow/hold_eco.tcl 2>&1 | tee $(LOGS)/5_4_hold.log

# the ECO round with new buffers, outside the sign-off chain (its detailed route does not converge, see run 010)
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha $(BUILD)/5_2_route.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# The final stage takes the routed database after the threshold swaps; FINAL_FROM=5_4_hold takes the hold stage's,
# which is not yet part of the sign-off chain (no sign-off run of its result yet), and FINAL_FROM=5_3_eco the ECO
# round's.
export FINAL_FROM ?= 5_3_swap
$(BUILD)/6_final.odb: $(STAMPS)/final.sha $(BUILD)/$(FINAL_FROM).odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# timing, regions, congestion and a picture of the placed design
$(BUILD)/reports/3_place_timing.rpt: $(STAMPS)/place_reports.sha $(BUILD)/3_place.odb
	$(OPENROAD) flow/place_reports.tcl 2>&1 | tee $(LOGS)/3_place_reports.log

check_floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# the check must reject a copy of the placed design with one macro flipped and one pin moved
check_floorplan_bad: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/spoil_floorplan.tcl 2>&1 | tee $(LOGS)/spoil_floorplan.log
	@if DATABASE=$(BUILD)/spoiled.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else \
		grep '^FAIL' $(LOGS)/check_floorplan_bad.log; \
		grep -q '^FAIL macro orientation' $(LOGS)/check_floorplan_bad.log && \
		grep -q '^FAIL pin sides' $(LOGS)/check_floorplan_bad.log; \
	fi

check_xstate: $(BUILD)/1_synth.v
	scripts/xstate_sim

check_xstate_bad: $(BUILD)/1_synth.v
	scripts/tests/xstate_sim_bad $(BUILD)/1_synth.v

check_scan: $(BUILD)/3_place.odb
	scripts/scan_shift_sim $(BUILD)/3_place.odb

check_scan_bad: $(BUILD)/3_place.odb
	scripts/tests/scan_shift_sim_bad $(BUILD)/3_place.odb

clean:
	rm -rf $(BUILD) $(PLATFORM)

include checks.mk
include flow/views.mk
-include model/model.mk
