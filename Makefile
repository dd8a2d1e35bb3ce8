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
	flow/rows.tcl flow/tracks.tcl flow/scan_replace.tcl flow/wire_rc.tcl

.PHONY: all cases model-check bench-design synth floorplan global-place place cts global-route route eco eco2 trim finish \
	check-floorplan \
	check-floorplan-bad timing-place check-timing-place check-timing-bad scan-chains check-scan-bad sim-mbist sim-reset sim-flush picture-place cell-counts early ci clean

all: place

# Reference model and test cases
cases:
	python3 model/make_cases.py

model-check:
	python3 model/checks.py
	python3 model/selftest.py

# Sign-off groups that need only the sources
bench-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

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
	$(STAGE) global_place build/stamps/floorplan.sha flow/placement_check.tcl flow/scan_stitch.tcl flow/macro_ties.tcl \
		flow/spares.tcl -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: global-place
	$(STAGE) place build/stamps/global_place.sha flow/place_repair.tcl flow/block_diodes.tcl -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and timing repair
cts: place
	$(STAGE) cts build/stamps/place.sha flow/backend.mk flow/cts_repair.tcl flow/view_exceptions.tcl flow/clock_trunk.tcl \
		flow/clock_leaves.tcl flow/output_lag.tcl \
		scripts/check_test_mode_case.tcl -- \
		sh -c '$(ORFS) do-4_1_cts do-4_cts && $(TEST_MODE_CHECK)'

# The post-tree SDC must leave test_mode free
TEST_MODE_CHECK = CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=$(RESULTS)/4_cts.sdc \
	openroad -exit -no_init scripts/check_test_mode_case.tcl

.PHONY: check-test-mode-bad
check-test-mode-bad: cts
	mkdir -p build/reports
	cat $(RESULTS)/4_cts.sdc tests/cases/test_mode/held_at_pad.sdc > build/reports/test_mode_held.sdc
	! CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=build/reports/test_mode_held.sdc \
		openroad -exit -no_init scripts/check_test_mode_case.tcl > build/reports/test_mode_held.log 2>&1
	grep -q "^check_test_mode_case: FAIL the post-tree SDC holds test_mode: u_pad_test_mode/p2c at 0" build/reports/test_mode_held.log
	@echo "check-test-mode-bad: the check failed on test_mode held at its pad, as it must"

# Global routing
global-route: cts
	$(STAGE) global_route build/stamps/cts.sha flow/fastroute.tcl flow/global_route_layers.tcl -- \
		$(ORFS) do-5_1_grt

# Detailed routing and fill cells
# The routed database is kept as 5_route_routed, which the ECO reads; its second pass writes 5_route.
route: global-route
	$(STAGE) route build/stamps/global_route.sha flow/decap.tcl -- \
		sh -c '$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
			cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb && \
			cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_routed.sdc'

# Post-route ECO: design, setup and hold repair on extracted parasitics, then incremental
# global and detailed routing, in two passes
# Each corner's parasitics are extracted in a session of its own, and the ECO session never
# extracts, since extraction drops the router's patches from the database it writes.
# The first pass judges the nets that it adds or changes by placement estimates, which read
# light: on route 7 its view gave clk_core +0.008 ns and fast hold +0.100 ns, and sign-off
# read -0.328 ns on a fanout chain that the pass had buffered and -0.022 ns behind a wire buffer
# that it had added (run sK). The second pass repairs the first pass's database on its own
# extracted parasitics, so that only its own few changes are estimated.
ECO := build/eco
# ECO_PASS(input database, output database, log stem)
ECO_SPEF = VIEW_KIND=spef VIEW_ODB=$(RESULTS)/$(2).odb VIEW_CORNER=$(1) \
	VIEW_OUT=$(ECO)/$(2)_$(1).spef $(WRITE_VIEW) > $(ECO)/spef_$(2)_$(1).log 2>&1
ECO_PASS = mkdir -p $(ECO) && \
	{ $(call ECO_SPEF,slow_1p08V_125C,$(1)) & $(call ECO_SPEF,fast_1p32V_m40C,$(1)) & wait; } && \
	test -s $(ECO)/$(1)_slow_1p08V_125C.spef && test -s $(ECO)/$(1)_fast_1p32V_m40C.spef && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
		ECO_SCRIPTS=$(CURDIR)/scripts \
		ECO_SPEF_SLOW=$(CURDIR)/$(ECO)/$(1)_slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(CURDIR)/$(ECO)/$(1)_fast_1p32V_m40C.spef && \
	grep -q "^eco: wrote $(2).odb" build/flow/logs/ihp-sg13g2/nokoue_pnc/base/$(3).log
eco: route
	$(STAGE) eco build/stamps/route.sha flow/eco.tcl flow/eco_clock.tcl flow/view_exceptions.tcl scripts/write_views.tcl scripts/router_markers.tcl \
		scripts/spef_scale.py -- \
		sh -c '$(call ECO_PASS,5_route_routed,5_route_eco1,5_4_eco)'
eco2: eco
	$(STAGE) eco2 build/stamps/eco.sha -- \
		sh -c '$(call ECO_PASS,5_route_eco1,5_route_eco2,5_5_eco2)'

# Final trims on the second pass's database, read on its own extraction: the IDCODE version
# decode of a database made before its correction, and the hold endpoints and macro inputs still
# short of their goals (flow/eco_trim.tcl)
trim: eco2
	$(STAGE) trim build/stamps/eco2.sha flow/eco_trim.tcl flow/block_diodes.tcl flow/view_exceptions.tcl scripts/router_markers.tcl scripts/write_views.tcl \
		scripts/spef_scale.py -- \
		sh -c 'mkdir -p $(ECO) && \
			{ $(call ECO_SPEF,slow_1p08V_125C,5_route_eco2) & $(call ECO_SPEF,fast_1p32V_m40C,5_route_eco2) & wait; } && \
			test -s $(ECO)/5_route_eco2_slow_1p08V_125C.spef && test -s $(ECO)/5_route_eco2_fast_1p32V_m40C.spef && \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_6_trim \
			ECO_INPUT=5_route_eco2 ECO_OUTPUT=5_route ECO_SCRIPTS=$(CURDIR)/scripts \
			ECO_SPEF_SLOW=$(CURDIR)/$(ECO)/5_route_eco2_slow_1p08V_125C.spef \
			ECO_SPEF_FAST=$(CURDIR)/$(ECO)/5_route_eco2_fast_1p32V_m40C.spef && \
			grep -q "^eco_trim: wrote 5_route.odb" build/flow/logs/ihp-sg13g2/nokoue_pnc/base/5_6_trim.log'

# The ECO stops on any marker that its router leaves: see the count fail on a report with two
.PHONY: check-router-markers-bad
check-router-markers-bad:
	mkdir -p build/reports
	! tclsh scripts/router_markers.tcl tests/cases/eco/two_markers.rpt > build/reports/router_markers_bad.log 2>&1
	grep -q "^router markers: 2$$" build/reports/router_markers_bad.log
	! tclsh scripts/router_markers.tcl tests/cases/eco/missing.rpt > build/reports/router_markers_missing.log 2>&1
	grep -q "router report tests/cases/eco/missing.rpt is missing" build/reports/router_markers_missing.log
	@echo "check-router-markers-bad: the count failed on two markers and on a missing report, as it must"

# The SPEF scaling must fail on a capacitor line without its value
.PHONY: check-spef-scale-bad
check-spef-scale-bad:
	mkdir -p build/reports
	! python3 scripts/spef_scale.py tests/cases/spef/short_capacitor.spef build/reports/short_capacitor.spef 1.12 \
		> build/reports/spef_scale_bad.log 2>&1
	grep -q "^spef_scale: FAIL unparsed capacitor line" build/reports/spef_scale_bad.log
	@echo "check-spef-scale-bad: the scaling failed on the short capacitor line, as it must"

# Output bus window at the pins against out_clk, from the hand-off database and SPEF, one
# session a corner
WINDOW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: output-window
output-window: $(addprefix output-window-,$(WINDOW_CORNERS))
output-window-%:
	mkdir -p build/reports
	WINDOW_ODB=$(RESULTS)/6_final.odb WINDOW_SPEF=$(HANDOFF)/spef/nokoue_pnc_$*.spef WINDOW_CORNER=$* \
		WINDOW_OUT=build/reports/output_window_$*.txt openroad -exit -no_init -threads 4 scripts/output_window.tcl
	grep -q "^latest" build/reports/output_window_$*.txt

# Metal fill, final report and GDS
finish: trim
	$(STAGE) finish build/stamps/trim.sha -- \
		$(ORFS) do-finish

# Final GDS, then the seal ring and fill that sign-off reads
FILLED_GDS ?= $(RESULTS)/6_final_filled.gds

.PHONY: gds check-gds-bad

gds: finish
	$(ORFS) do-gds
	scripts/finish_gds.sh $(RESULTS)/6_final.gds nokoue_pnc $(FILLED_GDS)

# The fill script must refuse a layout that already holds a seal ring
GDS_BAD ?= build/gds_bad
check-gds-bad:
	mkdir -p $(GDS_BAD)
	! FINISH_GDS_WORK=$(GDS_BAD)/work scripts/finish_gds.sh tests/cases/gds/sealed_twice.txt nokoue_pnc \
		$(GDS_BAD)/sealed_twice.gds > $(GDS_BAD)/finish_gds.log 2>&1
	grep "already holds a seal ring" $(GDS_BAD)/finish_gds.log
	test ! -e $(GDS_BAD)/sealed_twice.gds
	@echo "check-gds-bad: the fill script refused the sealed layout, as it must"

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

# Chain description of the placed design, or of the database given as SCAN_ODB, into SCAN_CHAINS
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-chains: $(if $(filter $(RESULTS)/3_place.odb,$(SCAN_ODB)),place)
	mkdir -p $(dir $(SCAN_CHAINS))
	SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_CHAINS) \
		openroad -exit -no_init -threads 4 scripts/scan_chains.tcl

# The chain check and the hand-off description must fail on a chain with one link cut, and the
# chain check on a segment that shifts on the ADC clock pad
SCAN_BROKEN ?= build/reports
check-scan-bad: $(if $(filter $(RESULTS)/3_place.odb,$(SCAN_ODB)),place)
	mkdir -p $(SCAN_BROKEN)
	SCAN_GOOD_ODB=$(SCAN_ODB) SCAN_BAD_ODB=$(SCAN_BROKEN)/scan_broken.odb \
		openroad -exit -no_init tests/cases/scan/break_chain.tcl
	! SCAN_ODB=$(SCAN_BROKEN)/scan_broken.odb SCAN_REPORT=$(SCAN_BROKEN)/scan_chains_broken.txt \
		openroad -exit -no_init -threads 4 scripts/scan_chains.tcl > $(SCAN_BROKEN)/scan_chains_broken.log 2>&1
	grep -q "^scan_chains: FAIL chain" $(SCAN_BROKEN)/scan_chains_broken.log
	! $(MAKE) --no-print-directory handoff-scan VIEW_ODB=$(SCAN_BROKEN)/scan_broken.odb \
		HANDOFF=$(SCAN_BROKEN)/handoff_broken > $(SCAN_BROKEN)/handoff_scan_broken.log 2>&1
	grep -q "^handoff-scan: .* is missing or empty" $(SCAN_BROKEN)/handoff_scan_broken.log
	SCAN_GOOD_ODB=$(SCAN_ODB) SCAN_BAD_ODB=$(SCAN_BROKEN)/scan_wrong_clock.odb \
		openroad -exit -no_init tests/cases/scan/wrong_test_clock.tcl
	! SCAN_ODB=$(SCAN_BROKEN)/scan_wrong_clock.odb SCAN_REPORT=$(SCAN_BROKEN)/scan_chains_wrong_clock.txt \
		openroad -exit -no_init scripts/scan_chains.tcl > $(SCAN_BROKEN)/scan_chains_wrong_clock.log 2>&1
	grep -q "^scan_chains: FAIL segment .* shifts on adc_clk" $(SCAN_BROKEN)/scan_chains_wrong_clock.log
	@echo "check-scan-bad: the chain check and the hand-off description failed on the broken chain and on the wrong test clock, as they must"

# Gate-level netlist for the netlist simulations, the synthesized one until the layout is final
NETLIST ?= $(RESULTS)/1_2_yosys.v

# Memory BIST procedure played through the TAP on the netlist, with a stuck bit that must fail it
# Synthesis runs first only for the default netlist.
MBIST_WORK ?= build/sim/mbist
MBIST_SYNTH := $(if $(filter file,$(origin NETLIST)),synth)

.PHONY: mbist-svf check-mbist-svf-bad

sim-mbist: $(MBIST_SYNTH)
	NETLIST=$(NETLIST) MBIST_WORK=$(MBIST_WORK) scripts/sim_mbist.sh

# Tester's SVF procedure and the cases that a good chip must fail
mbist-svf:
	tclsh scripts/write_mbist_svf.tcl doc/nokoue_pnc_mbist.svf
	tclsh scripts/write_mbist_svf.tcl tests/cases/mbist/wrong_status.svf -status 0x0700
	tclsh scripts/write_mbist_svf.tcl tests/cases/mbist/short_wait.svf -wait 5111

# The played SVF must fail on a wrong status word, on a wait one TCK cycle short of the run and on
# a statement that the player does not play
check-mbist-svf-bad: $(MBIST_SYNTH)
	mkdir -p $(MBIST_WORK)
	! NETLIST=$(NETLIST) MBIST_WORK=$(MBIST_WORK) scripts/sim_mbist.sh tests/cases/mbist/wrong_status.svf \
		> $(MBIST_WORK)/bad_wrong_status.log 2>&1
	grep "^SVF FAIL line 34: SDR 13 read TDO 0x600, expected 0x700" $(MBIST_WORK)/bad_wrong_status.log
	! NETLIST=$(NETLIST) MBIST_WORK=$(MBIST_WORK) scripts/sim_mbist.sh tests/cases/mbist/short_wait.svf \
		> $(MBIST_WORK)/bad_short_wait.log 2>&1
	grep "^SVF FAIL line 34: SDR 13 read TDO 0x400, expected 0x600" $(MBIST_WORK)/bad_short_wait.log
	! NETLIST=$(NETLIST) MBIST_WORK=$(MBIST_WORK) scripts/sim_mbist.sh tests/cases/mbist/runtest_seconds.svf \
		> $(MBIST_WORK)/bad_runtest_seconds.log 2>&1
	grep "^MBIST FAIL SVF line 14: RUNTEST supports a count of TCK only" $(MBIST_WORK)/bad_runtest_seconds.log
	@echo "check-mbist-svf-bad: the played SVF failed on each bad case, as it must"

# Four-state reset simulation of the netlist
sim-reset: synth
	NETLIST=$(NETLIST) scripts/sim_reset_x.sh

# Four-state simulation of the FIFO flush against sweep control, with metastability injected
sim-flush:
	scripts/sim_flush.sh

# Scan shift through every chain, on the final netlist unless NETLIST is given
# Neither target builds a flow stage, so the netlist and the chain description must exist.
SCAN_CHAINS ?= build/reports/scan_chains.txt
SCAN_WORK ?= build/sim/scan
SCAN_CUT := build/sim/scan_cut

.PHONY: sim-scan check-scan-sim-bad

sim-scan check-scan-sim-bad: NETLIST := $(if $(filter environment command,$(origin NETLIST)),$(NETLIST),$(RESULTS)/6_final.v)

sim-scan:
	NETLIST=$(NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_WORK) scripts/sim_scan.sh

# The scan simulation must fail on chain 1 cut behind its lockup latch, and only on chain 1
check-scan-sim-bad:
	mkdir -p $(SCAN_CUT)
	awk -v chain=1 -v position=541 -f tests/cases/scan/cut_link.awk $(SCAN_CHAINS) $(NETLIST) > $(SCAN_CUT)/netlist.v
	! NETLIST=$(SCAN_CUT)/netlist.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_CUT) \
		scripts/sim_scan.sh > $(SCAN_CUT)/sim_scan.log 2>&1
	grep "^SCAN FAIL chain 1," $(SCAN_CUT)/sim_scan.log
	test "$$(grep -c '^SCAN PASS chain' $(SCAN_CUT)/sim_scan.log)" -eq 14
	grep -q "^SCAN FAIL chain 1,.* [1-9][0-9]* unknown" $(SCAN_CUT)/run_icarus.log
	@echo "check-scan-sim-bad: both simulators failed chain 1 alone, and Icarus saw unknown bits, as it must"

# Power and IR drop of the test modes, from the netlist bench's shift, capture and memory BIST runs
# Neither target builds a flow stage. Give another database's folder as TEST_POWER_RESULTS.
TEST_POWER_OUT ?= build/test_power
TEST_POWER_RESULTS ?= $(RESULTS)

.PHONY: test-power check-test-power-bad

test-power:
	TEST_POWER_OUT=$(abspath $(TEST_POWER_OUT)) TEST_POWER_RESULTS=$(abspath $(TEST_POWER_RESULTS)) scripts/test_power.sh

# The shift run must fail on the RTL, which has no scan chains
check-test-power-bad:
	mkdir -p $(TEST_POWER_OUT)/rtl
	! TEST_POWER_RTL_WORK=$(abspath $(TEST_POWER_OUT))/rtl TEST_POWER_TEST=shift \
		scripts/test_power_rtl.sh > $(TEST_POWER_OUT)/rtl/test_power_rtl.log 2>&1
	grep "^BENCH FAIL: chain 0 passes no random stream" $(TEST_POWER_OUT)/rtl/test_power_rtl.log
	@echo "check-test-power-bad: the shift run failed on a design without chains, as it must"

# Supply droop at the capture launch edge, from the final database and its typical corner SPEF
# Neither target builds a flow stage or the SPEF. Give another database's folder as DROOP_RESULTS,
# its SPEF as DROOP_SPEF, and options such as --added-decap8 N or --require-decap as DROOP_OPTIONS.
DROOP_RESULTS ?= $(RESULTS)
DROOP_SPEF ?= $(HANDOFF)/spef/nokoue_pnc_typ_1p20V_25C.spef
DROOP_OUT ?= build/droop
DROOP_OPTIONS ?=
DROOP_ESTIMATE = python3 scripts/droop_estimate.py --sim-log $(DROOP_OUT)/sim/run.log --work $(DROOP_OUT)/spice

.PHONY: droop check-droop-bad

droop:
	mkdir -p $(DROOP_OUT)
	NETLIST=$(DROOP_RESULTS)/6_final.v LAUNCH_WORK=$(abspath $(DROOP_OUT))/sim scripts/sim_launch.sh
	DROOP_ODB=$(DROOP_RESULTS)/6_final.odb DROOP_SPEF=$(DROOP_SPEF) DROOP_SDC=constraints/capture.sdc \
		DROOP_OUT=$(DROOP_OUT)/layout.txt openroad -exit -no_init -threads 4 scripts/droop_dump.tcl \
		> $(DROOP_OUT)/droop_dump.log 2>&1 || { grep "droop_dump\|ERROR" $(DROOP_OUT)/droop_dump.log; exit 1; }
	grep "^droop_dump:" $(DROOP_OUT)/droop_dump.log
	$(DROOP_ESTIMATE) --vcd $(DROOP_OUT)/sim/launch.vcd --dump $(DROOP_OUT)/layout.txt \
		--report $(DROOP_OUT)/droop.txt $(DROOP_OPTIONS)

# The estimate must fail on an empty launch dump, an unparsed dump line, a missing layout dump, and
# on a database without decap cells when decap is required. It reads the outputs of make droop.
check-droop-bad:
	mkdir -p $(DROOP_OUT)/bad
	: > $(DROOP_OUT)/bad/empty.vcd
	! $(DROOP_ESTIMATE) --vcd $(DROOP_OUT)/bad/empty.vcd --dump $(DROOP_OUT)/layout.txt \
		> $(DROOP_OUT)/bad/empty.log 2>&1
	grep "^droop_estimate: FAIL launch dump .* is empty" $(DROOP_OUT)/bad/empty.log
	! $(DROOP_ESTIMATE) --vcd tests/cases/droop/unparsed_line.vcd --dump $(DROOP_OUT)/layout.txt \
		> $(DROOP_OUT)/bad/unparsed_line.log 2>&1
	grep "^droop_estimate: FAIL .*unparsed_line.vcd line 16: unparsed vector value" $(DROOP_OUT)/bad/unparsed_line.log
	! $(DROOP_ESTIMATE) --vcd $(DROOP_OUT)/sim/launch.vcd --dump $(DROOP_OUT)/bad/missing.txt \
		> $(DROOP_OUT)/bad/missing.log 2>&1
	grep "^droop_estimate: FAIL layout and timing dump .*missing.txt is missing" $(DROOP_OUT)/bad/missing.log
	grep -v "^cell [^ ]* sg13g2_decap_" $(DROOP_OUT)/layout.txt > $(DROOP_OUT)/bad/layout_no_decap.txt
	! $(DROOP_ESTIMATE) --vcd $(DROOP_OUT)/sim/launch.vcd --dump $(DROOP_OUT)/bad/layout_no_decap.txt --require-decap \
		> $(DROOP_OUT)/bad/no_decap.log 2>&1
	grep "^droop_estimate: FAIL the database holds no .* cell, and decap is required" $(DROOP_OUT)/bad/no_decap.log
	@echo "check-droop-bad: the estimate failed on each bad input, as it must"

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

# Clock insertion from the pads and skew over every sink, in every mode at both corners
# The final database is read with the parasitics of the hand-off views; another database given
# as CLOCK_ODB is read with wires estimated from placement.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_FINAL := $(filter $(RESULTS)/6_final.odb,$(CLOCK_ODB))
CLOCK_SPEF_slow = $(if $(CLOCK_FINAL),$(HANDOFF)/spef/nokoue_pnc_slow_1p08V_125C.spef)
CLOCK_SPEF_fast = $(if $(CLOCK_FINAL),$(HANDOFF)/spef/nokoue_pnc_fast_1p32V_m40C.spef)
clock-insertion: $(if $(CLOCK_FINAL),handoff-spef-slow_1p08V_125C handoff-spef-fast_1p32V_m40C)
	mkdir -p build/reports
	status=0; \
	for mode in func shift capture mbist; do \
		for corner in slow fast; do \
			spef=$$([ $$corner = slow ] && echo "$(CLOCK_SPEF_slow)" || echo "$(CLOCK_SPEF_fast)"); \
			env CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $${spef:+CLOCK_SPEF=$$spef} \
				openroad -exit -no_init -threads 4 scripts/clock_insertion.tcl \
				> build/reports/clock_$${mode}_$${corner}.txt 2>&1 || status=1; \
			grep "^clock_insertion:" build/reports/clock_$${mode}_$${corner}.txt | tail -8; \
		done; \
	done; \
	exit $$status

# The clock check must fail with one macro clock pin delayed by six delay cells
check-clock-bad: cts
	mkdir -p build/reports
	CLOCK_GOOD_ODB=$(RESULTS)/4_cts.odb CLOCK_BAD_ODB=build/reports/clock_late_leaf.odb \
		openroad -exit -no_init tests/cases/clock/late_leaf.tcl
	! CLOCK_ODB=build/reports/clock_late_leaf.odb CLOCK_MODE=func CLOCK_CORNER=slow \
		openroad -exit -no_init -threads 4 scripts/clock_insertion.tcl > build/reports/clock_late_leaf.txt 2>&1
	grep -q "^clock_insertion: FAIL" build/reports/clock_late_leaf.txt
	@echo "check-clock-bad: the clock check failed on the late leaf, as it must"

# Signal and clock wires of the routed design on Metal5 and below
# It stands in for sign-off's top-layer item, which also counts the ports on the bond pads.
LAYERS_DEF ?= $(RESULTS)/6_final.def
check-signal-layers: $(if $(filter $(RESULTS)/6_final.def,$(LAYERS_DEF)),finish)
	python3 scripts/check_signal_layers.py $(LAYERS_DEF) Metal5

# The layer check must fail on a net routed on TopMetal1
check-signal-layers-bad:
	! python3 scripts/check_signal_layers.py tests/cases/layers/above_metal5.def Metal5
	@echo "check-signal-layers-bad: the layer check failed on the TopMetal1 wire, as it must"

# Boundary-scan description from the RTL and the pad ring, and the bench's table from its text
BSDL := doc/nokoue_pnc.bsd
BSDL_TABLE := tb/nokoue_pnc_bsdl.hex
BSDL_WORK ?= build/bsdl

.PHONY: bsdl check-bsdl check-bsdl-bad

bsdl:
	python3 scripts/make_bsdl.py --bsdl $(BSDL) --table $(BSDL_TABLE)

# The committed BSDL and table must be what the generator writes
check-bsdl:
	mkdir -p $(BSDL_WORK)
	python3 scripts/make_bsdl.py --bsdl $(BSDL_WORK)/nokoue_pnc.bsd
	python3 scripts/make_bsdl.py --from-bsdl $(BSDL) --table $(BSDL_WORK)/nokoue_pnc_bsdl.hex
	diff -u $(BSDL) $(BSDL_WORK)/nokoue_pnc.bsd
	diff -u $(BSDL_TABLE) $(BSDL_WORK)/nokoue_pnc_bsdl.hex
	@echo "check-bsdl: the committed BSDL and table are what the generator writes"

# The tap run must pass on the BSDL's table and fail on a BSDL with two cells swapped
check-bsdl-bad:
	mkdir -p $(BSDL_WORK)/bad
	python3 scripts/make_bsdl.py --from-bsdl tests/cases/bsdl/swapped_cells.bsd --table $(BSDL_WORK)/bad/swapped_cells.hex
	BENCH_WORK=$(BSDL_WORK)/bench scripts/sim_bench.sh +test=tap > $(BSDL_WORK)/bad/good_table.log 2>&1
	! BENCH_WORK=$(BSDL_WORK)/bench scripts/sim_bench.sh +test=tap +bsdl_table=$(BSDL_WORK)/bad/swapped_cells.hex \
		> $(BSDL_WORK)/bad/swapped_cells.log 2>&1
	grep "^BENCH FAIL: BSDL SAMPLE pattern [0-9]*: cell 2[23] " $(BSDL_WORK)/bad/swapped_cells.log
	@echo "check-bsdl-bad: the tap run failed on the swapped cells, as it must"

# Hand-off views
# The views come from the final database, which is built first. Another database given as
# VIEW_ODB is taken as it is, with its SDC and GDS beside it.
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_SDC ?= $(VIEW_ODB:.odb=.sdc)
VIEW_GDS ?= $(if $(filter $(RESULTS)/6_final.odb,$(VIEW_ODB)),$(FILLED_GDS),$(VIEW_ODB:.odb=.gds))
VIEW_STAGE := $(if $(filter $(RESULTS)/6_final.odb,$(VIEW_ODB)),finish)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_PARASITICS ?= spef
LIBERTY_SDC ?= constraints/func.sdc
HANDOFF ?= build/handoff
WRITE_VIEW := openroad -exit -no_init -threads 4 scripts/write_views.tcl

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-scan \
	handoff-spares check-spares-bad \
	utilization check-utilization-bad signoff clock-insertion check-clock-bad check-signal-layers \
	check-signal-layers-bad

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-scan handoff-spares

# Layout with seal ring and fill
handoff-gds: $(if $(VIEW_STAGE),gds)
	@test -s $(VIEW_GDS) || { echo "handoff-gds: $(VIEW_GDS) is missing"; exit 1; }
	mkdir -p $(HANDOFF)/gds
	cp $(VIEW_GDS) $(HANDOFF)/gds/nokoue_pnc.gds

# Abstract for placement at the next level
handoff-lef: $(VIEW_STAGE)
	VIEW_KIND=lef VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$(HANDOFF)/lef/nokoue_pnc.lef $(WRITE_VIEW)

# Netlist without physical-only cells
handoff-netlist: $(VIEW_STAGE)
	VIEW_KIND=netlist VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$(HANDOFF)/netlist/nokoue_pnc.v $(WRITE_VIEW)

# Parasitics of each corner
handoff-spef: $(addprefix handoff-spef-,$(VIEW_CORNERS))
handoff-spef-%: $(VIEW_STAGE)
	VIEW_KIND=spef VIEW_CORNER=$* VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$(HANDOFF)/spef/nokoue_pnc_$*.spef $(WRITE_VIEW)

# Timing model of each corner, one session each
# With several corners loaded, every model would get the slow corner's clock-to-output delays.
# VIEW_PARASITICS=placement writes them from an unrouted database with estimated wires.
handoff-liberty: $(addprefix handoff-liberty-,$(VIEW_CORNERS))
handoff-liberty-%: $(if $(filter spef,$(VIEW_PARASITICS)),handoff-spef-%) $(VIEW_STAGE)
	VIEW_KIND=liberty VIEW_CORNER=$* VIEW_ODB=$(VIEW_ODB) VIEW_SDC=$(LIBERTY_SDC) \
		VIEW_PARASITICS=$(if $(filter spef,$(VIEW_PARASITICS)),$(HANDOFF)/spef/nokoue_pnc_$*.spef,$(VIEW_PARASITICS)) \
		VIEW_OUT=$(HANDOFF)/lib/nokoue_pnc_$*.lib $(WRITE_VIEW)

# Constraints of each mode and of the flow
handoff-sdc: $(VIEW_STAGE)
	@test -s $(VIEW_SDC) || { echo "handoff-sdc: $(VIEW_SDC) is missing"; exit 1; }
	mkdir -p $(HANDOFF)/sdc
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc \
		constraints/nokoue_pnc.tcl $(HANDOFF)/sdc/
	cp $(VIEW_SDC) $(HANDOFF)/sdc/nokoue_pnc_flow.sdc

# The flow SDC's ADC input exception must leave the ADC bus's clk_adc paths timed
# The bad target reads the tree's database with the flow's own SDC, with the exception, with it
# ended at the capture pins for any clock, and with none at all.
ADC_EXCEPTION_CHECK = openroad -exit -no_init -threads 4 scripts/check_adc_exception.tcl
ADC_EXCEPTION_BAD := build/reports/adc_exception

.PHONY: check-adc-exception check-adc-exception-bad
check-adc-exception: $(VIEW_STAGE)
	CHECK_ODB=$(VIEW_ODB) CHECK_SDC=$(VIEW_SDC) $(ADC_EXCEPTION_CHECK)

check-adc-exception-bad: cts
	mkdir -p $(ADC_EXCEPTION_BAD)
	CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=flow/nokoue_pnc.sdc CHECK_EXCEPTION=flow/view_exceptions.tcl \
		$(ADC_EXCEPTION_CHECK) > $(ADC_EXCEPTION_BAD)/good.log 2>&1
	grep -q "^check_adc_exception: PASS" $(ADC_EXCEPTION_BAD)/good.log
	! CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=flow/nokoue_pnc.sdc \
		CHECK_EXCEPTION=tests/cases/adc_exception/any_clock.tcl \
		$(ADC_EXCEPTION_CHECK) > $(ADC_EXCEPTION_BAD)/any_clock.log 2>&1
	grep -q "^check_adc_exception: FAIL max delay paths from the ADC bus into clk_adc reach 0 of 30" \
		$(ADC_EXCEPTION_BAD)/any_clock.log
	! CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=flow/nokoue_pnc.sdc \
		$(ADC_EXCEPTION_CHECK) > $(ADC_EXCEPTION_BAD)/none.log 2>&1
	grep -q "^check_adc_exception: FAIL .*paths from clk_adc into clk_core remain at 30 capture pins" \
		$(ADC_EXCEPTION_BAD)/none.log
	@echo "check-adc-exception-bad: the check failed on the exception for any clock and on none, as it must"

# Scan chain description for production test
# A failed trace removes the file, so that the test below judges every run.
handoff-scan: $(VIEW_STAGE)
	rm -f $(HANDOFF)/scan/nokoue_pnc_scan_chains.txt
	SCAN_ODB=$(VIEW_ODB) SCAN_DESCRIPTION=$(HANDOFF)/scan/nokoue_pnc_scan_chains.txt \
		openroad -exit -no_init scripts/scan_chains.tcl || rm -f $(HANDOFF)/scan/nokoue_pnc_scan_chains.txt
	@test -s $(HANDOFF)/scan/nokoue_pnc_scan_chains.txt \
		|| { echo "handoff-scan: $(HANDOFF)/scan/nokoue_pnc_scan_chains.txt is missing or empty"; exit 1; }

# Spare cell and IDCODE version list for metal changes
# A failed check removes the list, so that the test below judges every run.
handoff-spares: $(VIEW_STAGE)
	rm -f $(HANDOFF)/spares/nokoue_pnc_spares.txt
	SPARES_ODB=$(VIEW_ODB) SPARES_LIST=$(HANDOFF)/spares/nokoue_pnc_spares.txt \
		openroad -exit -no_init scripts/check_spares.tcl || rm -f $(HANDOFF)/spares/nokoue_pnc_spares.txt
	@test -s $(HANDOFF)/spares/nokoue_pnc_spares.txt \
		|| { echo "handoff-spares: $(HANDOFF)/spares/nokoue_pnc_spares.txt is missing or empty"; exit 1; }

# The spare check and the hand-off list must fail on a database with one spare gate removed and
# one spare flop's reset cut
SPARES_ODB ?= $(RESULTS)/6_final.odb
SPARES_BROKEN ?= build/reports
check-spares-bad: $(if $(filter $(RESULTS)/6_final.odb,$(SPARES_ODB)),finish)
	mkdir -p $(SPARES_BROKEN)
	SPARES_GOOD_ODB=$(SPARES_ODB) SPARES_BAD_ODB=$(SPARES_BROKEN)/spares_broken.odb \
		openroad -exit -no_init tests/cases/spares/break_spares.tcl
	! SPARES_ODB=$(SPARES_BROKEN)/spares_broken.odb SPARES_LIST=$(SPARES_BROKEN)/spares_broken.txt \
		openroad -exit -no_init scripts/check_spares.tcl > $(SPARES_BROKEN)/check_spares_broken.log 2>&1
	grep "^check_spares: FAIL cluster [0-9]* is missing spare_" $(SPARES_BROKEN)/check_spares_broken.log
	grep "^check_spares: FAIL spare_[0-9]*_flop_[0-9]*/RESET_B is floating" $(SPARES_BROKEN)/check_spares_broken.log
	! $(MAKE) --no-print-directory handoff-spares VIEW_ODB=$(SPARES_BROKEN)/spares_broken.odb \
		HANDOFF=$(SPARES_BROKEN)/handoff_broken > $(SPARES_BROKEN)/handoff_spares_broken.log 2>&1
	grep -q "^handoff-spares: .* is missing or empty" $(SPARES_BROKEN)/handoff_spares_broken.log
	@echo "check-spares-bad: the spare check and the hand-off list failed on the broken database, as they must"

# Setup timing with the metal fill, from the final database, the filled GDS and the hand-off
# slow SPEF
# The fill exists only in the GDS, so its boxes are added to the database in memory and
# extracted as the hand-off SPEF is. Neither target builds a flow stage, so the database, the
# filled GDS and the hand-off SPEF must exist.
FILL_MODES := func capture mbist
FILL_WORK ?= build/fill
FILL_REPORTS ?= build/reports
FILL_SDC_DIR ?= $(HANDOFF)/sdc
FILLED_SPEF := $(FILL_WORK)/nokoue_pnc_slow_1p08V_125C_filled.spef
FILL_OPENROAD := openroad -exit -no_init -threads 4

.PHONY: fill-timing check-fill-timing-bad

fill-timing: $(addprefix fill-timing-,$(FILL_MODES))
	@grep -h "^fill-timing:" $(FILL_MODES:%=$(FILL_REPORTS)/fill_timing_%.txt)

$(FILL_WORK)/fill_boxes.txt: $(FILLED_GDS) scripts/fill_boxes.py
	mkdir -p $(FILL_WORK)
	$(PYTHON_EXE) scripts/fill_boxes.py $(FILLED_GDS) nokoue_pnc $@

$(FILLED_SPEF): $(FILL_WORK)/fill_boxes.txt $(RESULTS)/6_final.odb scripts/extract_filled.tcl scripts/write_views.tcl
	FILL_ODB=$(RESULTS)/6_final.odb FILL_BOXES=$< FILL_CORNER=slow_1p08V_125C FILL_OUT=$@ \
		$(FILL_OPENROAD) scripts/extract_filled.tcl || { rm -f $@; exit 1; }

# Time each mode on the hand-off SPEF, then its 200 worst endpoints again on the filled one
fill-timing-%: $(FILLED_SPEF)
	mkdir -p $(FILL_REPORTS)
	set -o pipefail; FILL_ODB=$(RESULTS)/6_final.odb FILL_SDC=$(FILL_SDC_DIR)/$*.sdc \
		FILL_SPEF=$(HANDOFF)/spef/nokoue_pnc_slow_1p08V_125C.spef FILL_OUT=$(FILL_WORK)/$*_without_fill.tsv \
		$(FILL_OPENROAD) scripts/fill_timing.tcl 2>&1 | tee $(FILL_REPORTS)/fill_timing_$*.txt
	set -o pipefail; FILL_ODB=$(RESULTS)/6_final.odb FILL_SDC=$(FILL_SDC_DIR)/$*.sdc FILL_SPEF=$(FILLED_SPEF) \
		FILL_ENDPOINTS=$(FILL_WORK)/$*_without_fill.tsv FILL_OUT=$(FILL_WORK)/$*_with_fill.tsv \
		$(FILL_OPENROAD) scripts/fill_timing.tcl 2>&1 | tee -a $(FILL_REPORTS)/fill_timing_$*.txt
	set -o pipefail; awk '/^fill_timing: setup WNS/ {sub(/^fill_timing:/, "fill-timing: $*"); line = $$0} \
		END {if (line == "") exit 1; print line}' $(FILL_REPORTS)/fill_timing_$*.txt | tee -a $(FILL_REPORTS)/fill_timing_$*.txt

# The box export must fail on the GDS without fill, and the extraction on a box line without its
# top edge
check-fill-timing-bad:
	mkdir -p $(FILL_WORK)/bad
	! $(PYTHON_EXE) scripts/fill_boxes.py $(RESULTS)/6_final.gds nokoue_pnc $(FILL_WORK)/bad/no_fill.txt \
		> $(FILL_WORK)/bad/no_fill.log 2>&1
	grep "^fill_boxes: FAIL no Metal1 fill" $(FILL_WORK)/bad/no_fill.log
	test ! -e $(FILL_WORK)/bad/no_fill.txt
	printf 'units 1000\nMetal2 0 0 1000 1000\nMetal3 0 0 1000\n' > $(FILL_WORK)/bad/short_line.txt
	! FILL_ODB=$(RESULTS)/6_final.odb FILL_BOXES=$(FILL_WORK)/bad/short_line.txt FILL_CORNER=slow_1p08V_125C \
		FILL_OUT=$(FILL_WORK)/bad/short_line.spef $(FILL_OPENROAD) scripts/extract_filled.tcl \
		> $(FILL_WORK)/bad/short_line.log 2>&1
	grep "^extract_filled: FAIL unparsed line 3 " $(FILL_WORK)/bad/short_line.log
	test ! -e $(FILL_WORK)/bad/short_line.spef
	@echo "check-fill-timing-bad: the box export failed on the GDS without fill and the extraction on the short box line, as they must"

# Utilization of the final database against the specification's 54%
# The floorplan check judges it, with its other findings ignored here.
UTILIZATION_CONFIG ?= flow/config.mk
UTILIZATION_LOG ?= build/reports/utilization.log
utilization: $(VIEW_STAGE)
	mkdir -p $(dir $(UTILIZATION_LOG))
	-CHECK_ODB=$(VIEW_ODB) CHECK_CONFIG=$(UTILIZATION_CONFIG) \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > $(UTILIZATION_LOG) 2>&1
	@grep "utilization" $(UTILIZATION_LOG) || echo "utilization: no figure, see $(UTILIZATION_LOG)"
	@grep -q "^PASS utilization:" $(UTILIZATION_LOG)

# The utilization check must fail on the bad settings' target of 70%
check-utilization-bad:
	! $(MAKE) --no-print-directory utilization UTILIZATION_CONFIG=tests/cases/floorplan/bad_config.mk \
		UTILIZATION_LOG=$(dir $(UTILIZATION_LOG))utilization_bad.log
	grep -q "^FAIL utilization:" $(dir $(UTILIZATION_LOG))utilization_bad.log
	@echo "check-utilization-bad: the check failed on the bad target, as it must"

# Full sign-off: every stage to the GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

# The kit's whole DRC deck, extra rules included, on the final GDS
# It takes hours on this die, so make signoff leaves it out. The sign-off configuration can't
# turn the extra rules on again through an include, so the variant repeats the macros.
.PHONY: drc-full
drc-full: $(if $(filter $(RESULTS)/6_final.odb,$(VIEW_ODB)),gds)
	signoff run signoff/nokoue_pnc_drc_full.toml --only drc -j 4 --out build/signoff/drc_full

# Strict antenna check of the final GDS
# The kit's antenna deck, changed as it is copied into the build folder: a layer's metal counts
# toward a gate's ratio unless a diode joins the gate at that layer or below, and a diode does
# not lift the gate to the with-diode limit, so that every gate is held to 200 (rule Ant.b).
# The kit's deck takes a diode that only a higher metal joins as protecting the lower layers
# too. The deck reads the macros' and pads' own metal and gates from the GDS, which the router's
# antenna check does not see. It takes over half an hour on this die.
ANTENNA_WORK ?= build/antenna
ANTENNA_GDS ?= $(FILLED_GDS)
ANTENNA_TOP ?= nokoue_pnc
ANTENNA_THREADS ?= 8
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-deck antenna check-antenna-bad
antenna-deck:
	mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	@# Each change must have been made once: a kit deck that no longer matches stops here
	test "$$(grep -c "put('has_diode', 0)" $(ANTENNA_WORK)/strict.drc)" -eq 1
	test "$$(grep -c '{ "d" => diode, var => eval(layer.to_s) }' $(ANTENNA_WORK)/strict.drc)" -eq 1
	test "$$(grep -c "area(d) > 0.16 ? 0 : area(#{var}) / area" $(ANTENNA_WORK)/strict.drc)" -eq 1
	test "$$(grep -c "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_WORK)/strict.drc)" -eq 1
antenna: antenna-deck $(if $(filter $(FILLED_GDS),$(ANTENNA_GDS)),gds)
	rm -f $(ANTENNA_WORK)/$(ANTENNA_TOP).lyrdb $(ANTENNA_WORK)/$(ANTENNA_TOP).log
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
		-rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_WORK))/$(ANTENNA_TOP).lyrdb \
		> $(ANTENNA_WORK)/$(ANTENNA_TOP).log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_WORK)/$(ANTENNA_TOP).lyrdb $(ANTENNA_WORK)/$(ANTENNA_TOP).log

# The strict antenna check must fail on a gate with 80 um2 of Metal2 and no diode, and pass the
# same gate with a diode on its Metal1
check-antenna-bad: antenna-deck
	$(PYTHON_EXE) tests/antenna/make_layouts.py $(abspath $(ANTENNA_WORK))
	! $(MAKE) --no-print-directory antenna ANTENNA_GDS=$(ANTENNA_WORK)/no_diode.gds ANTENNA_TOP=antenna_case \
		ANTENNA_THREADS=2 ANTENNA_WORK=$(ANTENNA_WORK)/no_diode > $(ANTENNA_WORK)/no_diode.out 2>&1
	grep "^  gate at (1.000, 0.500) um: 400.8 from Metal2, rules Ant.b_Metal2," $(ANTENNA_WORK)/no_diode.out
	grep "^antenna: FAIL 1 gates over a ratio limit" $(ANTENNA_WORK)/no_diode.out
	$(MAKE) --no-print-directory antenna ANTENNA_GDS=$(ANTENNA_WORK)/with_diode.gds ANTENNA_TOP=antenna_case \
		ANTENNA_THREADS=2 ANTENNA_WORK=$(ANTENNA_WORK)/with_diode > $(ANTENNA_WORK)/with_diode.out 2>&1
	grep "^antenna: PASS" $(ANTENNA_WORK)/with_diode.out
	@echo "check-antenna-bad: the check failed on the gate without a diode and passed it with one, as it must"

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
