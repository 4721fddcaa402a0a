# Spine bus plan check of the routed top

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUS_DEF ?= build/flow/mda_top/final.def
BUS_SLICE_LEF ?= build/flow/mda_slice/views/mda_slice.lef
BUS_PLAN ?= scripts/bus_plan.json
BUS_BUILD ?= build/bus

.PHONY: check-bus-plan

check-bus-plan:
	mkdir -p $(BUS_BUILD)
	$(PYTHON) scripts/check_bus_plan.py --def $(BUS_DEF) --slice-lef $(BUS_SLICE_LEF) --plan $(BUS_PLAN) \
	  --platform $(FLOW_HOME)/platforms/asap7 --report $(BUS_BUILD)/bus_measured.json
