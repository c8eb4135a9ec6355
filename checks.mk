# the project's own checks and the CI driver

.PHONY: ci check_assertions check_assertions_bad check_targets check_targets_bad

ci:
	scripts/ci

check_assertions:
	@mkdir -p $(LOGS)
	scripts/assertion_sim 2>&1 | tee $(LOGS)/check_assertions.log

check_assertions_bad:
	@mkdir -p $(LOGS)
	scripts/tests/assertion_sim_bad 2>&1 | tee $(LOGS)/check_assertions_bad.log

check_targets: $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	scripts/check_targets 2>&1 | tee $(LOGS)/check_targets.log

check_targets_bad: check_targets
	scripts/tests/check_targets_bad $(BUILD)/6_final.odb $(BUILD)/6_final.gds 2>&1 | tee $(LOGS)/check_targets_bad.log

# The whole sign-off: the command on the final layout, then the project's own scripts. Each runs even when an
# earlier one fails, and the target fails when any of them does.
.PHONY: signoff
signoff: $(BUILD)/6_final.gds views
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run signoff/xpb_slice.toml -j 12 --record 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	scripts/scan_shift_sim $(BUILD)/6_final.v 2>&1 | tee $(LOGS)/scan_shift_sim.log || status=1; \
	scripts/xstate_sim --netlist $(BUILD)/6_final.v --out build/checks/xstate_final 2>&1 | tee $(LOGS)/xstate_final.log || status=1; \
	scripts/check_targets 2>&1 | tee $(LOGS)/check_targets.log || status=1; \
	exit $$status
