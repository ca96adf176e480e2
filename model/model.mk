MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --quiet --threads 1 --pack-state off
MODEL_CC := cc -std=c11 -O2 -mcx16

MODEL_CHECKERS := link_protocol receive_pipeline receive_pipeline_framing

# seeded faults, each of which the checker must report
MODEL_FAULTS := \
  link_protocol:1 link_protocol:2 link_protocol:3 link_protocol:4 \
  link_protocol:5 link_protocol:6 link_protocol:7 link_protocol:8 \
  receive_pipeline:1 receive_pipeline:2 receive_pipeline_framing:3

.PHONY: model model-faults model-tool
.SECONDARY:

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur not found; install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# early phy_sof needs the framing state, so it is checked with a one-entry queue
$(MODEL_BUILD)/receive_pipeline_framing.m: $(MODEL_SOURCE)/receive_pipeline.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EARLY_SOF : false;/  EARLY_SOF : true;/' \
	    -e 's/^  ENTRIES : 2;/  ENTRIES : 1;/' \
	    -e 's/^  CHANNEL_LIMIT : 2;/  CHANNEL_LIMIT : 1;/' $< > $@
	@test $$(grep -c -e '^  EARLY_SOF : true;' -e '^  ENTRIES : 1;' -e '^  CHANNEL_LIMIT : 1;' $@) = 3 || \
	  { echo "model: framing sizes not set in $@" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a checker passes only if it ends in time and reports no error
define run_checker
status=0; timeout $(MODEL_TIME_LIMIT) $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $(2); then \
  grep -A3 'error trace for the error\|violated' $(2) >&2; echo "model: $(1) failed, see $(2)" >&2; exit 1; fi; \
grep -A2 'State Space Explored' $(2) | tail -n 1
endef

model: $(MODEL_CHECKERS:%=$(MODEL_BUILD)/%.checker)
	@for checker in $(MODEL_CHECKERS); do \
	  echo "model: $$checker"; \
	  $(call run_checker,$(MODEL_BUILD)/$$checker.checker,$(MODEL_BUILD)/$$checker.log) || exit 1; \
	done

model-faults: $(MODEL_CHECKERS:%=$(MODEL_BUILD)/%.m)
	@mkdir -p $(MODEL_BUILD)/faults
	@for item in $(MODEL_FAULTS); do \
	  checker=$${item%%:*}; fault=$${item##*:}; name=$$checker.fault$$fault; \
	  sed -e "s/^  FAULT : 0;/  FAULT : $$fault;/" $(MODEL_BUILD)/$$checker.m > $(MODEL_BUILD)/faults/$$name.m; \
	  grep -q "^  FAULT : $$fault;" $(MODEL_BUILD)/faults/$$name.m || { echo "model: fault $$fault not set" >&2; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/faults/$$name.c $(MODEL_BUILD)/faults/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/faults/$$name.checker $(MODEL_BUILD)/faults/$$name.c -lpthread || exit 1; \
	  status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$$name.checker > $(MODEL_BUILD)/faults/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/faults/$$name.log; then \
	    echo "model: seeded fault $$fault in $$checker was not found" >&2; exit 1; fi; \
	  echo "model: $$name found: $$(grep -h -A2 -e 'error trace for the error' -e 'violated' $(MODEL_BUILD)/faults/$$name.log | grep -v -e '^$$' -e 'error trace' | head -n 1 | sed 's/^[[:space:]]*//')"; \
	done
