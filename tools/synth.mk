# Synthesis and equivalence with gatesyn and eqcheck
#
# Included by the top Makefile, which runs from the repository root.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PNR_BUILD ?= build
GRADE_SUFFIX ?=
# Defines of the speed grade's RTL options, passed to synthesis and its
# equivalence reference; none at the base grade
SYNTH_DEFINES ?=
SYNTH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Logic thresholds; flops and clock gates are LVT whatever this holds.
# Add SLVT per level where a path needs it (at most 28% of cells).
PORT_SYNTH_VT ?= LVT RVT
TOP_SYNTH_VT ?= LVT RVT

# Sources, packages first
rtl_files = $(sort $(wildcard $(addsuffix /*_pkg.sv,$(1)))) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(1)))))
PORT_RTL := $(call rtl_files,rtl/lib rtl/port)
TOP_RTL := $(call rtl_files,rtl/lib rtl/port rtl/top)

# Rewrite a stamp only when the hash of its inputs changes, so that a fresh
# checkout, whose files all carry new dates, rebuilds nothing.
define write_stamp
@mkdir -p $(@D)
@{ $(GATESYN) --version; echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesize the partition
$(PNR_BUILD)/rxb_port/synth.stamp: $(PORT_RTL) constraints/rxb_port$(GRADE_SUFFIX).func.sdc tools/synth.tcl FORCE
	$(call write_stamp,vt=$(PORT_SYNTH_VT)$(if $(SYNTH_DEFINES), defines=$(SYNTH_DEFINES)))

$(PNR_BUILD)/rxb_port/synth.v: $(PNR_BUILD)/rxb_port/synth.stamp
	@echo "synth: rxb_port"
	rm -rf $(PNR_BUILD)/rxb_port/stages
	$(GATESYN) tools/synth.tcl top=rxb_port out=$(PNR_BUILD)/rxb_port sdc=constraints/rxb_port$(GRADE_SUFFIX).func.sdc \
	    threads=$(THREADS) libdir=$(SYNTH_LIB_DIR) vt="$(PORT_SYNTH_VT)" \
	    $(if $(SYNTH_DEFINES),defines="$(SYNTH_DEFINES)") $(PORT_RTL) \
	    > $(PNR_BUILD)/rxb_port/synth.log 2>&1 || { tail -20 $(PNR_BUILD)/rxb_port/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|OUT-012" $(PNR_BUILD)/rxb_port/synth.log || true
	@cat $(PNR_BUILD)/rxb_port/synth.stat

# Synthesize the top with the partition as a black box
$(PNR_BUILD)/rxb_top/synth.stamp: $(TOP_RTL) constraints/rxb_top$(GRADE_SUFFIX).func.sdc tools/synth.tcl FORCE
	$(call write_stamp,vt=$(TOP_SYNTH_VT)$(if $(SYNTH_DEFINES), defines=$(SYNTH_DEFINES)))

$(PNR_BUILD)/rxb_top/synth.v: $(PNR_BUILD)/rxb_top/synth.stamp
	@echo "synth: rxb_top"
	rm -rf $(PNR_BUILD)/rxb_top/stages
	$(GATESYN) tools/synth.tcl top=rxb_top out=$(PNR_BUILD)/rxb_top sdc=constraints/rxb_top$(GRADE_SUFFIX).func.sdc \
	    threads=$(THREADS) libdir=$(SYNTH_LIB_DIR) vt="$(TOP_SYNTH_VT)" blackbox=rxb_port \
	    $(if $(SYNTH_DEFINES),defines="$(SYNTH_DEFINES)") $(TOP_RTL) \
	    > $(PNR_BUILD)/rxb_top/synth.log 2>&1 || { tail -20 $(PNR_BUILD)/rxb_top/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|OUT-012" $(PNR_BUILD)/rxb_top/synth.log || true
	@cat $(PNR_BUILD)/rxb_top/synth.stat

.PHONY: synth-port synth-top
synth-port: $(PNR_BUILD)/rxb_port/synth.v
synth-top: $(PNR_BUILD)/rxb_top/synth.v

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# Prove the partition's netlist equal to its RTL
# eqcheck refuses paths through the build link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
# The scan outputs are taken off both sides, as stitching rewires them. Where
# the reference finds values that the RTL leaves open (x), an x may match
# either value, and the log lists those places.
EQ_PORT_NETLIST ?= $(PNR_BUILD)/rxb_port/synth.v
EQ_PORT_DIR = $(realpath $(PNR_BUILD))/rxb_port/eq
EQ_PORT_WALL ?= 1800
# the fast grade's layout may hold SLVT cells, the scan flops among them
EQ_PORT_VT := $(PORT_SYNTH_VT) $(if $(GRADE_SUFFIX),SLVT)
EQ_PORT_LIBS := $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                $(if $(GRADE_SUFFIX),$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib) \
                $(foreach vt,$(EQ_PORT_VT),$(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

$(PNR_BUILD)/rxb_port/eq.stamp: $(PORT_RTL) $(EQ_PORT_NETLIST) tools/eqcheck/job.yaml.in tools/eqcheck/strip_ports.py FORCE
	$(call write_stamp,wall=$(EQ_PORT_WALL))

$(PNR_BUILD)/rxb_port/eq.pass: $(PNR_BUILD)/rxb_port/eq.stamp
	@echo "eqcheck: rxb_port, $(EQ_PORT_NETLIST) against the RTL"
	rm -rf $(EQ_PORT_DIR) $@
	mkdir -p $(EQ_PORT_DIR)/in
	$(GATESYN) ref --top rxb_port $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(EQ_PORT_LIBS)) --remove-port scan_out \
	    --findings $(EQ_PORT_DIR)/in/ref.found -o $(EQ_PORT_DIR)/in/ref.v $(PORT_RTL) \
	    > $(EQ_PORT_DIR)/ref.log 2>&1 || { tail -20 $(EQ_PORT_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/strip_ports.py --top rxb_port --port scan_out \
	    $(EQ_PORT_NETLIST) $(EQ_PORT_DIR)/in/net.v
	cp -r $(PNR_BUILD)/rxb_port/stages $(EQ_PORT_DIR)/in/stages
	boxes=$$(test -f $(EQ_PORT_DIR)/in/ref.v.boxes && echo ", 'in/ref.v.boxes'"); \
	golden_x=free; \
	if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(EQ_PORT_DIR)/in/ref.found; then \
	    golden_x=dont_care; echo "eqcheck: the RTL leaves values open, so its x lets any value pass:"; \
	    grep "^\(x\|undriven\|full_case\|parallel_case\|warning\) " $(EQ_PORT_DIR)/in/ref.found; fi; \
	sed -e 's|@TOP@|rxb_port|g' -e "s|@LIBS@|$(call yaml_list,$(EQ_PORT_LIBS))|" -e "s|@BOXES@|$$boxes|g" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@CLOCKS@|xclk, cclk|' -e 's|@WALL@|$(EQ_PORT_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@HINTS@|'in/stages'|" tools/eqcheck/job.yaml.in > $(EQ_PORT_DIR)/job.yaml
	cd $(EQ_PORT_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; echo "eqcheck: exit $$status"; test $$status -eq 0
	touch $@

.PHONY: eq-port
eq-port: $(PNR_BUILD)/rxb_port/eq.pass
