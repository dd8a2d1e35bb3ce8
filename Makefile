# Nokoue-PNC build

SHELL := /bin/bash
NUM_CORES ?= 8
export TMPDIR ?= /tmp

RESULTS := build/flow/results/ihp-sg13g2/nokoue_pnc/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(NUM_CORES)
STAGE := scripts/run_stage.sh
SIGNOFF_CONFIG := signoff/nokoue_pnc.toml

# Hooks that each flow stage reads; a stage reruns when these or an earlier stage change
FLOORPLAN_HOOKS := flow/floorplan_size.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl \
	flow/rows.tcl flow/tracks.tcl flow/scan_replace.tcl

.PHONY: all cases model-check bench-design synth floorplan global-place place cts global-route route finish \
	check-floorplan \
	check-floorplan-bad timing-place check-timing-place check-timing-bad scan-chains check-scan-bad sim-mbist sim-reset picture-place cell-counts early ci clean

all: place

# Reference model and test cases
cases:
	python3 model/make_cases.py

model-check:
	python3 model/checks.py
	python3 model/selftest.py

# Sign-off groups that need only the sources
bench-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Synthesis
synth:
	$(STAGE) synth rtl constraints flow/config.mk flow/nokoue_pnc.sdc -- \
		sh -c '$(ORFS) clean_synth && $(ORFS) synth'

# Floorplan, pads, macros and power grid
floorplan: synth
	$(STAGE) floorplan build/stamps/synth.sha $(FLOORPLAN_HOOKS) -- \
		sh -c '$(ORFS) clean_floorplan && $(ORFS) do-floorplan'

# Global placement only
global-place: floorplan
	$(STAGE) global_place build/stamps/floorplan.sha flow/placement_check.tcl -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: global-place
	$(STAGE) place build/stamps/global_place.sha flow/place_repair.tcl -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and timing repair
cts: place
	$(STAGE) cts build/stamps/place.sha flow/backend.mk flow/cts_repair.tcl -- \
		$(ORFS) do-4_1_cts do-4_cts

# Global routing
global-route: cts
	$(STAGE) global_route build/stamps/cts.sha flow/fastroute.tcl flow/global_route_layers.tcl -- \
		$(ORFS) do-5_1_grt

# Detailed routing and fill cells
route: global-route
	$(STAGE) route build/stamps/global_route.sha -- \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and GDS
finish: route
	$(STAGE) finish build/stamps/route.sha -- \
		$(ORFS) do-finish

# Floorplan and scan targets on the placed database
check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Timing of the placed design at both corners, with failing endpoints by unit
timing-place: place
	mkdir -p build/reports
	REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=flow/nokoue_pnc.sdc \
		openroad -exit -no_init -threads 4 scripts/report_timing.tcl > build/reports/timing_place.txt 2>&1
	grep "^report_timing:" build/reports/timing_place.txt

# The placed design must be within 5% of the period at the slow corner
check-timing-place: timing-place
	python3 scripts/check_wns.py build/reports/timing_place.txt slow -0.5

# The WNS check must fail on a report beyond the bound
check-timing-bad:
	! python3 scripts/check_wns.py tests/cases/timing/bad_wns.txt slow -0.5
	@echo "check-timing-bad: the check failed on the bad report, as it must"

# Chain description of the placed design
scan-chains: place
	mkdir -p build/reports
	SCAN_ODB=$(RESULTS)/3_place.odb SCAN_REPORT=build/reports/scan_chains.txt \
		openroad -exit -no_init -threads 4 scripts/scan_chains.tcl

# The chain check must fail on a chain with one link cut
check-scan-bad: place
	mkdir -p build/reports
	SCAN_GOOD_ODB=$(RESULTS)/3_place.odb SCAN_BAD_ODB=build/reports/scan_broken.odb \
		openroad -exit -no_init tests/cases/scan/break_chain.tcl
	! SCAN_ODB=build/reports/scan_broken.odb SCAN_REPORT=build/reports/scan_chains_broken.txt \
		openroad -exit -no_init -threads 4 scripts/scan_chains.tcl > build/reports/scan_chains_broken.log 2>&1
	grep -q "^scan_chains: FAIL chain" build/reports/scan_chains_broken.log
	@echo "check-scan-bad: the chain check failed on the broken chain, as it must"

# Gate-level netlist for the netlist simulations, the synthesized one until the layout is final
NETLIST ?= $(RESULTS)/1_2_yosys.v

# Memory BIST through the TAP on the netlist, with a stuck bit that must be caught
sim-mbist: synth
	NETLIST=$(NETLIST) scripts/sim_mbist.sh

# Four-state reset simulation of the netlist
sim-reset: synth
	NETLIST=$(NETLIST) scripts/sim_reset_x.sh

# Picture of the placed design
picture-place: place
	mkdir -p build/reports
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=build/reports/place.png \
		openroad -exit -no_init scripts/layout_picture.tcl

# Logic cells per unit at synthesis
cell-counts: synth
	mkdir -p build/reports
	python3 scripts/count_cells.py build/flow/reports/ihp-sg13g2/nokoue_pnc/base/synth_stat.txt \
		build/reports/cell_counts.csv

# Constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/stamps build/signoff

# The floorplan check must fail on settings with a wrong top layer and utilization
check-floorplan-bad: place
	! CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=tests/cases/floorplan/bad_config.mk \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > build/check_floorplan_bad.log 2>&1
	grep -q "^FAIL routing_layers" build/check_floorplan_bad.log
	grep -q "^FAIL utilization" build/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the bad settings, as it must"
