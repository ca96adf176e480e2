PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

export DESIGN_NAME = dalesman_rxl
export DESIGN_NICKNAME = dalesman_rxl
export PLATFORM = asap7

# sources as listed in design.json
export VERILOG_FILES = $(foreach file,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(PROJECT_ROOT)/$(file))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)),$(PROJECT_ROOT)/$(dir))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/dalesman_rxl.sdc

# synthesis
# Map against the slow corner, since the block is closed at SS and the stock corner is the fast one.
export CORNER = WC
# LVT comes first, so flops and clock buffers are LVT; SLVT is left for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
# The stock adder map and ABC's internal pass give slow adders at this size, so both are off.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 800
# Flat: placement and repair work across the units, and flattening keeps the RTL's instance
# paths in the cell names, which is how the synchronisers are found.
export SYNTH_HIERARCHICAL = 0

# SRAM macro
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
