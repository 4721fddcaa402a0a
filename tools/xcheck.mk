# Four-state check of the top's control outputs after reset

POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
XCHECK_RTL ?= .
XCHECK_BUILD ?= build/xcheck
XCHECK_SEED ?= 1

.PHONY: xcheck-top

# The RTL comes from the design's file list under XCHECK_RTL, so that a changed
# copy can be checked too. The clock gate takes the kit's cell model.
xcheck-top:
	@mkdir -p $(XCHECK_BUILD)
	$(PYTHON) -c "import json; print('\n'.join('$(XCHECK_RTL)/' + name for name in json.load(open('designs/mda_top.json'))['files']))" > $(XCHECK_BUILD)/files.f
	printf '%s\n' $(XCHECK_RTL)/rtl/macros/fakeram_256x64.sv $(XCHECK_RTL)/rtl/macros/fakeregfile_64x64.sv \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/mda_xcheck_tb.sv >> $(XCHECK_BUILD)/files.f
	@start=$$(date +%s); $(POPPY) sim -f $(XCHECK_BUILD)/files.f --top mda_xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	  status=$$?; grep -E "^(xcheck|XCHECK|ERROR)" $(XCHECK_BUILD)/xcheck.log | head -40; \
	  echo "xcheck-top: exit $$status in $$(( $$(date +%s) - start )) s, log in $(XCHECK_BUILD)/xcheck.log"; \
	  if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_BUILD)/xcheck.log; then echo "xcheck-top: FAIL"; exit 1; fi
