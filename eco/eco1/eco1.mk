# Release 1.1 sources: the frozen RTL and bench with the ECO's patches

ECO1_SRC := build/eco1/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_STAMP := $(ECO1_SRC)/.patched

.PHONY: eco1-src bench-eco1 mutants-eco1 coverage-eco1

# Copy the frozen sources and apply each patch; a patch that does not apply
# exactly stops the build.
$(ECO1_STAMP): $(ECO1_PATCHES) $(shell find rtl tb -type f)
	@echo "eco1: patching a copy of rtl/ and tb/ in $(ECO1_SRC)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done
	touch $@

eco1-src: $(ECO1_STAMP)

bench-eco1: $(ECO1_STAMP)
	$(SIGNOFF) run signoff/mda_top_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mda_top_eco1.bench

mutants-eco1: $(ECO1_STAMP)
	$(SIGNOFF) run signoff/mda_top_eco1.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mda_top_eco1.mutants

coverage-eco1: $(ECO1_STAMP)
	$(SIGNOFF) run signoff/mda_top_eco1.toml --only coverage --out $(SIGNOFF_OUT)/mda_top_eco1.coverage

# The project's checks on the ECO'd top
ECO1_BUILD := build/flow/mda_top_eco1

.PHONY: scan-shift-eco1 flat-timing-eco1 xcheck-eco1 check-eco1 bus-plan-eco1 checks-eco1 early-eco1

# Scan shift through all 24 chains, the slices on their own netlist
scan-shift-eco1:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO1_BUILD)/final.v SCAN_BUILD=build/scan/eco1

# Flat timing of the ECO'd top with its four slices
flat-timing-eco1:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ECO1_BUILD)/mda_top.routed.v \
	  FLAT_TOP_SPEF=$(ECO1_BUILD)/final.spef FLAT_BUILD=build/flat/eco1

# Four-state check on the patched RTL
xcheck-eco1: $(ECO1_STAMP)
	$(MAKE) --no-print-directory xcheck-top XCHECK_RTL=$(ECO1_SRC) XCHECK_BUILD=build/xcheck/eco1

# Floorplan, channel, SLVT and scan targets on the ECO'd layout
check-eco1:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(ECO1_BUILD)/final.def --macro-lef $(SLICE_VIEWS)/mda_slice.lef

# Bus plan on the ECO'd routes
bus-plan-eco1:
	$(MAKE) --no-print-directory check-bus-plan BUS_DEF=$(ECO1_BUILD)/final.def BUS_BUILD=build/bus/eco1

checks-eco1:
	$(MAKE) -k --no-print-directory check-eco1 bus-plan-eco1 flat-timing-eco1 scan-shift-eco1 xcheck-eco1

# Early sign-off of the ECO level on its synthesized netlist
early-eco1: $(ECO1_BUILD)/synth/mda_top.v
	$(SIGNOFF) run signoff/mda_top_eco1.toml --early $(ECO1_BUILD)/synth/mda_top.v --out $(SIGNOFF_OUT)/mda_top_eco1.early
