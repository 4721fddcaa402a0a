# Format rates on Poppy

POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RATES_BUILD ?= build/format_rates

# Formats known to miss the workload goal, each as NAME:FLOOR. A listed format
# still fails below its floor, so that a known miss cannot get worse unseen.
RATES_KNOWN_MISSES ?= ext512+8:60.5 ext512+16:61.0

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: format-rates

# The design's and the bench's file lists, with the memory models and the kit's
# sequential cells for the clock gate. Poppy compiles and runs in one call.
format-rates:
	@mkdir -p $(RATES_BUILD)
	$(PYTHON) -c "import json, sys; d = json.load(open('designs/mda_top.json')); \
	  print('\n'.join(d['files'] + sys.argv[1:] + d['bench']['files']))" \
	  rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_64x64.sv \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(RATES_BUILD)/files.f
	@start=$$(date +%s); \
	  $(POPPY) sim -f $(RATES_BUILD)/files.f -Itb --timescale 1ns/1ps --top mda_tb \
	    +test=format_rates +known_miss=$(subst $(space),$(comma),$(strip $(RATES_KNOWN_MISSES))) \
	    +period_ns=1.0 > $(RATES_BUILD)/format_rates.log 2> $(RATES_BUILD)/poppy.log; \
	  status=$$?; grep -E "^(format_rates|BENCH)" $(RATES_BUILD)/format_rates.log; \
	  echo "format-rates: exit $$status in $$(( $$(date +%s) - start )) s, log in $(RATES_BUILD)/format_rates.log"; \
	  if [ $$status -ne 0 ]; then grep -v warning $(RATES_BUILD)/poppy.log | head -20; fi; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(RATES_BUILD)/format_rates.log)" != "BENCH PASS" ]; then \
	    echo "format-rates: FAIL"; exit 1; fi
