# Build of frltx

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
PACKAGE := rtl/frltx_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/frltx_func.sdc
MODES := constraints/frltx_func.sdc constraints/frltx_shift.sdc constraints/frltx_capture.sdc
COMMON := flow/settings.tcl flow/open.tcl flow/checks.tcl $(SDC)
SIGNOFF := signoff/frltx.toml
TESTS := build/tests

# Hand-off layout
# The views, the own measurements and the tests of the routed block read the flow's layout.
LAYOUT := $(FLOW)
LAYOUT_SIGNOFF := $(SIGNOFF)

.PHONY: release11 all synth floorplan grid scan_swap place_global scan_stitch place_detail cts_trial \
	cts repair route fill final gds views measure paths probe_writer signoff \
	equivalence early check_floorplan flow_ci ci signoff_design clean FORCE

all: cts_trial

# Refresh a content stamp
# The stamp changes only when the content of its inputs does, so a stage is redone for a changed
# input and not for a newer date.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Run one router stage
define route
	@mkdir -p $(LOGS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	FLOW_STAGE=$(1) FLOW_BUILD=$(FLOW) FLOW_SDC=$(SDC) FLOW_NETLIST=$(FLOW)/synth/frltx.v \
	$(ROUTE) $(ROUTE_STAGE) > $(LOGS)/$(1).log 2>&1 \
	|| { tail -40 $(LOGS)/$(1).log; echo "flow: $(1) FAILED, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(FLOW)/synth.sum: FORCE
	$(call stamp,$@,$(RTL) $(SDC) tools/synthesis.tcl)

$(FLOW)/synth/frltx.v: $(FLOW)/synth.sum
	@mkdir -p $(LOGS)
	@echo "flow: synthesis started"
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(FLOW)/synth $(SDC) $(RTL) > $(LOGS)/synthesis.log 2>&1 \
	|| { tail -40 $(LOGS)/synthesis.log; echo "flow: synthesis FAILED"; exit 1; }; \
	echo "flow: synthesis done in $$(( $$(date +%s) - start )) s"

synth: $(FLOW)/synth/frltx.v

# Floorplan
$(FLOW)/1_floorplan.sum: $(FLOW)/synth/frltx.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.sum
	$(call route,floorplan)

floorplan: $(FLOW)/1_floorplan.odb

# Power grid
$(FLOW)/2_grid.sum: $(FLOW)/1_floorplan.odb FORCE
	$(call stamp,$@,$< flow/grid.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/2_grid.odb: $(FLOW)/2_grid.sum
	$(call route,grid)

grid: $(FLOW)/2_grid.odb

# Scan swap
$(FLOW)/3_scan_swap.sum: $(FLOW)/2_grid.odb FORCE
	$(call stamp,$@,$< flow/scan_swap.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/3_scan_swap.odb: $(FLOW)/3_scan_swap.sum
	$(call route,scan_swap)

scan_swap: $(FLOW)/3_scan_swap.odb

# Global placement
$(FLOW)/4_place_global.sum: $(FLOW)/3_scan_swap.odb FORCE
	$(call stamp,$@,$< flow/place_global.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/4_place_global.odb: $(FLOW)/4_place_global.sum
	$(call route,place_global)

place_global: $(FLOW)/4_place_global.odb

# Scan stitching
$(FLOW)/5_scan_stitch.sum: $(FLOW)/4_place_global.odb FORCE
	$(call stamp,$@,$< flow/scan_stitch.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/5_scan_stitch.odb: $(FLOW)/5_scan_stitch.sum
	$(call route,scan_stitch)

scan_stitch: $(FLOW)/5_scan_stitch.odb

# Detailed placement
$(FLOW)/6_place_detail.sum: $(FLOW)/5_scan_stitch.odb FORCE
	$(call stamp,$@,$< flow/place_detail.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/6_place_detail.odb: $(FLOW)/6_place_detail.sum
	$(call route,place_detail)

$(FLOW)/6_place_detail.def $(FLOW)/6_place_detail.v: $(FLOW)/6_place_detail.odb

place_detail: $(FLOW)/6_place_detail.odb

# Clock tree trial
$(FLOW)/7_cts_trial.sum: $(FLOW)/6_place_detail.odb FORCE
	$(call stamp,$@,$< flow/cts_trial.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/7_cts_trial.odb: $(FLOW)/7_cts_trial.sum
	$(call route,cts_trial)

cts_trial: $(FLOW)/7_cts_trial.odb

# Stages behind the tree read every mode at both corners
LATE := flow/open_scenes.tcl $(MODES)

# Clock tree
$(FLOW)/7_cts.sum: $(FLOW)/6_place_detail.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/7_cts.odb: $(FLOW)/7_cts.sum
	$(call route,cts)

cts: $(FLOW)/7_cts.odb

# Timing repair
$(FLOW)/8_repair.sum: $(FLOW)/7_cts.odb FORCE
	$(call stamp,$@,$< flow/repair.tcl $(COMMON) $(LATE) $(ROUTE_STAGE))

$(FLOW)/8_repair.odb: $(FLOW)/8_repair.sum
	$(call route,repair)

repair: $(FLOW)/8_repair.odb

# Routing
$(FLOW)/9_route.sum: $(FLOW)/8_repair.odb FORCE
	$(call stamp,$@,$< flow/route.tcl $(COMMON) $(LATE) $(ROUTE_STAGE))

$(FLOW)/9_route.odb: $(FLOW)/9_route.sum
	$(call route,route)

route: $(FLOW)/9_route.odb

# Fill
$(FLOW)/10_fill.sum: $(FLOW)/9_route.odb FORCE
	$(call stamp,$@,$< flow/fill.tcl $(COMMON) $(ROUTE_STAGE))

$(FLOW)/10_fill.odb: $(FLOW)/10_fill.sum
	$(call route,fill)

fill: $(FLOW)/10_fill.odb

# Final layout, DEF and netlist
$(FLOW)/11_final.sum: $(FLOW)/10_fill.odb FORCE
	$(call stamp,$@,$< flow/final.tcl $(COMMON) $(LATE) $(ROUTE_STAGE))

$(FLOW)/11_final.odb: $(FLOW)/11_final.sum
	$(call route,final)

$(FLOW)/11_final.def $(FLOW)/11_final.v: $(FLOW)/11_final.odb

final: $(FLOW)/11_final.odb

# GDS
$(FLOW)/11_final_gds.sum: $(FLOW)/11_final.def FORCE
	$(call stamp,$@,$< flow/gds.py)

$(FLOW)/11_final.gds: $(FLOW)/11_final_gds.sum
	@echo "flow: GDS merge started"
	@start=$$(date +%s); \
	$(PINNED) klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/11_final.def -rd gds_file=$@ \
	-rd allow_empty=fakeregfile > $(LOGS)/gds.log 2>&1 \
	|| { tail -20 $(LOGS)/gds.log; echo "flow: GDS merge FAILED"; exit 1; }; \
	echo "flow: GDS merge done in $$(( $$(date +%s) - start )) s"

gds: $(FLOW)/11_final.gds

# Release 1.1's layout, rebuilt from its own commit
# The layout keeps release 1.1's outline, pins and pin order, and its sign-off compares the two
# layouts. The release commit is unpacked into its own folder and built there with the same thread
# count as its release run, which must give its published DEF digest.
RELEASE_11 := 9af3af8a19be45e1ceb673b271cbcb408d895587
RELEASE_11_DIGEST := ad481ad8749a9eb87d5b19bdaea4302d951e544bf88d82c532a05c4ce5339b2f
R11 := build/release11

$(R11)/11_final.def:
	@echo "release 1.1: building the layout of $(RELEASE_11)"
	@rm -rf $(R11)/src $(R11)/build
	@mkdir -p $(R11)/src $(R11)/build
	git archive $(RELEASE_11) | tar -x -C $(R11)/src
	@ln -s ../build $(R11)/src/build
	$(MAKE) --no-print-directory -C $(R11)/src eco CORES=$(CORES)
	@echo "$(RELEASE_11_DIGEST)  $(R11)/build/eco/11_final.def" | sha256sum -c --quiet \
	|| { echo "release 1.1: the rebuilt DEF differs from the release's digest"; exit 1; }
	cp $(R11)/build/eco/11_final.def $@
	@echo "release 1.1: layout rebuilt to its digest"

release11: $(R11)/11_final.def

# Hand-off views
# Each mode's timing view at each corner comes from a session that reads that corner alone, and
# each mode's constraints from a session at the slow corner, as sign-off reads them.
VIEWS := build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture

$(VIEWS)/views.sum: $(LAYOUT)/11_final.odb $(LAYOUT)/11_final.def FORCE
	$(call stamp,$@,$(LAYOUT)/11_final.odb $(LAYOUT)/11_final.def flow/view_parasitics.tcl flow/view_timing.tcl flow/view_constraints.tcl flow/view_abstract.tcl flow/view_checks.tcl $(COMMON) $(MODES))

$(VIEWS)/frltx.lef: $(VIEWS)/views.sum
	@mkdir -p $(LAYOUT)/logs
	@echo "views: parasitics of the routed layout"
	@VIEW_LAYOUT=$(LAYOUT)/11_final.def VIEW_SPEF=$(VIEWS)/extracted/frltx.spef $(EXTRACT) flow/view_parasitics.tcl \
	> $(LAYOUT)/logs/view_parasitics.log 2>&1 \
	|| { tail -20 $(LAYOUT)/logs/view_parasitics.log; echo "views: parasitics FAILED"; exit 1; }
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	echo "views: timing model of the $$mode mode and parasitics at the $$corner corner"; \
	FLOW_BUILD=$(LAYOUT) VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_EXTRACTED=$(VIEWS)/extracted/frltx.spef \
	$(ROUTE_CHECK) flow/view_timing.tcl > $(LAYOUT)/logs/view_timing_$${mode}_$$corner.log 2>&1 \
	|| { tail -20 $(LAYOUT)/logs/view_timing_$${mode}_$$corner.log; echo "views: $$mode mode at the $$corner corner FAILED"; exit 1; }; \
	done; done
	@for mode in $(VIEW_MODES); do \
	echo "views: constraints of the $$mode mode"; \
	FLOW_BUILD=$(LAYOUT) VIEWS=$(VIEWS) VIEW_MODE=$$mode $(ROUTE_CHECK) flow/view_constraints.tcl > $(LAYOUT)/logs/view_constraints_$$mode.log 2>&1 \
	|| { tail -20 $(LAYOUT)/logs/view_constraints_$$mode.log; echo "views: $$mode constraints FAILED"; exit 1; }; \
	done
	@echo "views: abstract, pin order and netlist, and checks of every view"
	@FLOW_BUILD=$(LAYOUT) FLOW_SDC=$(SDC) VIEWS=$(VIEWS) $(ROUTE_CHECK) flow/view_abstract.tcl > $(LAYOUT)/logs/view_abstract.log 2>&1 \
	|| { tail -20 $(LAYOUT)/logs/view_abstract.log; echo "views: abstract FAILED"; exit 1; }

$(VIEWS)/frltx.gds: $(LAYOUT)/11_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/frltx.lef $(VIEWS)/frltx.gds

# Own measurements of the routed block
# Insertion delay and skew, the register clock's pulse width and APB port slack, cell share and
# outline, and the clock controllers' gating checks, at the slow and fast corners with each
# corner's extracted parasitics. The summary fails on a missing verdict or an unparsed line as well
# as on a failed one.
MEASURE := build/measure
MEASURE_CORNERS := slow fast

measure: views
	@mkdir -p $(MEASURE)
	@rm -f $(MEASURE)/*.log $(MEASURE)/summary.txt
	@status=0; \
	for corner in $(MEASURE_CORNERS); do for mode in func capture; do \
	echo "measure: clock trees, $$mode mode, $$corner corner"; \
	CHECK_LAYOUT=$(LAYOUT)/11_final.odb CHECK_SPEF=$(VIEWS)/frltx_$$corner.spef CHECK_CORNER=$$corner \
	CHECK_MODE=$$mode $(ROUTE_CHECK) scripts/clock_tree_figures.tcl > $(MEASURE)/clock_trees_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	for corner in $(MEASURE_CORNERS); do for mode in func shift; do \
	echo "measure: register clock, $$mode mode, $$corner corner"; \
	CHECK_LAYOUT=$(LAYOUT)/11_final.odb CHECK_SPEF=$(VIEWS)/frltx_$$corner.spef CHECK_CORNER=$$corner \
	CHECK_MODE=$$mode $(ROUTE_CHECK) scripts/register_clock_figures.tcl > $(MEASURE)/register_clock_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	echo "measure: cell share and outline"; \
	CHECK_LAYOUT=$(LAYOUT)/11_final.def $(ROUTE_CHECK) scripts/cell_figures.tcl > $(MEASURE)/cells.log 2>&1 || status=1; \
	for corner in $(MEASURE_CORNERS); do \
	echo "measure: clock controller gates, $$corner corner"; \
	CHECK_LAYOUT=$(LAYOUT)/11_final.odb CHECK_SPEF=$(VIEWS)/frltx_$$corner.spef CHECK_CORNER=$$corner \
	CHECK_SDC=constraints/frltx_capture.sdc $(ROUTE_CHECK) scripts/occ_gating.tcl > $(MEASURE)/occ_gating_$$corner.log 2>&1 || status=1; \
	done; \
	for corner in $(MEASURE_CORNERS); do \
	echo "measure: macro clock gates, $$corner corner"; \
	CHECK_LAYOUT=$(LAYOUT)/11_final.odb CHECK_SPEF=$(VIEWS)/frltx_$$corner.spef CHECK_CORNER=$$corner \
	CHECK_SDC=constraints/frltx_func.sdc $(ROUTE_CHECK) scripts/macro_gating.tcl > $(MEASURE)/macro_gating_$$corner.log 2>&1 || status=1; \
	done; \
	tclsh scripts/measure_summary.tcl $(MEASURE) || status=1; \
	exit $$status

# Limiting paths of the routed block
# The worst path of each clock, of the register files' read and write sides, and the worst hold
# paths, reported with each corner's extracted wires for the run records.
PATHS := build/paths

paths: views
	@mkdir -p $(PATHS)
	@for run in func:slow func:fast capture:slow shift:fast; do \
	mode=$${run%:*}; corner=$${run#*:}; \
	echo "paths: $$mode mode, $$corner corner"; \
	CHECK_LAYOUT=$(LAYOUT)/11_final.odb CHECK_SPEF=$(VIEWS)/frltx_$$corner.spef CHECK_CORNER=$$corner \
	CHECK_MODE=$$mode $(ROUTE_CHECK) scripts/path_report.tcl > $(PATHS)/$${mode}_$$corner.log 2>&1 \
	|| { tail -5 $(PATHS)/$${mode}_$$corner.log; exit 1; }; \
	grep -E "^path_report: |slack \(" $(PATHS)/$${mode}_$$corner.log; \
	done

# Model writer probe
# Writes the slow corner's port model under the functional constraints, without derates and with
# 1.00 and 1.10 derates, and prints each output table value against flat timing at the same load,
# to show whether the model's deviation from flat timing follows the derate.
PROBE := build/probe
PROBE_PORTS := apb_prdata[4] apb_prdata[9] apb_pready phy_data[0] phy_data[35] vid_ready pkt_tready

probe_writer: views
	@mkdir -p $(PROBE)
	@grep -v '^\s*set_driving_cell' $(SDC) > $(PROBE)/base.sdc
	@grep -v '^\s*set_timing_derate' $(PROBE)/base.sdc > $(PROBE)/noderate.sdc
	@sed -e '/^\s*set_timing_derate/d' -e 's/^# Derates$$/# Derates\nset_timing_derate -early 1.00\nset_timing_derate -late 1.10/' \
	$(PROBE)/base.sdc > $(PROBE)/late110.sdc
	@for name in base noderate late110; do \
	echo "probe: slow model and flat timing under $$name.sdc"; \
	PROBE_CORNER=slow PROBE_WORK=$(PROBE)/$$name PROBE_NETLIST=$(LAYOUT)/11_final.v \
	PROBE_SPEF=$(VIEWS)/frltx_slow.spef PROBE_SDC=$(PROBE)/$$name.sdc PROBE_PORTS='$(PROBE_PORTS)' \
	$(ROUTE_CHECK) scripts/view_probe_writer_derate.tcl > $(PROBE)/$$name.log 2>&1 \
	|| { tail -5 $(PROBE)/$$name.log; exit 1; }; \
	grep -E "^view_probe_writer_derate: (largest|apb_prdata\[4\] )" $(PROBE)/$$name.log; \
	done

# Sign-off of the release
# Release 1.1's layout is rebuilt first for the frozen outline and pins. The own measurements and
# tests follow the sign-off even when a step fails, so that one run gives every figure.
signoff: $(R11)/11_final.def $(LAYOUT)/11_final.def $(LAYOUT)/11_final.gds views
	@sha256sum $(R11)/11_final.def $(LAYOUT)/11_final.def | sed 's/^/signoff: layout digest /'
	@status=0; \
	signoff run $(LAYOUT_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory power_split || status=1; \
	$(MAKE) --no-print-directory test_views || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory paths || status=1; \
	$(MAKE) --no-print-directory test_measure || status=1; \
	$(MAKE) --no-print-directory tests || status=1; \
	$(MAKE) --no-print-directory test_scan_final || status=1; \
	$(MAKE) --no-print-directory test_macro_clocks || status=1; \
	$(MAKE) --no-print-directory test_xcheck_final || status=1; \
	$(MAKE) --no-print-directory test_occ_sdf || status=1; \
	$(MAKE) --no-print-directory test_frame || status=1; \
	exit $$status

# Power split of the sign-off's workload run
.PHONY: power_split

power_split:
	@python3 scripts/power_split.py build/signoff/$(basename $(notdir $(LAYOUT_SIGNOFF)))/power/instances.tsv

# Equivalence of the placed netlist with the RTL
$(FLOW)/equivalence.sum: $(FLOW)/6_place_detail.v FORCE
	$(call stamp,$@,$< $(RTL) tools/equivalence.sh)

$(FLOW)/equivalence/pass: $(FLOW)/equivalence.sum
	@mkdir -p $(LOGS)
	@echo "flow: equivalence started"
	@start=$$(date +%s); \
	$(PROVE) $(FLOW)/6_place_detail.v $(FLOW)/synth/stages $(FLOW)/equivalence $(RTL) > $(LOGS)/equivalence.log 2>&1 \
	|| { tail -40 $(LOGS)/equivalence.log; echo "flow: equivalence FAILED"; exit 1; }; \
	echo "flow: equivalence done in $$(( $$(date +%s) - start )) s"
	@touch $@

equivalence: $(FLOW)/equivalence/pass

# Constraints and taps before routing
early: $(FLOW)/6_place_detail.def
	@echo "flow: early sign-off of the placed design"
	signoff run $(SIGNOFF) -j 6 --early $(FLOW)/6_place_detail.def --out build/signoff/early

# Floorplan and scan check
check_floorplan: $(FLOW)/6_place_detail.odb
	@echo "flow: floorplan check of the placed design"
	CHECK_LAYOUT=$(FLOW)/6_place_detail.odb $(ROUTE_CHECK) scripts/check_floorplan.tcl

# Design and bench sign-off
signoff_design:
	signoff run $(SIGNOFF) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/design

# What CI runs
flow_ci: $(FLOW)/6_place_detail.odb

ci: signoff_design flow_ci equivalence early check_floorplan tests

clean:
	rm -rf $(FLOW)

FORCE:

# ------------------------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------------------------

.PHONY: tests test_check_floorplan test_occ test_latency test_xcheck test_scan test_frame \
	test_read_enable test_error_counts test_formatter test_widths

# Floorplan check on bad layouts
test_check_floorplan: $(FLOW)/6_place_detail.def
	@echo "tests: floorplan check on bad layouts"
	ROUTER="$(ROUTE_CHECK)" tests/check_floorplan/run $(FLOW)/6_place_detail.def $(FLOW)/tests/check_floorplan

# Clock controller pulses
test_occ:
	@echo "tests: clock controller pulses"
	tests/occ/run build/tests/occ

# Read-to-pin latency
test_latency:
	@echo "tests: read-to-pin latency"
	tests/latency/run build/tests/latency

# Four-state reset check
test_xcheck:
	@echo "tests: four-state reset check"
	SIMULATOR="$(SIMULATE)" tests/xcheck/run build/tests/xcheck rtl none

# Four-state reset check on the RTL and the routed netlist
.PHONY: test_xcheck_final

test_xcheck_final: $(LAYOUT)/11_final.v
	@echo "tests: four-state reset check on the RTL and the routed netlist"
	SIMULATOR="$(SIMULATE)" tests/xcheck/run $(TESTS)/xcheck_final rtl $(LAYOUT)/11_final.v

# Scan shift and capture through every chain of the placed netlist
test_scan: $(FLOW)/6_place_detail.v
	@echo "tests: scan shift and capture"
	SIMULATOR="$(SIMULATE)" tests/scan/run build/tests/scan

# Whole 8K 4:2:0 frame on the bench
# It takes minutes, so it stays out of the tests that CI runs.
test_frame:
	@echo "tests: whole frame on the bench"
	tests/frame/run build/tests/frame rtl

# Packet buffer read enable against the characters that the mapper uses
test_read_enable:
	@echo "tests: packet buffer read enable"
	SIMULATOR="$(SIMULATE)" tests/read_enable/run $(TESTS)/read_enable rtl

# Error counts across the crossing into apb_clk, with synchronisers that resolve at random
test_error_counts:
	@echo "tests: error counts across the crossing"
	tests/error_counts/run rtl build/tests/error_counts

# Video formatter under line buffer back-pressure
test_formatter:
	@echo "tests: video formatter under line buffer back-pressure"
	tests/formatter/run rtl build/tests/formatter

# Bench at the smallest and a middle accumulator width
test_widths:
	@echo "tests: bench at accumulator widths 384 and 512"
	tests/widths/run rtl build/tests/widths

tests: test_check_floorplan test_occ test_latency test_xcheck test_read_enable test_error_counts test_formatter test_widths

# Own measurements on bad layouts
# These need the routed block, so they run with the sign-off and not in CI.
.PHONY: test_measure

test_measure: views
	@echo "tests: own measurements on bad inputs"
	ROUTER="$(ROUTE_CHECK)" MEASURE_FOLDER=$(MEASURE) SIGNOFF_POWER=build/signoff/$(basename $(notdir $(LAYOUT_SIGNOFF)))/power/instances.tsv \
	tests/measure/run $(LAYOUT) $(VIEWS) $(TESTS)/measure

# Clock controller pulses on the routed netlist
# The routed block and its parasitics are not built in CI, so this runs with the sign-off.
.PHONY: test_occ_sdf

test_occ_sdf: $(LAYOUT)/11_final.def views
	@echo "tests: clock controller pulses with extracted delays"
	ROUTER="$(ROUTE_TEST)" SIMULATOR="$(SIMULATE_TIMED)" tests/occ_sdf/run $(TESTS)/occ_sdf $(LAYOUT) $(VIEWS)

# Checks of the hand-off views
# They need the routed block and the sign-off report, so they run after the sign-off and not in CI.
.PHONY: test_views

test_views: $(LAYOUT)/11_final.def views
	@echo "tests: hand-off views against the layout, flat timing and sign-off"
	ROUTER="$(ROUTE_TEST)" PROVER="$(PROVE_NETLISTS)" SIGNOFF_CONFIG=$(LAYOUT_SIGNOFF) \
	SIGNOFF_REPORT=build/signoff/$(basename $(notdir $(LAYOUT_SIGNOFF)))/report.json \
	tests/views/run $(LAYOUT) $(VIEWS) $(TESTS)/views

# Scan shift and capture through every chain of the routed netlist
.PHONY: test_scan_final

test_scan_final: $(LAYOUT)/11_final.v
	@echo "tests: scan shift and capture through every chain of the routed netlist"
	SIMULATOR="$(SIMULATE)" tests/scan/run $(TESTS)/scan_final $(LAYOUT)/11_final.v

# Macro clock pin toggles against accesses in the workload, on the routed netlist
.PHONY: test_macro_clocks

test_macro_clocks: $(LAYOUT)/11_final.v
	@echo "tests: macro clock pin toggles against accesses in the workload"
	SIMULATOR="$(SIMULATE)" tests/macro_clocks/run $(TESTS)/macro_clocks $(LAYOUT)/11_final.v design.json
