# Placement and routing

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_EXE ?= laypnr
PICTURE_EXE ?= openroad
NUM_CORES ?= 4
PNR_BUILD ?= build
PNR_SEED ?= 1
PNR_SDC_DIR ?= constraints
GRADE ?= base
GRADE_SUFFIX ?=

export PLATFORM_DIR NUM_CORES
export FLOW_DIR := $(CURDIR)/flow

# the speed grade's own settings, read by each level's setup after the base
# ones; the base grade has none, so its stages never depend on them
GRADE_SETTINGS_rxb_port := $(if $(GRADE_SUFFIX),flow/rxb_port/$(GRADE).tcl)
GRADE_SETTINGS_rxb_top := $(if $(GRADE_SUFFIX),flow/rxb_top/$(GRADE).tcl)

# the layout stages' library; the picture script draws and is no input
PNR_LIB := $(filter-out flow/lib/picture.tcl,$(wildcard flow/lib/*.tcl))
PNR_LEVELS := rxb_port rxb_top
PORT_CORNERS := SS TT FF

# run one stage script of one level, keeping its log beside the database
define pnr_stage
	mkdir -p $(PNR_BUILD)/$(1)
	@echo "pnr: $(1) $(3)"
	DESIGN_NAME=$(1) RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/$(1) \
	NETLIST=$(CURDIR)/$(PNR_BUILD)/$(1)/synth.v SDC_FILE=$(CURDIR)/$(PNR_SDC_DIR)/$(1)$(GRADE_SUFFIX).func.sdc \
	SHIFT_SDC_FILE=$(CURDIR)/$(PNR_SDC_DIR)/$(1)$(GRADE_SUFFIX).shift.sdc $(if $(GRADE_SUFFIX),FLOW_GRADE=$(GRADE)) \
	GPL_SEED=$(PNR_SEED) $(4) $(PNR_EXE) -no_init -exit $(2) > $(PNR_BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -n 30 $(PNR_BUILD)/$(1)/$(3).log; exit 1; }
	@grep -E "^(scan|placed|saved|cell area|Design area)" $(PNR_BUILD)/$(1)/$(3).log || true
endef

.PHONY: floorplan place $(addprefix floorplan-,$(PNR_LEVELS)) $(addprefix place-,$(PNR_LEVELS)) \
	cts-rxb_port grt-rxb_port route-rxb_port eco-rxb_port final-rxb_port views-rxb_port gds-rxb_port \
	abstract-rxb_port model-rxb_port picture-rxb_port picture-rxb_top check-floorplan check-floorplan-fails

floorplan: $(addprefix floorplan-,$(PNR_LEVELS))
place: $(addprefix place-,$(PNR_LEVELS))

floorplan-rxb_port: $(PNR_BUILD)/rxb_port/1_floorplan.odb
place-rxb_port: $(PNR_BUILD)/rxb_port/2_place.odb
cts-rxb_port: $(PNR_BUILD)/rxb_port/3_cts.odb
grt-rxb_port: $(PNR_BUILD)/rxb_port/4_grt.odb
route-rxb_port: $(PNR_BUILD)/rxb_port/5_route.odb
eco-rxb_port: $(PNR_BUILD)/rxb_port/6_eco.odb
final-rxb_port: $(PNR_BUILD)/rxb_port/final.odb
views-rxb_port: $(PNR_BUILD)/rxb_port/rxb_port.lef $(foreach corner,$(PORT_CORNERS),$(PNR_BUILD)/rxb_port/rxb_port_$(corner).lib)
gds-rxb_port: $(PNR_BUILD)/rxb_port/final.gds views-rxb_port
floorplan-rxb_top: $(PNR_BUILD)/rxb_top/1_floorplan.odb
place-rxb_top: $(PNR_BUILD)/rxb_top/2_place.odb
abstract-rxb_port: $(PNR_BUILD)/rxb_port/rxb_port.lef
model-rxb_port: $(PNR_BUILD)/rxb_port/rxb_port_slow.lib $(PNR_BUILD)/rxb_port/rxb_port_fast.lib

# partition
$(PNR_BUILD)/rxb_port/1_floorplan.odb: $(PNR_BUILD)/rxb_port/synth.v $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) flow/rxb_top/outline.tcl flow/rxb_port/floorplan.tcl flow/scan/swap.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/rxb_port/floorplan.tcl,1_floorplan)

$(PNR_BUILD)/rxb_port/2_place.odb: $(PNR_BUILD)/rxb_port/1_floorplan.odb \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) flow/scan/stitch.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/place.tcl,2_place)

# clock trees, then timing repair on them
$(PNR_BUILD)/rxb_port/3_cts.odb: $(PNR_BUILD)/rxb_port/2_place.odb $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) flow/rxb_port/clock.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/cts.tcl,3_cts)
	@cat $(PNR_BUILD)/rxb_port/3_cts.rpt

# global routes, with repair on their wires
$(PNR_BUILD)/rxb_port/4_grt.odb: $(PNR_BUILD)/rxb_port/3_cts.odb $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/global_route.tcl,4_grt)
	@grep -h -A9 "GRT-0096" $(PNR_BUILD)/rxb_port/4_grt.log | grep "^Total" || true
	@cat $(PNR_BUILD)/rxb_port/4_grt.rpt

# detailed routes; the router's checker must end clean
$(PNR_BUILD)/rxb_port/5_route.odb: $(PNR_BUILD)/rxb_port/4_grt.odb flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/route.tcl,5_route)
	@grep -h "DRT-.*violations\|ANT-000" $(PNR_BUILD)/rxb_port/5_route.log | tail -4 || true

# timing repair on the extracted routes; with nothing to repair the routes stay
$(PNR_BUILD)/rxb_port/6_eco.odb: $(PNR_BUILD)/rxb_port/5_route.odb $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) flow/rxb_port/eco.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/eco.tcl,6_eco)
	@grep -h "DRT-.*violations\|ANT-000" $(PNR_BUILD)/rxb_port/6_eco.log | tail -4 || true
	@cat $(PNR_BUILD)/rxb_port/6_eco.rpt

# fill, checks, netlist and extracted parasitics
$(PNR_BUILD)/rxb_port/final.odb: $(PNR_BUILD)/rxb_port/6_eco.odb $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/final.tcl,final)
	@grep -h "DRT-.*violations\|ANT-000" $(PNR_BUILD)/rxb_port/final.log | tail -4 || true
	@cat $(PNR_BUILD)/rxb_port/final.rpt

$(PNR_BUILD)/rxb_port/final.def $(PNR_BUILD)/rxb_port/final.v $(PNR_BUILD)/rxb_port/final.spef: \
		$(PNR_BUILD)/rxb_port/final.odb

# stream the final DEF over the kit's cell layouts, as the platform's flow
# does, with a run-time technology file under the build folder
PORT_STREAM_DIR := $(PNR_BUILD)/rxb_port/stream
PORT_STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
PORT_STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
# the fast grade's setup repair may take SLVT cells
ifneq ($(GRADE_SUFFIX),)
PORT_STREAM_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
PORT_STREAM_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
endif

$(PNR_BUILD)/rxb_port/final.gds: $(PNR_BUILD)/rxb_port/final.def $(PNR_BUILD)/rxb_port/final.odb
	@echo "pnr: rxb_port final.gds"
	mkdir -p $(PORT_STREAM_DIR)
	cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(PORT_STREAM_DIR)/platform.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PORT_STREAM_DIR)/platform.lyt \
	  --output $(PORT_STREAM_DIR)/klayout.lyt --lef-files $(PORT_STREAM_LEFS) \
	  --reference-dir $(CURDIR)/$(PNR_BUILD)/rxb_port
	klayout -zz -rd design_name=rxb_port -rd in_def=$(CURDIR)/$(PNR_BUILD)/rxb_port/final.def \
	  -rd in_files="$(PORT_STREAM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(CURDIR)/$(PORT_STREAM_DIR)/klayout.lyt -rd out_file=$(CURDIR)/$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_BUILD)/rxb_port/final_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/rxb_port/final_gds.log; exit 1; }
	@if grep -q "^\[ERROR\]" $(PNR_BUILD)/rxb_port/final_gds.log; then \
	  grep "^\[ERROR\]" $(PNR_BUILD)/rxb_port/final_gds.log | head; rm -f $@; exit 1; fi
	@echo "stream: $@"

# hand-off views of the routed partition: abstract, and one timing view a
# corner, each written in a session with that corner alone
$(PNR_BUILD)/rxb_port/rxb_port.lef: $(PNR_BUILD)/rxb_port/final.odb flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/abstract.tcl,abstract,VIEW_STAGE=final)

$(foreach corner,$(PORT_CORNERS),$(eval \
$(PNR_BUILD)/rxb_port/rxb_port_$(corner).lib: $(PNR_BUILD)/rxb_port/final.odb $(PNR_BUILD)/rxb_port/final.spef \
		$(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) $(PNR_LIB) ; \
	$$(call pnr_stage,rxb_port,flow/lib/timing_model.tcl,model_$(corner),MODEL_CORNER=$(corner) MODEL_STAGE=final)))

# timing views of the placed partition, one corner a session
$(PNR_BUILD)/rxb_port/rxb_port_%.lib: $(PNR_BUILD)/rxb_port/2_place.odb $(PNR_SDC_DIR)/rxb_port$(GRADE_SUFFIX).func.sdc \
		flow/rxb_port/setup.tcl $(GRADE_SETTINGS_rxb_port) $(PNR_LIB)
	$(call pnr_stage,rxb_port,flow/lib/timing_model.tcl,model_$*,MODEL_CORNER=$*)

# top, on the abstract and timing views of the routed partition, so that a
# new partition run places and routes the top again
TOP_PORT_VIEWS := $(PNR_BUILD)/rxb_port/rxb_port.lef \
	$(foreach corner,$(PORT_CORNERS),$(PNR_BUILD)/rxb_port/rxb_port_$(corner).lib)

$(PNR_BUILD)/rxb_top/1_floorplan.odb: $(PNR_BUILD)/rxb_top/synth.v $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).func.sdc $(TOP_PORT_VIEWS) \
		flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) flow/rxb_top/outline.tcl flow/rxb_top/floorplan.tcl flow/scan/swap.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/rxb_top/floorplan.tcl,1_floorplan)

$(PNR_BUILD)/rxb_top/2_place.odb: $(PNR_BUILD)/rxb_top/1_floorplan.odb \
		flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) flow/scan/stitch.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/lib/place.tcl,2_place)

.PHONY: cts-rxb_top grt-rxb_top route-rxb_top eco-rxb_top final-rxb_top gds-rxb_top

cts-rxb_top: $(PNR_BUILD)/rxb_top/3_cts.odb
grt-rxb_top: $(PNR_BUILD)/rxb_top/4_grt.odb
route-rxb_top: $(PNR_BUILD)/rxb_top/5_route.odb
eco-rxb_top: $(PNR_BUILD)/rxb_top/6_eco.odb
final-rxb_top: $(PNR_BUILD)/rxb_top/final.odb
gds-rxb_top: $(PNR_BUILD)/rxb_top/final.gds

# clock trees, SRAM clock offset, then timing repair on them
$(PNR_BUILD)/rxb_top/3_cts.odb: $(PNR_BUILD)/rxb_top/2_place.odb $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) flow/rxb_top/clock.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/lib/cts.tcl,3_cts)
	@grep -h "^clock:" $(PNR_BUILD)/rxb_top/3_cts.log || true
	@cat $(PNR_BUILD)/rxb_top/3_cts.rpt

# global routes, with repair on their wires
$(PNR_BUILD)/rxb_top/4_grt.odb: $(PNR_BUILD)/rxb_top/3_cts.odb $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/lib/global_route.tcl,4_grt)
	@grep -h -A9 "GRT-0096" $(PNR_BUILD)/rxb_top/4_grt.log | grep "^Total" || true
	@cat $(PNR_BUILD)/rxb_top/4_grt.rpt

# detailed routes; the router's checker must end clean
$(PNR_BUILD)/rxb_top/5_route.odb: $(PNR_BUILD)/rxb_top/4_grt.odb flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/lib/route.tcl,5_route)
	@grep -h "DRT-.*violations\|ANT-000" $(PNR_BUILD)/rxb_top/5_route.log | tail -4 || true

# timing repair on the extracted routes; with nothing to repair the routes stay
$(PNR_BUILD)/rxb_top/6_eco.odb: $(PNR_BUILD)/rxb_top/5_route.odb $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) flow/rxb_top/eco.tcl $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/lib/eco.tcl,6_eco)
	@grep -h "DRT-.*violations\|ANT-000" $(PNR_BUILD)/rxb_top/6_eco.log | tail -4 || true
	@cat $(PNR_BUILD)/rxb_top/6_eco.rpt

# fill, checks, netlist and extracted parasitics
$(PNR_BUILD)/rxb_top/final.odb: $(PNR_BUILD)/rxb_top/6_eco.odb $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).func.sdc $(PNR_SDC_DIR)/rxb_top$(GRADE_SUFFIX).shift.sdc \
		flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) $(PNR_LIB)
	$(call pnr_stage,rxb_top,flow/lib/final.tcl,final)
	@grep -h "DRT-.*violations\|ANT-000" $(PNR_BUILD)/rxb_top/final.log | tail -4 || true
	@cat $(PNR_BUILD)/rxb_top/final.rpt

$(PNR_BUILD)/rxb_top/final.def $(PNR_BUILD)/rxb_top/final.v $(PNR_BUILD)/rxb_top/final.spef: \
		$(PNR_BUILD)/rxb_top/final.odb

# Stream the top as the partition is streamed, and merge the partition's own
# GDS into it. The SRAMs have no layout in the kit and stay empty cells, which
# the merge is told to accept by name.
TOP_STREAM_DIR := $(PNR_BUILD)/rxb_top/stream
TOP_STREAM_LEFS := $(PORT_STREAM_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CURDIR)/$(PNR_BUILD)/rxb_port/rxb_port.lef
TOP_STREAM_GDS := $(PORT_STREAM_GDS) $(CURDIR)/$(PNR_BUILD)/rxb_port/final.gds
TOP_EMPTY_CELLS := fakeram_256x128

$(PNR_BUILD)/rxb_top/final.gds: $(PNR_BUILD)/rxb_top/final.def $(PNR_BUILD)/rxb_top/final.odb $(PNR_BUILD)/rxb_port/final.gds
	@echo "pnr: rxb_top final.gds"
	mkdir -p $(TOP_STREAM_DIR)
	cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_STREAM_DIR)/platform.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_STREAM_DIR)/platform.lyt \
	  --output $(TOP_STREAM_DIR)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) \
	  --reference-dir $(CURDIR)/$(PNR_BUILD)/rxb_top
	GDS_ALLOW_EMPTY="^($(TOP_EMPTY_CELLS))$$" \
	klayout -zz -rd design_name=rxb_top -rd in_def=$(CURDIR)/$(PNR_BUILD)/rxb_top/final.def \
	  -rd in_files="$(TOP_STREAM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(CURDIR)/$(TOP_STREAM_DIR)/klayout.lyt -rd out_file=$(CURDIR)/$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_BUILD)/rxb_top/final_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/rxb_top/final_gds.log; exit 1; }
	@if grep -q "^\[ERROR\]" $(PNR_BUILD)/rxb_top/final_gds.log; then \
	  grep "^\[ERROR\]" $(PNR_BUILD)/rxb_top/final_gds.log | head; rm -f $@; exit 1; fi
	@grep -h "GDS_ALLOW_EMPTY" $(PNR_BUILD)/rxb_top/final_gds.log || true
	@echo "stream: $@"

# pictures from the DEF, drawn by OpenROAD itself
picture-rxb_port: $(PNR_BUILD)/rxb_port/2_place.odb
	DESIGN_NAME=rxb_port RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_port STAGE=2_place \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/lib/picture.tcl

picture-rxb_top: $(PNR_BUILD)/rxb_top/1_floorplan.odb
	DESIGN_NAME=rxb_top RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_top STAGE=1_floorplan \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/lib/picture.tcl

# floorplan and scan targets on both placed levels
check-floorplan: $(PNR_BUILD)/rxb_port/2_place.odb $(PNR_BUILD)/rxb_top/2_place.odb
	python3 scripts/check_floorplan.py --level rxb_port --def $(PNR_BUILD)/rxb_port/2_place.def
	python3 scripts/check_floorplan.py --level rxb_top --def $(PNR_BUILD)/rxb_top/2_place.def

# the check passes a small good case of each level and rejects each bad one
# for its own rule; a case is level:settings:file:rule
FLOORPLAN_BAD_CASES := \
	rxb_port:floorplan_small:floorplan_pin_sides:pin_sides \
	rxb_port:floorplan_small:floorplan_scan_chains:scan_chains \
	rxb_port:floorplan_small:floorplan_utilization:utilization \
	rxb_port:floorplan_spares:floorplan_good:spares \
	rxb_top:floorplan_top_small:floorplan_macro_orientation:macro_orientation \
	rxb_top:floorplan_top_small:floorplan_macro_pairs:macro_pairs \
	rxb_top:floorplan_top_small:floorplan_outline:outline \
	rxb_top:floorplan_top_small:floorplan_outline_order:outline \
	rxb_top:floorplan_top_small:floorplan_outline_column:outline

check-floorplan-fails:
	mkdir -p $(PNR_BUILD)
	python3 scripts/check_floorplan.py --level rxb_port --def tests/cases/floorplan_good.def \
	  --settings tests/cases/floorplan_small.tcl
	python3 scripts/check_floorplan.py --level rxb_top --def tests/cases/floorplan_top_good.def \
	  --settings tests/cases/floorplan_top_small.tcl
	@for case in $(FLOORPLAN_BAD_CASES); do \
	  set -- $$(echo $$case | tr : " "); level=$$1; settings=$$2; file=$$3; rule=$$4; \
	  report=$(PNR_BUILD)/check_$$file.txt; \
	  if python3 scripts/check_floorplan.py --level $$level --def tests/cases/$$file.def \
	      --settings tests/cases/$$settings.tcl > $$report; then \
	    echo "FAIL: $$file.def passed the floorplan check"; exit 1; \
	  elif grep -q "^FAIL $$rule:" $$report; then \
	    echo "ok: $$file.def rejected by rule $$rule"; \
	  else cat $$report; echo "FAIL: $$file.def not rejected by rule $$rule"; exit 1; fi; \
	done

# Hand-off views of both levels
# Each view is taken or written from the level's final database alone, so
# that integration needs nothing else from the build. The kit's extraction
# rules hold one model, so the three corners' SPEF are the same file.
HANDOFF_DIR = $(PNR_BUILD)/handoff
HANDOFF_MODES := func shift

$(PNR_BUILD)/rxb_top/rxb_top.lef: $(PNR_BUILD)/rxb_top/final.odb flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) flow/lib/abstract.tcl
	$(call pnr_stage,rxb_top,flow/lib/abstract.tcl,abstract,VIEW_STAGE=final)

$(foreach corner,$(PORT_CORNERS),$(eval \
$(PNR_BUILD)/rxb_top/rxb_top_$(corner).lib: $(PNR_BUILD)/rxb_top/final.odb $(PNR_BUILD)/rxb_top/final.spef \
		$(PNR_BUILD)/rxb_port/rxb_port_$(corner).lib flow/rxb_top/setup.tcl $(GRADE_SETTINGS_rxb_top) flow/lib/timing_model.tcl ; \
	$$(call pnr_stage,rxb_top,flow/lib/timing_model.tcl,model_$(corner),MODEL_CORNER=$(corner) MODEL_STAGE=final)))

$(foreach level,$(PNR_LEVELS),$(eval \
$(PNR_BUILD)/$(level)/final_lvs.v: $(PNR_BUILD)/$(level)/final.odb $(PNR_BUILD)/$(level)/final.spef \
		flow/$(level)/setup.tcl flow/lib/views.tcl ; \
	$$(call pnr_stage,$(level),flow/lib/views.tcl,views)))

$(foreach level,$(PNR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval \
$(PNR_BUILD)/$(level)/final_$(mode).sdc: $(PNR_BUILD)/$(level)/final_lvs.v)))

# copy one view of a level under its hand-off name
define handoff_view
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(2)
endef

HANDOFF_SOURCE_rxb_port := $(PNR_BUILD)/rxb_port
HANDOFF_SOURCE_rxb_top := $(PNR_BUILD)/rxb_top

HANDOFF_FILES :=
$(foreach level,$(PNR_LEVELS),\
  $(eval $(call handoff_view,$(level),$(level).gds,$(HANDOFF_SOURCE_$(level))/final.gds)) \
  $(eval $(call handoff_view,$(level),$(level).lef,$(HANDOFF_SOURCE_$(level))/$(level).lef)) \
  $(eval $(call handoff_view,$(level),$(level).v,$(HANDOFF_SOURCE_$(level))/final.v)) \
  $(eval $(call handoff_view,$(level),$(level)_lvs.v,$(HANDOFF_SOURCE_$(level))/final_lvs.v)) \
  $(foreach corner,$(PORT_CORNERS),\
    $(eval $(call handoff_view,$(level),$(level)_$(corner).lib,$(HANDOFF_SOURCE_$(level))/$(level)_$(corner).lib)) \
    $(eval $(call handoff_view,$(level),$(level)_$(corner).spef,$(HANDOFF_SOURCE_$(level))/final.spef))) \
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_view,$(level),$(level).$(mode).sdc,$(HANDOFF_SOURCE_$(level))/final_$(mode).sdc))))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@failed=0; for file in $(HANDOFF_FILES); do \
	  if [ -s $$file ]; then echo "handoff: $$file $$(stat -c %s $$file) bytes"; \
	  else echo "handoff: $$file missing or empty"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff: FAILED"; exit 1; fi; \
	echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR)"
