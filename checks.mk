# the project's own checks and the CI driver

.PHONY: ci check_assertions check_assertions_bad check_targets check_targets_bad check_views check_views_bad check_liberty \
	check_liberty_bad check_port_skew_bad layout_digest \
	check_terminator check_terminator_bad check_throughput

ci:
	scripts/ci

check_assertions:
	@mkdir -p $(LOGS)
	scripts/assertion_sim 2>&1 | tee $(LOGS)/check_assertions.log

check_assertions_bad:
	@mkdir -p $(LOGS)
	scripts/tests/assertion_sim_bad 2>&1 | tee $(LOGS)/check_assertions_bad.log

# packets cut short while the shared slots are held, and two packets of one priority cut back to back, end with
# their terminators within the bounds, at CLASSES 6 and 8
check_terminator:
	@mkdir -p $(LOGS)
	scripts/terminator_sim 2>&1 | tee $(LOGS)/check_terminator.log

# the runs must fail on a copy of the RTL whose terminator waits for a free slot again, and on one whose mark
# assertion reads the entry after the shift
check_terminator_bad:
	@mkdir -p $(LOGS)
	scripts/tests/terminator_sim_bad 2>&1 | tee $(LOGS)/check_terminator_bad.log

# egress rate under loaded even-length traffic; fails while the worst run is below 1.0 flit per cycle
check_throughput:
	@mkdir -p $(LOGS)
	scripts/throughput_sim 2>&1 | tee $(LOGS)/check_throughput.log

# the flow's port-skew stage check must stop on a spoiled tree database
check_port_skew_bad: $(BUILD)/4_1_tree.odb
	@mkdir -p $(LOGS)
	scripts/tests/check_port_skew_bad $(BUILD) 2>&1 | tee $(LOGS)/check_port_skew_bad.log

# digests of the placed, tree and global-route databases, to compare two builds of one commit
layout_digest: $(BUILD)/5_1_grt.odb
	@mkdir -p $(LOGS)
	scripts/layout_digest $(BUILD) 2>&1 | tee $(BUILD)/reports/layout_digest.txt

check_targets: $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	scripts/check_targets 2>&1 | tee $(LOGS)/check_targets.log

check_targets_bad: check_targets
	scripts/tests/check_targets_bad $(BUILD)/6_final.odb $(BUILD)/6_final.gds 2>&1 | tee $(LOGS)/check_targets_bad.log

# the hand-off views against the layout, and the timing model against flat timing of the layout
HANDOFF_VIEWS := $(addprefix $(BUILD)/views/$(DESIGN),.lef .v _power.v _SS.lib _TT.lib _FF.lib _SS_min.lib _TT_min.lib _FF_min.lib)

check_views: $(HANDOFF_VIEWS) $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	scripts/check_views --build $(BUILD) 2>&1 | tee $(LOGS)/check_views.log

# the check must reject an abstract with pins moved, swapped and removed, a supply shape on M6 and shapes on M8 and V7
check_views_bad: $(HANDOFF_VIEWS) $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	scripts/tests/check_views_bad $(BUILD) 2>&1 | tee $(LOGS)/check_views_bad.log

check_liberty: $(HANDOFF_VIEWS) $(BUILD)/6_final.v $(BUILD)/6_final.spef
	@mkdir -p $(LOGS)
	scripts/check_liberty --build $(BUILD) 2>&1 | tee $(LOGS)/check_liberty.log

# the check must find a slow model whose egress arcs are 40 ps short, and models whose ingress setup and hold values are 30 ps low
check_liberty_bad: $(HANDOFF_VIEWS) $(BUILD)/6_final.v $(BUILD)/6_final.spef
	@mkdir -p $(LOGS)
	scripts/tests/check_liberty_bad $(BUILD) 2>&1 | tee $(LOGS)/check_liberty_bad.log

# The whole sign-off: the command on the final layout and, beside it, the project's own scripts and the
# bad-input test of the flow's port-skew stage check, which read only the build folder. Each runs even when
# another fails, each log is printed when all have ended, and the target fails when any of them does.
OWN_SIGNOFF_LOGS := scan_shift_sim xstate_final check_targets check_views check_liberty check_port_skew_bad
.PHONY: signoff
signoff: $(BUILD)/6_final.gds views
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run signoff/xpb_slice.toml -j 12 --record > $(LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	{ own=0; \
	scripts/scan_shift_sim $(BUILD)/6_final.v > $(LOGS)/scan_shift_sim.log 2>&1 || own=1; \
	scripts/xstate_sim --netlist $(BUILD)/6_final.v --out build/checks/xstate_final > $(LOGS)/xstate_final.log 2>&1 || own=1; \
	scripts/check_targets > $(LOGS)/check_targets.log 2>&1 || own=1; \
	scripts/check_views --build $(BUILD) > $(LOGS)/check_views.log 2>&1 || own=1; \
	scripts/check_liberty --build $(BUILD) > $(LOGS)/check_liberty.log 2>&1 || own=1; \
	scripts/tests/check_port_skew_bad $(BUILD) > $(LOGS)/check_port_skew_bad.log 2>&1 || own=1; \
	exit $$own; } & own_pid=$$!; \
	wait $$own_pid || status=1; \
	wait $$signoff_pid || status=1; \
	for log in $(OWN_SIGNOFF_LOGS) signoff; do echo "== $$log"; cat $(LOGS)/$$log.log; done; \
	exit $$status
