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
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.py flow/tracks.tcl flow/macros.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/regions.tcl flow/post_floorplan.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_INPUTS     := flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl flow/report_timing.tcl \
                    flow/timing_report.tcl flow/modes.tcl flow/power_sources.py
CTS_INPUTS       := flow/clock_tree.tcl flow/cts_repair.tcl $(FUNC_SDC) $(SHIFT_SDC)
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

# Liberty, LEF and SPEF each corner in a session of its own, then the
# mode constraints with their port budgets resolved on the layout, beside
# copies of the final GDS and netlist.
.PHONY: check-views check-views-cases
VIEWS_INPUTS += flow/views_sdc.tcl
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
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v   $(VIEWS)/$(DESIGN).v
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
        check-antenna
checks: check-outline check-tm2 check-gating check-reset-x check-clock-tree check-scan check-power check-antenna

check-outline: $(STAMPS)/final.done
	python3 scripts/check_outline.py --def $(RESULTS)/6_final.def $(LEFS)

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

# The kit's antenna deck with a diode counted only from the layer that
# joins it, over half an hour on four threads.
check-antenna: $(STAMPS)/final.done
	ANTENNA_THREADS=4 scripts/check_antenna_strict.sh $(RESULTS)/6_final.gds $(DESIGN) $(CHECKS)/antenna_strict

check-power: $(STAMPS)/final.done
	python3 scripts/check_power.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	    --spef $(RESULTS)/6_final.spef --out $(CHECKS)/power

# Equivalence of each surviving mutant with the frozen RTL, about 16
# minutes, most of it mutant 107. Outside CI and make signoff.
.PHONY: prove-mutants
prove-mutants:
	tests/mutants/prove.sh -b $(abspath build/checks/mutants)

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

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# From a clean checkout this rebuilds every stage to the final GDS, then
# runs the whole sign-off with --record beside the project's own checks,
# two at a time, the longest first. Each prints one verdict line and
# keeps its log under build/checks/final/logs. Only SIGNOFF PASS counts,
# so an open item fails here though the command itself exits 0 for it.
SIGNOFF_JOBS   ?= 8
PROJECT_CHECKS := check-antenna check-power check-scan check-clock-tree equivalence check-views \
                  check-reset-x check-outline check-tm2 check-gating check-floorplan check-slack

.PHONY: signoff signoff-record
signoff: $(STAMPS)/final.done
	@mkdir -p $(CHECKS)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 $(addprefix verdict-,signoff-record $(PROJECT_CHECKS)); \
	status=$$?; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min after the flow"; \
	test $$status -eq 0 || { echo "make signoff: FAIL"; exit 1; }; \
	echo "make signoff: every check passed"

# The ten worst setup and hold paths of each mode, read again from the
# run's own database and parasitics for its record.
signoff-record: $(STAMPS)/final.done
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
# ECO 1: clipped-sample counter on the routed 1.0 layout
# ------------------------------------------------------------

# The 1.0 RTL, bench and model stay as they are. The patches in eco/ are
# applied to a copy under build/eco1/src, whose cases the patched model
# writes, and the patched RTL reaches the routed 1.0 database as a
# scripted ECO in a flow variant of its own.
ECO1_SRC      := build/eco1/src
ECO1_VARIANT  := $(VARIANT)_eco1
ECO1_STAMPS   := $(WORK)/stamps/$(ECO1_VARIANT)
ECO1_SYNTH    := $(WORK)/synth/$(ECO1_VARIANT)
ECO1_RESULTS  := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(ECO1_VARIANT)
ECO1_REPORTS  := $(WORK)/reports/ihp-sg13g2/$(DESIGN)/$(ECO1_VARIANT)
ECO1_LOGS     := $(WORK)/logs/ihp-sg13g2/$(DESIGN)/$(ECO1_VARIANT)
ECO1_PATCH    := $(ECO1_RESULTS)/patch
ECO1_SIGNOFF  := signoff/elmvale_dpd_eco1.toml
ECO1_PATCHES  := eco/rtl.patch eco/tb.patch eco/model.patch eco/tests.patch
ECO1_COPIED   := $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py) tests/run_bench.sh \
                 tests/reset_x/elmvale_dpd_reset_x_tb.sv scripts/check_reset_x.sh tools/simulator.sh \
                 $(wildcard tests/power/*) scripts/check_power.py scripts/check_power.tcl $(FUNC_SDC)
ECO1_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO1_VARIANT) \
                 PLAN_DIR=$(PLAN) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)
ECO1_ENV       = PLATFORM_DIR=$(KIT) RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) FLOW_HOOKS=flow \
                 FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC)

.PHONY: eco1-src eco1-synth eco1-patch eco1 eco1-final
$(ECO1_STAMPS)/src.key: FORCE
	$(call key, sha256sum $(ECO1_PATCHES) eco/design.json $(ECO1_COPIED))

$(ECO1_STAMPS)/rtl_synth.key: $(ECO1_STAMPS)/src.done FORCE
	$(call key, cat $(ECO1_STAMPS)/src.key; sha256sum tools/synth.tcl tools/flow.mk $(FUNC_SDC); $(SYNTHESIS_STAMP))

$(ECO1_STAMPS)/patch.key: $(ECO1_STAMPS)/rtl_synth.done $(STAMPS)/final.done FORCE
	$(call key, cat $(ECO1_STAMPS)/rtl_synth.key $(STAMPS)/eco.key; \
	    sha256sum flow/eco1_ties.py flow/eco1_insert.py tools/synth_eco1.tcl; $(SYNTHESIS_STAMP))

$(ECO1_STAMPS)/layout.key: $(ECO1_STAMPS)/patch.done FORCE
	$(call key, cat $(ECO1_STAMPS)/patch.key; sha256sum flow/eco1.tcl $(ECO_INPUTS) flow/modes.tcl \
	    flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC); $(PNR_STAMP))

eco1-src: $(ECO1_STAMPS)/src.done

$(ECO1_STAMPS)/src.done: $(ECO1_STAMPS)/src.key
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	@mkdir -p $(ECO1_SRC)/scripts $(ECO1_SRC)/tools
	@mkdir -p $(ECO1_SRC)/constraints
	cp -r tests/run_bench.sh tests/reset_x tests/power $(ECO1_SRC)/tests/
	cp scripts/check_reset_x.sh scripts/check_power.py scripts/check_power.tcl $(ECO1_SRC)/scripts/
	cp tools/simulator.sh $(ECO1_SRC)/tools/
	cp $(FUNC_SDC) $(ECO1_SRC)/constraints/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cp eco/design.json $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && python3 model/make_cases.py > make_cases.log
	@touch $@

# The patched RTL's netlist: the reference of the equivalence checks,
# and the register names that the new flops take.
eco1-synth: $(ECO1_STAMPS)/rtl_synth.done

$(ECO1_STAMPS)/rtl_synth.done: $(ECO1_STAMPS)/rtl_synth.key
	@mkdir -p $(ECO1_SYNTH) $(ECO1_RESULTS)
	DESIGN_NAME=$(DESIGN) TAPS=$(TAPS) NUM_CORES=$(THREADS) PLATFORM_DIR=$(KIT) \
	SYNTH_RTL_FILES="$$(sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/rtl/files.f | tr '\n' ' ')" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(ECO1_SYNTH) SYNTH_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v \
	$(SYNTHESIS) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH)/synth_counts.txt
	@touch $@

# Tie points in the routed 1.0 netlist, the patch logic between them and
# the new registers, and that logic as database edits.
eco1-patch: $(ECO1_STAMPS)/patch.done

$(ECO1_STAMPS)/patch.done: $(ECO1_STAMPS)/patch.key
	@mkdir -p $(ECO1_PATCH)
	python3 flow/eco1_ties.py --netlist $(RESULTS)/6_final.v \
	    --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(ECO1_PATCH)
	DESIGN_NAME=dpd_eco1_patch NUM_CORES=$(THREADS) PLATFORM_DIR=$(KIT) \
	SYNTH_RTL_FILES="$(ECO1_SRC)/rtl/dpd_clock_gate.sv $(ECO1_SRC)/rtl/dpd_clip_counter.sv $(ECO1_PATCH)/dpd_eco1_patch.sv" \
	SYNTH_SDC=$(ECO1_PATCH)/dpd_eco1_patch.sdc SYNTH_REPORTS=$(ECO1_PATCH) SYNTH_NETLIST=$(ECO1_PATCH)/patch.v \
	$(ECO1_SYNTHESIS) > $(ECO1_PATCH)/synth.log 2>&1 || { tail -20 $(ECO1_PATCH)/synth.log; exit 1; }
	python3 flow/eco1_insert.py --patch $(ECO1_PATCH)/patch.v --ties $(ECO1_PATCH)/ties.json \
	    --synth $(ECO1_RESULTS)/1_2_yosys.v --out $(ECO1_PATCH)/insert.tcl
	@touch $@

# The ECO on the routed database, then the final report and GDS of the
# ECO's variant.
eco1: $(ECO1_STAMPS)/layout.done

$(ECO1_STAMPS)/layout.done: $(ECO1_STAMPS)/layout.key
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	rm -f $(ECO1_REPORTS)/eco1_drc.rpt
	start=$$(date +%s); \
	$(ECO1_ENV) ECO_START=$(RESULTS)/6_final ECO_PATCH_TCL=$(ECO1_PATCH)/insert.tcl \
	ECO_CHAINS_IN=$(REPORTS)/scan_chains.txt \
	    $(PNR) flow/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 || { tail -20 $(ECO1_LOGS)/eco1.log; exit 1; }; \
	echo "eco1.tcl: $$(( $$(date +%s) - start )) s on $(THREADS) threads" | tee $(ECO1_REPORTS)/eco1_time.txt
	@head -12 $(ECO1_REPORTS)/eco1.txt
	$(call router_clean,$(ECO1_REPORTS)/eco1_drc.rpt)
	$(ECO1_FLOW) do-6_report
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-gds
	$(ECO1_ENV) TIMING_STAGE=6_final $(PNR) flow/report_timing.tcl > $(ECO1_LOGS)/6_final_timing.log 2>&1 \
	    || { tail -20 $(ECO1_LOGS)/6_final_timing.log; exit 1; }
	@head -8 $(ECO1_REPORTS)/6_final_timing.txt
	cp $(ECO1_STAMPS)/layout.key $(ECO1_STAMPS)/eco.key
	@touch $(ECO1_STAMPS)/final.done $(ECO1_STAMPS)/place.done $@

# The project's checks of make signoff, run on the ECO layout by the same
# targets with the ECO's results, reports and patched RTL. The
# equivalence check is guided by the 1.0 synthesis, whose netlist the ECO
# netlist keeps but for the patch (a proof in 80 s, where the patched
# RTL's own synthesis left the search running past 4 minutes). The floorplan
# check reads the ECO's final DEF, since the ECO keeps the floorplan.
# The four-state reset check runs the patched RTL, and the power check
# the patched bench's workload, each in the copy.
ECO1_CHECKS    := $(abspath build/checks/eco1)
ECO1_ON_LAYOUT  = VARIANT=$(ECO1_VARIANT) STAMPS=$(ECO1_STAMPS) RESULTS=$(ECO1_RESULTS) \
                  REPORTS=$(ECO1_REPORTS) LOGS=$(ECO1_LOGS) RTL_LIST=$(ECO1_SRC)/rtl/files.f PLAN=$(PLAN) \
                  CHECKS=$(ECO1_CHECKS) SIGNOFF=$(ECO1_SIGNOFF)
ECO1_BUILT     := -o $(ECO1_STAMPS)/final.done -o $(ECO1_STAMPS)/place.done

.PHONY: eco1-check-% eco1-check-reset-x eco1-check-power eco1-check-floorplan signoff-eco1 signoff-eco1-record \
        eco1-views eco1-check-views eco1-image
eco1-check-%: $(ECO1_STAMPS)/layout.done
	$(MAKE) --no-print-directory $(ECO1_BUILT) $(ECO1_ON_LAYOUT) $*

eco1-check-reset-x: $(ECO1_STAMPS)/src.done
	RESET_X_OUT=$(ECO1_CHECKS)/reset_x $(ECO1_SRC)/scripts/check_reset_x.sh

eco1-check-power: $(ECO1_STAMPS)/layout.done $(ECO1_STAMPS)/src.done
	python3 $(ECO1_SRC)/scripts/check_power.py --netlist $(ECO1_RESULTS)/6_final.v --def $(ECO1_RESULTS)/6_final.def \
	    --spef $(ECO1_RESULTS)/6_final.spef --out $(ECO1_CHECKS)/power

eco1-check-floorplan: $(ECO1_STAMPS)/layout.done
	python3 scripts/check_floorplan.py --def $(ECO1_RESULTS)/6_final.def --plan $(PLAN)/floorplan.json \
	    --timing $(ECO1_REPORTS)/6_final_timing.txt --cells-lef $(KIT)/lef/sg13g2_stdcell.lef

# The picture of the ECO layout that the README shows.
eco1-image: $(ECO1_STAMPS)/layout.done
	@mkdir -p $(ECO1_REPORTS)/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT) PICTURE_DEF=$(ECO1_RESULTS)/6_final.def \
	PICTURE_PNG=$(ECO1_REPORTS)/images/6_final.png PICTURE_RESOLUTION=2.0 \
	openroad -exit -no_init -threads 2 flow/picture.tcl > $(ECO1_LOGS)/6_final_picture.log 2>&1
	cp $(ECO1_REPORTS)/images/6_final.png doc/images/elmvale_dpd_eco1.png

eco1-views: $(ECO1_STAMPS)/layout.done
	$(MAKE) --no-print-directory $(ECO1_BUILT) $(ECO1_ON_LAYOUT) views

eco1-check-views: eco1-check-check-views

# From a clean checkout: the 1.0 layout, the ECO, the whole sign-off of
# the ECO configuration with --record, and every project check on the
# ECO layout, three at a time. Only SIGNOFF PASS with every check passed
# counts.
ECO1_PROJECT_CHECKS := eco1-check-check-antenna eco1-check-power eco1-check-check-scan \
                       eco1-check-check-clock-tree eco1-check-equivalence eco1-check-check-views \
                       eco1-check-reset-x eco1-check-check-outline eco1-check-check-tm2 \
                       eco1-check-check-gating eco1-check-floorplan eco1-check-check-slack

signoff-eco1: $(STAMPS)/final.done $(ECO1_STAMPS)/layout.done
	@mkdir -p $(ECO1_CHECKS)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 CHECKS=$(ECO1_CHECKS) \
	    'BUILT=$(BUILT) $(ECO1_BUILT) -o $(ECO1_STAMPS)/layout.done -o $(ECO1_STAMPS)/src.done' \
	    $(addprefix verdict-,signoff-eco1-record $(ECO1_PROJECT_CHECKS)); \
	status=$$?; \
	echo "make signoff-eco1: $$(( ($$(date +%s) - start) / 60 )) min after the flow"; \
	test $$status -eq 0 || { echo "make signoff-eco1: FAIL"; exit 1; }; \
	echo "make signoff-eco1: every check passed"

signoff-eco1-record: $(ECO1_STAMPS)/layout.done
	signoff run $(ECO1_SIGNOFF) --record -j $(SIGNOFF_JOBS)
	scripts/report_paths.sh build/signoff/elmvale_dpd_eco1 $(ECO1_CHECKS)/paths
	python3 scripts/summarize_paths.py $(ECO1_CHECKS)/paths > $(ECO1_CHECKS)/paths/summary.rst
	python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/elmvale_dpd_eco1/report.json'))['verdict'] != 'PASS')"

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

# The sign-off command judges the layout's legality, connections,
# constraints and slack in CI, with its own folder; the rows of
# signoff/pending are the only misses it lets pass.
LAYOUT_CHECKS := rebuilt,placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack

# ECO 1's patched RTL, bench and model are checked the same way, and its
# layout stage runs on the 1.0 layout, with the slack and equivalence
# checks. The sign-off command's layout checks of the ECO are left to make
# signoff-eco1, which would take CI past 30 minutes.
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_rtl
	$(MAKE) eco1-src
	signoff run $(ECO1_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco1_rtl
	$(MAKE) final
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) check-slack
	$(MAKE) equivalence
	signoff run $(SIGNOFF) --only $(LAYOUT_CHECKS) --out build/signoff/ci_layout
	$(MAKE) eco1
	$(MAKE) eco1-check-check-slack
	$(MAKE) eco1-check-equivalence

clean:
	rm -rf $(WORK)/*/*/$(DESIGN)/$(VARIANT) $(STAMPS) $(SYNTH) $(PLAN) $(WORK)/equivalence/$(VARIANT)

FORCE:
