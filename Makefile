SIGNOFF_CONFIG := signoff/dalesman_rxl.toml
SIGNOFF_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: test bench early signoff clean pending-rule-test

# checks that every landing passes
test:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_GROUPS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DB)

# every result from the RTL to the GDS, then the project's checks and the whole sign-off run
signoff: gds
	scripts/project_checks.sh

# the project checks' pending rule on stub logs, then on a planted fault, which must fail
pending-rule-test:
	scripts/pending_rule_test.sh
	@mkdir -p build
	@if scripts/pending_rule_test.sh --fault > build/pending_rule_fault.log 2>&1; then \
	  cat build/pending_rule_fault.log; echo "FAIL the pending rule's test passed a planted fault"; exit 1; \
	else echo "the pending rule's test failed the planted fault, as expected"; fi

clean:
	rm -rf build/*
