# Matheson-MDA build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include model/model.mk
include tools/xcheck.mk
include tools/eco.mk
include tools/bench.mk
include scripts/scan.mk
include scripts/flat.mk
include scripts/bus.mk

.PHONY: test bench bench-slice bench-top mutants coverage model-test model
.PHONY: flow-ci early signoff clean mutants-slice mutants-top

# CI suite, the README's test command
test:
	bash scripts/ci_suite.sh

# Testbench at both levels
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/mda_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mda_slice.bench

bench-top:
	$(SIGNOFF) run signoff/mda_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mda_top.bench

mutants: mutants-slice mutants-top

mutants-slice:
	$(SIGNOFF) run signoff/mda_slice.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mda_slice.mutants

mutants-top:
	$(SIGNOFF) run signoff/mda_top.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mda_top.mutants

coverage:
	$(SIGNOFF) run signoff/mda_top.toml --only coverage --out $(SIGNOFF_OUT)/mda_top.coverage

# Reference model
model-test:
	$(PYTHON) model/mda_model.py --selftest
	$(PYTHON) -m pytest -q tests

# Slice through global placement, its checks, equivalence and early sign-off
flow-ci: check-slice equiv-slice early-slice views-slice synth-top early-top

early: early-slice early-top

# Checks of the routed top: floorplan and strips, bus plan, flat timing,
# scan shift through every chain and the four-state simulation
.PHONY: check-top-final checks-top

check-top-final: $(TOP)/final.def
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP)/final.def --macro-lef $(SLICE_VIEWS)/mda_slice.lef

checks-top:
	$(MAKE) -k --no-print-directory check-top-final check-bus-plan flat-timing scan-shift-top xcheck-top

# Power by group, unit and memory clock pin, from the sign-off's power check
.PHONY: power-breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/mda_slice --limits signoff/mda_slice.limits.toml \
	  --out $(SIGNOFF_OUT)/mda_slice_power.txt
	$(PYTHON) scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/mda_top --limits signoff/mda_top.limits.toml \
	  --slice-signoff $(SIGNOFF_OUT)/mda_slice --out $(SIGNOFF_OUT)/mda_top_power.txt

# Both levels from the sources to GDS, the sign-off command at each level,
# then the project's own checks
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv in
# place of comparing them with it.
SIGNOFF_FLAGS ?=
# The slice is signed off first, since the top is judged on its report. Every
# level is judged and every check runs even after a failure, and the target
# fails at the end if any of them failed.
signoff:
	$(MAKE) views
	status=0; \
	$(SIGNOFF) run signoff/mda_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mda_slice || status=1; \
	$(SIGNOFF) run signoff/mda_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mda_top || status=1; \
	$(MAKE) -k check-slice scan-shift-slice checks-top power-breakdown format-rates || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a level or a check failed"; fi; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
