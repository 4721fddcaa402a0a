# Synthesis, layout and equivalence recipes

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD_ROOT ?= build/flow
THREADS ?= 4
VT ?= LVT RVT

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad

# The memories' own models stay out: synthesis takes them from Liberty.
# The slice takes only the library units that it instantiates, so that a
# change to the spine's reset synchronizer leaves the slice's layout standing.
RTL_COMMON := rtl/mda_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_SLICE_LIB := rtl/mda_pkg.sv rtl/lib/mda_clock_gate.sv rtl/lib/mda_rf_64x64.sv rtl/lib/mda_ram_256x64.sv
RTL_SLICE := $(RTL_SLICE_LIB) $(sort $(wildcard rtl/slice/*.sv)) rtl/mda_slice.sv
RTL_TOP := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/mda_slice.sv rtl/mda_top.sv

MEMORY_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MEMORY_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

SLICE := $(BUILD_ROOT)/mda_slice
TOP := $(BUILD_ROOT)/mda_top
SLICE_VIEWS := $(SLICE)/views
TOP_VIEWS := $(TOP)/views

# Stages of the layout, in order
STAGES := 1_floorplan 2_macros 3_pins 4_tapcell 5_pdn 6_scan_swap 7_place_first 8_scan_stitch 9_global_place 10_repair \
	11_cts 12_grt 13_drt 14_fill
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_macros := macros
STAGE_SCRIPT_3_pins := pins
STAGE_SCRIPT_4_tapcell := ../common/tapcell
STAGE_SCRIPT_5_pdn := pdn
STAGE_SCRIPT_6_scan_swap := ../common/scan_swap
STAGE_SCRIPT_7_place_first := ../common/place_first
STAGE_SCRIPT_8_scan_stitch := scan_chains
STAGE_SCRIPT_9_global_place := ../common/global_place
STAGE_SCRIPT_10_repair := ../common/repair
STAGE_SCRIPT_11_cts := ../common/cts
STAGE_SCRIPT_12_grt := ../common/global_route
STAGE_SCRIPT_13_drt := ../common/detailed_route
STAGE_SCRIPT_14_fill := ../common/fill

.PHONY: synth-slice place-slice check-slice equiv-slice early-slice views-slice picture-slice
.PHONY: synth-top place-top check-top equiv-top early-top picture-top picture-top-routed
.PHONY: cts-slice grt-slice route-slice final-slice gds-slice cts-top grt-top route-top eco-top final-top gds-top views-top views

# Synthesis
define synthesize
	@mkdir -p $(1)/synth $(1)/logs
	MDA_TOP=$(2) MDA_OUT=$(1)/synth MDA_SDC=$(3) MDA_RTL="$(4)" MDA_VT="$(VT)" \
	MDA_THREADS=$(THREADS) MDA_LIB_DIR=$(LIB_DIR) MDA_MACRO_LIBS="$(5)" MDA_BLACKBOX="$(6)" \
	$(SYNTH) tools/synth.tcl > $(1)/logs/synth.log 2>&1 || (tail -20 $(1)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(1)/logs/synth.log
endef

$(SLICE)/synth/mda_slice.v: $(RTL_SLICE) constraints/mda_slice.sdc tools/synth.tcl
	$(call synthesize,$(SLICE),mda_slice,constraints/mda_slice.sdc,$(RTL_SLICE),$(MEMORY_LIBS),)

# The top takes the placed slice as a black box with its timing view.
$(TOP)/synth/mda_top.v: $(RTL_TOP) constraints/mda_top.sdc tools/synth.tcl $(SLICE_VIEWS)/mda_slice_slow.lib $(SLICE_VIEWS)/mda_slice.lef
	$(call synthesize,$(TOP),mda_top,constraints/mda_top.sdc,$(RTL_TOP),$(SLICE_VIEWS)/mda_slice_slow.lib,mda_slice)

synth-slice: $(SLICE)/synth/mda_slice.v
synth-top: $(TOP)/synth/mda_top.v

# Layout stages, one session each
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# the port registers must stay within 30 ps of the mean arrival.
CTS_OPTIONS := -max_skew 30

SLICE_ENV = MDA_LEVEL=slice MDA_DESIGN=mda_slice MDA_BUILD=$(SLICE) MDA_SDC=constraints/mda_slice.sdc \
	MDA_NETLIST=$(SLICE)/synth/mda_slice.v MDA_PLATFORM=$(PLATFORM_DIR) MDA_VT="$(VT)" MDA_THREADS=$(THREADS) \
	MDA_CTS_OPTIONS="$(CTS_OPTIONS)" MDA_MACRO_LEFS="$(MEMORY_LEFS)" MDA_MACRO_LIBS="$(MEMORY_LIBS)"

TOP_ENV = MDA_LEVEL=top MDA_DESIGN=mda_top MDA_BUILD=$(TOP) MDA_SDC=constraints/mda_top.sdc \
	MDA_NETLIST=$(TOP)/synth/mda_top.v MDA_PLATFORM=$(PLATFORM_DIR) MDA_VT="$(VT)" MDA_THREADS=$(THREADS) \
	MDA_CTS_OPTIONS="$(CTS_OPTIONS)" MDA_MACRO_LEFS="$(SLICE_VIEWS)/mda_slice.lef" MDA_MACRO_LIBS="$(SLICE_VIEWS)/mda_slice_slow.lib" \
	MDA_MACRO_LIBS_SS="$(SLICE_VIEWS)/mda_slice_slow.lib" MDA_MACRO_LIBS_FF="$(SLICE_VIEWS)/mda_slice_fast.lib" \
	MDA_MACRO_LIBS_TT="$(SLICE_VIEWS)/mda_slice_typical.lib"

define stage_rule
$(SLICE)/$(1).odb: $(SLICE)/$(2) flow/slice/$(STAGE_SCRIPT_$(1)).tcl flow/common/setup.tcl flow/slice/config.tcl constraints/mda_slice.sdc
	@mkdir -p $(SLICE)/logs
	@echo "slice: $(1)"
	$(SLICE_ENV) $(PNR) -exit flow/slice/$(STAGE_SCRIPT_$(1)).tcl > $(SLICE)/logs/$(1).log 2>&1 || (tail -30 $(SLICE)/logs/$(1).log; exit 1)
$(TOP)/$(1).odb: $(TOP)/$(3) flow/top/$(STAGE_SCRIPT_$(1)).tcl flow/common/setup.tcl flow/top/config.tcl constraints/mda_top.sdc
	@mkdir -p $(TOP)/logs
	@echo "top: $(1)"
	$(TOP_ENV) $(PNR) -exit flow/top/$(STAGE_SCRIPT_$(1)).tcl > $(TOP)/logs/$(1).log 2>&1 || (tail -30 $(TOP)/logs/$(1).log; exit 1)
endef

$(eval $(call stage_rule,1_floorplan,synth/mda_slice.v,synth/mda_top.v))
$(foreach i,2 3 4 5 6 7 8 9 10 11 12 13 14,$(eval $(call stage_rule,$(word $(i),$(STAGES)),$(word $(shell expr $(i) - 1),$(STAGES)).odb,$(word $(shell expr $(i) - 1),$(STAGES)).odb)))

# The top's stages behind the tree also time the slices at the fast corner.
$(TOP)/11_cts.odb: $(SLICE_VIEWS)/mda_slice_fast.lib

place-slice: $(SLICE)/10_repair.odb
place-top: $(TOP)/10_repair.odb
cts-slice: $(SLICE)/11_cts.odb
cts-top: $(TOP)/11_cts.odb
grt-slice: $(SLICE)/12_grt.odb
grt-top: $(TOP)/12_grt.odb
route-slice: $(SLICE)/13_drt.odb
route-top: $(TOP)/13_drt.odb

# Final layout, netlists and extracted timing
$(SLICE)/final.odb $(SLICE)/final.def &: $(SLICE)/14_fill.odb flow/common/final.tcl flow/common/setup.tcl flow/slice/config.tcl
	$(SLICE_ENV) $(PNR) -exit flow/common/final.tcl > $(SLICE)/logs/final.log 2>&1 || (tail -30 $(SLICE)/logs/final.log; exit 1)
	@grep -E "^final " $(SLICE)/logs/final.log

# The top's timing ECO on its routed layout
$(TOP)/15_eco.odb: $(TOP)/14_fill.odb flow/common/eco.tcl flow/common/setup.tcl flow/top/config.tcl constraints/mda_top.sdc
	@mkdir -p $(TOP)/logs
	@echo "top: 15_eco"
	$(TOP_ENV) $(PNR) -exit flow/common/eco.tcl > $(TOP)/logs/15_eco.log 2>&1 || (tail -30 $(TOP)/logs/15_eco.log; exit 1)
	@grep -E "^(routed layout|eco:)" $(TOP)/logs/15_eco.log

eco-top: $(TOP)/15_eco.odb

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/15_eco.odb flow/common/final.tcl flow/common/setup.tcl flow/top/config.tcl
	$(TOP_ENV) $(PNR) -exit flow/common/final.tcl > $(TOP)/logs/final.log 2>&1 || (tail -30 $(TOP)/logs/final.log; exit 1)
	@grep -E "^final " $(TOP)/logs/final.log

final-slice: $(SLICE)/final.odb
final-top: $(TOP)/final.odb

# GDS merge in KLayout, with the platform's layer map
# The memories have no layout of their own and stay black boxes.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
EMPTY_CELLS := fake.*

$(SLICE)/final.gds: $(SLICE)/final.def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --tech $(KLAYOUT_TECH) --def $(SLICE)/final.def --top mda_slice \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(MEMORY_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $@ > $(SLICE)/logs/gds.log 2>&1 || (tail -20 $(SLICE)/logs/gds.log; exit 1)
	@tail -1 $(SLICE)/logs/gds.log

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --tech $(KLAYOUT_TECH) --def $(TOP)/final.def --top mda_top \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(SLICE_VIEWS)/mda_slice.lef) $(addprefix --gds ,$(SLICE)/final.gds $(CELL_GDS)) --allow-empty '$(EMPTY_CELLS)' \
	  --out $@ > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; exit 1)
	@tail -1 $(TOP)/logs/gds.log

gds-slice: $(SLICE)/final.gds
gds-top: $(TOP)/final.gds

# Hand-off views of both levels: GDS, abstract, timing views at three
# corners, netlist, SPEF and the constraints of each sign-off mode
views: views-slice views-top

# Checks at the end of placement: constraints, macros, supplies, then the
# floorplan and scan targets
check-slice: $(SLICE)/10_repair.odb
	$(SLICE_ENV) $(PNR) -exit flow/common/check_placed.tcl > $(SLICE)/logs/check_placed.log 2>&1 || (grep -E "CHECK|Error" $(SLICE)/logs/check_placed.log; exit 1)
	@grep -E "CHECK" $(SLICE)/logs/check_placed.log
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE)/10_repair.def $(addprefix --macro-lef ,$(MEMORY_LEFS))

check-top: $(TOP)/10_repair.odb
	$(TOP_ENV) $(PNR) -exit flow/common/check_placed.tcl > $(TOP)/logs/check_placed.log 2>&1 || (grep -E "CHECK|Error" $(TOP)/logs/check_placed.log; exit 1)
	@grep -E "CHECK" $(TOP)/logs/check_placed.log
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP)/10_repair.def --macro-lef $(SLICE_VIEWS)/mda_slice.lef

# Views of the routed slice for the top, one corner a session, from the
# constraints without port drivers
$(SLICE_VIEWS)/mda_slice_slow.lib $(SLICE_VIEWS)/mda_slice.lef &: $(SLICE)/final.odb flow/slice/views.tcl
	$(SLICE_ENV) MDA_CORNER=SS MDA_VIEW_SDC=1 $(PNR) -exit flow/slice/views.tcl > $(SLICE)/logs/views_slow.log 2>&1 || (tail -20 $(SLICE)/logs/views_slow.log; exit 1)

$(SLICE_VIEWS)/mda_slice_fast.lib: $(SLICE)/final.odb flow/slice/views.tcl
	$(SLICE_ENV) MDA_CORNER=FF MDA_VIEW_SDC=1 $(PNR) -exit flow/slice/views.tcl > $(SLICE)/logs/views_fast.log 2>&1 || (tail -20 $(SLICE)/logs/views_fast.log; exit 1)

$(SLICE_VIEWS)/mda_slice_typical.lib: $(SLICE)/final.odb flow/slice/views.tcl
	$(SLICE_ENV) MDA_CORNER=TT MDA_VIEW_SDC=1 $(PNR) -exit flow/slice/views.tcl > $(SLICE)/logs/views_typical.log 2>&1 || (tail -20 $(SLICE)/logs/views_typical.log; exit 1)

# Views of the routed top for the chip, the same way
$(TOP_VIEWS)/mda_top_slow.lib $(TOP_VIEWS)/mda_top.lef $(TOP_VIEWS)/mda_top.v &: $(TOP)/final.odb flow/top/views.tcl
	$(TOP_ENV) MDA_CORNER=SS MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(TOP)/logs/views_slow.log 2>&1 || (tail -20 $(TOP)/logs/views_slow.log; exit 1)

$(TOP_VIEWS)/mda_top_fast.lib: $(TOP)/final.odb flow/top/views.tcl $(SLICE_VIEWS)/mda_slice_fast.lib
	$(TOP_ENV) MDA_CORNER=FF MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(TOP)/logs/views_fast.log 2>&1 || (tail -20 $(TOP)/logs/views_fast.log; exit 1)

$(TOP_VIEWS)/mda_top_typical.lib: $(TOP)/final.odb flow/top/views.tcl $(SLICE_VIEWS)/mda_slice_typical.lib
	$(TOP_ENV) MDA_CORNER=TT MDA_VIEW_SDC=1 $(PNR) -exit flow/top/views.tcl > $(TOP)/logs/views_typical.log 2>&1 || (tail -20 $(TOP)/logs/views_typical.log; exit 1)

# Constraints of each sign-off mode, as resolved on the routed layout
MODES := func shift
SLICE_MODE_SDCS := $(foreach mode,$(MODES),$(SLICE_VIEWS)/mda_slice_$(mode).sdc)
TOP_MODE_SDCS := $(foreach mode,$(MODES),$(TOP_VIEWS)/mda_top_$(mode).sdc)

$(SLICE_MODE_SDCS): $(SLICE_VIEWS)/mda_slice_%.sdc: $(SLICE)/final.odb flow/common/mode_sdc.tcl constraints/mda_slice.sdc
	$(SLICE_ENV) SIGNOFF_MODE=$* $(PNR) -exit flow/common/mode_sdc.tcl > $(SLICE)/logs/views_$*.log 2>&1 || (tail -20 $(SLICE)/logs/views_$*.log; exit 1)

$(TOP_MODE_SDCS): $(TOP_VIEWS)/mda_top_%.sdc: $(TOP)/final.odb flow/common/mode_sdc.tcl constraints/mda_top.sdc
	$(TOP_ENV) SIGNOFF_MODE=$* $(PNR) -exit flow/common/mode_sdc.tcl > $(TOP)/logs/views_$*.log 2>&1 || (tail -20 $(TOP)/logs/views_$*.log; exit 1)

# The GDS and SPEF stay in the level's build folder.
views-slice: $(SLICE_VIEWS)/mda_slice_slow.lib $(SLICE_VIEWS)/mda_slice_typical.lib $(SLICE_VIEWS)/mda_slice_fast.lib $(SLICE_VIEWS)/mda_slice.lef \
	$(SLICE_MODE_SDCS) $(SLICE)/final.gds $(SLICE)/final.odb
views-top: $(TOP_VIEWS)/mda_top_slow.lib $(TOP_VIEWS)/mda_top_typical.lib $(TOP_VIEWS)/mda_top_fast.lib $(TOP_VIEWS)/mda_top.lef \
	$(TOP_MODE_SDCS) $(TOP)/final.gds $(TOP)/final.odb

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
SLOW_LIBS := $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

define equivalence
	@mkdir -p $(1)/equiv/in
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS) $(5)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
	  --findings $(1)/equiv/in/findings.txt -o $(1)/equiv/in/ref.v $(3) > $(1)/logs/equiv_ref.log 2>&1 || (tail -20 $(1)/logs/equiv_ref.log; exit 1)
	$(PYTHON) tools/equiv_prepare.py --top $(2) --netlist $(1)/$(2).placed.v --stages $(1)/synth/stages --folder $(1)/equiv \
	  --remove-port scan_out $(addprefix --clock ,$(4)) $(addprefix --lib ,$(SLOW_LIBS) $(5)) --threads $(THREADS)
	cd $$(realpath $(1)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status"; exit 1; fi
endef

equiv-slice: $(SLICE)/10_repair.odb
	$(call equivalence,$(SLICE),mda_slice,$(RTL_SLICE),clk,$(MEMORY_LIBS),)

equiv-top: $(TOP)/10_repair.odb
	$(call equivalence,$(TOP),mda_top,$(RTL_TOP),clk axi_clk,$(SLICE_VIEWS)/mda_slice_slow.lib,mda_slice)

# Early sign-off on the placed layout
early-slice: $(SLICE)/10_repair.odb
	$(SIGNOFF) run signoff/mda_slice.toml --early $(SLICE)/10_repair.def

early-top: $(TOP)/synth/mda_top.v
	$(SIGNOFF) run signoff/mda_top.toml --early $(if $(wildcard $(TOP)/10_repair.def),$(TOP)/10_repair.def,$(TOP)/synth/mda_top.v)

# Layout pictures
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

picture-slice: $(SLICE)/10_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(MEMORY_LEFS)" PICTURE_DEF=$(SLICE)/10_repair.def \
	  PICTURE_PNG=$(SLICE)/mda_slice.png PICTURE_WIDTH=400 $(OPENROAD) -no_init -gui -exit scripts/picture.tcl > $(SLICE)/logs/picture.log 2>&1

picture-top: $(TOP)/10_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEWS)/mda_slice.lef" PICTURE_DEF=$(TOP)/10_repair.def \
	  PICTURE_PNG=$(TOP)/mda_top.png PICTURE_WIDTH=600 PICTURE_DENSITY=1 $(OPENROAD) -no_init -gui -exit scripts/picture.tcl > $(TOP)/logs/picture.log 2>&1

# The routed top, as doc/images/mda_top.png shows it
picture-top-routed: $(TOP)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEWS)/mda_slice.lef" PICTURE_DEF=$(TOP)/final.def \
	  PICTURE_PNG=$(TOP)/mda_top_routed.png PICTURE_WIDTH=500 $(OPENROAD) -no_init -gui -exit scripts/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1
