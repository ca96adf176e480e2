FLOW_DIR ?= build/flow
FLOW_VT ?= $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
OPENROAD ?= openroad
MEASURE_DIR ?= build/measure
MEASURE_THREADS ?= 4

# database and parasitics, which may be estimated only before routing
MEASURE_DB ?= $(FLOW_DIR)/final.odb
MEASURE_PARASITICS ?= spef
MEASURE_SPEF_SLOW ?= $(FLOW_DIR)/final_slow.spef
MEASURE_SPEF_FAST ?= $(FLOW_DIR)/final_fast.spef
MEASURE_FLOORPLAN_DB ?= $(FLOW_DIR)/2_2_scan_swap.odb
MEASURE_SDC ?= constraints/dalesman_rxl.sdc

# limits in ps and percent
MEASURE_INSERTION_LIMIT ?= 350
MEASURE_SKEW_LIMIT ?= 80
MEASURE_PORT_WINDOW ?= 30
MEASURE_HOLD_LIMIT ?= 10
MEASURE_SLVT_LIMIT ?= 25
# pin access on M1 to M4 for the link tree's nets above the leaf drivers, in um
MEASURE_CLOCK_ACCESS_LIMIT ?= 5
MEASURE_HOLD_PATTERN ?= hold[0-9]*

MEASURE_SETTINGS = FLOW_VT='$(FLOW_VT)' FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(MEASURE_THREADS) FLOW_SDC=$(MEASURE_SDC) \
  MEASURE_PARASITICS=$(MEASURE_PARASITICS) \
  MEASURE_SPEF_SLOW=$(MEASURE_SPEF_SLOW) MEASURE_SPEF_FAST=$(MEASURE_SPEF_FAST) MEASURE_FLOORPLAN_DB=$(MEASURE_FLOORPLAN_DB) \
  MEASURE_INSERTION_LIMIT=$(MEASURE_INSERTION_LIMIT) MEASURE_SKEW_LIMIT=$(MEASURE_SKEW_LIMIT) \
  MEASURE_PORT_WINDOW=$(MEASURE_PORT_WINDOW) MEASURE_HOLD_LIMIT=$(MEASURE_HOLD_LIMIT) \
  MEASURE_SLVT_LIMIT=$(MEASURE_SLVT_LIMIT) MEASURE_CLOCK_ACCESS_LIMIT=$(MEASURE_CLOCK_ACCESS_LIMIT) MEASURE_HOLD_PATTERN='$(MEASURE_HOLD_PATTERN)'
measure_openroad = $(OPENROAD) -no_init -exit -threads $(MEASURE_THREADS)

# A report passes only if the script exits 0 and prints its closing line, so a crash or a
# missing file fails. The arguments are the database, the output folder and any settings that
# override those above.
measure_clock = mkdir -p $(2) && $(MEASURE_SETTINGS) MEASURE_DB=$(1) MEASURE_TABLE=$(2)/clock_table.txt $(3) \
  $(measure_openroad) scripts/measure/clock_report.tcl > $(2)/clock_report.log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $(2)/clock_report.log; \
  grep -q '^clock_report: all items pass' $(2)/clock_report.log || status=1; \
  grep -q -E '^(clock_report: |FAIL cannot_run)' $(2)/clock_report.log || \
    { tail -5 $(2)/clock_report.log; echo "FAIL clock_report stopped, see $(2)/clock_report.log"; }; \
  exit $$status

# Pin sides come from the floorplan checker run on the same database. Its other items are
# meant for a placed database (a routed one fails routing_layers), so only pin_sides is taken.
measure_layout = mkdir -p $(2) && $(MEASURE_SETTINGS) MEASURE_DB=$(1) $(3) \
  $(measure_openroad) scripts/measure/layout_report.tcl > $(2)/layout_report.log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $(2)/layout_report.log; \
  grep -q '^layout_report: all items pass' $(2)/layout_report.log || status=1; \
  grep -q -E '^(layout_report: |FAIL cannot_run)' $(2)/layout_report.log || \
    { tail -5 $(2)/layout_report.log; echo "FAIL layout_report stopped, see $(2)/layout_report.log"; }; \
  CHECK_PLACED_DB=$(1) CHECK_FLOORPLAN_DB=$(MEASURE_FLOORPLAN_DB) \
    $(measure_openroad) scripts/check_floorplan.tcl > $(2)/check_floorplan.txt 2>&1; \
  pins=$$(grep -E '^(PASS|FAIL) +pin_sides ' $(2)/check_floorplan.txt); \
  test -n "$$pins" || pins="FAIL pin_sides              check_floorplan.tcl printed no pin_sides item, see $(2)/check_floorplan.txt"; \
  echo "$$pins; on $(notdir $(1))"; \
  case "$$pins" in PASS*) ;; *) status=1 ;; esac; \
  exit $$status

# SRAM clock table for chip integration, from the database and parasitics of the last sign-off
# run, so that its figures are those of the signed-off timing
CLOCK_TABLE_SIGNOFF_DIR ?= build/signoff/dalesman_rxl
CLOCK_TABLE_DB ?= $(CLOCK_TABLE_SIGNOFF_DIR)/layout/final.odb
CLOCK_TABLE_SPEF_SLOW ?= $(CLOCK_TABLE_SIGNOFF_DIR)/parasitics/SS.spef
CLOCK_TABLE_SPEF_TYPICAL ?= $(CLOCK_TABLE_SIGNOFF_DIR)/parasitics/TT.spef
CLOCK_TABLE_SPEF_FAST ?= $(CLOCK_TABLE_SIGNOFF_DIR)/parasitics/FF.spef
# the run named in the table: the clean build whose layout is signed off
CLOCK_TABLE_RUN ?= R24
CLOCK_TABLE_OUTPUT ?= doc/clock_table.rst

# The arguments are the output folder, the table and any settings that override those above.
clock_table = mkdir -p $(1) && FLOW_VT='$(FLOW_VT)' FLOW_THREADS=$(MEASURE_THREADS) FLOW_SDC=$(MEASURE_SDC) \
  CLOCK_TABLE_DB=$(CLOCK_TABLE_DB) CLOCK_TABLE_SPEF_SLOW=$(CLOCK_TABLE_SPEF_SLOW) \
  CLOCK_TABLE_SPEF_TYPICAL=$(CLOCK_TABLE_SPEF_TYPICAL) CLOCK_TABLE_SPEF_FAST=$(CLOCK_TABLE_SPEF_FAST) \
  CLOCK_TABLE_RUN=$(CLOCK_TABLE_RUN) CLOCK_TABLE_OUTPUT=$(2) CLOCK_TABLE_DETAIL=$(1)/clock_table_detail.tsv $(3) \
  $(measure_openroad) scripts/measure/clock_table.tcl > $(1)/clock_table.log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $(1)/clock_table.log; \
  grep -q '^clock_table: all items pass' $(1)/clock_table.log || status=1; \
  grep -q -E '^(clock_table: [0-9a-z ]*(pass|misses)$$|FAIL cannot_run)' $(1)/clock_table.log || \
    { tail -5 $(1)/clock_table.log; echo "FAIL clock_table stopped, see $(1)/clock_table.log"; }; \
  exit $$status

.PHONY: measure clock-report layout-report measure-faults measure-faults-clock measure-faults-layout \
  clock-table clock-table-faults clock-table-check clock-table-check-faults
# both reports run, whatever the first one finds
measure:
	@status=0; \
	( $(call measure_clock,$(MEASURE_DB),$(MEASURE_DIR)) ) || status=1; \
	( $(call measure_layout,$(MEASURE_DB),$(MEASURE_DIR)) ) || status=1; \
	exit $$status

clock-report:
	@$(call measure_clock,$(MEASURE_DB),$(MEASURE_DIR))

layout-report:
	@$(call measure_layout,$(MEASURE_DB),$(MEASURE_DIR))

clock-table:
	@$(call clock_table,$(MEASURE_DIR),$(CLOCK_TABLE_OUTPUT))

# The table's figures against the sign-off run's own timing of the func mode at SS and FF: the
# register arrivals and the worst slacks on each side of every SRAM clock pin. Both are printed
# to 0.0001 ps, and the table rounds its own figures to 0.1 ps.
CLOCK_TABLE_CHECK_TOLERANCE ?= 0.05
clock_table_check = python3 scripts/measure/clock_table_check.py $(1) $(CLOCK_TABLE_SIGNOFF_DIR)/timing/func \
  $(CLOCK_TABLE_CHECK_TOLERANCE) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(2); \
  grep -q '^clock_table_check: all items pass' $(2) || status=1; \
  grep -q '^clock_table_check: ' $(2) || { tail -5 $(2); echo "FAIL clock_table_check stopped, see $(2)"; }

clock-table-check:
	@$(call clock_table_check,$(MEASURE_DIR)/clock_table_detail.tsv,$(MEASURE_DIR)/clock_table_check.txt); exit $$status

# Planted in a copy of the figures: one driving register 1 ps later and one SRAM pin's setup
# slack 1 ps less; each must fail its item.
clock-table-check-faults:
	@mkdir -p $(MEASURE_FAULT_DIR)
	@awk -F'\t' -v OFS='\t' '$$1 == "arrival" && !a { $$4 += 1; a = 1 } $$1 == "slack" && $$3 == "slow" && !s { $$4 -= 1; s = 1 } { print }' \
	  $(MEASURE_DIR)/clock_table_detail.tsv > $(MEASURE_FAULT_DIR)/clock_table_detail_planted.tsv
	@if cmp -s $(MEASURE_DIR)/clock_table_detail.tsv $(MEASURE_FAULT_DIR)/clock_table_detail_planted.tsv; then echo "table_shifted could not be planted"; exit 1; fi
	@$(call measure_expect,$(call clock_table_check,$(MEASURE_FAULT_DIR)/clock_table_detail_planted.tsv,$(MEASURE_FAULT_DIR)/table_shifted_check.txt); \
	  exit $$status,$(MEASURE_FAULT_DIR)/table_shifted,arrivals input_slacks)
	@echo "clock table check failed its fault as expected"

# Each check must fail on a bad input, which is a lowered limit, a planted database or a missing
# file. Every fault is listed with the items that must fail on it.
MEASURE_FAULT_DIR := $(MEASURE_DIR)/faults
MEASURE_PLACED_DB ?= $(FLOW_DIR)/3_4_detail_place.odb
MEASURE_LAYOUT_FAULTS := slvt_swap:slvt_share hold_planted:hold_buffers pin_moved:pin_sides

# runs a report that must fail, then looks for each item's FAIL line
measure_expect = if ( $(1) ) > $(2).txt 2>&1; then cat $(2).txt; echo "$(notdir $(2)): the report passed"; exit 1; fi; \
  for item in $(3); do \
    grep -E "^FAIL $$item " $(2).txt || { cat $(2).txt; echo "$(notdir $(2)): $$item did not fail"; exit 1; }; \
  done

measure_plant = FAULT=$(1) FAULT_INPUT_DB=$(2) FAULT_OUTPUT_DB=$(MEASURE_FAULT_DIR)/$(1).odb \
  $(measure_openroad) scripts/measure/plant_fault.tcl > $(MEASURE_FAULT_DIR)/$(1).log 2>&1 || \
  { tail -5 $(MEASURE_FAULT_DIR)/$(1).log; echo "fault $(1) could not be planted"; exit 1; }

measure-faults: measure-faults-clock measure-faults-layout
	@echo "measurement scripts failed each fault as expected"

measure-faults-clock:
	@mkdir -p $(MEASURE_FAULT_DIR)
	@$(call measure_expect,$(call measure_clock,$(MEASURE_DB),$(MEASURE_FAULT_DIR)/limits,\
	  MEASURE_INSERTION_LIMIT=1 MEASURE_SKEW_LIMIT=0 MEASURE_PORT_WINDOW=0 MEASURE_CLOCK_ACCESS_LIMIT=0.1),$(MEASURE_FAULT_DIR)/limits,\
	  clk_link_insertion clk_link_skew clk_fabric_insertion clk_fabric_skew port_registers clock_layers)
	@$(call measure_plant,sram_unclocked,$(MEASURE_PLACED_DB))
	@$(call measure_expect,$(call measure_clock,$(MEASURE_FAULT_DIR)/sram_unclocked.odb,$(MEASURE_FAULT_DIR)/sram_unclocked,\
	  MEASURE_PARASITICS=estimated),$(MEASURE_FAULT_DIR)/sram_unclocked,clk_link_tree sram_clocks)
	@$(call measure_expect,$(call measure_clock,$(MEASURE_DB),$(MEASURE_FAULT_DIR)/no_spef,\
	  MEASURE_PARASITICS=spef MEASURE_SPEF_SLOW=$(MEASURE_FAULT_DIR)/missing.spef),$(MEASURE_FAULT_DIR)/no_spef,cannot_run)

measure-faults-layout:
	@mkdir -p $(MEASURE_FAULT_DIR)
	@for case in $(MEASURE_LAYOUT_FAULTS); do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  $(call measure_plant,$$fault,$(MEASURE_DB)); \
	  $(call measure_expect,$(call measure_layout,$(MEASURE_FAULT_DIR)/$$fault.odb,$(MEASURE_FAULT_DIR)/$$fault),$(MEASURE_FAULT_DIR)/$$fault,$$item); \
	done

# The table's faults are a missing parasitics file, an SRAM clock pin off the tree, and an SRAM
# whose write inputs no register drives. The table of a faulty run goes to the fault folder.
clock-table-faults:
	@mkdir -p $(MEASURE_FAULT_DIR)
	@$(call measure_expect,$(call clock_table,$(MEASURE_FAULT_DIR)/table_no_spef,$(MEASURE_FAULT_DIR)/table_no_spef/clock_table.rst,\
	  CLOCK_TABLE_SPEF_FAST=$(MEASURE_FAULT_DIR)/missing.spef),$(MEASURE_FAULT_DIR)/table_no_spef,cannot_run)
	@for case in sram_unclocked:sram_clocks sram_undriven:sram_registers; do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  $(call measure_plant,$$fault,$(CLOCK_TABLE_DB)); \
	  $(call measure_expect,$(call clock_table,$(MEASURE_FAULT_DIR)/table_$$fault,$(MEASURE_FAULT_DIR)/table_$$fault/clock_table.rst,\
	    CLOCK_TABLE_DB=$(MEASURE_FAULT_DIR)/$$fault.odb),$(MEASURE_FAULT_DIR)/table_$$fault,$$item); \
	done
	@echo "clock table failed each fault as expected"
