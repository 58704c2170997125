# Reference exchange

# Run from the repository root with bounded threads
THREADS ?= 4
export OMP_NUM_THREADS := $(THREADS)

.DEFAULT_GOAL := help

# Speed grade: base (xclk 1,188 MHz, cclk 1,100 MHz) or fast (1,306.8 and
# 1,210 MHz). Both are built from the same sources and scripts. The fast
# grade takes its constraints from the files named <level>_fast, its flow
# settings from flow/<level>/fast.tcl and builds in build/fast.
GRADE ?= base
ifeq ($(GRADE),base)
GRADE_SUFFIX :=
PNR_BUILD ?= build
else ifeq ($(GRADE),fast)
GRADE_SUFFIX := _fast
PNR_BUILD ?= build/fast
export FLOW_GRADE := fast
else
$(error GRADE is base or fast, not $(GRADE))
endif

include tools/synth.mk
-include tools/pnr.mk
-include model/murphi/model.mk
include scripts/checks.mk

.PHONY: help synth sdc-check early early-rxb_port early-rxb_top signoff

help:
	@echo "make synth        synthesize rxb_port and rxb_top into build/<level>/synth.v"
	@echo "make eq-port      prove build/rxb_port/synth.v equal to the RTL"
	@echo "                  (EQ_PORT_NETLIST=<netlist> for a later one)"
	@echo "make sdc-check    read every SDC on its level's netlist in OpenSTA"
	@echo "make early        signoff --early on both levels, placed DEF if any, else netlist"
	@echo "make own-checks   the project's own checks on the routed views of both levels"
	@echo "make signoff      both levels of both grades to GDS, the sign-off of each, then the own checks"
	@echo "make handoff      GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff/<level>/"
	@echo "make spares       list the spare cells of both routed levels (spares-fails: refused requests)"
	@echo "make snap-mutants every listed mutant of SNAP bit [2]'s logic caught by the bench"
	@echo "                  (snap-mutants-fails: its bad inputs)"
	@echo "make bench-clock-fails  the bench's clock period check failing on a copy with one slow core clock"
	@echo "make mutant-proof the equivalence proof of the mutants that survive by design (a CI part)"
	@echo "make ci           the test command: every CI part side by side, logs in build/ci"
	@echo "make base-digests the base grade's final DEFs against release 2.4's (run r27)"
	@echo "make doc-picture-fast  the routed picture of the fast grade's top"
	@echo "GRADE=fast        any target above for the fast grade (1,306.8 / 1,210 MHz), built in build/fast;"
	@echo "                  make signoff runs both grades"
	@echo "THREADS=$(THREADS) bounds the threads of every tool"

synth: $(PNR_BUILD)/rxb_port/synth.v $(PNR_BUILD)/rxb_top/synth.v

# Check each SDC on its netlist
# Any warning fails. The partition's model stands in for the black box at
# the top. OpenSTA leaves registers behind a clock gate untimed while the
# gate's test pin is held at 1, so the shift check holds those pins at 0.
SDC_CHECK_LIBS = $(EQ_PORT_LIBS) $(SYNTH_LIB_DIR)/fakeram_256x128.lib
SDC_MODES := func shift

define sdc_check
$(PNR_BUILD)/$(1)/sdc.$(2).log: $(PNR_BUILD)/$(1)/synth.v constraints/$(1)$(GRADE_SUFFIX).$(2).sdc constraints/check_sdc.tcl $(3)
	@echo "sdc-check: $(1) $(2)"
	CHECK_LIBS="$$(SDC_CHECK_LIBS) $(3)" CHECK_NETLIST=$(PNR_BUILD)/$(1)/synth.v CHECK_TOP=$(1) \
	CHECK_SDC=constraints/$(1)$(GRADE_SUFFIX).$(2).sdc CHECK_MODEL=$(4) CHECK_OPEN_GATES=$(if $(filter shift,$(2)),1,0) \
	    sta -no_init -no_splash -threads $$(THREADS) -exit constraints/check_sdc.tcl \
	    2>&1 | grep -v "^Warning 1212:" > $$@.new
	@if grep "^Warning\|^Error" $$@.new | grep -v "^Warning 1521: .*/SE\.$$$$"; then \
	    echo "sdc-check: $(1) $(2) FAILED"; exit 1; fi
	mv $$@.new $$@
	@echo "sdc-check: $(1) $(2) clean"
endef

$(foreach mode,$(SDC_MODES),$(eval $(call sdc_check,rxb_port,$(mode),,$(PNR_BUILD)/rxb_port/model.$(mode).lib)))
$(foreach mode,$(SDC_MODES),$(eval $(PNR_BUILD)/rxb_port/model.$(mode).lib: $(PNR_BUILD)/rxb_port/sdc.$(mode).log))
$(foreach mode,$(SDC_MODES),$(eval $(call sdc_check,rxb_top,$(mode),$(PNR_BUILD)/rxb_port/model.$(mode).lib,)))

sdc-check: $(foreach level,rxb_port rxb_top,$(foreach mode,$(SDC_MODES),$(PNR_BUILD)/$(level)/sdc.$(mode).log))

# Hold the SDC to its limits before routing
# The placed DEF is judged where the flow has made one, else the netlist.
PORT_EARLY ?= $(firstword $(wildcard $(PNR_BUILD)/rxb_port/2_place.def) $(PNR_BUILD)/rxb_port/synth.v)
TOP_EARLY ?= $(firstword $(wildcard $(PNR_BUILD)/rxb_top/2_place.def) $(PNR_BUILD)/rxb_top/synth.v)

early: early-rxb_port early-rxb_top

early-rxb_port: $(PORT_EARLY)
	signoff run signoff/rxb_port$(GRADE_SUFFIX).toml --early $(PORT_EARLY)

early-rxb_top: $(TOP_EARLY)
	signoff run signoff/rxb_top$(GRADE_SUFFIX).toml --early $(TOP_EARLY)

# Checks of the placed partition
# The check stage fails on an illegal cell or macro, a supply pin off its net
# or a grid in pieces, and an unconstrained endpoint; the grep fails on a
# constraint that matched nothing when the SDC was read on the placed design.
$(PNR_BUILD)/rxb_port/2_place.check: $(PNR_BUILD)/rxb_port/2_place.odb flow/lib/check_placed.tcl constraints/rxb_port$(GRADE_SUFFIX).func.sdc
	$(call pnr_stage,rxb_port,flow/lib/check_placed.tcl,2_place_check)
	@if grep -i "not found\|matches no\|no objects" $(PNR_BUILD)/rxb_port/2_place_check.log; then \
	    echo "check: a constraint matched nothing"; exit 1; fi
	touch $@

check-placed-rxb_port: $(PNR_BUILD)/rxb_port/2_place.check

# Targeted mutants of SNAP bit [2]
# Every listed mutant of the bit's logic is caught by the bench, but for the
# ones listed as equivalent, which must survive. The bad inputs: a site that
# the RTL lacks, and a mutant that changes nothing.
.PHONY: snap-mutants snap-mutants-fails
SNAP_MUTANTS := tests/cases/snap_errors_mutants.txt
SNAP_MUTANT_CORES ?= $(THREADS)
SNAP_MUTANT_BUILD := build/snap_mutants
SNAP_MUTANT_RUN = TARGETED_MUTANT_BUILD='$(TARGETED_MUTANT_BUILD)' python3 scripts/targeted_mutants.py --src . \
	--design designs/rxb_top.json --model $(CHECK_GATE_MODEL) --model $(CHECK_SRAM_MODEL) \
	--jobs $(SNAP_MUTANT_CORES)

snap-mutants:
	$(SNAP_MUTANT_RUN) --list $(SNAP_MUTANTS) --out $(SNAP_MUTANT_BUILD)

snap-mutants-fails:
	$(call expect_fail,snap_mutant_no_site,$(SNAP_MUTANT_RUN) --list tests/cases/snap_errors_mutants_bad/no_site.txt \
	  --out $(CHECK_BAD)/snap_mutant_no_site,^FAIL targeted_mutants bad-input: .* found 0 times)
	$(call expect_fail,snap_mutant_unchanged,$(SNAP_MUTANT_RUN) --list tests/cases/snap_errors_mutants_bad/unchanged.txt \
	  --run +test=registers --out $(CHECK_BAD)/snap_mutant_unchanged,^FAIL targeted_mutants survivors: u1$$)

# Continuous integration
# The parts run side by side under make -j, each with its own log in build/ci
# and its own sign-off folder under build/signoff/ci, so that no two share a
# build folder. A part waits only for the parts that it names as
# prerequisites. The logs are printed in order once every part has ended.
# The top's function is split in three sign-off calls, because every call
# builds the bench anew and one call builds them one at a time.
CI_OUT := build/signoff/ci
CI_LOGS := build/ci

# Thread shares of the parts
# The function parts hold 15 cores when the mutants and their proofs run. The flow parts take
# THREADS or CI_EARLY_CORES each and end within two minutes, while the bench
# builds leave cores idle, as each of them waits on the compiler.
CI_BENCH_CORES ?= 3
CI_COVERAGE_CORES ?= 3
CI_MUTANT_CORES ?= 4
CI_EARLY_CORES ?= 2
CI_SNAP_MUTANT_CORES ?= 2

# The fast grade has parts of its own, run beside the base grade's. Its RTL
# is the base grade's, so the base grade's coverage and mutants serve both.
CI_FUNCTION_PARTS := model port-design top-bench top-coverage top-mutants snap-mutants bench-clock mutant-proof \
	fast-port-design fast-top-bench
CI_FLOW_PARTS := port-place port-equivalence port-early top-early floorplan-fails \
	fast-port-place fast-port-equivalence fast-port-early fast-top-early
CI_PARTS := $(CI_FUNCTION_PARTS) $(CI_FLOW_PARTS)

# commands of each part
ci_model = python3 -m pytest -q tests/test_model.py && BUILD_DIR=build/fifo_test bash tests/fifo/run.sh
ci_port-design = signoff run signoff/rxb_port.toml --only lock,design --out $(CI_OUT)/port_design -j 1

ci_top-bench = signoff run signoff/rxb_top.toml --only lock,design,bench --out $(CI_OUT)/top_bench -j $(CI_BENCH_CORES)
ci_top-coverage = signoff run signoff/rxb_top.toml --only coverage --out $(CI_OUT)/top_coverage -j $(CI_COVERAGE_CORES)
ci_top-mutants = signoff run signoff/rxb_top.toml --only mutants --out $(CI_OUT)/top_mutants -j $(CI_MUTANT_CORES)

ci_bench-clock = $(MAKE) --no-print-directory bench-clock-fails
ci_mutant-proof = $(MAKE) --no-print-directory mutant-proof mutant-proof-fails
ci_snap-mutants = $(MAKE) --no-print-directory snap-mutants snap-mutants-fails SNAP_MUTANT_CORES=$(CI_SNAP_MUTANT_CORES)

ci_port-place = $(MAKE) --no-print-directory place-rxb_port check-placed-rxb_port \
	&& python3 scripts/check_floorplan.py --level rxb_port --def build/rxb_port/2_place.def
ci_port-equivalence = $(MAKE) --no-print-directory eq-port EQ_PORT_NETLIST=build/rxb_port/2_place.v
ci_port-early = signoff run signoff/rxb_port.toml --early build/rxb_port/2_place.def --out $(CI_OUT)/port_early -j $(CI_EARLY_CORES)
ci_top-early = $(MAKE) --no-print-directory build/rxb_top/synth.v \
	&& signoff run signoff/rxb_top.toml --early build/rxb_top/synth.v --out $(CI_OUT)/top_early -j $(CI_EARLY_CORES)
ci_floorplan-fails = $(MAKE) --no-print-directory check-floorplan-fails

ci_fast-port-design = signoff run signoff/rxb_port_fast.toml --only lock,design --out $(CI_OUT)/fast_port_design -j 1
ci_fast-top-bench = signoff run signoff/rxb_top_fast.toml --only lock,design,bench --out $(CI_OUT)/fast_top_bench \
	-j $(CI_BENCH_CORES)
ci_fast-port-place = $(MAKE) --no-print-directory GRADE=fast place-rxb_port check-placed-rxb_port \
	&& python3 scripts/check_floorplan.py --level rxb_port --grade fast --def build/fast/rxb_port/2_place.def
ci_fast-port-equivalence = $(MAKE) --no-print-directory GRADE=fast eq-port EQ_PORT_NETLIST=build/fast/rxb_port/2_place.v
ci_fast-port-early = signoff run signoff/rxb_port_fast.toml --early build/fast/rxb_port/2_place.def \
	--out $(CI_OUT)/fast_port_early -j $(CI_EARLY_CORES)
ci_fast-top-early = $(MAKE) --no-print-directory GRADE=fast build/fast/rxb_top/synth.v \
	&& signoff run signoff/rxb_top_fast.toml --early build/fast/rxb_top/synth.v --out $(CI_OUT)/fast_top_early \
	-j $(CI_EARLY_CORES)

ci-part-port-equivalence ci-part-port-early: ci-part-port-place
ci-part-fast-port-equivalence ci-part-fast-port-early: ci-part-fast-port-place

# run one part into its log, keeping its exit status and time
$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	@echo "ci: $* started"
	@start=$$(date +%s); ( $(ci_$*) ) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); echo "$$status $$seconds" > $(CI_LOGS)/$*.status; \
	if [ $$status -eq 0 ]; then echo "ci: $* passed in $$seconds s"; \
	else echo "ci: $* FAILED (exit $$status) after $$seconds s, log in $(CI_LOGS)/$*.log"; fi; \
	exit $$status

# run a list of parts, print their logs, and fail on any part that failed or
# never ran
define ci_run
@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
@echo "ci: $(words $(1)) parts side by side, logs in $(CI_LOGS)"
@start=$$(date +%s); \
$(MAKE) --no-print-directory -k -j $(words $(1)) $(addprefix ci-part-,$(1)); make_status=$$?; \
for part in $(1); do \
  echo; echo "==== $$part"; cat $(CI_LOGS)/$$part.log 2>/dev/null || echo "(no log)"; \
done; \
echo; failed=""; \
for part in $(1); do \
  if [ ! -f $(CI_LOGS)/$$part.status ]; then failed="$$failed $$part"; \
    if [ -f $(CI_LOGS)/$$part.log ]; then echo "ci: $$part FAILED, ended without an exit status (killed)"; \
    else echo "ci: $$part did not run, as a part that it waits for failed"; fi; continue; fi; \
  read status seconds < $(CI_LOGS)/$$part.status; \
  if [ "$$status" = 0 ]; then echo "ci: $$part passed in $$seconds s"; \
  else echo "ci: $$part FAILED (exit $$status) after $$seconds s"; failed="$$failed $$part"; fi; \
done; \
echo "ci: $$(( $$(date +%s) - start )) s in all"; \
if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
if [ $$make_status -ne 0 ]; then echo "ci: FAILED: make exited with $$make_status"; exit 1; fi; \
echo "ci: every check passed"
endef

.PHONY: ci ci-function ci-flow check-placed-rxb_port $(addprefix ci-part-,$(CI_PARTS))

ci:
	$(call ci_run,$(CI_PARTS))

ci-function:
	$(call ci_run,$(CI_FUNCTION_PARTS))

ci-flow:
	$(call ci_run,$(CI_FLOW_PARTS))

# Layout picture of the README, drawn from the placed top without its supply
# wires and scaled down
.PHONY: doc-picture
doc-picture: $(PNR_BUILD)/rxb_top/2_place.odb
	DESIGN_NAME=rxb_top RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_top STAGE=2_place \
	PICTURE_STRAPS=0 PICTURE_RESOLUTION=0.5 PICTURE_FILE=$(CURDIR)/$(PNR_BUILD)/rxb_top/readme.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/lib/picture.tcl
	convert $(PNR_BUILD)/rxb_top/readme.png -resize 900x doc/img/rxb_top_place.png

# Routed pictures of both levels, the partition turned on its side
.PHONY: doc-pictures
doc-pictures: doc-picture $(PNR_BUILD)/rxb_top/final.odb $(PNR_BUILD)/rxb_port/final.odb
	DESIGN_NAME=rxb_top RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_top STAGE=final \
	PICTURE_STRAPS=0 PICTURE_RESOLUTION=0.5 PICTURE_FILE=$(CURDIR)/$(PNR_BUILD)/rxb_top/routed.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/lib/picture.tcl
	convert $(PNR_BUILD)/rxb_top/routed.png -resize 1000x doc/img/rxb_top_routed.png
	DESIGN_NAME=rxb_port RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_port STAGE=final \
	PICTURE_STRAPS=0 PICTURE_RESOLUTION=0.05 PICTURE_FILE=$(CURDIR)/$(PNR_BUILD)/rxb_port/routed.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/lib/picture.tcl
	convert $(PNR_BUILD)/rxb_port/routed.png -rotate -90 -resize 1000x doc/img/rxb_port_routed.png

# Routed picture of the fast grade's top
.PHONY: doc-picture-fast
doc-picture-fast: build/fast/rxb_top/final.odb
	DESIGN_NAME=rxb_top RESULTS_DIR=$(CURDIR)/build/fast/rxb_top STAGE=final \
	PICTURE_STRAPS=0 PICTURE_RESOLUTION=0.5 PICTURE_FILE=$(CURDIR)/build/fast/rxb_top/routed.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/lib/picture.tcl
	convert build/fast/rxb_top/routed.png -resize 1000x doc/img/rxb_top_fast_routed.png

# Pictures of both levels with their spare groups marked
# Each level is drawn from its routed DEF where that is newer than the placed
# one, else from the placed DEF. The marks are drawn by the GUI alone, so it
# runs offscreen here. The partition stays upright, with a wide margin for
# the group labels.
spare_picture_stage = $(if $(shell test $(PNR_BUILD)/$(1)/final.def -nt $(PNR_BUILD)/$(1)/2_place.def && echo routed),final,2_place)

.PHONY: doc-spare-pictures
doc-spare-pictures:
	rm -f $(PNR_BUILD)/rxb_top/spares.png $(PNR_BUILD)/rxb_port/spares.png
	DESIGN_NAME=rxb_top RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_top STAGE=$(call spare_picture_stage,rxb_top) \
	PICTURE_STRAPS=0 PICTURE_SPARES=1 PICTURE_MARGIN=4 PICTURE_RESOLUTION=0.5 \
	PICTURE_FILE=$(CURDIR)/$(PNR_BUILD)/rxb_top/spares.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -exit flow/lib/picture.tcl
	convert $(PNR_BUILD)/rxb_top/spares.png -resize 1000x doc/img/rxb_top_spares.png
	DESIGN_NAME=rxb_port RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/rxb_port STAGE=$(call spare_picture_stage,rxb_port) \
	PICTURE_STRAPS=0 PICTURE_SPARES=1 PICTURE_MARGIN=16 PICTURE_RESOLUTION=0.2 \
	PICTURE_FILE=$(CURDIR)/$(PNR_BUILD)/rxb_port/spares.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -exit flow/lib/picture.tcl
	convert $(PNR_BUILD)/rxb_port/spares.png -resize x1000 doc/img/rxb_port_spares.png

# Sign-off of both grades
# Builds each grade's partition, then its top, to GDS, judges each level whole
# with the sign-off command, one after the other, runs the own checks on both
# levels, lists the spare cells and writes the hand-off views; the base grade
# first, then the fast one in build/fast, and last the base grade's final
# DEFs against release 2.3's. Every step runs even after an earlier one
# failed, so the summary lists them all. A step named fast:TARGET is TARGET
# made with GRADE=fast.
# The router's thread count is pinned because its results depend on it. The
# sub-make is named through a variable so that make -n only prints the loop.
SIGNOFF_NUM_CORES := 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the figures; the file is then committed with the run's record.
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := gds-rxb_port gds-rxb_top signoff-rxb_port signoff-rxb_top own-checks spares handoff \
	fast:gds-rxb_port fast:gds-rxb_top signoff-rxb_port_fast signoff-rxb_top_fast fast:own-checks fast:spares \
	fast:handoff base-digests
SIGNOFF_LOGS := build/signoff_steps
SIGNOFF_MAKE = $(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_NUM_CORES)

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; log=$(SIGNOFF_LOGS)/$$(echo $$step | tr : -).log; \
	  case $$step in \
	    signoff-*) signoff run signoff/$${step#signoff-}.toml -j $(THREADS) $(SIGNOFF_RECORD) ;; \
	    fast:*) $(SIGNOFF_MAKE) GRADE=fast $${step#fast:} ;; \
	    *) $(SIGNOFF_MAKE) $$step ;; \
	  esac > $$log 2>&1; \
	  status=$$?; tail -n 15 $$log; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$step"; echo "signoff: $$step FAILED (exit $$status)"; \
	  else echo "signoff: $$step passed"; fi; \
	done; \
	echo "signoff: logs in $(SIGNOFF_LOGS)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The base grade's final DEFs against the digests of release 2.4 (run r27),
# which its layout must keep while only the fast grade changes. The digest
# file is written by sha256sum in build/ from that run's final DEFs.
.PHONY: base-digests
base-digests:
	cd build && sha256sum --check $(CURDIR)/runs/r27_final_def.sha256
