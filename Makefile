SIGNOFF_CONFIG := signoff/dalesman_rxl.toml
SIGNOFF_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: test bench early clean

# checks that every landing passes
test:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_GROUPS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

-include flow/flow.mk
-include model/model.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DB)

clean:
	rm -rf build/*
