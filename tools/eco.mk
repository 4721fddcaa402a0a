# Functional ECO on the routed top

ECO ?=

ifneq ($(ECO),)

ifneq ($(shell echo '$(ECO)' | grep -Ex '[a-z][a-z0-9_]*'),$(ECO))
$(error ECO=$(ECO) is not a plain name such as eco2)
endif

# Start layout, the netlist it was built from and its abstract
ECO_START ?= $(TOP)/final.odb
ECO_START_NETLIST ?= $(dir $(ECO_START))synth/mda_top.v
ECO_START_LEF ?= $(dir $(ECO_START))views/mda_top.lef

# Patches, applied in order, and the prefix of every name the ECO adds
ECO_PATCHES ?= $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_PREFIX ?= $(ECO)_

ECO_SRC := build/$(ECO)/src
ECO_STAMP := $(ECO_SRC)/.patched
ECO_LEVEL := mda_top_$(ECO)
ECO_BUILD := $(BUILD_ROOT)/$(ECO_LEVEL)
ECO_VIEWS := $(ECO_BUILD)/views
ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(RTL_TOP))

ECO_ENV = MDA_LEVEL=top MDA_DESIGN=mda_top MDA_BUILD=$(ECO_BUILD) MDA_SDC=constraints/mda_top.sdc \
	MDA_NETLIST=$(ECO_BUILD)/synth/mda_top.v MDA_PLATFORM=$(PLATFORM_DIR) MDA_VT="$(VT)" MDA_THREADS=$(THREADS) \
	MDA_CTS_OPTIONS="$(CTS_OPTIONS)" MDA_MACRO_LEFS="$(SLICE_VIEWS)/mda_slice.lef" MDA_MACRO_LIBS="$(SLICE_VIEWS)/mda_slice_slow.lib" \
	MDA_MACRO_LIBS_SS="$(SLICE_VIEWS)/mda_slice_slow.lib" MDA_MACRO_LIBS_FF="$(SLICE_VIEWS)/mda_slice_fast.lib" \
	MDA_MACRO_LIBS_TT="$(SLICE_VIEWS)/mda_slice_typical.lib" \
	MDA_ECO_START=$(ECO_START) MDA_ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl MDA_ECO_PREFIX=$(ECO_PREFIX)

ECO_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) $(SLICE_VIEWS)/mda_slice.lef

.PHONY: eco-src synth-eco patch-eco grt-eco route-eco final-eco gds-eco views-eco equiv-eco picture-eco

# Copy the frozen sources and apply the patches
# A hunk that needs fuzz or lands at an offset stops the build as well,
# because the patches must have been made against exactly these sources. The
# stamp holds the list of patches, and a different list makes the copy anew.
.PHONY: eco-patch-list
ifneq ($(strip $(file < $(ECO_STAMP))),$(strip $(ECO_PATCHES)))
$(ECO_STAMP): eco-patch-list
endif

$(ECO_STAMP): $(ECO_PATCHES) $(shell find rtl tb -type f)
	@if [ -z "$(ECO_PATCHES)" ]; then echo "$(ECO): eco/$(ECO)/ holds no patch"; exit 1; fi
	@echo "$(ECO): patching a copy of rtl/ and tb/ in $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "$(ECO): applying $$patch"; \
	  output=$$(patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch); status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q "(offset"; then \
	    echo "$(ECO): $$patch does not apply exactly"; exit 1; \
	  fi; \
	done
	echo "$(ECO_PATCHES)" > $@

eco-src: $(ECO_STAMP)

# Synthesize the patched RTL as the release was
$(ECO_BUILD)/synth/mda_top.v: $(ECO_STAMP) constraints/mda_top.sdc tools/synth.tcl $(SLICE_VIEWS)/mda_slice_slow.lib $(SLICE_VIEWS)/mda_slice.lef
	$(call synthesize,$(ECO_BUILD),mda_top,constraints/mda_top.sdc,$(ECO_RTL),$(SLICE_VIEWS)/mda_slice_slow.lib,mda_slice)

synth-eco: $(ECO_BUILD)/synth/mda_top.v

# Derive the cells to add, the pins to reconnect and the logic left unread
$(ECO_BUILD)/eco_patch.json $(ECO_BUILD)/eco_patch.tcl &: $(ECO_START_NETLIST) $(ECO_BUILD)/synth/mda_top.v flow/eco/derive_patch.py
	$(PYTHON) flow/eco/derive_patch.py --old $(ECO_START_NETLIST) --new $(ECO_BUILD)/synth/mda_top.v --prefix $(ECO_PREFIX) \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) --out $(ECO_BUILD)/eco_patch.json \
	  > $(ECO_BUILD)/logs/derive_patch.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/derive_patch.log; exit 1)
	@grep -E "endpoints changed|to add" $(ECO_BUILD)/logs/derive_patch.log

patch-eco: $(ECO_BUILD)/eco_patch.json

# Patch the routed start layout
# The global route is kept on its own for judging the patch. The detailed
# route runs the whole patch again in a session of its own.
ECO_PATCH_DEPS := $(ECO_BUILD)/eco_patch.tcl $(ECO_START) flow/eco/patch.tcl flow/eco/config.tcl \
	flow/common/setup.tcl flow/common/scan_stitch.tcl flow/top/config.tcl constraints/mda_top.sdc

$(ECO_BUILD)/eco_grt.odb: $(ECO_PATCH_DEPS)
	@echo "$(ECO): patch to global route"
	$(ECO_ENV) MDA_ECO_STOP=grt $(PNR) -exit flow/eco/patch.tcl > $(ECO_BUILD)/logs/eco_grt.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/eco_grt.log; exit 1)
	@grep -E "^(eco:|eco_grt)" $(ECO_BUILD)/logs/eco_grt.log

$(ECO_BUILD)/13_drt.odb: $(ECO_PATCH_DEPS)
	@echo "$(ECO): patch to detailed route"
	$(ECO_ENV) $(PNR) -exit flow/eco/patch.tcl > $(ECO_BUILD)/logs/13_drt.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/13_drt.log; exit 1)
	@grep -E "^(eco:|eco_grt)" $(ECO_BUILD)/logs/13_drt.log

grt-eco: $(ECO_BUILD)/eco_grt.odb
route-eco: $(ECO_BUILD)/13_drt.odb

# Fill, timing ECO and final layout, with the release's scripts
$(ECO_BUILD)/14_fill.odb: $(ECO_BUILD)/13_drt.odb flow/common/fill.tcl flow/common/setup.tcl flow/top/config.tcl
	$(ECO_ENV) $(PNR) -exit flow/common/fill.tcl > $(ECO_BUILD)/logs/14_fill.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/14_fill.log; exit 1)

$(ECO_BUILD)/15_eco.odb: $(ECO_BUILD)/14_fill.odb flow/common/eco.tcl flow/common/setup.tcl flow/top/config.tcl constraints/mda_top.sdc
	$(ECO_ENV) $(PNR) -exit flow/common/eco.tcl > $(ECO_BUILD)/logs/15_eco.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/15_eco.log; exit 1)
	@grep -E "^(routed layout|eco:)" $(ECO_BUILD)/logs/15_eco.log

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/15_eco.odb flow/common/final.tcl flow/common/setup.tcl flow/top/config.tcl
	$(ECO_ENV) $(PNR) -exit flow/common/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/final.log; exit 1)
	@grep -E "^final " $(ECO_BUILD)/logs/final.log

final-eco: $(ECO_BUILD)/final.odb

# GDS merge
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(SLICE)/final.gds scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --tech $(KLAYOUT_TECH) --def $(ECO_BUILD)/final.def --top mda_top \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(SLICE_VIEWS)/mda_slice.lef) $(addprefix --gds ,$(SLICE)/final.gds $(CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; exit 1)
	@tail -1 $(ECO_BUILD)/logs/gds.log

gds-eco: $(ECO_BUILD)/final.gds

# Equivalence of the ECO'd netlist with the patched RTL, scan held off
$(ECO_BUILD)/equiv/run.log: $(ECO_BUILD)/final.odb tools/equiv_prepare.py
	@mkdir -p $(ECO_BUILD)/equiv/in
	$(SYNTH) ref --top mda_top $(addprefix --lib ,$(SLOW_LIBS) $(SLICE_VIEWS)/mda_slice_slow.lib) --blackbox mda_slice --remove-port scan_out \
	  --findings $(ECO_BUILD)/equiv/in/findings.txt -o $(ECO_BUILD)/equiv/in/ref.v $(ECO_RTL) > $(ECO_BUILD)/logs/equiv_ref.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/equiv_ref.log; exit 1)
	$(PYTHON) tools/equiv_prepare.py --top mda_top --netlist $(ECO_BUILD)/mda_top.routed.v --stages $(ECO_BUILD)/synth/stages --folder $(ECO_BUILD)/equiv \
	  --remove-port scan_out --clock clk --clock axi_clk $(addprefix --lib ,$(SLOW_LIBS) $(SLICE_VIEWS)/mda_slice_slow.lib) --threads $(THREADS)
	cd $$(realpath $(ECO_BUILD)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status"; mv run.log run.failed.log; exit 1; fi

equiv-eco: $(ECO_BUILD)/equiv/run.log

# Hand-off views, one corner a session
$(ECO_VIEWS)/mda_top_slow.lib $(ECO_VIEWS)/mda_top.lef $(ECO_VIEWS)/mda_top.v &: $(ECO_BUILD)/final.odb flow/top/views.tcl
	$(ECO_ENV) MDA_CORNER=SS MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(ECO_BUILD)/logs/views_slow.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/views_slow.log; exit 1)

$(ECO_VIEWS)/mda_top_fast.lib: $(ECO_BUILD)/final.odb flow/top/views.tcl $(SLICE_VIEWS)/mda_slice_fast.lib
	$(ECO_ENV) MDA_CORNER=FF MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(ECO_BUILD)/logs/views_fast.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/views_fast.log; exit 1)

$(ECO_VIEWS)/mda_top_typical.lib: $(ECO_BUILD)/final.odb flow/top/views.tcl $(SLICE_VIEWS)/mda_slice_typical.lib
	$(ECO_ENV) MDA_CORNER=TT MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(ECO_BUILD)/logs/views_typical.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/views_typical.log; exit 1)

ECO_MODE_SDCS := $(foreach mode,$(MODES),$(ECO_VIEWS)/mda_top_$(mode).sdc)

$(ECO_MODE_SDCS): $(ECO_VIEWS)/mda_top_%.sdc: $(ECO_BUILD)/final.odb flow/common/mode_sdc.tcl constraints/mda_top.sdc
	$(ECO_ENV) SIGNOFF_MODE=$* $(PNR) -exit flow/common/mode_sdc.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/views_$*.log; exit 1)

# Compare the abstract with the start layout's, which the ECO must keep
views-eco: $(ECO_VIEWS)/mda_top_slow.lib $(ECO_VIEWS)/mda_top_typical.lib $(ECO_VIEWS)/mda_top_fast.lib $(ECO_VIEWS)/mda_top.lef \
	$(ECO_MODE_SDCS) $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb $(ECO_START_LEF)
	@if cmp -s $(ECO_START_LEF) $(ECO_VIEWS)/mda_top.lef; then echo "views-eco: the abstract equals the start layout's"; \
	  else echo "views-eco: the abstract differs from the start layout's"; diff $(ECO_START_LEF) $(ECO_VIEWS)/mda_top.lef | head -20; exit 1; fi

# Draw the ECO'd top with the ECO's cells highlighted
picture-eco: $(ECO_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEWS)/mda_slice.lef" PICTURE_DEF=$(ECO_BUILD)/final.def \
	  PICTURE_CELLS=$(ECO_BUILD)/reports/eco_cells.rpt PICTURE_PNG=$(ECO_BUILD)/$(ECO_LEVEL).png PICTURE_WIDTH=500 \
	  $(OPENROAD) -no_init -gui -exit scripts/picture_eco.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/picture.log; exit 1)
	@grep -E "^(highlighted|wrote)" $(ECO_BUILD)/logs/picture.log

else

# Refuse the ECO's targets until it is named
.PHONY: eco-src synth-eco patch-eco grt-eco route-eco final-eco gds-eco views-eco equiv-eco picture-eco
eco-src synth-eco patch-eco grt-eco route-eco final-eco gds-eco views-eco equiv-eco picture-eco:
	$(error make $@ needs ECO, the name of the ECO whose patches are in eco/NAME/, as in make $@ ECO=eco2)

endif
