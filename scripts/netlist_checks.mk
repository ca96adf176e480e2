NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
CHECKS_DIR ?= build/netlist_checks
CHECKS_PLACED_DB ?= build/flow/3_4_detail_place.odb
CHECKS_TIMEOUT ?= 900
CHECKS_OPENROAD ?= openroad

# slow corner Liberty of every Vt that the flow uses, as the flow reads it
CHECKS_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
CHECKS_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY := $(foreach vt,$(CHECKS_VT),$(CHECKS_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECKS_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(CHECKS_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECKS_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(CHECKS_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(CHECKS_LIB)/fakeregfile_128x64.lib

CHECKS_NAME = $(basename $(notdir $(NETLIST)))
CHECKS_ENV = CHECKS_LIBERTY='$(CHECKS_LIBERTY)' CHECKS_TIMEOUT=$(CHECKS_TIMEOUT)

# the reset of each of these outputs is removed in the planted fault
CHECKS_HOLD_FAULTS := br_valid ahb_hresp
CHECKS_MISSING_FAULT := tx_peer_valid

.PHONY: netlist-checks scan-shift scan-shift-faults reset-sim reset-sim-faults placed-netlist

# one simulation at a time, whatever -j make was given
netlist-checks: $(NETLIST) $(SCAN_CHAINS)
	@$(MAKE) --no-print-directory -j1 -f scripts/netlist_checks.mk scan-shift reset-sim scan-shift-faults reset-sim-faults

# netlist of the detailed placement, for use before the flow writes its final netlist
placed-netlist: $(CHECKS_DIR)/placed.v

$(CHECKS_DIR)/placed.v: $(CHECKS_PLACED_DB) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	CHECKS_DB=$< CHECKS_NETLIST=$@ $(CHECKS_OPENROAD) -no_init -exit -threads 1 \
	  scripts/scan_shift/write_netlist.tcl > $(CHECKS_DIR)/placed.log 2>&1 || \
	  { tail -20 $(CHECKS_DIR)/placed.log; echo "placed netlist could not be written"; exit 1; }

scan-shift: $(NETLIST) $(SCAN_CHAINS)
	@$(CHECKS_ENV) scripts/scan_shift/scan_shift.sh $(NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/$(CHECKS_NAME)/scan_shift

reset-sim: $(NETLIST)
	@$(CHECKS_ENV) scripts/reset_sim/reset_sim.sh $(NETLIST) $(CHECKS_DIR)/$(CHECKS_NAME)/reset_sim

# Faults are planted in copies of the netlist and chain list, one chain each, and all are
# simulated in one run. The check must fail, and each planted chain with its own message.
scan-shift-faults: $(NETLIST) $(SCAN_CHAINS)
	@work=$(CHECKS_DIR)/$(CHECKS_NAME)/scan_shift_faults; rm -rf $$work; mkdir -p $$work; \
	python3 scripts/scan_shift/cell_models.py --netlist $(NETLIST) --liberty $(CHECKS_LIBERTY) \
	  --macro fakeregfile_128x64 --verilog $$work/cells.v --summary $$work/cells.json > $$work/cells.log 2>&1 && \
	python3 scripts/scan_shift/plant_faults.py --netlist $(NETLIST) --cells $$work/cells.json \
	  --chains $(SCAN_CHAINS) --out-netlist $$work/faulty.v --out-chains $$work/faulty_chains.txt \
	  --out-expected $$work/expected.txt || { cat $$work/cells.log; echo "scan-shift-faults: faults could not be planted"; exit 1; }; \
	if $(CHECKS_ENV) scripts/scan_shift/scan_shift.sh $$work/faulty.v $$work/faulty_chains.txt $$work/run > $$work/run.txt; then \
	  cat $$work/run.txt; echo "scan-shift-faults: FAIL the check passed the planted faults"; exit 1; fi; \
	grep '^FAIL' $$work/run.txt; \
	while read -r pattern; do \
	  grep -Eq "$$pattern" $$work/run.txt || { echo "scan-shift-faults: FAIL no line matches $$pattern"; exit 1; }; \
	done < $$work/expected.txt; \
	echo "scan-shift-faults: PASS the check failed each of $$(wc -l < $$work/expected.txt) planted faults as expected"

reset-sim-faults: $(NETLIST)
	@work=$(CHECKS_DIR)/$(CHECKS_NAME)/reset_sim_faults; rm -rf $$work; mkdir -p $$work; \
	python3 scripts/scan_shift/cell_models.py --netlist $(NETLIST) --liberty $(CHECKS_LIBERTY) \
	  --macro fakeregfile_128x64 --verilog $$work/cells.v --summary $$work/cells.json > $$work/cells.log 2>&1 && \
	python3 scripts/reset_sim/plant_faults.py --netlist $(NETLIST) --cells $$work/cells.json \
	  --hold $(CHECKS_HOLD_FAULTS) --missing $(CHECKS_MISSING_FAULT) \
	  --out-hold $$work/hold.v --out-missing $$work/missing.v || { cat $$work/cells.log; echo "reset-sim-faults: faults could not be planted"; exit 1; }; \
	if $(CHECKS_ENV) scripts/reset_sim/reset_sim.sh $$work/hold.v $$work/hold > $$work/hold.txt; then \
	  cat $$work/hold.txt; echo "reset-sim-faults: FAIL the check passed registers without reset"; exit 1; fi; \
	for port in $(CHECKS_HOLD_FAULTS); do \
	  grep -E "^control +$$port +fail unknown" $$work/hold.txt || { echo "reset-sim-faults: FAIL $$port not reported unknown"; exit 1; }; \
	done; \
	if $(CHECKS_ENV) scripts/reset_sim/reset_sim.sh $$work/missing.v $$work/missing > $$work/missing.txt; then \
	  cat $$work/missing.txt; echo "reset-sim-faults: FAIL the check passed a netlist without $(CHECKS_MISSING_FAULT)"; exit 1; fi; \
	grep -q "could not be built" $$work/missing.txt && grep "$(CHECKS_MISSING_FAULT)" $$work/missing.txt || \
	  { cat $$work/missing.txt; echo "reset-sim-faults: FAIL the missing port was not reported"; exit 1; }; \
	echo "reset-sim-faults: PASS the check failed each planted fault as expected"
