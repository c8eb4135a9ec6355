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
