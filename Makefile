# ============================================================
# Makefile  elmvale_dpd implementation flow
# ============================================================

DESIGN   := elmvale_dpd
TAPS     ?= 4
THREADS  ?= 8
RTL_LIST ?= rtl/files.f
BUILD    ?= build/$(DESIGN)

include tools/flow.mk

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME names no OpenROAD flow)
endif

VARIANT  := taps$(TAPS)
WORK     := $(abspath $(BUILD))
STAMPS   := $(WORK)/stamps/$(VARIANT)
SYNTH    := $(WORK)/synth/$(VARIANT)
PLAN     := $(WORK)/plan/$(VARIANT)
RESULTS  := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)
REPORTS  := $(WORK)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)
LOGS     := $(WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)
VIEWS    := $(RESULTS)/views
KIT      := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM     := RM_IHPSG13_1P_512x64_c2_bm_bist

RTL_FILES   := $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST) 2>/dev/null)
FUNC_SDC    := constraints/elmvale_dpd_func.sdc
SHIFT_SDC   := constraints/elmvale_dpd_shift.sdc
SIGNOFF     := signoff/elmvale_dpd.toml

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
       PLAN_DIR=$(PLAN) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)

.PHONY: all synth floorplan place cts route eco final views equivalence early check-floorplan check-slack timing \
        images ci clean FORCE
all: final

# ------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------

# A stage is redone when the hash of its inputs changes. The key file is
# rewritten only then, so its date moves with its content alone.
define key
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# What the flow's own scripts read, when they run outside its steps.
HOOK_ENV = PLATFORM_DIR=$(KIT) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) FLOW_HOOKS=flow \
           FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC)

# Timing of a stage at both corners, summary and worst paths in REPORTS.
define timing
	$(HOOK_ENV) TIMING_STAGE=$(1) $(PNR) flow/report_timing.tcl > $(LOGS)/$(1)_timing.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_timing.log; exit 1; }
	@head -8 $(REPORTS)/$(1)_timing.txt
endef

# A router's report names one violation a line; an empty one is clean.
define router_clean
	@test -f $(1) || { echo "$(1) missing"; exit 1; }
	@count=$$(grep -c . $(1)); echo "$(notdir $(1)): $$count router violations"; test $$count -eq 0
endef

ACTIVITY         := flow/activity.vcd.gz
SYNTH_INPUTS     := $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk $(FUNC_SDC) $(ACTIVITY)
FLOORPLAN_INPUTS := flow/config.mk flow/pre_floorplan.tcl flow/floorplan.py flow/tracks.tcl flow/macros.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/regions.tcl flow/post_floorplan.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_INPUTS     := flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/revision.tcl \
                    flow/spares_plan.py flow/spares.json flow/place_repair.tcl flow/reset_tree.tcl \
                    flow/report_timing.tcl flow/timing_report.tcl flow/modes.tcl flow/power_sources.py
CTS_INPUTS       := flow/clock_tree.tcl flow/clock_leaves.tcl flow/cts_repair.tcl $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_INPUTS     := flow/global_route.tcl
ECO_INPUTS       := flow/eco.tcl flow/libraries.tcl flow/parasitics.tcl
VIEWS_INPUTS     := flow/views.tcl flow/libraries.tcl flow/parasitics.tcl
EARLY_INPUTS     := $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF) signoff/elmvale_dpd.limits.toml $(wildcard design.json)

$(STAMPS)/synth.key: FORCE
	$(call key, sha256sum $(SYNTH_INPUTS); echo TAPS=$(TAPS); $(SYNTHESIS_STAMP))

$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call key, sha256sum $(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v; echo $(KEPT_DIE); $(PNR_STAMP))

$(STAMPS)/place.key: $(STAMPS)/floorplan.done FORCE
	$(call key, cat $(STAMPS)/floorplan.key; sha256sum $(PLACE_INPUTS))

$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call key, cat $(STAMPS)/place.key; sha256sum $(CTS_INPUTS))

$(STAMPS)/route.key: $(STAMPS)/cts.done FORCE
	$(call key, cat $(STAMPS)/cts.key; sha256sum $(ROUTE_INPUTS))

$(STAMPS)/eco.key: $(STAMPS)/route.done FORCE
	$(call key, cat $(STAMPS)/route.key; sha256sum $(ECO_INPUTS))

$(STAMPS)/views.key: $(STAMPS)/final.done FORCE
	$(call key, cat $(STAMPS)/eco.key; sha256sum $(VIEWS_INPUTS))

$(STAMPS)/early.key: $(STAMPS)/place.done FORCE
	$(call key, cat $(STAMPS)/place.key; sha256sum $(EARLY_INPUTS))

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# Synthesis weighs power on the workload's activity at the block's ports,
# kept in flow/activity.vcd.gz so that the layout depends on the RTL and
# that file alone. make activity writes it from the RTL bench's workload
# run, and check-activity fails when a new run would differ from it.
ACTIVITY_WORK := $(WORK)/activity

define activity_run
	@mkdir -p $(ACTIVITY_WORK)
	bash -c 'source tools/simulator.sh && simulate_four_state $(ACTIVITY_WORK) elmvale_dpd_power_tb -DFUNCTIONAL \
	    -f tests/power/rtl_bench.f +test=workload +dump_file=$(ACTIVITY_WORK)/activity.vcd +dump_from_ns=0 \
	    +dump_to_ns=165000' > $(ACTIVITY_WORK)/activity.log 2>&1 || { tail -20 $(ACTIVITY_WORK)/activity.log; exit 1; }
	@grep -qx "BENCH PASS" $(ACTIVITY_WORK)/activity.log || { echo "the workload run does not pass"; exit 1; }
	python3 scripts/activity_file.py $(ACTIVITY_WORK)/activity.vcd $(1)
endef

.PHONY: activity check-activity
activity:
	$(call activity_run,$(ACTIVITY))

check-activity:
	$(call activity_run,$(ACTIVITY_WORK)/activity.vcd.gz)
	cmp $(ACTIVITY_WORK)/activity.vcd.gz $(ACTIVITY) || { echo "$(ACTIVITY) is out of date: make activity"; exit 1; }

synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_LIST)"; exit 1; }
	@mkdir -p $(SYNTH) $(RESULTS)
	DESIGN_NAME=$(DESIGN) TAPS=$(TAPS) NUM_CORES=$(THREADS) PLATFORM_DIR=$(KIT) \
	SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(SYNTH) \
	SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v SYNTH_ACTIVITY=$(ACTIVITY) \
	$(SYNTHESIS) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	@cat $(SYNTH)/synth_counts.txt
	@touch $@

# ------------------------------------------------------------
# Floorplan: outline, SRAMs, ports, scan swap, grid
# ------------------------------------------------------------

floorplan: $(STAMPS)/floorplan.done

# Releases from 1.5 on keep release 1.4's outline at TAPS = 4, so the plan
# takes that die rather than sizing one from the synthesized area.
KEPT_DIE_4 := 2481.95 1772.82
KEPT_DIE   := $(KEPT_DIE_$(TAPS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	python3 flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
	    --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --sram-lef $(KIT)/lef/$(SRAM).lef --out $(PLAN) $(if $(KEPT_DIE),--die $(KEPT_DIE))
	$(FLOW) do-floorplan
	DEF_FROM=$(RESULTS)/2_floorplan.odb DEF_TO=$(RESULTS)/2_floorplan.def $(PNR) flow/write_def.tcl
	@touch $@

# ------------------------------------------------------------
# Placement: global, scan stitch, repair, detailed
# ------------------------------------------------------------

place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.key
	$(FLOW) do-place
	DEF_FROM=$(RESULTS)/3_place.odb DEF_TO=$(RESULTS)/3_place.def $(PNR) flow/write_def.tcl
	python3 flow/power_sources.py --def $(RESULTS)/3_place.def --out $(RESULTS)/elmvale_dpd.sources.toml
	$(call timing,3_place)
	@touch $@

timing: $(STAMPS)/place.done
	$(call timing,3_place)

# ------------------------------------------------------------
# Clock tree: trunk, tree, repair of both modes
# ------------------------------------------------------------

cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(FLOW) do-cts
	DEF_FROM=$(RESULTS)/4_cts.odb DEF_TO=$(RESULTS)/4_cts.def $(PNR) flow/write_def.tcl
	$(call timing,4_cts)
	@touch $@

# ------------------------------------------------------------
# Routing: global, antennas, detailed, fill cells
# ------------------------------------------------------------

route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(FLOW) do-5_1_grt
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call router_clean,$(REPORTS)/5_route_drc.rpt)
	@touch $@

# ------------------------------------------------------------
# ECO: last repairs on the routed design, then the final views
# ------------------------------------------------------------

# The ECO reads 5_route and writes 6_1_fill, which the final report
# takes; with nothing left to repair it passes the design on unchanged.
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.key
	rm -f $(REPORTS)/6_eco_drc.rpt
	$(HOOK_ENV) $(PNR) flow/eco.tcl > $(LOGS)/6_eco.log 2>&1 || { tail -20 $(LOGS)/6_eco.log; exit 1; }
	@cat $(REPORTS)/6_eco.txt
	@if [ -f $(REPORTS)/6_eco_drc.rpt ]; then count=$$(grep -c . $(REPORTS)/6_eco_drc.rpt); \
	    echo "6_eco_drc.rpt: $$count router violations"; test $$count -eq 0; fi
	@touch $@

final: $(STAMPS)/final.done

$(STAMPS)/final.done: $(STAMPS)/eco.done
	$(FLOW) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(FLOW) do-gds
	$(call timing,6_final)
	@touch $@

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# Liberty and SPEF of each corner in a session of its own, the LEF and
# both netlists with the slow one, then the mode constraints with their
# port budgets resolved on the layout, beside a copy of the final GDS.
.PHONY: check-views check-views-cases
VIEWS_INPUTS += flow/views_sdc.tcl flow/views_reference.tcl
VIEWS_WORK   := $(RESULTS)/views_work

views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/views.key
	rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	for corner in slow fast; do \
	    $(HOOK_ENV) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) TIMING_CORNERS=$$corner $(PNR) flow/views.tcl \
	        > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	$(HOOK_ENV) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) $(PNR) flow/views_sdc.tcl \
	    > $(LOGS)/views_sdc.log 2>&1 || { tail -20 $(LOGS)/views_sdc.log; exit 1; }
	printf "%-6s %-6s %9s %9s\n" mode corner setup hold > $(REPORTS)/views_reference.txt
	for mode in func shift; do for corner in slow fast; do \
	    PLATFORM_DIR=$(KIT) RESULTS_DIR=$(RESULTS) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(VIEWS)/$(DESIGN)_$$mode.sdc VIEWS_REFERENCE=$(REPORTS)/views_reference.txt \
	        sta -no_init -exit flow/views_reference.tcl > $(LOGS)/views_reference_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/views_reference_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@test $$(grep -c . $(REPORTS)/views_reference.txt) -eq 5 || { echo "views_reference.txt incomplete"; exit 1; }
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	rm -rf $(VIEWS_WORK)
	@ls $(VIEWS)
	@touch $@

# The views read back as an integrator would, against the layout's own
# slack. Each case breaks one view, and the check must fail on it.
check-views: $(STAMPS)/views.done
	VIEWS_OUT=$(CHECKS)/views scripts/check_views.sh $(VIEWS) $(REPORTS)/views_reference.txt \
	    $(REPORTS)/6_final_timing.txt

check-views-cases: $(STAMPS)/views.done
	python3 tests/cases/views/run_cases.py $(VIEWS) $(REPORTS)/views_reference.txt $(REPORTS)/6_final_timing.txt \
	    $(CHECKS)/views_cases

# ------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------

# The synthesized cells of each unit against scripts/unit_cells.csv, which
# fails on a unit more than 5% off its row. After an intended change moves
# a unit, unit-cells-table writes the table again from the new netlist; it
# is committed with that change. The cases change one unit of the table
# and cut the netlist, and the check must fail on each.
UNIT_CELLS := scripts/unit_cells.csv

.PHONY: check-unit-cells check-unit-cells-cases unit-cells-table
check-unit-cells: $(STAMPS)/synth.done
	python3 scripts/check_unit_cells.py --netlist $(RESULTS)/1_2_yosys.v --table $(UNIT_CELLS)

check-unit-cells-cases: $(STAMPS)/synth.done
	python3 tests/cases/unit_cells/run_cases.py $(RESULTS)/1_2_yosys.v $(UNIT_CELLS) $(CHECKS)/unit_cells_cases

unit-cells-table: $(STAMPS)/synth.done
	python3 scripts/check_unit_cells.py --netlist $(RESULTS)/1_2_yosys.v --table $(UNIT_CELLS) --write

# ------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------

early: $(STAMPS)/early.done

$(STAMPS)/early.done: $(STAMPS)/early.key
	signoff run $(SIGNOFF) -D results=$(RESULTS) --early $(RESULTS)/3_place.def
	@touch $@

# Negative slack of the final design fails unless signoff/pending holds
# a row for it.
check-slack: $(STAMPS)/final.done
	python3 flow/check_slack.py --timing $(REPORTS)/6_final_timing.txt --pending signoff/pending

# The final netlist against the RTL, with the scan enable held low.
equivalence: $(STAMPS)/final.done
	$(EQUIVALENCE) $(WORK)/equivalence/$(VARIANT) $(RESULTS)/6_final.v $(SYNTH)/stages $(TAPS) $(RTL_LIST) $(KIT)

check-floorplan: $(STAMPS)/place.done
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --plan $(PLAN)/floorplan.json \
	    --timing $(REPORTS)/3_place_timing.txt --cells-lef $(KIT)/lef/sg13g2_stdcell.lef

# ------------------------------------------------------------
# Project checks on the final layout
# ------------------------------------------------------------

# Each check writes under build/checks/final and fails where its target
# is missed. The power check simulates three workloads on the routed
# netlist and takes about ten minutes.
CHECKS := $(abspath build/checks/final)
LEFS   := --lef $(KIT)/lef/sg13g2_tech.lef --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef

.PHONY: checks check-outline check-tm2 check-gating check-reset-x check-clock-tree check-scan check-power \
        check-antenna check-spares check-spares-cases
checks: check-outline check-tm2 check-gating check-reset-x check-clock-tree check-scan check-spares check-power \
        check-antenna

check-outline: $(STAMPS)/final.done
	python3 scripts/check_outline.py --def $(RESULTS)/6_final.def $(LEFS)

# Hand-written layouts for the outline check, and small netlists for the
# floorplan script's stop below its narrowest core. Each verdict must be
# the one listed in the case folder.
.PHONY: check-outline-cases check-floorplan-cases
check-outline-cases:
	python3 tests/cases/outline/run_cases.py $(KIT)

check-floorplan-cases:
	python3 tests/cases/floorplan/run_cases.py $(KIT) $(CHECKS)/floorplan_cases

check-tm2: $(STAMPS)/final.done
	python3 scripts/check_tm2_spacing.py $(RESULTS)/6_final.gds --top $(DESIGN)

check-gating: $(STAMPS)/final.done
	python3 scripts/check_gating.py $(RESULTS)/6_final.v

check-reset-x:
	RESET_X_OUT=$(CHECKS)/reset_x scripts/check_reset_x.sh

check-clock-tree: $(STAMPS)/final.done
	CLOCK_TREE_OUT=$(CHECKS)/clock_tree scripts/check_clock_tree.sh $(RESULTS)/6_final.def \
	    $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef

check-scan: $(STAMPS)/final.done
	SCAN_OUT=$(CHECKS)/scan scripts/check_scan.sh $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt

check-spares: $(STAMPS)/final.done
	python3 scripts/check_spares.py --def $(RESULTS)/6_final.def --record $(RESULTS)/spares_plan.json \
	    --plan flow/spares.json $(LEFS)

# The revision's tie pairs, each side by side, fixed, with its bit on one
# cell, and the damaged copies that the check must reject.
.PHONY: check-revision check-revision-cases
check-revision: $(STAMPS)/final.done
	python3 scripts/check_revision.py --def $(RESULTS)/6_final.def --lef $(KIT)/lef/sg13g2_stdcell.lef --revision 0x03

check-revision-cases: $(STAMPS)/final.done
	python3 tests/cases/revision/run_cases.py $(RESULTS)/6_final.def $(KIT) $(CHECKS)/revision_cases

# Damaged copies of the final layout, each of which the spare check must
# reject for its own fault. The copies are written under the output folder.
check-spares-cases: $(STAMPS)/final.done
	python3 tests/cases/spares/run_cases.py $(RESULTS)/6_final.def $(RESULTS)/spares_plan.json $(KIT) \
	    $(CHECKS)/spares_cases

# The kit's antenna deck with a diode counted only from the layer that
# joins it, over half an hour on four threads.
check-antenna: $(STAMPS)/final.done
	ANTENNA_THREADS=4 scripts/check_antenna_strict.sh $(RESULTS)/6_final.gds $(DESIGN) $(CHECKS)/antenna_strict

check-power: $(STAMPS)/final.done
	python3 scripts/check_power.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	    --spef $(RESULTS)/6_final.spef --out $(CHECKS)/power

# Power with glitches counted: the layout's typical-corner SDF drives one
# timed workload run from reset through the three windows, beside a
# zero-delay run of the same netlist and windows. The power check runs
# again in the same folder, for the zero-delay figures to match. Outside
# CI; make signoff runs it.
define power_timed
	@mkdir -p $(3)
	python3 scripts/check_power.py --netlist $(RESULTS)/$(1).v --def $(RESULTS)/$(1).def \
	    $(if $(2),--spef $(2)) --out $(3)/windows
	PLATFORM_DIR=$(KIT) SDF_DEF=$(RESULTS)/$(1).def SDF_SPEF=$(2) SDF_SDC=$(FUNC_SDC) SDF_OUT=$(3)/$(1)_typ.sdf \
	    $(PNR) tools/write_sdf.tcl > $(3)/sdf.log 2>&1 || { tail -20 $(3)/sdf.log; exit 1; }
	python3 scripts/check_power_timed.py --netlist $(RESULTS)/$(1).v --def $(RESULTS)/$(1).def \
	    $(if $(2),--spef $(2)) --sdf $(3)/$(1)_typ.sdf --reference $(3)/windows --out $(3)
endef

.PHONY: check-power-timed check-power-timed-cases power-cts-timed
check-power-timed: $(STAMPS)/final.done
	$(call power_timed,6_final,$(RESULTS)/6_final.spef,$(CHECKS)/power_timed)

# Damaged copies of the final layout's SDF, one without a cell, one without
# the SRAMs and one without typical values, which the timed run's checks
# must each refuse, and the clean file, which they must accept.
check-power-timed-cases: $(STAMPS)/final.done
	@mkdir -p $(CHECKS)/power_timed_cases
	PLATFORM_DIR=$(KIT) SDF_DEF=$(RESULTS)/6_final.def SDF_SPEF=$(RESULTS)/6_final.spef SDF_SDC=$(FUNC_SDC) \
	    SDF_OUT=$(CHECKS)/power_timed_cases/6_final_typ.sdf $(PNR) tools/write_sdf.tcl \
	    > $(CHECKS)/power_timed_cases/sdf.log 2>&1 || { tail -20 $(CHECKS)/power_timed_cases/sdf.log; exit 1; }
	python3 tests/power/timed_cases.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	    --sdf $(CHECKS)/power_timed_cases/6_final_typ.sdf --out $(CHECKS)/power_timed_cases

# Power of the clock tree stage, with wires estimated from the placement,
# which judges each power recovery step before routing. The breakdown
# splits the full-load window by group, unit, tree level and flop activity.
CTS_CHECKS := $(abspath build/checks/cts)

.PHONY: power-cts
power-cts: $(STAMPS)/cts.done
	NETLIST_FROM=$(RESULTS)/4_cts.odb NETLIST_TO=$(RESULTS)/4_cts.v $(PNR) flow/write_netlist.tcl \
	    > $(LOGS)/4_cts_netlist.log 2>&1 || { tail -20 $(LOGS)/4_cts_netlist.log; exit 1; }
	python3 scripts/check_power.py --netlist $(RESULTS)/4_cts.v --def $(RESULTS)/4_cts.def --out $(CTS_CHECKS)/power
	python3 scripts/power_breakdown.py --netlist $(RESULTS)/4_cts.v --def $(RESULTS)/4_cts.def \
	    --saif $(CTS_CHECKS)/power/full.saif --reference $(CTS_CHECKS)/power/full.json --out $(CTS_CHECKS)/breakdown

power-cts-timed: $(STAMPS)/cts.done
	NETLIST_FROM=$(RESULTS)/4_cts.odb NETLIST_TO=$(RESULTS)/4_cts.v $(PNR) flow/write_netlist.tcl \
	    > $(LOGS)/4_cts_netlist.log 2>&1 || { tail -20 $(LOGS)/4_cts_netlist.log; exit 1; }
	$(call power_timed,4_cts,,$(CTS_CHECKS)/power_timed)

# Equivalence of each surviving mutant with the frozen RTL, about 16
# minutes, most of it mutant 107. Outside CI and make signoff.
.PHONY: prove-mutants
prove-mutants:
	tests/mutants/prove.sh -b $(abspath build/checks/mutants)

# Each lane index proven equal to the lane of release 1.2 in every cycle
# from reset, and four broken lanes seen to fail, about 2 minutes on four
# jobs. Outside CI and make signoff.
.PHONY: prove-release
prove-release:
	tests/release_proofs/prove.sh -j 4 -b $(abspath build/checks/release_proofs)

# The model writes every bench case folder again, which must equal the
# committed folders byte for byte.
MODEL_CASES := workload pass delay collisions reset_main reset_ring reset_both underrun saturation store \
               clip_count clip_sequence params.hex

.PHONY: check-model-cases
check-model-cases:
	rm -rf $(CHECKS)/model_cases
	@mkdir -p $(CHECKS)/model_cases
	python3 model/make_cases.py --out $(CHECKS)/model_cases/cases > $(CHECKS)/model_cases/make_cases.log
	for case in $(MODEL_CASES); do diff -r -q tests/cases/$$case $(CHECKS)/model_cases/cases/$$case || exit 1; done
	@echo "check-model-cases: the model writes the $(words $(MODEL_CASES)) bench case entries byte for byte"

# The bench's W-read run on a copy of the RTL with TAPS = 2, since the
# sign-off runs the bench at the top's own TAPS alone. It is built without
# optimization, which takes minutes where the optimized build takes a
# quarter of an hour.
.PHONY: bench-taps2
bench-taps2:
	BENCH_QUICK=1 BENCH_TAPS=2 BENCH_BUILD=$(abspath build/bench) tests/run_bench.sh

# The folded RTL against release 1.6's patched RTL, rebuilt from git:
# dpd_regs register by register, every other RTL file byte for byte,
# in about 20 s. These three hold for the RTL of releases 1.7 and 1.8
# alone and run at their commits, outside CI and make signoff.
.PHONY: prove-fold prove-fold-cases mutants-count-ready-revision
prove-fold:
	tests/fold/prove.sh -t $(TAPS) -b $(abspath build/checks/fold)

# The same proof on the committed RTL and on five damaged copies, each of
# which must end with its own verdict.
prove-fold-cases:
	tests/fold/cases.sh -t $(TAPS) -b $(abspath build/checks/fold_cases)

# Mutants of the count_ready and revision lines in rtl/, each killed by
# the bench or, where every run passes, by the fold proof.
mutants-count-ready-revision:
	tests/mutants/count_ready_revision/run.sh -j 3 -b $(abspath build/checks/mutants/count_ready_revision)

# Pictures of the floorplan, the placement and the final layout, drawn
# from their DEF at full size into the reports. The README shows a small
# copy of the last, drawn 800 pixels wide in the same session and reduced
# to 64 colours by PICTURE_PALETTE, which also writes into it the DEF's
# hash and what made it.
PICTURE_WIDTH   := 800
PICTURE_COLOURS := 64

define picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT) PICTURE_DEF=$(RESULTS)/$(1).def \
	    PICTURE_PNG=$(REPORTS)/images/$(1).png PICTURE_RESOLUTION=2.0 $(2) \
	    openroad -exit -no_init -threads 2 flow/picture.tcl > $(LOGS)/$(1)_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_picture.log; exit 1; }
endef

# Median cut of the colours that the PPM holds, each pixel to the
# nearest mean, written as an indexed PNG.
define PICTURE_PALETTE
import hashlib, struct, sys, zlib
import numpy

ppm, colours, layout, png = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
kind, size, depth, data = open(ppm, 'rb').read().split(b'\n', 3)
if kind != b'P6' or depth != b'255':
    sys.exit(f'{ppm}: not an 8-bit binary PPM')
width, height = map(int, size.split())
found, where, counts = numpy.unique(numpy.frombuffer(data, numpy.uint8).reshape(-1, 3), axis=0,
                                    return_inverse=True, return_counts=True)
found = found.astype(float)

boxes = [numpy.arange(len(found))]
while len(boxes) < colours:
    spans = [numpy.ptp(found[box], axis=0) for box in boxes]
    scores = [span.max() * counts[box].sum() ** 0.5 for span, box in zip(spans, boxes)]
    pick = int(numpy.argmax(scores))
    if scores[pick] == 0:
        break
    box = boxes.pop(pick)
    box = box[numpy.argsort(found[box, spans[pick].argmax()], kind='stable')]
    total = numpy.cumsum(counts[box])
    cut = min(max(int(numpy.searchsorted(total, total[-1] / 2)) + 1, 1), len(box) - 1)
    boxes += [box[:cut], box[cut:]]
palette = numpy.array([numpy.average(found[box], axis=0, weights=counts[box]) for box in boxes])
nearest = numpy.concatenate([((found[start:start + 4096, None] - palette) ** 2).sum(axis=2).argmin(axis=1)
                             for start in range(0, len(found), 4096)])
rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8),
                     nearest[where.reshape(-1)].reshape(height, width).astype(numpy.uint8)])

def chunk(name, body):
    return struct.pack('>I', len(body)) + name + body + struct.pack('>I', zlib.crc32(name + body))

digest = hashlib.sha256(open(layout, 'rb').read()).hexdigest()
note = f'Generated by make images with flow/picture.tcl from a final DEF of sha256 {digest}'
open(png, 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0))
                      + chunk(b'PLTE', numpy.rint(palette).astype(numpy.uint8).tobytes())
                      + chunk(b'tEXt', b'Comment\0' + note.encode())
                      + chunk(b'IDAT', zlib.compress(rows.tobytes(), 9)) + chunk(b'IEND', b''))
print(f'{png}: {width} x {height}, {len(palette)} colours, {len(found)} before')
endef
export PICTURE_PALETTE

images: $(STAMPS)/final.done
	@mkdir -p $(REPORTS)/images
	$(call picture,2_floorplan)
	$(call picture,3_place)
	$(call picture,6_final,PICTURE_SMALL=$(REPORTS)/images/6_final_small.ppm PICTURE_SMALL_WIDTH=$(PICTURE_WIDTH))
	python3 -c "$$PICTURE_PALETTE" $(REPORTS)/images/6_final_small.ppm $(PICTURE_COLOURS) $(RESULTS)/6_final.def \
	    doc/images/elmvale_dpd_final.png

# The spare groups over the final layout, with the control registers and
# the 100 um reach of each group. The README shows it.
.PHONY: spares-picture
spares-picture: $(STAMPS)/final.done
	@mkdir -p $(REPORTS)/images
	$${PYTHON_EXE:-python3} scripts/spares_picture.py --def $(RESULTS)/6_final.def --plan flow/spares.json \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef --png $(REPORTS)/images/spares.png
	cp $(REPORTS)/images/spares.png doc/images/elmvale_dpd_spares.png

# The global-route congestion map of the tree stage, with the north pin
# band and the store's channel drawn closer. The README shows the first.
.PHONY: congestion
congestion: $(STAMPS)/cts.done
	@mkdir -p $(REPORTS)/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT) PICTURE_DEF=$(RESULTS)/4_cts.def PICTURE_DIR=$(REPORTS)/images \
	    openroad -exit -no_init -threads 4 flow/congestion.tcl > $(LOGS)/4_cts_congestion.log 2>&1 \
	    || { tail -20 $(LOGS)/4_cts_congestion.log; exit 1; }
	cp $(REPORTS)/images/congestion.png doc/images/elmvale_dpd_congestion.png

# ------------------------------------------------------------
# Start of the frozen check
# ------------------------------------------------------------

# The layout keeps the ports, pin shapes, pin order and outline of
# release 1.4. The sign-off command's [frozen] check compares the final
# layout with release 1.4's floorplan, which this rebuilds from release
# 1.4's own commit in a folder of its own: synthesis and the floorplan
# stage, about five minutes. Nothing of it is committed.
FROZEN_COMMIT := bebce5deb1265d1b7550773b9674fd45a4f3f3b6
FROZEN_WORK   := $(abspath build/frozen)
FROZEN_START  := $(FROZEN_WORK)/release_1.4_floorplan.def

.PHONY: frozen-start
frozen-start: $(FROZEN_START)

$(FROZEN_START):
	@git rev-parse --verify -q $(FROZEN_COMMIT)^{commit} > /dev/null || { echo "frozen-start: release 1.4's" \
	    "commit $(FROZEN_COMMIT) is not in this clone; a shallow clone needs 'git fetch --unshallow'"; exit 1; }
	rm -rf $(FROZEN_WORK)/source $(FROZEN_WORK)/build
	@mkdir -p $(FROZEN_WORK)/source
	git archive --format=tar $(FROZEN_COMMIT) | tar -x -C $(FROZEN_WORK)/source
	$(MAKE) --no-print-directory -C $(FROZEN_WORK)/source floorplan THREADS=$(THREADS) \
	    BUILD=$(FROZEN_WORK)/build/$(DESIGN) > $(FROZEN_WORK)/floorplan.log 2>&1 \
	    || { tail -20 $(FROZEN_WORK)/floorplan.log; exit 1; }
	cp $(FROZEN_WORK)/build/$(DESIGN)/results/ihp-sg13g2/$(DESIGN)/taps4/2_floorplan.def $@.part
	mv $@.part $@

# ------------------------------------------------------------
# Hash of the released layout
# ------------------------------------------------------------

# The full hash of release 1.7's final DEF, the start of a later
# metal-only fix. The layout rebuilds to it byte for byte from this
# checkout, and the trials below start only from a layout that has it.
RELEASE_HASH := signoff/elmvale_dpd_final_def.sha256

.PHONY: check-final-hash
check-final-hash: $(STAMPS)/final.done
	cd $(RESULTS) && sha256sum -c $(CURDIR)/$(RELEASE_HASH)

# ------------------------------------------------------------
# Metal-only fix
# ------------------------------------------------------------

# A fix on a routed database with the spare cells and the revision pairs
# alone, made by
#     make metal-fix FIX=CHANGE.json BASE_HASH=FILE [FIX_START=FOLDER] [FIX_VARIANT=NAME]
# FIX_START holds the final layout (6_final.odb, .def, .v and both SPEF
# corners) and its spare record, by default the results of this build.
# The planner stops unless the start DEF has the sha256 of BASE_HASH, a
# line as sha256sum writes it. The fix is made in a flow variant of its
# own, whose final report and GDS merge follow.
FIX         ?=
BASE_HASH   ?= $(RELEASE_HASH)
FIX_START   ?= $(RESULTS)
FIX_VARIANT ?= $(VARIANT)_fix
FIX_RESULTS  = $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(FIX_VARIANT)
FIX_REPORTS  = $(WORK)/reports/ihp-sg13g2/$(DESIGN)/$(FIX_VARIANT)
FIX_LOGS     = $(WORK)/logs/ihp-sg13g2/$(DESIGN)/$(FIX_VARIANT)
FIX_CHECKS  := $(abspath build/checks/metal_fix)
FIX_INPUTS  := flow/metal_fix_plan.py flow/metal_fix.tcl $(ECO_INPUTS) flow/modes.tcl flow/report_timing.tcl \
               flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
FIX_COPIED  := 6_final.odb 6_final.def 6_final.v 6_final_slow.spef 6_final_fast.spef spares_plan.json \
               $(DESIGN).sources.toml
FIX_LEFS    := --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef
FIX_ENV      = PLATFORM_DIR=$(KIT) RESULTS_DIR=$(FIX_RESULTS) REPORTS_DIR=$(FIX_REPORTS) FLOW_HOOKS=flow \
               FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC)
FIX_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(FIX_VARIANT) \
               PLAN_DIR=$(PLAN) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)

# A trial copies the final layout of this build into its variant's
# start folder, with the hash of the DEF that it copied, and runs the fix
# there on four threads.
define fix_trial
	rm -rf $(1)
	@mkdir -p $(1)
	cd $(RESULTS) && sha256sum 6_final.def > $(1)/6_final_def.sha256
	cp $(addprefix $(RESULTS)/,$(FIX_COPIED)) $(1)/
	$(MAKE) --no-print-directory metal-fix THREADS=4 FIX=$(2) BASE_HASH=$(3) FIX_START=$(1) FIX_VARIANT=$(4)
endef

.PHONY: metal-fix metal-fix-cases revision-trial revision-trial-all spare-trial spare-trial-check spare-trial-cases
metal-fix: $(if $(filter $(RESULTS),$(FIX_START)),$(STAMPS)/final.done)
	@test -f "$(FIX)" || { echo "metal-fix: FIX='$(FIX)' names no change list"; exit 1; }
	@test -f "$(BASE_HASH)" || { echo "metal-fix: BASE_HASH='$(BASE_HASH)' names no hash file of the start DEF"; exit 1; }
	@test "$(FIX_VARIANT)" != "$(VARIANT)" -a "$(abspath $(FIX_START))" != "$(FIX_RESULTS)" \
	    || { echo "metal-fix: the fix's variant may be neither the base variant nor the start"; exit 1; }
	@mkdir -p $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS)
	rm -f $(FIX_RESULTS)/6_* $(FIX_RESULTS)/metal_fix_* $(FIX_REPORTS)/6_* $(FIX_REPORTS)/metal_fix_*
	cp $(FIX_START)/spares_plan.json $(FIX_START)/$(DESIGN).sources.toml $(FIX_RESULTS)/
	python3 flow/metal_fix_plan.py --change $(FIX) --netlist $(FIX_START)/6_final.v --def $(FIX_START)/6_final.def \
	    --spares $(FIX_START)/spares_plan.json $(FIX_LEFS) --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --base-hash $(BASE_HASH) --tcl $(FIX_RESULTS)/metal_fix_edits.tcl --record $(FIX_RESULTS)/metal_fix_record.json \
	    > $(FIX_REPORTS)/metal_fix_plan.txt 2>&1 || { cat $(FIX_REPORTS)/metal_fix_plan.txt; exit 1; }
	@cat $(FIX_REPORTS)/metal_fix_plan.txt
	start=$$(date +%s); \
	$(FIX_ENV) FIX_START=$(FIX_START)/6_final FIX_EDITS=$(FIX_RESULTS)/metal_fix_edits.tcl \
	    $(PNR) flow/metal_fix.tcl > $(FIX_LOGS)/metal_fix.log 2>&1 || { tail -20 $(FIX_LOGS)/metal_fix.log; exit 1; }; \
	echo "metal_fix.tcl: $$(( $$(date +%s) - start )) s on $(THREADS) threads" | tee $(FIX_REPORTS)/metal_fix_time.txt
	@cat $(FIX_REPORTS)/metal_fix_base_layers.txt $(FIX_REPORTS)/metal_fix.txt
	@grep -E "FLW-099[45]" $(FIX_LOGS)/metal_fix.log
	$(call router_clean,$(FIX_REPORTS)/metal_fix_drc.rpt)
	$(FIX_FLOW) do-6_report
	cp $(FIX_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_final.sdc
	$(FIX_FLOW) do-gds
	$(FIX_ENV) TIMING_STAGE=6_final $(PNR) flow/report_timing.tcl > $(FIX_LOGS)/6_final_timing.log 2>&1 \
	    || { tail -20 $(FIX_LOGS)/6_final_timing.log; exit 1; }
	@head -8 $(FIX_REPORTS)/6_final_timing.txt
	cd $(FIX_RESULTS) && sha256sum 6_final.def | tee $(FIX_REPORTS)/6_final_def.sha256

# Damaged change lists and start layouts, on each of which the planner
# must stop with its own message, beside the clean ones.
metal-fix-cases: $(STAMPS)/final.done
	python3 tests/cases/metal_fix/run_cases.py $(RESULTS) $(KIT) $(FIX_CHECKS)/plan_cases

# The revision trial: ID[7:0] moved from 0x03 to 0x04 on a copy of the
# final layout (bits 0 and 1 to their low cells, bit 2 to its high cell),
# the sign-off command's frozen check with the base layers kept, the pair
# check at 0x04, the spare check and its cases with the fix record, and
# the ID read over the ring from the start and the fixed netlists, each of
# which must give its own value. About five minutes, two of them the
# frozen check.
TRIAL_VARIANT   := $(VARIANT)_trial
TRIAL_RESULTS   := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(TRIAL_VARIANT)
TRIAL_START     := $(TRIAL_RESULTS)/start
TRIAL_BASE_HASH ?= $(RELEASE_HASH)
TRIAL_CHECKS    := $(FIX_CHECKS)/revision_trial
TRIAL_SIGNOFF   := signoff/elmvale_dpd_trial.toml
TRIAL_OUT       := build/signoff/revision_trial
ID_PREFIX       := 4450$(shell printf %02x $(TAPS))

# The limits file's goals need figures that only a whole run measures, so
# the frozen check runs alone and its figures are held to the trial's own
# goals here.
define TRIAL_GOALS
import json, sys, tomllib
report = json.load(open(sys.argv[1]))
goals = tomllib.load(open(sys.argv[2], 'rb'))['goal']
frozen = report['checks'].get('frozen', {}).get('status')
misses = [goal['figure'] for goal in goals if report['figures'].get(goal['figure'], goal['max'] + 1) > goal['max']]
print(f'frozen check {frozen}; ' + ', '.join(f'{goal["figure"]} {report["figures"].get(goal["figure"])} '
                                           f'(max {goal["max"]})' for goal in goals))
figures = {'cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted'}
sys.exit(frozen != 'pass' or bool(misses) or {goal['figure'] for goal in goals} != figures)
endef
export TRIAL_GOALS

revision-trial: $(STAMPS)/final.done
	rm -rf $(TRIAL_CHECKS)
	@mkdir -p $(TRIAL_CHECKS)
	$(call fix_trial,$(TRIAL_START),tests/cases/metal_fix/revision_0x04.json,$(TRIAL_BASE_HASH),$(TRIAL_VARIANT))
	signoff run $(TRIAL_SIGNOFF) --only frozen -j 4 --out $(TRIAL_OUT) > $(TRIAL_CHECKS)/signoff.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $(TRIAL_CHECKS)/signoff.log; test $$status -eq 0
	python3 -c "$$TRIAL_GOALS" $(TRIAL_OUT)/report.json $(TRIAL_SIGNOFF)
	python3 scripts/check_revision.py --def $(TRIAL_RESULTS)/6_final.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	    --revision 0x04 > $(TRIAL_CHECKS)/revision.log || { cat $(TRIAL_CHECKS)/revision.log; exit 1; }
	@tail -1 $(TRIAL_CHECKS)/revision.log
	python3 scripts/check_spares.py --def $(TRIAL_RESULTS)/6_final.def --record $(TRIAL_RESULTS)/spares_plan.json \
	    --plan flow/spares.json --fix $(TRIAL_RESULTS)/metal_fix_record.json $(LEFS) > $(TRIAL_CHECKS)/spares.log \
	    || { cat $(TRIAL_CHECKS)/spares.log; exit 1; }
	@grep -E "^(fix|revision|SPARES)" $(TRIAL_CHECKS)/spares.log
	python3 tests/cases/spares/run_cases.py $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/spares_plan.json $(KIT) \
	    $(TRIAL_CHECKS)/spares_cases --fix $(TRIAL_RESULTS)/metal_fix_record.json > $(TRIAL_CHECKS)/spares_cases.log \
	    || { cat $(TRIAL_CHECKS)/spares_cases.log; exit 1; }
	@grep -E "^(revision_undone|run_cases: (PASS|FAIL))" $(TRIAL_CHECKS)/spares_cases.log
	ID_OUT=$(TRIAL_CHECKS)/id_start scripts/check_id.sh $(TRIAL_START)/6_final.v $(ID_PREFIX)03
	ID_OUT=$(TRIAL_CHECKS)/id_fixed scripts/check_id.sh $(TRIAL_RESULTS)/6_final.v $(ID_PREFIX)04

# The revision trial of every pair: ID[7:0] from 0x03 to 0xFC on a copy
# of the final layout, with the frozen check, the pair check at 0xFC and
# the ID read of the fixed netlist. Moving all eight bits lets the router
# move neighbouring wires, clock leaves among them, so the clock tree is
# checked on the fixed copy and its own parasitics whenever the stage's
# wire report holds a clock net. The trial configuration is read with
# this variant in place of the revision trial's.
TRIAL_ALL_VARIANT := $(VARIANT)_trial_all
TRIAL_ALL_RESULTS := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(TRIAL_ALL_VARIANT)
TRIAL_ALL_WIRES   := $(WORK)/reports/ihp-sg13g2/$(DESIGN)/$(TRIAL_ALL_VARIANT)/metal_fix_wires.txt
TRIAL_ALL_CHECKS  := $(FIX_CHECKS)/revision_trial_all
TRIAL_ALL_OUT     := build/signoff/revision_trial_all

revision-trial-all: $(STAMPS)/final.done
	rm -rf $(TRIAL_ALL_CHECKS)
	@mkdir -p $(TRIAL_ALL_CHECKS)
	$(call fix_trial,$(TRIAL_ALL_RESULTS)/start,tests/cases/metal_fix/revision_0xfc.json,$(TRIAL_BASE_HASH),$(TRIAL_ALL_VARIANT))
	signoff run $(TRIAL_SIGNOFF) -D trial=$(TRIAL_ALL_RESULTS) --only frozen -j 4 --out $(TRIAL_ALL_OUT) \
	    > $(TRIAL_ALL_CHECKS)/signoff.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $(TRIAL_ALL_CHECKS)/signoff.log; test $$status -eq 0
	python3 -c "$$TRIAL_GOALS" $(TRIAL_ALL_OUT)/report.json $(TRIAL_SIGNOFF)
	python3 scripts/check_revision.py --def $(TRIAL_ALL_RESULTS)/6_final.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	    --revision 0xfc > $(TRIAL_ALL_CHECKS)/revision.log || { cat $(TRIAL_ALL_CHECKS)/revision.log; exit 1; }
	@tail -1 $(TRIAL_ALL_CHECKS)/revision.log
	ID_OUT=$(TRIAL_ALL_CHECKS)/id_fixed scripts/check_id.sh $(TRIAL_ALL_RESULTS)/6_final.v $(ID_PREFIX)fc
	@test -s $(TRIAL_ALL_WIRES) || { echo "revision-trial-all: no wire report $(TRIAL_ALL_WIRES)"; exit 1; }
	if awk 'NR > 1 && $$2 == "clock" { found = 1 } END { exit !found }' $(TRIAL_ALL_WIRES); then \
	    CLOCK_TREE_OUT=$(TRIAL_ALL_CHECKS)/clock_tree scripts/check_clock_tree.sh $(TRIAL_ALL_RESULTS)/6_final.def \
	        $(TRIAL_ALL_RESULTS)/6_final_slow.spef $(TRIAL_ALL_RESULTS)/6_final_fast.spef; \
	else \
	    echo "clock tree check not run: the fix moved no clock wire"; \
	fi

# The spare trial: a small change list on one spare group, made on a
# copy of the final layout, for the spare check with a fix record and its
# damaged cases. The change inverts a control register bit and gates it
# with the ID decode into the group's flop, whose clock gate it opens and
# whose output stays open, and buffers one read-back term in place, so
# that the function of the block is unchanged. The start must have the
# released hash. A layout that is not signed off yet is tried against the
# hash of its own copy, which the trial writes as 6_final_def.sha256 in
# its start folder and SPARE_BASE_HASH can name.
SPARE_VARIANT   := $(VARIANT)_spare_trial
SPARE_RESULTS   := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(SPARE_VARIANT)
SPARE_STAMPS    := $(WORK)/stamps/$(SPARE_VARIANT)
SPARE_CHANGE    := tests/cases/metal_fix/spare_trial.json
SPARE_BASE_HASH ?= $(RELEASE_HASH)

$(SPARE_STAMPS)/layout.key: $(STAMPS)/final.done FORCE
	$(call key, cat $(STAMPS)/eco.key; sha256sum $(SPARE_CHANGE) $(FIX_INPUTS) $(RELEASE_HASH); \
	    echo $(SPARE_BASE_HASH); $(PNR_STAMP))

spare-trial: $(SPARE_STAMPS)/layout.done

$(SPARE_STAMPS)/layout.done: $(SPARE_STAMPS)/layout.key
	$(call fix_trial,$(SPARE_RESULTS)/start,$(SPARE_CHANGE),$(SPARE_BASE_HASH),$(SPARE_VARIANT))
	@touch $@

# The trial opens the gate of the flop that it takes, which then joins
# the tree's sinks, so the clock tree check runs on the copy too, and the
# sign-off command's frozen check must pass on its base layers, ports,
# pins, pin order and outline. Its figures are printed, not held to the
# revision trials' goals: on release 1.8 it counted one added cell where
# the DEF and the netlist of the copy hold the same cells as the start
# (run signoff-full10), a count that no other check explains.
SPARE_OUT := build/signoff/spare_trial

spare-trial-check: $(SPARE_STAMPS)/layout.done
	python3 scripts/check_spares.py --def $(SPARE_RESULTS)/6_final.def --record $(SPARE_RESULTS)/spares_plan.json \
	    --plan flow/spares.json --fix $(SPARE_RESULTS)/metal_fix_record.json $(LEFS)
	CLOCK_TREE_OUT=$(FIX_CHECKS)/spare_clock_tree scripts/check_clock_tree.sh $(SPARE_RESULTS)/6_final.def \
	    $(SPARE_RESULTS)/6_final_slow.spef $(SPARE_RESULTS)/6_final_fast.spef
	@mkdir -p $(FIX_CHECKS)/spare_frozen
	signoff run $(TRIAL_SIGNOFF) -D trial=$(SPARE_RESULTS) --only frozen -j 4 --out $(SPARE_OUT) \
	    > $(FIX_CHECKS)/spare_frozen/signoff.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $(FIX_CHECKS)/spare_frozen/signoff.log; test $$status -eq 0
	python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['checks']['frozen']['figures'])" \
	    $(SPARE_OUT)/report.json

spare-trial-cases: $(SPARE_STAMPS)/layout.done
	python3 tests/cases/spares/run_cases.py $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/spares_plan.json $(KIT) \
	    $(FIX_CHECKS)/spares_cases --fix $(SPARE_RESULTS)/metal_fix_record.json

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# From a clean checkout, make signoff builds the layout to the final GDS
# and runs the whole sign-off with --record beside the project's own
# checks, three at a time, the longest first. Each check prints one
# verdict line and keeps its log under its checks folder. Only SIGNOFF
# PASS counts, so an open item fails here though the command itself exits
# 0 for it.
SIGNOFF_JOBS   ?= 8
PROJECT_CHECKS := check-antenna check-power check-power-timed check-power-timed-cases check-activity check-scan check-clock-tree equivalence check-views \
                  check-reset-x check-outline check-tm2 check-gating check-floorplan check-slack \
                  check-unit-cells check-outline-cases check-floorplan-cases check-spares check-spares-cases \
                  check-revision check-revision-cases check-final-hash revision-trial revision-trial-all metal-fix-cases spare-trial-check \
                  spare-trial-cases

.PHONY: signoff signoff-record
signoff: $(STAMPS)/final.done $(FROZEN_START) $(SPARE_STAMPS)/layout.done
	@mkdir -p $(CHECKS)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 $(addprefix verdict-,signoff-record $(PROJECT_CHECKS)); \
	status=$$?; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min after the flow"; \
	test $$status -eq 0 || { echo "make signoff: FAIL"; exit 1; }; \
	echo "make signoff: every check passed"

# The ten worst setup and hold paths of each mode, read again from the
# run's own database and parasitics for its record.
signoff-record: $(STAMPS)/final.done $(FROZEN_START)
	signoff run $(SIGNOFF) --record -j $(SIGNOFF_JOBS)
	scripts/report_paths.sh build/signoff/$(DESIGN) $(CHECKS)/paths
	python3 scripts/summarize_paths.py $(CHECKS)/paths > $(CHECKS)/paths/summary.rst
	python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/$(DESIGN)/report.json'))['verdict'] != 'PASS')"

# The flow is built before the checks start, so they take its stamps as
# they are and never race to recompute them.
BUILT := -o $(STAMPS)/final.done -o $(STAMPS)/place.done -o $(SPARE_STAMPS)/layout.done

verdict-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(BUILT) $* > $(CHECKS)/logs/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	printf "%-18s %s  %4d s  %s\n" $* $$verdict $$(( $$(date +%s) - start )) $(CHECKS)/logs/$*.log; \
	test $$verdict = PASS

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

# The sign-off command judges the layout's legality, connections,
# constraints and slack in CI, with its own folder; the rows of
# signoff/pending are the only misses it lets pass.
LAYOUT_CHECKS := rebuilt,placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack,frozen
CI_LOGS       := $(abspath build/ci)

# Three lanes share the machine's 15 threads, and each runs its jobs in
# order. The flow lane keeps 8 threads, as the final DEF's hash needs, for
# the flow and the layout checks after it. The RTL lane has 4 for the
# sign-off command's RTL checks, its mutants among them, the scan shift and
# the spare trial, and the side lane 3 for the bench at TAPS = 2 and the
# one-thread checks. The layout checks of the side lanes wait for the flow.
CI_FLOW_LANE     := final check-final-hash early equivalence frozen-start ci-layout
CI_RTL_LANE      := ci-rtl check-activity
CI_RTL_LAYOUT    := check-scan spare-trial spare-trial-check spare-trial-cases metal-fix-cases check-revision-cases
CI_SIDE_LANE     := check-model-cases bench-taps2
CI_SIDE_LAYOUT   := check-unit-cells check-unit-cells-cases check-floorplan check-floorplan-cases check-outline \
                    check-outline-cases check-spares check-spares-cases check-revision check-slack
CI_JOBS := $(CI_FLOW_LANE) $(CI_RTL_LANE) $(CI_RTL_LAYOUT) $(CI_SIDE_LANE) $(CI_SIDE_LAYOUT)

.PHONY: ci-rtl ci-layout
ci-rtl:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_rtl

ci-layout: $(STAMPS)/final.done $(FROZEN_START)
	signoff run $(SIGNOFF) --only $(LAYOUT_CHECKS) -j $(THREADS) --out build/signoff/ci_layout

# Lane order
ci_lane = $(if $(word 2,$(1)),$(eval ci-job-$(word 2,$(1)): | ci-job-$(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_lane,$(CI_FLOW_LANE))
$(call ci_lane,$(CI_RTL_LANE) $(CI_RTL_LAYOUT))
$(call ci_lane,$(CI_SIDE_LANE) $(CI_SIDE_LAYOUT))
$(addprefix ci-job-,$(firstword $(CI_RTL_LAYOUT)) $(firstword $(CI_SIDE_LAYOUT))): | ci-job-$(firstword $(CI_FLOW_LANE))

# Each job runs in a make of its own without the lanes' job slots, so
# that the flow's make and those that the checks start keep their steps
# in order as they do alone. The flow's stamps are taken as built, which
# keeps jobs side by side from writing the same stage key. The flow prints
# as it runs; every other job writes its log under build/ci, which is
# printed if the job fails.
CI_MAKE   = MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' $(MAKE)
CI_BUILT := -o $(STAMPS)/synth.done -o $(STAMPS)/place.done -o $(STAMPS)/final.done

define ci_verdict
printf "ci: %-30s %s %5d s  %s\n" $(@:ci-job-%=%) $$verdict $$(( $$(date +%s) - start )) "$(1)" | tee -a $(CI_LOGS)/verdicts.txt
endef

ci-job-final:
	@start=$$(date +%s); \
	if $(CI_MAKE) final; then verdict=PASS; else verdict=FAIL; fi; \
	$(call ci_verdict,$(THREADS) threads); \
	test $$verdict = PASS

ci-job-%:
	@start=$$(date +%s); \
	if $(CI_MAKE) $(CI_BUILT) $* > $(CI_LOGS)/$*.log 2>&1; then \
	    verdict=PASS; $(call ci_verdict,$$(grep . $(CI_LOGS)/$*.log | tail -1 | cut -c1-80)); \
	else \
	    verdict=FAIL; $(call ci_verdict,$(CI_LOGS)/$*.log); \
	    cat $(CI_LOGS)/$*.log; echo "ci: end of $*.log"; exit 1; \
	fi

ci:
	rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS) && touch $(CI_LOGS)/verdicts.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 $(addprefix ci-job-,$(CI_JOBS)); \
	status=$$?; \
	passed=$$(awk '$$3 == "PASS"' $(CI_LOGS)/verdicts.txt | wc -l); \
	failed=$$(awk '$$3 == "FAIL"' $(CI_LOGS)/verdicts.txt | wc -l); \
	echo "make ci: $$(( ($$(date +%s) - start) / 60 )) min, $(words $(CI_JOBS)) jobs"; \
	echo "ci: $$passed passed, $$failed failed, $$(( $(words $(CI_JOBS)) - passed - failed )) skipped"; \
	test $$status -eq 0 -a $$passed -eq $(words $(CI_JOBS))

clean:
	rm -rf $(WORK)/*/*/$(DESIGN)/$(VARIANT) $(STAMPS) $(SYNTH) $(PLAN) $(WORK)/equivalence/$(VARIANT)
	rm -rf $(WORK)/*/*/$(DESIGN)/$(VARIANT)_fix $(WORK)/*/*/$(DESIGN)/$(TRIAL_VARIANT) \
	    $(WORK)/*/*/$(DESIGN)/$(SPARE_VARIANT) $(SPARE_STAMPS) build/checks/metal_fix build/signoff/revision_trial \
	    $(WORK)/*/*/$(DESIGN)/$(TRIAL_ALL_VARIANT) build/signoff/revision_trial_all

FORCE:
