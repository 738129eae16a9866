# port traces of sign-off's mutants against the unmutated model, in the top bench

MUTANT_SIGNOFF ?= build/signoff/ccu_top
MUTANT_TRACE_LIST ?= tests/mutant_traces.txt
MUTANT_TRACES = $(if $(SIM_BENCH_RUN),,$(error SIM_BENCH_RUN is not set: tools/tools.mk names the simulator)) \
  python3 scripts/mutant_traces.py --design designs/ccu_top.json --signoff $(MUTANT_SIGNOFF) \
  --simulator "$(call SIM_BENCH_RUN,ccu_top_tb,$(1)/cache)" --work $(1)

.PHONY: check-mutant-traces test-mutant-traces

check-mutant-traces: scripts/mutant_traces.py
	$(call MUTANT_TRACES,build/mutant_traces) --list $(MUTANT_TRACE_LIST)

# The check must fail on the first mutant that the bench catches, listed as changing no port.
MUTANT_TRACES_TEST := build/test_mutant_traces
test-mutant-traces: scripts/mutant_traces.py
	@mkdir -p $(MUTANT_TRACES_TEST)
	awk -F, '$$3 == "caught" { print $$1, "none"; exit }' $(MUTANT_SIGNOFF)/mutants/mutants.csv > $(MUTANT_TRACES_TEST)/caught.txt
	grep -q "^[0-9]* none$$" $(MUTANT_TRACES_TEST)/caught.txt
	status=0; $(call MUTANT_TRACES,$(MUTANT_TRACES_TEST)/work) --list $(MUTANT_TRACES_TEST)/caught.txt \
	  > $(MUTANT_TRACES_TEST)/run.txt 2>&1 || status=$$?; cat $(MUTANT_TRACES_TEST)/run.txt; test $$status -eq 1
	grep -q "^MUTANT TRACES FAIL mutant $$(cut -d' ' -f1 $(MUTANT_TRACES_TEST)/caught.txt): ports differ in [1-9][0-9]* of [0-9]* runs, expected none$$" \
	  $(MUTANT_TRACES_TEST)/run.txt
	@echo "mutant trace check refused the caught mutant $$(cut -d' ' -f1 $(MUTANT_TRACES_TEST)/caught.txt) listed as changing no port"
