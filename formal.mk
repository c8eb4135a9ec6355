# mutant proofs with SymbiYosys, and the runs that must find a counterexample

FORMAL := build/formal
FORMAL_SBY = sby -f -d $(FORMAL)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL)/$(1)_$(2).log 2>&1

.PHONY: formal formal_108 formal_reserve_invariants formal_reserve_invariants_bmc formal_reserve_follow formal_reserve_bmc \
	formal_reserve_bmc_long \
	formal_reserve_pdr formal_bad formal_bad_3 formal_bad_14 formal_bad_14_follow formal_108_scheduler \
	formal_bad_ports formal_bad_text

# formal_reserve_invariants does not close within its time limit yet, so this target fails
formal: formal_108 formal_reserve_invariants formal_reserve_invariants_bmc formal_reserve_follow formal_reserve_bmc

formal_bad: formal_bad_3 formal_bad_14 formal_bad_14_follow formal_108_scheduler formal_bad_ports formal_bad_text

$(FORMAL)/%.v: tests/formal/mutate.py rtl/xpb_output_scheduler.v rtl/xpb_crosspoint.v
	@mkdir -p $(@D)
	python3 tests/formal/mutate.py $* $@

# a proof passes only on a PASS from sby, so an undecided run fails the target
define formal_pass
	@mkdir -p $(FORMAL)
	@if $(call FORMAL_SBY,$(1),$(2)); then \
	  echo "PASS $(1) $(2): $$(grep -m 1 'DONE' $(FORMAL)/$(1)_$(2).log | sed 's/.*DONE/DONE/')"; \
	else \
	  echo "FAIL $(1) $(2): $$(grep -m 1 'DONE' $(FORMAL)/$(1)_$(2).log | sed 's/.*DONE/DONE/'), see $(FORMAL)/$(1)_$(2).log"; \
	  exit 1; \
	fi
endef

# a bad input passes only when sby reports FAIL with a counterexample trace
define formal_counterexample
	@mkdir -p $(FORMAL)
	@$(call FORMAL_SBY,$(1),$(2)); \
	if grep -q 'DONE (FAIL' $(FORMAL)/$(1)_$(2).log && ls $(FORMAL)/$(1)_$(2)/engine_0/trace*.vcd > /dev/null 2>&1; then \
	  echo "PASS $(1) $(2): counterexample, $$(grep -m 1 'failed assertion' $(FORMAL)/$(1)_$(2).log | sed 's/.* at //')"; \
	else \
	  echo "FAIL $(1) $(2): no counterexample, see $(FORMAL)/$(1)_$(2).log"; \
	  exit 1; \
	fi
endef

formal_108: $(FORMAL)/mutant_108.v
	$(call formal_pass,egress_pair,prove_108)

formal_reserve_invariants: $(FORMAL)/reserve_compare.v
	$(call formal_pass,crosspoint,invariants_reserve)

formal_reserve_invariants_bmc: $(FORMAL)/reserve_compare.v
	$(call formal_pass,crosspoint,invariants_bmc)

formal_reserve_follow: $(FORMAL)/reserve_compare.v
	$(call formal_pass,crosspoint,follow_reserve)

formal_reserve_bmc: $(FORMAL)/reserve_compare.v
	$(call formal_pass,crosspoint,bmc_reserve)

# long runs, kept out of the aggregate targets
formal_reserve_bmc_long: $(FORMAL)/reserve_compare.v
	$(call formal_pass,crosspoint,bmc_reserve_long)

formal_reserve_pdr: $(FORMAL)/reserve_compare.v
	$(call formal_pass,crosspoint,pdr_reserve)

formal_bad_3: $(FORMAL)/mutant_3.v
	$(call formal_counterexample,egress_pair,bad_3)

formal_bad_14: $(FORMAL)/mutant_14.v
	$(call formal_counterexample,crosspoint,bad_14)

formal_bad_14_follow: $(FORMAL)/mutant_14.v
	$(call formal_counterexample,crosspoint,bad_14_follow)

formal_108_scheduler: $(FORMAL)/mutant_108.v
	$(call formal_counterexample,scheduler,mutant_108)

# the scheduler harness with startable left unconnected must stop at the check of its ports
formal_bad_ports: $(FORMAL)/mutant_108.v
	@mkdir -p $(FORMAL)/bad_ports
	@sed '/\.startable(startable),/d' tests/formal/scheduler_miter.sv > $(FORMAL)/bad_ports/scheduler_miter.sv
	@sed 's|tests/formal/scheduler_miter.sv|$(FORMAL)/bad_ports/scheduler_miter.sv|' tests/formal/scheduler.sby \
	  > $(FORMAL)/bad_ports/scheduler.sby
	@sby -f -d $(FORMAL)/scheduler_bad_ports $(FORMAL)/bad_ports/scheduler.sby mutant_108 > $(FORMAL)/scheduler_bad_ports.log 2>&1; \
	if grep -q "problems in 'check -assert'" $(FORMAL)/scheduler_bad_ports.log; then \
	  echo "PASS scheduler bad_ports: $$(grep -m 1 -o "Found [0-9]* problems in 'check -assert'" $(FORMAL)/scheduler_bad_ports.log)"; \
	else \
	  echo "FAIL scheduler bad_ports: no unconnected port found, see $(FORMAL)/scheduler_bad_ports.log"; \
	  exit 1; \
	fi

# a mutant text that no longer matches its unit must stop mutate.py
formal_bad_text:
	@mkdir -p $(FORMAL)/bad_text/rtl
	@sed 's/cell_two <= cell_two_next;/cell_two <= cell_two_next ;/' rtl/xpb_output_scheduler.v \
	  > $(FORMAL)/bad_text/rtl/xpb_output_scheduler.v
	@if (cd $(FORMAL)/bad_text && python3 $(CURDIR)/tests/formal/mutate.py mutant_108 mutant_108.v) \
	  > $(FORMAL)/bad_text.log 2>&1; then \
	  echo "FAIL mutate.py bad_text: the edit was applied, see $(FORMAL)/bad_text.log"; \
	  exit 1; \
	elif grep -q 'holds its text 0 times' $(FORMAL)/bad_text.log; then \
	  echo "PASS mutate.py bad_text: $$(cat $(FORMAL)/bad_text.log)"; \
	else \
	  echo "FAIL mutate.py bad_text: stopped for another reason, see $(FORMAL)/bad_text.log"; \
	  exit 1; \
	fi
