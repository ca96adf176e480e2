FLOW_THREADS ?= 4
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
OPENROAD ?= openroad

# dont_use list for synthesis and every later stage; the platform's own list bars scan flops and
# clock gates, and DFFHQx4 has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
FLOW_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

FLOW_ORFS_WORK := $(abspath $(FLOW_DIR)/orfs)
FLOW_ORFS_RESULTS := $(FLOW_ORFS_WORK)/results/asap7/dalesman_rxl/base
FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC := constraints/dalesman_rxl.sdc
FLOW_SHIFT_SDC := constraints/dalesman_rxl_shift.sdc

# Stages depend on content stamps, which are rewritten only when a file's content changes, so
# a touched but unchanged input (or a stage that wrote the same database again) reruns nothing.
flow_stamp = $(patsubst %,$(FLOW_DIR)/stamps/%.md5,$(1))

$(FLOW_DIR)/stamps/%.md5: % flow-force
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: flow-force
flow-force:

# every openroad stage runs alike: settings in the environment, log and exit code kept
flow_openroad = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
  FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_VT='$(FLOW_VT)' FLOW_DONT_USE='$(FLOW_DONT_USE)' \
  FLOW_SDC='$(FLOW_SDC)' FLOW_SHIFT_SDC='$(FLOW_SHIFT_SDC)' $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 || \
  { tail -40 $(FLOW_DIR)/logs/$(2).log; echo "$(2) failed, see $(FLOW_DIR)/logs/$(2).log"; exit 1; }

# synthesis
.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

# Synthesis reads the top, the files and the include folders from design.json, and ignores its
# bench entries, so it depends on those three alone.
$(FLOW_DIR)/stamps/rtl_files.txt: flow-force
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], d["files"], d.get("inc"))' $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/rtl_files.txt $(call flow_stamp,$(FLOW_RTL) flow/config.mk)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ORFS) clean_synth > /dev/null
	$(FLOW_ORFS) synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_ORFS_WORK)/reports/asap7/dalesman_rxl/base/synth_stat.txt $(FLOW_DIR)/reports/1_synth_stat.txt

# floorplan: outline, macros, pins and taps, then the scan swap and the power grid
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_SDC)
FLOW_LATE := flow/slack.tcl flow/layer_rc.tcl

.PHONY: floorplan
floorplan: $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(call flow_stamp,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_DIR)/2_2_scan_swap.odb: $(call flow_stamp,$(FLOW_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/scan_swap.tcl,2_2_scan_swap)

$(FLOW_DIR)/2_3_pdn.odb: $(call flow_stamp,$(FLOW_DIR)/2_2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/pdn.tcl,2_3_pdn)

# placement: global placement and legalisation, scan stitching by location, port buffering
# and electrical repair, detailed placement, then timing at SS; place-global stops after the
# stitching, which is as far as CI runs
FLOW_GLOBAL_DB := $(FLOW_DIR)/3_2_scan_stitch.odb
FLOW_PLACED_DB := $(FLOW_DIR)/3_4_detail_place.odb

.PHONY: place place-global
place: $(FLOW_DIR)/reports/3_5_timing.rpt
place-global: $(FLOW_GLOBAL_DB)

$(FLOW_DIR)/3_1_global_place.odb: $(call flow_stamp,$(FLOW_DIR)/2_3_pdn.odb flow/global_place.tcl scripts/window_density.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/global_place.tcl,3_1_global_place)

$(FLOW_DIR)/3_2_scan_stitch.odb: $(call flow_stamp,$(FLOW_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/scan_stitch.tcl,3_2_scan_stitch)

$(FLOW_DIR)/3_3_resize.odb: $(call flow_stamp,$(FLOW_DIR)/3_2_scan_stitch.odb flow/resize.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/resize.tcl,3_3_resize)

$(FLOW_DIR)/3_4_detail_place.odb: $(call flow_stamp,$(FLOW_DIR)/3_3_resize.odb flow/detail_place.tcl scripts/window_density.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/detail_place.tcl,3_4_detail_place)

$(FLOW_DIR)/reports/3_5_timing.rpt: $(call flow_stamp,$(FLOW_DIR)/3_4_detail_place.odb flow/report_timing.tcl $(FLOW_COMMON))
	$(call flow_openroad,flow/report_timing.tcl,3_5_timing)

# floorplan and scan targets, on the detailed placement or on the stitched global placement
flow_check = CHECK_PLACED_DB=$(1) CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_2_scan_swap.odb \
  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(2) 2>&1
flow_check_report = $(call flow_check,$(1),$(2)); status=$$?; \
  grep -E '^(PASS|FAIL|check_floorplan)|rror' $(2); exit $$status

.PHONY: check-floorplan check-floorplan-global check-floorplan-faults
check-floorplan: $(FLOW_PLACED_DB)
	@$(call flow_check_report,$(FLOW_PLACED_DB),$(FLOW_DIR)/reports/check_floorplan.txt)

check-floorplan-global: $(FLOW_GLOBAL_DB)
	@$(call flow_check_report,$(FLOW_GLOBAL_DB),$(FLOW_DIR)/reports/check_floorplan_global.txt)

# The checker must fail on each planted fault. FLOW_FAULT_DB names the database that gets
# them (the stitched global placement in CI).
FLOW_FAULT_DB ?= $(FLOW_PLACED_DB)
FLOW_FAULTS := macro_rotated:macro_orientation pin_moved:pin_sides channel_cell:pin_channels

check-floorplan-faults: $(FLOW_FAULT_DB)
	@mkdir -p $(FLOW_DIR)/faults
	@for case in $(FLOW_FAULTS); do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  FAULT=$$fault FAULT_INPUT_DB=$(FLOW_FAULT_DB) FAULT_OUTPUT_DB=$(FLOW_DIR)/faults/$$fault.odb \
	    $(OPENROAD) -no_init -exit scripts/floorplan_fault.tcl > $(FLOW_DIR)/faults/$$fault.log 2>&1 || \
	    { tail -5 $(FLOW_DIR)/faults/$$fault.log; echo "fault $$fault could not be planted"; exit 1; }; \
	  if $(call flow_check,$(FLOW_DIR)/faults/$$fault.odb,$(FLOW_DIR)/faults/$$fault.txt); then \
	    echo "check_floorplan passed a database with fault $$fault"; exit 1; fi; \
	  grep "^FAIL $$item " $(FLOW_DIR)/faults/$$fault.txt || { echo "fault $$fault did not fail $$item"; exit 1; }; \
	done; echo "check_floorplan failed each planted fault as expected"

# clock trees: both trees, the SRAM clock pins hung on the link tree, then timing repair with
# the constraints read again against the built tree, and hold repair with the shift constraints
.PHONY: cts
cts: $(FLOW_DIR)/4_3_shift_repair.odb

$(FLOW_DIR)/4_1_cts.odb: $(call flow_stamp,$(FLOW_PLACED_DB) flow/cts.tcl $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/cts.tcl,4_1_cts)

$(FLOW_DIR)/4_2_cts_repair.odb: $(call flow_stamp,$(FLOW_DIR)/4_1_cts.odb flow/cts_repair.tcl $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/cts_repair.tcl,4_2_cts_repair)

$(FLOW_DIR)/4_3_shift_repair.odb: $(call flow_stamp,$(FLOW_DIR)/4_2_cts_repair.odb flow/shift_repair.tcl $(FLOW_SHIFT_SDC) $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/shift_repair.tcl,4_3_shift_repair)

# routing: global route with repair and antennas, detailed route, the repair on the extracted
# parasitics (eco), which keeps the routed database unchanged when it leaves the slack worse,
# then fill and the final database, netlist, DEF and parasitics
.PHONY: route eco final gds
route: $(FLOW_DIR)/5_2_detail_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/5_1_global_route.odb: $(call flow_stamp,$(FLOW_DIR)/4_3_shift_repair.odb flow/global_route.tcl $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/global_route.tcl,5_1_global_route)

$(FLOW_DIR)/5_2_detail_route.odb: $(call flow_stamp,$(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/detail_route.tcl,5_2_detail_route)

# The routed block is extracted in a session of its own, because the extractor rewrites every
# net's wire in an order that the detailed router then misreads.
$(FLOW_DIR)/5_3_eco.odb: $(call flow_stamp,$(FLOW_DIR)/5_2_detail_route.odb flow/eco_extract.tcl flow/eco.tcl flow/unrouted.tcl $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/eco_extract.tcl,5_3_eco_extract)
	$(call flow_openroad,flow/eco.tcl,5_3_eco)

$(FLOW_DIR)/final.odb: $(call flow_stamp,$(FLOW_DIR)/5_3_eco.odb flow/finish.tcl $(FLOW_LATE) $(FLOW_COMMON))
	$(call flow_openroad,flow/finish.tcl,6_final)

# GDS: klayout streams the DEF over the cells' layouts; the SRAM has no layout of its own, so
# its cell may stay empty
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_CELL_LEFS := $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
PYTHON_EXE ?= python3

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/klayout.lyt: $(call flow_stamp,flow/flow.mk)
	cp $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(FLOW_DIR)/klayout_tech.lef) $(FLOW_CELL_LEFS) \
	  $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef --reference-dir $(abspath $(FLOW_DIR))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dalesman_rxl -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1; }
	@grep -q "ERROR" $(FLOW_DIR)/logs/6_gds.log && { grep ERROR $(FLOW_DIR)/logs/6_gds.log; exit 1; } || true
