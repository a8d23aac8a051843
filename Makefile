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

SYNTH_INPUTS     := $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk $(FUNC_SDC)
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
	$(call key, sha256sum $(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v; $(PNR_STAMP))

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

synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_LIST)"; exit 1; }
	@mkdir -p $(SYNTH) $(RESULTS)
	DESIGN_NAME=$(DESIGN) TAPS=$(TAPS) NUM_CORES=$(THREADS) PLATFORM_DIR=$(KIT) \
	SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(SYNTH) \
	SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	$(SYNTHESIS) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	@cat $(SYNTH)/synth_counts.txt
	@touch $@

# ------------------------------------------------------------
# Floorplan: outline, SRAMs, ports, scan swap, grid
# ------------------------------------------------------------

floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	python3 flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
	    --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --sram-lef $(KIT)/lef/$(SRAM).lef --out $(PLAN)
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

# Pictures of the floorplan, the placement and the final layout, drawn
# from their DEF. The README shows a copy of the last.
images: $(STAMPS)/final.done
	@mkdir -p $(REPORTS)/images
	for stage in 2_floorplan 3_place 6_final; do \
	    QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT) PICTURE_DEF=$(RESULTS)/$$stage.def \
	    PICTURE_PNG=$(REPORTS)/images/$$stage.png PICTURE_RESOLUTION=2.0 \
	    openroad -exit -no_init -threads 2 flow/picture.tcl > $(LOGS)/$${stage}_picture.log 2>&1 || exit 1; \
	done
	cp $(REPORTS)/images/6_final.png doc/images/elmvale_dpd_final.png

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
# Release 1.6: metal-only fix on release 1.5's base layers
# ------------------------------------------------------------

# Release 1.5's RTL, bench, model and scripts stay as they are. The
# patches in eco/ are applied to a copy under build/eco2/src, whose model
# must write every bench case folder again byte for byte. The fix itself
# is a scripted stage on release 1.5's routed database, in a flow variant
# of its own, and starts only if that database's final DEF carries the
# committed hash of the signed-off release.
ECO2_SRC      := build/eco2/src
ECO2_VARIANT  := $(VARIANT)_eco2
ECO2_STAMPS   := $(WORK)/stamps/$(ECO2_VARIANT)
ECO2_SYNTH    := $(WORK)/synth/$(ECO2_VARIANT)
ECO2_RESULTS  := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(ECO2_VARIANT)
ECO2_REPORTS  := $(WORK)/reports/ihp-sg13g2/$(DESIGN)/$(ECO2_VARIANT)
ECO2_LOGS     := $(WORK)/logs/ihp-sg13g2/$(DESIGN)/$(ECO2_VARIANT)
ECO2_SIGNOFF  := signoff/elmvale_dpd_eco2.toml
ECO2_BASE     := eco/release_1.5_final_def.sha256
ECO2_KIT      := eco/release_1.5_kit.sha256
ECO2_PATCHES  := eco/rtl.patch eco/tb.patch eco/model.patch
ECO2_CASES    := workload pass delay collisions reset_main reset_ring reset_both underrun saturation store \
                 clip_count clip_sequence params.hex
ECO2_COPIED   := $(RTL_LIST) $(RTL_FILES) design.json $(wildcard tb/*.sv tb/models/*.sv model/*.py) \
                 tests/run_bench.sh tests/reset_x/elmvale_dpd_reset_x_tb.sv scripts/check_reset_x.sh \
                 tools/simulator.sh $(wildcard tests/power/*) scripts/check_power.py scripts/check_power.tcl \
                 $(FUNC_SDC)
ECO2_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO2_VARIANT) \
                 PLAN_DIR=$(PLAN) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)
ECO2_ENV       = PLATFORM_DIR=$(KIT) RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) FLOW_HOOKS=flow \
                 FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC)

.PHONY: eco2-src eco2-synth eco2-base eco2
$(ECO2_STAMPS)/src.key: FORCE
	$(call key, sha256sum $(ECO2_PATCHES) $(ECO2_COPIED))

$(ECO2_STAMPS)/rtl_synth.key: $(ECO2_STAMPS)/src.done FORCE
	$(call key, cat $(ECO2_STAMPS)/src.key; sha256sum tools/synth.tcl tools/flow.mk $(FUNC_SDC); $(SYNTHESIS_STAMP))

$(ECO2_STAMPS)/layout.key: $(STAMPS)/final.done FORCE
	$(call key, cat $(STAMPS)/eco.key; sha256sum $(ECO2_BASE) $(ECO2_KIT) flow/eco2.json flow/eco2_plan.py flow/eco2.tcl \
	    $(ECO_INPUTS) flow/modes.tcl flow/report_timing.tcl flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC); \
	    $(PNR_STAMP))

# The patched copy, and the bench cases that its model writes, which
# must equal the committed ones.
eco2-src: $(ECO2_STAMPS)/src.done

$(ECO2_STAMPS)/src.done: $(ECO2_STAMPS)/src.key
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/tests $(ECO2_SRC)/scripts $(ECO2_SRC)/tools $(ECO2_SRC)/constraints
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/run_bench.sh tests/reset_x tests/power $(ECO2_SRC)/tests/
	cp scripts/check_reset_x.sh scripts/check_power.py scripts/check_power.tcl $(ECO2_SRC)/scripts/
	cp tools/simulator.sh $(ECO2_SRC)/tools/
	cp $(FUNC_SDC) $(ECO2_SRC)/constraints/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' -e 's|"tests/cases"|"$(ECO2_SRC)/tests/cases"|' \
	    -e 's|"model/|"$(ECO2_SRC)/model/|' design.json > $(ECO2_SRC)/design.json
	python3 $(ECO2_SRC)/model/make_cases.py --out $(ECO2_SRC)/tests/cases > $(ECO2_SRC)/make_cases.log
	for case in $(ECO2_CASES); do diff -r -q tests/cases/$$case $(ECO2_SRC)/tests/cases/$$case || exit 1; done
	@echo "eco2-src: the patched model writes the $(words $(ECO2_CASES)) bench case entries byte for byte"
	@touch $@

# The patched RTL's netlist: the functional reference of the fixed layout.
eco2-synth: $(ECO2_STAMPS)/rtl_synth.done

$(ECO2_STAMPS)/rtl_synth.done: $(ECO2_STAMPS)/rtl_synth.key
	@mkdir -p $(ECO2_SYNTH) $(ECO2_RESULTS)
	DESIGN_NAME=$(DESIGN) TAPS=$(TAPS) NUM_CORES=$(THREADS) PLATFORM_DIR=$(KIT) \
	SYNTH_RTL_FILES="$$(sed 's|^|$(ECO2_SRC)/|' $(ECO2_SRC)/rtl/files.f | tr '\n' ' ')" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(ECO2_SYNTH) SYNTH_NETLIST=$(ECO2_RESULTS)/1_2_yosys.v \
	$(SYNTHESIS) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@cat $(ECO2_SYNTH)/synth_counts.txt
	@touch $@

# Release 1.5's final DEF as this checkout rebuilds it, against the hash
# of the signed-off layout, and the kit's cell and SRAM layouts and
# abstracts against those of that build, since the base layers of the GDS
# come from them. The fix starts from nothing else.
eco2-base: $(STAMPS)/final.done
	cd $(RESULTS) && sha256sum -c $(CURDIR)/$(ECO2_BASE)
	cd $(KIT) && sha256sum -c $(CURDIR)/$(ECO2_KIT)

# The fix on the routed database, then the final report and GDS of the
# fix's variant. Release 1.5's spare record, scan chains and drop sources
# hold for the fixed layout too.
eco2: $(ECO2_STAMPS)/layout.done

$(ECO2_STAMPS)/layout.done: $(ECO2_STAMPS)/layout.key
	cd $(RESULTS) && sha256sum -c $(CURDIR)/$(ECO2_BASE)
	cd $(KIT) && sha256sum -c $(CURDIR)/$(ECO2_KIT)
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	cp $(RESULTS)/spares_plan.json $(RESULTS)/elmvale_dpd.sources.toml $(ECO2_RESULTS)/
	cp $(REPORTS)/scan_chains.txt $(ECO2_REPORTS)/
	python3 flow/eco2_plan.py --change flow/eco2.json --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	    --spares $(RESULTS)/spares_plan.json --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef \
	    --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --base-sha256 $$(cut -d' ' -f1 $(ECO2_BASE)) --tcl $(ECO2_RESULTS)/eco2_edits.tcl \
	    --record $(ECO2_RESULTS)/eco2_record.json | tee $(ECO2_REPORTS)/eco2_plan.txt
	rm -f $(ECO2_REPORTS)/eco2_drc.rpt
	start=$$(date +%s); \
	$(ECO2_ENV) ECO_START=$(RESULTS)/6_final ECO_EDITS_TCL=$(ECO2_RESULTS)/eco2_edits.tcl \
	    $(PNR) flow/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 || { tail -20 $(ECO2_LOGS)/eco2.log; exit 1; }; \
	echo "eco2.tcl: $$(( $$(date +%s) - start )) s on $(THREADS) threads" | tee $(ECO2_REPORTS)/eco2_time.txt
	@cat $(ECO2_REPORTS)/eco2.txt $(ECO2_REPORTS)/eco2_paths.txt
	$(call router_clean,$(ECO2_REPORTS)/eco2_drc.rpt)
	$(ECO2_FLOW) do-6_report
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW) do-gds
	$(ECO2_ENV) TIMING_STAGE=6_final $(PNR) flow/report_timing.tcl > $(ECO2_LOGS)/6_final_timing.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/6_final_timing.log; exit 1; }
	@head -8 $(ECO2_REPORTS)/6_final_timing.txt
	cd $(ECO2_RESULTS) && sha256sum 6_final.def | tee $(ECO2_REPORTS)/6_final_def.sha256
	cp $(ECO2_STAMPS)/layout.key $(ECO2_STAMPS)/eco.key
	@touch $(ECO2_STAMPS)/final.done $(ECO2_STAMPS)/place.done $@

# The project's checks on the fixed layout, run by the same targets with
# the fix's results, reports, patched RTL and sign-off configuration. The
# four-state reset check and the power check run the copy's scripts on
# the patched RTL and bench. The floorplan check reads the final DEF,
# since the fix keeps the placement. The equivalence check proves the
# fixed netlist against the patched RTL with release 1.5's synthesis
# stages as its hints, since that netlist is release 1.5's with the fix
# wired in: a proof in about two minutes.
ECO2_CHECKS    := $(abspath build/checks/eco2)
ECO2_ON_LAYOUT  = VARIANT=$(ECO2_VARIANT) STAMPS=$(ECO2_STAMPS) RESULTS=$(ECO2_RESULTS) \
                  REPORTS=$(ECO2_REPORTS) LOGS=$(ECO2_LOGS) RTL_LIST=$(ECO2_SRC)/rtl/files.f PLAN=$(PLAN) \
                  CHECKS=$(ECO2_CHECKS) SIGNOFF=$(ECO2_SIGNOFF)
ECO2_BUILT     := -o $(ECO2_STAMPS)/final.done -o $(ECO2_STAMPS)/place.done -o $(ECO2_STAMPS)/layout.done \
                  -o $(ECO2_STAMPS)/src.done -o $(ECO2_STAMPS)/rtl_synth.done

.PHONY: eco2-check-% eco2-check-reset-x eco2-check-power eco2-check-floorplan eco2-check-spares \
        eco2-check-spares-cases eco2-plan-cases eco2-mutants eco2-views signoff-eco2-record
eco2-check-%: $(ECO2_STAMPS)/layout.done $(ECO2_STAMPS)/rtl_synth.done
	$(MAKE) --no-print-directory $(ECO2_BUILT) $(ECO2_ON_LAYOUT) $*

eco2-check-reset-x: $(ECO2_STAMPS)/src.done
	cd $(ECO2_SRC) && RESET_X_OUT=$(ECO2_CHECKS)/reset_x scripts/check_reset_x.sh

eco2-check-power: $(ECO2_STAMPS)/layout.done $(ECO2_STAMPS)/src.done
	python3 $(ECO2_SRC)/scripts/check_power.py --netlist $(ECO2_RESULTS)/6_final.v --def $(ECO2_RESULTS)/6_final.def \
	    --spef $(ECO2_RESULTS)/6_final.spef --out $(ECO2_CHECKS)/power

eco2-check-floorplan: $(ECO2_STAMPS)/layout.done
	python3 scripts/check_floorplan.py --def $(ECO2_RESULTS)/6_final.def --plan $(PLAN)/floorplan.json \
	    --timing $(ECO2_REPORTS)/6_final_timing.txt --cells-lef $(KIT)/lef/sg13g2_stdcell.lef

eco2-check-spares: $(ECO2_STAMPS)/layout.done
	python3 scripts/check_spares.py --def $(ECO2_RESULTS)/6_final.def --record $(ECO2_RESULTS)/spares_plan.json \
	    --plan flow/spares.json --fix $(ECO2_RESULTS)/eco2_record.json $(LEFS)

eco2-check-spares-cases: $(ECO2_STAMPS)/layout.done
	python3 tests/cases/spares/run_cases.py $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/spares_plan.json $(KIT) \
	    $(ECO2_CHECKS)/spares_cases --fix $(ECO2_RESULTS)/eco2_record.json

# Mutants of the lines that release 1.6 adds to the RTL, each of which
# the patched bench must kill, about 14 minutes on two jobs.
eco2-mutants: $(ECO2_STAMPS)/src.done
	tests/mutants/eco2/run.sh -j 2 -b $(abspath build/checks/eco2/mutants) $(ECO2_SRC)

# Damaged change lists, on each of which the planner must stop.
eco2-plan-cases: $(STAMPS)/final.done
	python3 tests/cases/eco2/run_cases.py $(RESULTS) $(KIT) $(ECO2_CHECKS)/plan_cases

eco2-views: $(ECO2_STAMPS)/layout.done
	$(MAKE) --no-print-directory $(ECO2_BUILT) $(ECO2_ON_LAYOUT) views

# The read-data bits that the fix joins, whose sign-off slack the record
# gives beside the new flop's.
ECO2_JOINED := u_regs.access_read_data[12]$$_DFF_P_/D u_regs.access_read_data[0]$$_DFF_P_/D

ECO2_PROJECT_CHECKS := eco2-check-check-antenna eco2-mutants eco2-check-power eco2-check-check-scan eco2-check-check-clock-tree \
                       eco2-check-equivalence eco2-check-check-views eco2-check-reset-x eco2-check-check-outline \
                       eco2-check-check-tm2 eco2-check-check-gating eco2-check-floorplan eco2-check-check-slack \
                       eco2-check-spares eco2-check-spares-cases eco2-plan-cases check-unit-cells \
                       check-outline-cases check-floorplan-cases

# The whole sign-off of the fix's configuration with --record, beside
# the project's checks on the fixed layout. Release 1.5's layout is the
# fix's start and the frozen check's, so it is built and its hash checked
# first.
signoff-eco2-record: $(ECO2_STAMPS)/layout.done $(ECO2_STAMPS)/rtl_synth.done $(ECO2_STAMPS)/src.done
	signoff run $(ECO2_SIGNOFF) --record -j $(SIGNOFF_JOBS)
	flop=$$(python3 -c "import json, sys; print(*[cell['cell'] for cell in json.load(open(sys.argv[1]))['taken'] \
	    if cell['master'].startswith('sg13g2_dfrbp')])" $(ECO2_RESULTS)/eco2_record.json); \
	PATHS_ENDPOINTS='$(ECO2_JOINED)'" $$flop/D" scripts/report_paths.sh build/signoff/$(DESIGN)_eco2 $(ECO2_CHECKS)/paths
	python3 scripts/summarize_paths.py $(ECO2_CHECKS)/paths > $(ECO2_CHECKS)/paths/summary.rst
	python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/$(DESIGN)_eco2/report.json'))['verdict'] != 'PASS')"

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
PROJECT_CHECKS := check-antenna check-power check-scan check-clock-tree equivalence check-views \
                  check-reset-x check-outline check-tm2 check-gating check-floorplan check-slack \
                  check-unit-cells check-outline-cases check-floorplan-cases check-spares check-spares-cases \
                  check-revision check-revision-cases

.PHONY: signoff signoff-record
signoff: $(STAMPS)/final.done $(FROZEN_START)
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
BUILT := -o $(STAMPS)/final.done -o $(STAMPS)/place.done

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

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_rtl
	$(MAKE) final
	$(MAKE) check-unit-cells
	$(MAKE) check-unit-cells-cases
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases
	$(MAKE) check-outline
	$(MAKE) check-outline-cases
	$(MAKE) check-scan
	$(MAKE) check-spares
	$(MAKE) check-spares-cases
	$(MAKE) check-revision
	$(MAKE) check-revision-cases
	$(MAKE) check-slack
	$(MAKE) equivalence
	$(MAKE) frozen-start
	signoff run $(SIGNOFF) --only $(LAYOUT_CHECKS) --out build/signoff/ci_layout

clean:
	rm -rf $(WORK)/*/*/$(DESIGN)/$(VARIANT) $(STAMPS) $(SYNTH) $(PLAN) $(WORK)/equivalence/$(VARIANT)

FORCE:
