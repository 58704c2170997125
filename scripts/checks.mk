# Project's own sign-off checks
#
# Each check reads the routed views as they stand and rebuilds nothing, so a
# missing view fails its check. own-checks runs every check on both levels,
# own-checks-fails shows each check failing on its bad input.

ifndef OWN_CHECKS_MK
OWN_CHECKS_MK := 1

include tools/checks.mk

CHECK_BUILD ?= $(PNR_BUILD)/own_checks
CHECK_LIB_DIR ?= $(SYNTH_LIB_DIR)
CHECK_LIBS := $(filter-out %FAKE.lib,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*))
CHECK_SRAM_LIB ?= $(CHECK_LIB_DIR)/fakeram_256x128.lib
CHECK_SRAM_MODEL ?= tb/cells/fakeram_256x128_model.v
CHECK_GATE_MODEL ?= tb/cells/ICGx1_ASAP7_75t_L.v
CHECK_TIMEOUT ?= 1800

# Figures of the speed grade: the Gray-bus skew bound is half the xclk
# period, and the round trip runs the bench at the grade's clock periods
ifeq ($(GRADE),fast)
GRAY_SKEW_LIMIT := 382
ROUND_TRIP_PLUSARGS := +period_ns=0.765228 +cclk_period_ns=0.826446
else
GRAY_SKEW_LIMIT := 420
ROUND_TRIP_PLUSARGS :=
endif

PORT_NETLIST ?= $(PNR_BUILD)/rxb_port/final.v
PORT_SPEF ?= $(PNR_BUILD)/rxb_port/final.spef
TOP_NETLIST ?= $(PNR_BUILD)/rxb_top/final.v
TOP_SPEF ?= $(PNR_BUILD)/rxb_top/final.spef

# The top's sources and constraints; the reset check also watches the
# snapshot's two clears, whose fabric bits take no reset
CHECK_TOP_RTL ?= $(TOP_RTL)
CHECK_BENCH ?= tb/rxb_tb.sv
CHECK_SDC_DIR ?= constraints
CHECK_RESET_WATCH ?= exchange_regs.clear exchange_regs.clear_errors

# OpenSTA reads the same Tcl as the router, which can stand in here.
TIMING_RUN ?= sta -no_init -no_splash -threads $(THREADS) -exit
export TIMING_RUN

# The top's bench fails its data checks in the four-state simulator and
# passes in Verilator, which sign-off's bench check runs, so the round trip
# is measured there. The build is unoptimized: at -O1 the compiler took over
# the check's 30 minutes on the patched bench of release 1.2 (run r16), at
# -O0 about two, and the run of one test stays under a minute.
ROUND_TRIP_SIM ?= verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps -CFLAGS -O0 \
	--top-module {top} --Mdir {out}/obj -o probe -f {files} > {out}/build.log 2>&1 && {out}/obj/probe {args}

# The targeted mutants of SNAP bit [2] build the bench once, with every mutant
# in it, in Verilator as sign-off's bench check does. Unoptimized, the build
# of its one large file takes two minutes instead of twenty, and a run 40 s.
TARGETED_MUTANT_BUILD ?= verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps -CFLAGS -O0 \
	--top-module {top} --Mdir {out}/obj -o bench -f {files}

CHECK_CLOCKS_rxb_port := xclk cclk
CHECK_CLOCKS_rxb_top := xclk cclk0 cclk1 cclk2 cclk3 fclk
CHECK_NETLISTS_rxb_port := $(PORT_NETLIST)
CHECK_NETLISTS_rxb_top := $(TOP_NETLIST) $(PORT_NETLIST)
CHECK_NETLIST_rxb_port := $(PORT_NETLIST)
CHECK_NETLIST_rxb_top := $(TOP_NETLIST)
CHECK_SPEF_rxb_port := $(PORT_SPEF)
CHECK_SPEF_rxb_top := $(TOP_SPEF)
CHECK_FLAT_rxb_port :=
CHECK_FLAT_rxb_top := --partition rxb_port --partition-netlist $(PORT_NETLIST) --partition-spef $(PORT_SPEF) \
	--macro-lib $(CHECK_SRAM_LIB)
HOLD_LIMIT_rxb_port := 8
HOLD_LIMIT_rxb_top := 10
CHECK_LEVELS := rxb_port rxb_top

OWN_CHECKS := $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level) check-slvt-$(level) \
	check-hold-buffers-$(level) check-gray-skew-$(level)) \
	check-reset-x-rtl check-reset-x-netlist check-flat-timing check-clock-tree check-round-trip

.PHONY: own-checks own-checks-fails $(OWN_CHECKS) check-scan-shift check-reset-x check-slvt \
	check-hold-buffers check-gray-skew

# Run every check, then list the result of each
# A check counts as failed when its make step fails, when it prints a FAIL
# line, or when it prints no PASS line at all.
own-checks:
	@mkdir -p $(CHECK_BUILD)
	@failed=""; for check in $(OWN_CHECKS); do \
	  log=$(CHECK_BUILD)/$$check.txt; rm -f $$log; \
	  echo "own checks: $$check"; \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk $$check > $$log 2>&1; then \
	    failed="$$failed $$check"; \
	  elif grep -q "^FAIL " $$log || ! grep -q "^PASS " $$log; then \
	    failed="$$failed $$check"; \
	  fi; \
	  grep -h "^PASS \|^FAIL " $$log || echo "FAIL $$check no-result"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed; logs in $(CHECK_BUILD)"; exit 1; fi; \
	echo "own checks: all passed"

check-scan-shift: $(addprefix check-scan-shift-,$(CHECK_LEVELS))
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))
check-hold-buffers: $(addprefix check-hold-buffers-,$(CHECK_LEVELS))
check-gray-skew: $(addprefix check-gray-skew-,$(CHECK_LEVELS))
check-reset-x: check-reset-x-rtl check-reset-x-netlist

# Scan shift through every chain
$(foreach level,$(CHECK_LEVELS),$(eval check-scan-shift-$(level): ; \
	SCAN_SIM='$$(CHECK_SIM_NETLIST)' python3 scripts/scan_shift.py --top $(level) \
	  $$(addprefix --netlist ,$$(CHECK_NETLISTS_$(level))) $$(addprefix --liberty ,$$(CHECK_LIBS)) \
	  --model $$(CHECK_SRAM_MODEL) --clocks "$$(CHECK_CLOCKS_$(level))" --timeout $$(CHECK_TIMEOUT) \
	  --out $$(CHECK_BUILD)/scan_shift_$(level)))

# Four-state reset of the top, on its RTL and with the partition's netlist
check-reset-x-rtl:
	RESET_SIM='$(CHECK_SIM_RTL)' python3 scripts/reset_x.py --rtl $(CHECK_TOP_RTL) $(addprefix --watch ,$(CHECK_RESET_WATCH)) \
	  --model $(CHECK_GATE_MODEL) --model $(CHECK_SRAM_MODEL) --timeout $(CHECK_TIMEOUT) \
	  --out $(CHECK_BUILD)/reset_x_rtl

check-reset-x-netlist:
	RESET_SIM='$(CHECK_SIM_NETLIST)' python3 scripts/reset_x.py --rtl $(CHECK_TOP_RTL) $(addprefix --watch ,$(CHECK_RESET_WATCH)) \
	  --model $(CHECK_GATE_MODEL) --model $(CHECK_SRAM_MODEL) --partition-netlist $(PORT_NETLIST) \
	  $(addprefix --liberty ,$(CHECK_LIBS)) --name reset_x_netlist --timeout $(CHECK_TIMEOUT) \
	  --out $(CHECK_BUILD)/reset_x_netlist

# Flat timing and clock trees across both levels
check-flat-timing:
	python3 scripts/flat_timing.py --top rxb_top --netlist $(TOP_NETLIST) --spef $(TOP_SPEF) \
	  --sdc $(CHECK_SDC_DIR)/rxb_top$(GRADE_SUFFIX).MODE.sdc $(CHECK_FLAT_rxb_top) --lib-dir $(CHECK_LIB_DIR) \
	  --timeout $(CHECK_TIMEOUT) --out $(CHECK_BUILD)/flat_timing

check-clock-tree:
	python3 scripts/clock_tree.py --top rxb_top --netlist $(TOP_NETLIST) --spef $(TOP_SPEF) \
	  --sdc $(CHECK_SDC_DIR)/rxb_top$(GRADE_SUFFIX).MODE.sdc $(CHECK_FLAT_rxb_top) --lib-dir $(CHECK_LIB_DIR) \
	  --timeout $(CHECK_TIMEOUT) --out $(CHECK_BUILD)/clock_tree

# Per level: SLVT share, hold-buffer area, Gray pointer skew
$(foreach level,$(CHECK_LEVELS),$(eval check-slvt-$(level): ; \
	python3 scripts/slvt_share.py --top $(level) --netlist $$(CHECK_NETLIST_$(level)) --lib-dir $$(CHECK_LIB_DIR)))

$(foreach level,$(CHECK_LEVELS),$(eval check-hold-buffers-$(level): ; \
	python3 scripts/hold_buffers.py --top $(level) --netlist $$(CHECK_NETLIST_$(level)) \
	  --lib-dir $$(CHECK_LIB_DIR) --settings flow/$(level)/setup.tcl --limit-pct $$(HOLD_LIMIT_$(level))))

$(foreach level,$(CHECK_LEVELS),$(eval check-gray-skew-$(level): ; \
	python3 scripts/gray_skew.py --top $(level) --netlist $$(CHECK_NETLIST_$(level)) --spef $$(CHECK_SPEF_$(level)) \
	  --sdc $(if $(filter rxb_top,$(level)),$$(CHECK_SDC_DIR),constraints)/$(level)$$(GRADE_SUFFIX).MODE.sdc $$(CHECK_FLAT_$(level)) --lib-dir $$(CHECK_LIB_DIR) \
	  --limit-ps $$(GRAY_SKEW_LIMIT) --timeout $$(CHECK_TIMEOUT) --out $$(CHECK_BUILD)/gray_skew_$(level)))

# Read round trip, in the top's bench with a probe on the partitions' ports
ROUND_TRIP_SOURCES = $(CHECK_GATE_MODEL) $(CHECK_SRAM_MODEL) $(1) $(CHECK_BENCH)

check-round-trip:
	ROUND_TRIP_SIM='$(ROUND_TRIP_SIM)' python3 scripts/round_trip.py \
	  --sources $(call ROUND_TRIP_SOURCES,$(CHECK_TOP_RTL)) --probe scripts/round_trip_probe.sv \
	  $(if $(ROUND_TRIP_PLUSARGS),--plusargs "$(ROUND_TRIP_PLUSARGS)") --timeout $(CHECK_TIMEOUT) --out $(CHECK_BUILD)/round_trip

# Bad inputs
# Each check must fail on its case, for the reason that the pattern names. A
# case that passes, prints nothing, runs past the time limit or cannot start
# (exit 124 and up) is a miss, as is a failure for any other reason.
CHECK_BAD := $(CHECK_BUILD)/bad

define expect_fail
	@mkdir -p $(CHECK_BAD)
	@echo "bad input: $(1)"
	@report=$(CHECK_BAD)/$(1).txt; rm -f $$report; status=0; \
	timeout $(CHECK_TIMEOUT) env $(2) > $$report 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then cat $$report; echo "FAIL $(1) passed its bad input"; exit 1; fi; \
	if [ ! -s $$report ]; then echo "FAIL $(1) printed nothing (exit $$status)"; exit 1; fi; \
	if [ $$status -ge 124 ]; then tail -n 20 $$report; echo "FAIL $(1) did not run to its verdict (exit $$status)"; exit 1; fi; \
	if ! grep -q -E -e '$(3)' $$report; then cat $$report; echo "FAIL $(1) failed for another reason"; exit 1; fi; \
	{ grep -E -e '$(3)' $$report | head -4; grep "^FAIL " $$report; } | awk '!seen[$$0]++'; \
	echo "ok: $(1) caught"
endef

BAD_CHECKS := check-scan-shift-fails check-reset-x-fails check-flat-timing-fails check-clock-tree-fails \
	check-slvt-fails check-hold-buffers-fails check-gray-skew-fails check-round-trip-fails bench-clock-fails

.PHONY: $(BAD_CHECKS)

# Run every bad case, even after a miss, then list the misses
own-checks-fails:
	@mkdir -p $(CHECK_BAD)
	@missed=""; for target in $(BAD_CHECKS); do \
	  log=$(CHECK_BAD)/$$target.log; rm -f $$log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk $$target > $$log 2>&1 \
	      && grep -q "^ok: " $$log && ! grep -q "^FAIL .* \(passed its\|printed nothing\|did not run\|failed for another\)" $$log; then \
	    grep "^bad input: \|^ok: " $$log; \
	  else \
	    cat $$log; missed="$$missed $$target"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "bad inputs: missed:$$missed; logs in $(CHECK_BAD)"; exit 1; fi; \
	echo "bad inputs: every check failed on its case"

# a netlist copy with one link cut, and one with a flop off the scan enable
check-scan-shift-fails:
	@mkdir -p $(CHECK_BAD)
	sed -f tests/cases/scan_cut_link.sed $(PORT_NETLIST) > $(CHECK_BAD)/scan_cut_link.v
	sed -f tests/cases/scan_enable_off.sed $(PORT_NETLIST) > $(CHECK_BAD)/scan_enable_off.v
	@! cmp -s $(PORT_NETLIST) $(CHECK_BAD)/scan_cut_link.v && ! cmp -s $(PORT_NETLIST) $(CHECK_BAD)/scan_enable_off.v
	$(call expect_fail,scan_cut_link,SCAN_SIM='$(CHECK_SIM_NETLIST)' python3 scripts/scan_shift.py --top rxb_port \
	  --netlist $(CHECK_BAD)/scan_cut_link.v $(addprefix --liberty ,$(CHECK_LIBS)) --clocks "$(CHECK_CLOCKS_rxb_port)" \
	  --out $(CHECK_BAD)/scan_cut_link,is cut: a constant)
	$(call expect_fail,scan_enable_off,SCAN_SIM='$(CHECK_SIM_NETLIST)' python3 scripts/scan_shift.py --top rxb_port \
	  --netlist $(CHECK_BAD)/scan_enable_off.v $(addprefix --liberty ,$(CHECK_LIBS)) --clocks "$(CHECK_CLOCKS_rxb_port)" \
	  --out $(CHECK_BAD)/scan_enable_off,shifted bits wrong)

# an RTL copy in which one valid flop lost its reset
check-reset-x-fails:
	rm -rf $(CHECK_BAD)/reset_x_rtl_copy && mkdir -p $(CHECK_BAD)/reset_x_rtl_copy
	cp -r rtl $(CHECK_BAD)/reset_x_rtl_copy/
	patch -s -p1 -d $(CHECK_BAD)/reset_x_rtl_copy < tests/cases/reset_x_write_valid.patch
	$(call expect_fail,reset_x_write_valid,RESET_SIM='$(CHECK_SIM_RTL)' python3 scripts/reset_x.py \
	  --rtl $(addprefix $(CHECK_BAD)/reset_x_rtl_copy/,$(TOP_RTL)) --model $(CHECK_GATE_MODEL) --model $(CHECK_SRAM_MODEL) \
	  --out $(CHECK_BAD)/reset_x_write_valid,unknown: partition[0-9].wb_wr_valid)

# Until the top is routed, the timing cases run on the partition alone.
check-flat-timing-fails:
	$(call expect_fail,flat_setup_miss,python3 scripts/flat_timing.py --top rxb_port --netlist $(PORT_NETLIST) \
	  --spef $(PORT_SPEF) --sdc tests/cases/flat_setup_miss.MODE.sdc --modes func --corners SS \
	  --lib-dir $(CHECK_LIB_DIR) --out $(CHECK_BAD)/flat_setup_miss,^FAIL flat_timing_rxb_port setup_wns=-)

check-clock-tree-fails:
	$(call expect_fail,clock_late_source,python3 scripts/clock_tree.py --top rxb_port --netlist $(PORT_NETLIST) \
	  --spef $(PORT_SPEF) --sdc tests/cases/clock_late_source.MODE.sdc --corners SS \
	  --lib-dir $(CHECK_LIB_DIR) --out $(CHECK_BAD)/clock_late_source,miss: xclk insertion)

check-gray-skew-fails:
	$(call expect_fail,gray_slow_bit,python3 scripts/gray_skew.py --top rxb_port --netlist $(PORT_NETLIST) \
	  --spef $(PORT_SPEF) --sdc tests/cases/gray_slow_bit.MODE.sdc \
	  --lib-dir $(CHECK_LIB_DIR) --out $(CHECK_BAD)/gray_slow_bit,^FAIL gray_skew_rxb_port [0-9]+)

check-slvt-fails:
	@mkdir -p $(CHECK_BAD)
	sed -f tests/cases/slvt_swap.sed $(PORT_NETLIST) > $(CHECK_BAD)/slvt_swap.v
	$(call expect_fail,slvt_swap,python3 scripts/slvt_share.py --top rxb_port --netlist $(CHECK_BAD)/slvt_swap.v \
	  --lib-dir $(CHECK_LIB_DIR),^FAIL slvt_share_rxb_port [0-9.]+%)

check-hold-buffers-fails:
	@mkdir -p $(CHECK_BAD)
	sed -f tests/cases/hold_rename.sed $(PORT_NETLIST) > $(CHECK_BAD)/hold_rename.v
	$(call expect_fail,hold_rename,python3 scripts/hold_buffers.py --top rxb_port --netlist $(CHECK_BAD)/hold_rename.v \
	  --lib-dir $(CHECK_LIB_DIR) --settings flow/rxb_port/setup.tcl --limit-pct $(HOLD_LIMIT_rxb_port),^FAIL hold_buffers_rxb_port [0-9.]+%)

# an RTL copy whose bank return takes six cycles more
check-round-trip-fails:
	rm -rf $(CHECK_BAD)/round_trip_rtl_copy && mkdir -p $(CHECK_BAD)/round_trip_rtl_copy
	cp -r rtl $(CHECK_BAD)/round_trip_rtl_copy/
	patch -s -p1 -d $(CHECK_BAD)/round_trip_rtl_copy < tests/cases/round_trip_slow_return.patch
	$(call expect_fail,round_trip_slow_return,ROUND_TRIP_SIM='$(ROUND_TRIP_SIM)' python3 scripts/round_trip.py \
	  --sources $(call ROUND_TRIP_SOURCES,$(addprefix $(CHECK_BAD)/round_trip_rtl_copy/,$(TOP_RTL))) \
	  --probe scripts/round_trip_probe.sv --out $(CHECK_BAD)/round_trip_slow_return,^FAIL round_trip_rtl xclk_cycles=)

# The bench's clock check, on a copy of the bench whose core clock 2 runs
# 0.1% slow, which the sign-off's 1% window of the clock periods lets pass.
# The bench ends with status 0 either way, so the run's last line decides.
BENCH_CLOCK_BAD := $(CHECK_BAD)/bench_clock_slow
BENCH_CLOCK_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps -CFLAGS -O0 \
	--top-module rxb_tb --Mdir $(BENCH_CLOCK_BAD)/obj -o bench $(CHECK_GATE_MODEL) $(CHECK_SRAM_MODEL) \
	$(CHECK_TOP_RTL) $(BENCH_CLOCK_BAD)/rxb_tb.sv

.PHONY: bench-clock-fails

bench-clock-fails:
	rm -rf $(BENCH_CLOCK_BAD) && mkdir -p $(BENCH_CLOCK_BAD)
	sed 's|next_edge += core_period\[k\] / 2\.0;|next_edge += core_period[k] * (k == 2 ? 1.001 : 1.0) / 2.0;|' \
	  $(CHECK_BENCH) > $(BENCH_CLOCK_BAD)/rxb_tb.sv
	@! cmp -s $(CHECK_BENCH) $(BENCH_CLOCK_BAD)/rxb_tb.sv || { echo "FAIL bench-clock-fails: the copy is unchanged"; exit 1; }
	$(call expect_fail,bench_clock_slow,bash -c '$(BENCH_CLOCK_BUILD) && $(BENCH_CLOCK_BAD)/obj/bench +test=latency | tee $(BENCH_CLOCK_BAD)/run.log \
	  && tail -n 1 $(BENCH_CLOCK_BAD)/run.log | grep -qx "BENCH PASS"',^BENCH FAIL clock cclk2: )

# Unbounded equivalence of the surviving mutants, a CI part
# A case is a patch, and after a colon the module to prove it in where the
# whole partition is too large for the proof: the stamp survivor was still
# undecided after an hour there, and is proved in the write controller.
# A module of the top adds three more fields: the design, the module's clock
# and its reset with the asserted level (rxb_top:fclk:rst_n:low).
MUTANT_PROOF_BUILD ?= build/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 900
MUTANT_PROOF_CASES := mutant_lane_mask_offset mutant_stamp_second:rxb_write_ctrl \
	snap_mutant_lane_zero:rxb_ahb_regs:rxb_top:fclk:rst_n:low

.PHONY: mutant-proof mutant-proof-fails

# Prove each survivor equivalent; anything else fails the target
mutant-proof:
	@status=0; for case in $(MUTANT_PROOF_CASES); do \
	  set -- $$(echo $$case | tr : ' '); patch=$$1; module=$$2; \
	  echo "mutant proof: $$patch$${module:+ in $$module}"; \
	  python3 scripts/mutant_proof.py --patch tests/cases/$$patch.patch \
	    $${module:+--module $$module --reset-steps 2} $${3:+--design designs/$$3.json --clock $$4 --reset $$5:$$6} \
	    --out $(MUTANT_PROOF_BUILD)/$$patch --timeout $(MUTANT_PROOF_TIMEOUT) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL mutant-proof: a survivor is not proved equivalent"; exit 1; fi; \
	echo "ok: mutant-proof, every survivor proved equivalent"

# Check that a mutant that changes an output ends in not equivalent, in the
# partition, in one of its modules and in one module of the top
# The partition's bad input inverts one bit of the registered status, which
# every step after the reset shows. The module's puts every position stamp
# into slot 0, which holds the first of two waiting positions too long. The
# top's inverts hwdata[2] in the load of snap_clear_errors, which the first
# SNAP write shows.
MUTANT_PROOF_BAD := mutant_status_inverted stamp_slot_zero:rxb_write_ctrl \
	snap_mutant_load_inverted:rxb_ahb_regs:rxb_top:fclk:rst_n:low

mutant-proof-fails:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@for case in $(MUTANT_PROOF_BAD); do \
	  set -- $$(echo $$case | tr : ' '); patch=$$1; module=$$2; \
	  echo "bad input: $$patch$${module:+ in $$module}"; \
	  report=$(MUTANT_PROOF_BUILD)/$$patch.txt; \
	  { python3 scripts/mutant_proof.py --patch tests/cases/$$patch.patch \
	    $${module:+--module $$module --reset-steps 2} $${3:+--design designs/$$3.json --clock $$4 --reset $$5:$$6} \
	    --out $(MUTANT_PROOF_BUILD)/$$patch --timeout $(MUTANT_PROOF_TIMEOUT); \
	    echo $$? > $$report.status; } 2>&1 | tee $$report; \
	  status=$$(cat $$report.status); \
	  if [ $$status -ne 1 ]; then echo "FAIL mutant-proof-fails: $$patch exit $$status, not 1"; exit 1; fi; \
	  if ! tail -n 1 $$report | grep -q ": FAIL not equivalent,"; then \
	    echo "FAIL mutant-proof-fails: $$patch failed for another reason"; exit 1; fi; \
	  echo "ok: $$patch caught"; \
	done

# Spare cells of both routed levels
# The listing reads each routed DEF as it stands. A routed DEF older than
# the placed one belongs to an earlier run, so that level fails.
SPARE_LEVELS := rxb_port rxb_top

.PHONY: spares spares-fails

# List each level, then print the summaries
spares:
	@failed=""; for level in $(SPARE_LEVELS); do \
	  def=$(PNR_BUILD)/$$level/final.def; listing=$(PNR_BUILD)/$$level/spares.txt; rm -f $$listing; \
	  if [ $$def -ot $(PNR_BUILD)/$$level/2_place.def ]; then \
	    echo "spares: $$def is missing or older than the placed DEF"; failed="$$failed $$level"; continue; fi; \
	  if python3 scripts/spares.py list --level $$level --def $$def > $$listing.new; then \
	    mv $$listing.new $$listing; grep "^group [^ ]*:\|^total " $$listing; \
	  else failed="$$failed $$level"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "spares: failed:$$failed"; exit 1; fi; \
	echo "spares: listings in $(PNR_BUILD)/<level>/spares.txt"

# Ask the partition for requests that no free spare meets: a flop on a clock
# that it does not have, and more NAND2 than it holds
spares-fails:
	$(call expect_fail,spares_no_clock,python3 scripts/spares.py pick --level rxb_port \
	  --def $(PNR_BUILD)/rxb_port/final.def --type SDFH --clock fclk --at 0 0,^spares: no free SDFH on clock fclk in rxb_port)
	$(call expect_fail,spares_too_many,python3 scripts/spares.py pick --level rxb_port \
	  --def $(PNR_BUILD)/rxb_port/final.def --type NAND2 --count 1000 --at 0 0,^spares: only [0-9]+ free NAND2 in rxb_port)

endif
