# Flat timing of the routed top and its four slices

STA ?= sta
FLOW_HOME ?= /opt/orfs/flow
FLAT_BUILD ?= build/flat
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VT ?= LVT RVT
FLAT_THREADS ?= 4
FLAT_JOBS ?= 2
FLAT_SLICE_NETLIST ?= build/flow/mda_slice/mda_slice.routed.v
FLAT_TOP_NETLIST ?= build/flow/mda_top/mda_top.routed.v
FLAT_SLICE_SPEF ?= build/flow/mda_slice/final.spef
FLAT_TOP_SPEF ?= build/flow/mda_top/final.spef
FLAT_SDC ?= constraints/mda_top.sdc

# Setup at SS and hold at FF in both sign-off modes, one session each
FLAT_RUNS := func_SS shift_SS func_FF shift_FF
FLAT_RUN_TARGETS := $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: flat-timing $(FLAT_RUN_TARGETS)

$(FLAT_RUN_TARGETS): flat-timing-%:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/$*.rpt $(FLAT_BUILD)/$*.status
	@echo "flat timing $*: started"
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
	  FLAT_VT="$(FLAT_VT)" FLAT_THREADS=$(FLAT_THREADS) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(FLAT_BUILD)/$*.rpt FLAT_PATHS=$(FLAT_BUILD)/$*_paths.rpt \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
	  status=$$?; echo $$status > $(FLAT_BUILD)/$*.status; \
	  line=$$(grep -E "^flat [a-z]+ (SS|FF) [a-z]+: (WNS|FAIL)" $(FLAT_BUILD)/$*.log | tail -1); \
	  if [ -n "$$line" ]; then echo "$$line"; else tail -5 $(FLAT_BUILD)/$*.log; fi; exit $$status

# Run every session, then gather their reports
# The sessions run with -k, so that one failure still leaves the others' figures.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(FLAT_JOBS) $(FLAT_RUN_TARGETS)
	@status=0; report=$(FLAT_BUILD)/flat_timing.rpt; \
	  echo "Flat timing of mda_top, $$(date -u '+%Y-%m-%d %H:%M UTC')" > $$report; \
	  for run in $(FLAT_RUNS); do \
	    echo >> $$report; \
	    if [ -s $(FLAT_BUILD)/$$run.rpt ]; then cat $(FLAT_BUILD)/$$run.rpt >> $$report; else echo "flat $$run: no report" >> $$report; status=1; fi; \
	    if [ "$$(cat $(FLAT_BUILD)/$$run.status 2>/dev/null)" != 0 ]; then status=1; fi; \
	  done; \
	  echo "flat timing summary ($$report):"; \
	  for run in $(FLAT_RUNS); do \
	    line=$$(grep -hE "^flat [a-z]+ (SS|FF) [a-z]+: (WNS|FAIL)" $(FLAT_BUILD)/$$run.log 2>/dev/null | tail -1); \
	    echo "$${line:-flat $$run: no result}"; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"
