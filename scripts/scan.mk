# Scan chain trace and shift simulation of the stitched netlists

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_BUILD ?= build/scan
# Four jobs: the top bench's largest C++ units take about 8 GB each
SCAN_JOBS ?= 4
SCAN_MODELS := --model rtl/macros/fakeram_256x64.sv --model rtl/macros/fakeregfile_64x64.sv

# the final netlist where it exists, else the placed one
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard build/flow/mda_slice/final.v build/flow/mda_slice/mda_slice.routed.v) build/flow/mda_slice/mda_slice.placed.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/flow/mda_top/final.v build/flow/mda_top/mda_top.routed.v) build/flow/mda_top/mda_top.placed.v)

.PHONY: scan-shift-slice scan-shift-top

scan-shift-slice:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SLICE_NETLIST) --top mda_slice \
	  $(SCAN_MODELS) --build $(SCAN_BUILD)/mda_slice --jobs $(SCAN_JOBS)

# The top's slices take the slice's own netlist, so chains 0 to 15 are shifted through them.
scan-shift-top:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --top mda_top \
	  --block mda_slice=$(SCAN_SLICE_NETLIST) $(SCAN_MODELS) --build $(SCAN_BUILD)/mda_top --jobs $(SCAN_JOBS)
