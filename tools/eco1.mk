# Release 1.1: the functional ECO on the routed release 1.0 top

ECO1 := $(BUILD_ROOT)/mda_top_eco1
ECO1_VIEWS := $(ECO1)/views
ECO1_RTL := $(patsubst %,$(ECO1_SRC)/%,$(RTL_TOP))

ECO1_ENV = MDA_LEVEL=top MDA_DESIGN=mda_top MDA_BUILD=$(ECO1) MDA_SDC=constraints/mda_top.sdc \
	MDA_NETLIST=$(ECO1)/synth/mda_top.v MDA_PLATFORM=$(PLATFORM_DIR) MDA_VT="$(VT)" MDA_THREADS=$(THREADS) \
	MDA_CTS_OPTIONS="$(CTS_OPTIONS)" MDA_MACRO_LEFS="$(SLICE_VIEWS)/mda_slice.lef" MDA_MACRO_LIBS="$(SLICE_VIEWS)/mda_slice_slow.lib" \
	MDA_MACRO_LIBS_SS="$(SLICE_VIEWS)/mda_slice_slow.lib" MDA_MACRO_LIBS_FF="$(SLICE_VIEWS)/mda_slice_fast.lib" \
	MDA_MACRO_LIBS_TT="$(SLICE_VIEWS)/mda_slice_typical.lib" \
	MDA_ECO_START=$(TOP)/final.odb MDA_ECO_PATCH=$(ECO1)/eco_patch.tcl

ECO1_LIBS := $(foreach vt,$(VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
ECO1_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) $(SLICE_VIEWS)/mda_slice.lef

.PHONY: synth-eco1 patch-eco1 grt-eco1 route-eco1 final-eco1 gds-eco1 views-eco1 equiv-eco1

# The patched RTL, synthesized as the release was
$(ECO1)/synth/mda_top.v: $(ECO1_STAMP) constraints/mda_top.sdc tools/synth.tcl $(SLICE_VIEWS)/mda_slice_slow.lib $(SLICE_VIEWS)/mda_slice.lef
	$(call synthesize,$(ECO1),mda_top,constraints/mda_top.sdc,$(ECO1_RTL),$(SLICE_VIEWS)/mda_slice_slow.lib,mda_slice)

synth-eco1: $(ECO1)/synth/mda_top.v

# Cells to add, pins to reconnect and logic left unread, from the release's
# synthesized netlist and the patched one
$(ECO1)/eco_patch.json: $(TOP)/synth/mda_top.v $(ECO1)/synth/mda_top.v flow/eco1/derive_patch.py
	$(PYTHON) flow/eco1/derive_patch.py --old $(TOP)/synth/mda_top.v --new $(ECO1)/synth/mda_top.v \
	  $(addprefix --lef ,$(ECO1_LEFS)) $(addprefix --lib ,$(ECO1_LIBS)) --out $@ > $(ECO1)/logs/derive_patch.log 2>&1 \
	  || (tail -20 $(ECO1)/logs/derive_patch.log; exit 1)
	@grep -E "endpoints changed|to add" $(ECO1)/logs/derive_patch.log

patch-eco1: $(ECO1)/eco_patch.json

# The patch on the routed release layout: placement of the new cells, tree and
# chains, then global and detailed routing of the changed nets
ECO1_PATCH_DEPS := $(ECO1)/eco_patch.json $(TOP)/final.odb flow/eco1/patch.tcl flow/eco1/config.tcl \
	flow/common/setup.tcl flow/common/scan_stitch.tcl flow/top/config.tcl constraints/mda_top.sdc

$(ECO1)/eco_grt.odb: $(ECO1_PATCH_DEPS)
	@echo "eco1: patch to global route"
	$(ECO1_ENV) MDA_ECO_STOP=grt $(PNR) -exit flow/eco1/patch.tcl > $(ECO1)/logs/eco_grt.log 2>&1 || (tail -30 $(ECO1)/logs/eco_grt.log; exit 1)
	@grep -E "^(eco:|eco_grt)" $(ECO1)/logs/eco_grt.log

$(ECO1)/13_drt.odb: $(ECO1_PATCH_DEPS)
	@echo "eco1: patch to detailed route"
	$(ECO1_ENV) $(PNR) -exit flow/eco1/patch.tcl > $(ECO1)/logs/13_drt.log 2>&1 || (tail -30 $(ECO1)/logs/13_drt.log; exit 1)
	@grep -E "^(eco:|eco_grt)" $(ECO1)/logs/13_drt.log

grt-eco1: $(ECO1)/eco_grt.odb
route-eco1: $(ECO1)/13_drt.odb

# Fill, the timing ECO and the final layout, with the release's own scripts
$(ECO1)/14_fill.odb: $(ECO1)/13_drt.odb flow/common/fill.tcl flow/common/setup.tcl flow/top/config.tcl
	$(ECO1_ENV) $(PNR) -exit flow/common/fill.tcl > $(ECO1)/logs/14_fill.log 2>&1 || (tail -30 $(ECO1)/logs/14_fill.log; exit 1)

$(ECO1)/15_eco.odb: $(ECO1)/14_fill.odb flow/common/eco.tcl flow/common/setup.tcl flow/top/config.tcl constraints/mda_top.sdc
	$(ECO1_ENV) $(PNR) -exit flow/common/eco.tcl > $(ECO1)/logs/15_eco.log 2>&1 || (tail -30 $(ECO1)/logs/15_eco.log; exit 1)
	@grep -E "^(routed layout|eco:)" $(ECO1)/logs/15_eco.log

$(ECO1)/final.odb $(ECO1)/final.def &: $(ECO1)/15_eco.odb flow/common/final.tcl flow/common/setup.tcl flow/top/config.tcl
	$(ECO1_ENV) $(PNR) -exit flow/common/final.tcl > $(ECO1)/logs/final.log 2>&1 || (tail -30 $(ECO1)/logs/final.log; exit 1)
	@grep -E "^final " $(ECO1)/logs/final.log

final-eco1: $(ECO1)/final.odb

$(ECO1)/final.gds: $(ECO1)/final.def $(SLICE)/final.gds scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --tech $(KLAYOUT_TECH) --def $(ECO1)/final.def --top mda_top \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(SLICE_VIEWS)/mda_slice.lef) $(addprefix --gds ,$(SLICE)/final.gds $(CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $@ > $(ECO1)/logs/gds.log 2>&1 || (tail -20 $(ECO1)/logs/gds.log; exit 1)
	@tail -1 $(ECO1)/logs/gds.log

gds-eco1: $(ECO1)/final.gds

# Equivalence of the ECO'd netlist with the patched RTL, as for the placed
# netlists, with scan held off
$(ECO1)/equiv/run.log: $(ECO1)/final.odb tools/equiv_prepare.py
	@mkdir -p $(ECO1)/equiv/in
	$(SYNTH) ref --top mda_top $(addprefix --lib ,$(SLOW_LIBS) $(SLICE_VIEWS)/mda_slice_slow.lib) --blackbox mda_slice --remove-port scan_out \
	  --findings $(ECO1)/equiv/in/findings.txt -o $(ECO1)/equiv/in/ref.v $(ECO1_RTL) > $(ECO1)/logs/equiv_ref.log 2>&1 || (tail -20 $(ECO1)/logs/equiv_ref.log; exit 1)
	$(PYTHON) tools/equiv_prepare.py --top mda_top --netlist $(ECO1)/mda_top.routed.v --stages $(ECO1)/synth/stages --folder $(ECO1)/equiv \
	  --remove-port scan_out --clock clk --clock axi_clk $(addprefix --lib ,$(SLOW_LIBS) $(SLICE_VIEWS)/mda_slice_slow.lib) --threads $(THREADS)
	cd $$(realpath $(ECO1)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status"; mv run.log run.failed.log; exit 1; fi

equiv-eco1: $(ECO1)/equiv/run.log

# Hand-off views of the ECO'd top, one corner a session, as for the release
$(ECO1_VIEWS)/mda_top_slow.lib $(ECO1_VIEWS)/mda_top.lef $(ECO1_VIEWS)/mda_top.v &: $(ECO1)/final.odb flow/top/views.tcl
	$(ECO1_ENV) MDA_CORNER=SS MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(ECO1)/logs/views_slow.log 2>&1 || (tail -20 $(ECO1)/logs/views_slow.log; exit 1)

$(ECO1_VIEWS)/mda_top_fast.lib: $(ECO1)/final.odb flow/top/views.tcl $(SLICE_VIEWS)/mda_slice_fast.lib
	$(ECO1_ENV) MDA_CORNER=FF MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(ECO1)/logs/views_fast.log 2>&1 || (tail -20 $(ECO1)/logs/views_fast.log; exit 1)

$(ECO1_VIEWS)/mda_top_typical.lib: $(ECO1)/final.odb flow/top/views.tcl $(SLICE_VIEWS)/mda_slice_typical.lib
	$(ECO1_ENV) MDA_CORNER=TT MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(ECO1)/logs/views_typical.log 2>&1 || (tail -20 $(ECO1)/logs/views_typical.log; exit 1)

ECO1_MODE_SDCS := $(foreach mode,$(MODES),$(ECO1_VIEWS)/mda_top_$(mode).sdc)

$(ECO1_MODE_SDCS): $(ECO1_VIEWS)/mda_top_%.sdc: $(ECO1)/final.odb flow/common/mode_sdc.tcl constraints/mda_top.sdc
	$(ECO1_ENV) SIGNOFF_MODE=$* $(PNR) -exit flow/common/mode_sdc.tcl > $(ECO1)/logs/views_$*.log 2>&1 || (tail -20 $(ECO1)/logs/views_$*.log; exit 1)

# The ECO keeps the release's abstract: its LEF must equal release 1.0's.
views-eco1: $(ECO1_VIEWS)/mda_top_slow.lib $(ECO1_VIEWS)/mda_top_typical.lib $(ECO1_VIEWS)/mda_top_fast.lib $(ECO1_VIEWS)/mda_top.lef \
	$(ECO1_MODE_SDCS) $(ECO1)/final.gds $(ECO1)/final.odb $(TOP_VIEWS)/mda_top.lef
	@if cmp -s $(TOP_VIEWS)/mda_top.lef $(ECO1_VIEWS)/mda_top.lef; then echo "views-eco1: the abstract equals release 1.0's"; \
	  else echo "views-eco1: the abstract differs from release 1.0's"; diff $(TOP_VIEWS)/mda_top.lef $(ECO1_VIEWS)/mda_top.lef | head -20; exit 1; fi

# make views writes the ECO'd top's views as well
views: views-eco1

# The ECO'd top with the ECO's cells highlighted
picture-eco1: $(ECO1)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEWS)/mda_slice.lef" PICTURE_DEF=$(ECO1)/final.def \
	  PICTURE_CELLS=$(ECO1)/reports/eco_cells.rpt PICTURE_PNG=$(ECO1)/mda_top_eco1.png PICTURE_WIDTH=500 \
	  $(OPENROAD) -no_init -gui -exit scripts/picture_eco.tcl > $(ECO1)/logs/picture.log 2>&1 || (tail -20 $(ECO1)/logs/picture.log; exit 1)
	@grep -E "^(highlighted|wrote)" $(ECO1)/logs/picture.log
