# Awka-DTF build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/awka_dtf/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS after the design's config.mk, so the list
# goes on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan place place-image final-image cts route finish eco clock-report clock-report-fault flow-clean \
	model model-test vectors reset-check reset-check-fault scan-sim scan-sim-fault scan-sim-placed bench bench-revisions early signoff signoff-b0 signoff-b0-command release signoff-command signoff-clock signoff-floorplan signoff-placed check-floorplan check-floorplan-faults check-placed check-placed-faults

all: place

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Placed layout picture
place-image: place
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_RESULTS) IMAGE=$(FLOW_WORK)/awka_dtf_place.png \
		openroad -no_init -threads $(THREADS) -exit flow/scripts/place_image.tcl \
		> $(FLOW_LOGS)/place_image.log 2>&1
	@echo "wrote $(FLOW_WORK)/awka_dtf_place.png"

# Routed layout picture
final-image:
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_RESULTS) IMAGE=$(FLOW_WORK)/awka_dtf_$(FLOW_VARIANT)_final.png \
		IMAGE_STAGE=6_final openroad -no_init -threads $(THREADS) -exit flow/scripts/place_image.tcl \
		> $(FLOW_LOGS)/final_image.log 2>&1
	@echo "wrote $(FLOW_WORK)/awka_dtf_$(FLOW_VARIANT)_final.png"

# Clock insertion delay and skew at every corner, on the tree's database by
# default or on the final one with CLOCK_STAGE=6_final
CLOCK_STAGE ?= 4_cts
CLOCK_SDC ?= $(FLOW_RESULTS)/$(CLOCK_STAGE).sdc
CLOCK_REPORT = CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_SPEF=$(wildcard $(FLOW_RESULTS)/$(CLOCK_STAGE).spef) \
	openroad -no_init -threads $(THREADS) -exit scripts/clock_tree_report.tcl

clock-report:
	CLOCK_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_REPORT) > $(FLOW_LOGS)/clock_tree_report.log 2>&1; \
		status=$$?; cat $(FLOW_LOGS)/clock_tree_report.log; exit $$status

# The report must fail once the SRAM clock pins sit on the port net
clock-report-fault:
	CLOCK_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb FAULT_DB=$(FLOW_RESULTS)/clock_fault.odb \
		openroad -no_init -exit tests/cases/clock_tree_fault.tcl
	CLOCK_DB=$(FLOW_RESULTS)/clock_fault.odb $(CLOCK_REPORT) > $(FLOW_LOGS)/clock_tree_fault.log 2>&1; \
		status=$$?; cat $(FLOW_LOGS)/clock_tree_fault.log; \
		if [ $$status -ne 0 ] && grep -q "skew .* OVER" $(FLOW_LOGS)/clock_tree_fault.log; then \
			echo "clock report failed on the faulty tree, as it must"; \
		else \
			echo "clock report did not fail on the faulty tree"; exit 1; \
		fi

# Any other stock target, for example make flow-gui_floorplan
flow-%:
	$(ORFS) $*

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Protocol models, outside CI (Debian package rumur)
model:
	bash model/run_models.sh

# Reference model tests and the floorplan check's own tests
PYTHON ?= /usr/bin/python3

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# Four-state reset check in Icarus
reset-check:
	$(PYTHON) scripts/reset_x_check.py

# The same check must fail on copies of the RTL with resets removed
reset-check-fault:
	$(PYTHON) tests/cases/reset_x_fault.py

# Scan shift through every chain, on the final netlist by default or on the
# placed one with SCAN_STAGE=3_place
SCAN_STAGE ?= 6_final
NETLIST ?= $(FLOW_RESULTS)/$(SCAN_STAGE).v
CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM := build/scansim

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	NETLIST_DB=$< NETLIST_V=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(FLOW_LOGS)/write_netlist.log 2>&1

scan-sim: $(NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_SIM)/$(FLOW_VARIANT)_$(SCAN_STAGE)

# The check must fail on a copy with two neighbours' scan inputs swapped
scan-sim-fault: $(NETLIST)
	$(PYTHON) tests/cases/scan_shift_fault.py --netlist $(NETLIST) --chains $(CHAINS) \
		--out $(SCAN_SIM)/$(FLOW_VARIANT)_$(SCAN_STAGE)_fault

# Both on the placed netlist, for CI
scan-sim-placed: place
	$(MAKE) --no-print-directory scan-sim scan-sim-fault SCAN_STAGE=3_place

# Sign-off groups that need only the sources
SIGNOFF_OUT := build/signoff

bench:
	signoff run signoff/awka_dtf.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# Design and bench of revisions B0 and B1 on their patched sources
bench-revisions: b0-src b1-src
	signoff run signoff/awka_dtf_b0.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_b0
	signoff run signoff/awka_dtf_b1.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_b1

# Constraints and taps on the placed database
early: place
	signoff run signoff/awka_dtf.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed database
check-floorplan: place
	openroad -python scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb

check-floorplan-faults: place
	openroad -python tests/cases/check_floorplan_faults.py flow/config.mk \
		$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/faults

# Legal placement and macros, connected supplies
check-placed: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -threads $(THREADS) -exit scripts/check_placed.tcl

# The same check must fail on a copy with an unpowered cell and overlapping macros
check-placed-faults: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb FAULT_DB=$(FLOW_WORK)/check_placed_fault.odb \
		openroad -no_init -exit tests/cases/check_placed_fault.tcl
	CHECK_DB=$(FLOW_WORK)/check_placed_fault.odb openroad -no_init -threads $(THREADS) \
		-exit scripts/check_placed.tcl > $(FLOW_WORK)/check_placed_fault.log 2>&1; \
		status=$$?; grep -E "FAIL|check_placed" $(FLOW_WORK)/check_placed_fault.log | grep -v spare_ | head -5; \
		if [ $$status -ne 0 ] && grep -q "overlaps" $(FLOW_WORK)/check_placed_fault.log \
			&& grep -q "VDD is on no net" $(FLOW_WORK)/check_placed_fault.log; then \
			echo "check_placed failed on the faulty copy, as it must"; \
		else \
			echo "check_placed did not fail on the faulty copy"; exit 1; \
		fi

# ECO on the routed database, in a variant of its own that then gets the
# flow's final report and GDS
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_HOLD_ATTEMPTS ?= 8
ECO_HOLD_ROUTE ?= changed
ECO_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/awka_dtf/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

eco: finish
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 2_floorplan.odb scan_chains.txt 6_final.odb 6_final.sdc) \
		$(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=7_0_extract
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=7_1_setup
	@# The hold step routes its changed nets and those whose wires end on a
	@# pin at a routing cell line (ECO_HOLD_ROUTE=changed, flow/scripts/eco_hold.tcl).
	@# A failed attempt that names pins which lost their access point runs
	@# again in a new session with their nets, up to ECO_HOLD_ATTEMPTS times.
	@# An attempt that fails otherwise, or the last one, leaves the step to
	@# route the whole block again along its guides (ECO_HOLD_ROUTE=all). So
	@# does a route of the changed nets that brings other nets closer to the
	@# clock rule's nets than the rule's spacing on M3 to M7, since that route
	@# relaxes the rule on M2 (scripts/clock_rule_spacing.py).
	lost=$(ECO_RESULTS)/7_2_hold_lost_pins.txt; mode=$(ECO_HOLD_ROUTE); \
	for attempt in $$(seq 1 $(ECO_HOLD_ATTEMPTS)); do \
		before=$$(cat $$lost 2>/dev/null | wc -l); \
		if $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=7_2_hold_$$attempt \
			ECO_HOLD_ROUTE=$$mode; then \
			cp $(ECO_LOGS)/7_2_hold_$$attempt.log $(ECO_LOGS)/7_2_hold.log; \
			if [ $$mode = all ] || $(MAKE) --no-print-directory clock-rule-spacing \
				CLOCK_RULE_DB=$(ECO_RESULTS)/7_2_hold.odb CLOCK_RULE_BASE=$(ECO_RESULTS)/7_1_setup.odb \
				CLOCK_RULE_LAYERS=M3,M4,M5,M6,M7 CLOCK_RULE_WORK=$(ECO_LOGS)/7_2_hold_clock_rule_$$attempt; then \
				echo "ECO hold step: routed in attempt $$attempt with ECO_HOLD_ROUTE=$$mode"; exit 0; \
			fi; \
			echo "ECO hold step: attempt $$attempt broke the clock rule's spacing, so the block is routed again along its guides"; \
			mode=all; continue; \
		fi; \
		if [ $$mode = all ]; then echo "ECO hold step failed in attempt $$attempt"; exit 1; fi; \
		after=$$(cat $$lost 2>/dev/null | wc -l); \
		if [ $$after -le $$before ] || [ $$attempt -ge $$(($(ECO_HOLD_ATTEMPTS) - 1)) ]; then \
			echo "ECO hold step: attempt $$attempt failed, so the block is routed again along its guides"; mode=all; \
		else \
			echo "ECO hold step: attempt $$attempt lost $$((after - before)) more pins, trying again"; \
		fi; \
	done; \
	echo "ECO hold step: no clean route in $(ECO_HOLD_ATTEMPTS) attempts"; exit 1
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=7_3_clock
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_vt.tcl RUN_LOG_NAME_STEM=7_4_hold_vt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=7_5_close
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/7_2_hold.spef $(ECO_RESULTS)/6_final.spef
	test -f $(ECO_RESULTS)/6_final.gds

# Sign-off of every revision from a clean checkout. After the flow to GDS and
# the ECO stage, A0's branch and the metal-only revisions run side by side
# with RELEASE_JOBS sign-off jobs each:
#   release-a0  signoff run on A0, the clock report, the floorplan, placement,
#               scan shift and four-state reset checks, and the views
#   release-b   B0's ECO, then release-b0 (signoff-b0 below) and release-b1
#               (signoff-b1) side by side, B_JOBS at a time
# Each revision's branch ends with signoff run --release of it, run only when
# everything before it in the branch passed. SIGNOFF_ARGS goes to the plain
# sign-off runs. release is another name for signoff. B1's ECO starts from
# B0's final database, so it waits for B0's ECO; B_JOBS=1 runs B0's and B1's
# checks one after the other where memory is short.
SIGNOFF_RUN := $(SIGNOFF_OUT)/$(FLOW_VARIANT)
RELEASE_JOBS ?= 6
B_JOBS ?= 2

.PHONY: signoff-a0 signoff-checks release-a0 release-b release-b0 release-b1 signoff-b1 signoff-b1-command release-run-fault

signoff: eco
	$(MAKE) --no-print-directory -j2 -k release-a0 release-b

release: signoff

# A release run is make signoff in a clone of its own at one commit, started
# by scripts/release_run.sh COMMIT FOLDER [THREADS] [BUILD_FOLDER]. Its fault
# cases use a stand-in for make.
release-run-fault:
	tests/cases/release_run_fault.sh $(CURDIR)/build/release_fault

# A0 alone: the flow to GDS, the ECO stage and A0's checks, without release bars
signoff-a0: eco
	$(MAKE) --no-print-directory signoff-checks

# A0's sign-off and own checks on the ECO's database, each run even when
# another fails
signoff-checks:
	$(MAKE) --no-print-directory -j1 -k FLOW_VARIANT=$(ECO_VARIANT) \
		signoff-command signoff-clock signoff-floorplan signoff-placed scan-sim reset-check views views-check

# Revision B0 from the ECO's database: the patched sources, their synthesis
# and the metal-only ECO, then the spare count and its fault cases, the fault
# cases of the ECO's routing-rule check, the XOR against A0, signoff run on
# B0, the clock report, the floorplan, placement and scan shift checks, and
# B0's views. The checks need the ECO's database, so they run only once it
# is built, and then each runs even when another fails.
B0_NAMES = A0_VARIANT=$(ECO_VARIANT) B0_VARIANT=$(ECO_VARIANT)_b0

signoff-b0:
	$(MAKE) --no-print-directory -j1 -k $(B0_NAMES) b0-src b0-synth b0-eco
	status=0; \
	$(MAKE) --no-print-directory -j1 -k $(B0_NAMES) b0-count b0-count-fault b0-drc-fault xor || status=1; \
	$(MAKE) --no-print-directory -j1 -k FLOW_VARIANT=$(ECO_VARIANT)_b0 \
		signoff-b0-command signoff-clock signoff-floorplan signoff-placed scan-sim views views-check || status=1; \
	exit $$status

signoff-b0-command:
	signoff run signoff/awka_dtf_b0.toml -j $(THREADS) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_RUN) $(SIGNOFF_ARGS)

# Revision B1 from B0's final database, as B0 from A0's: the patched sources,
# their synthesis and the ECO of change 3, then the spare count and its fault
# cases, the routing-rule check's fault cases, the XOR against A0 through M1
# and against B0 on every layer with its fault case, the picture of its
# changed nets, signoff run on B1, the clock report, the floorplan,
# placement and scan shift checks, and B1's views. B0's ECO is not called here, since release-b has built it and
# B0's branch checks its stamps at the same time.
B1_NAMES = $(B0_NAMES) B1_VARIANT=$(ECO_VARIANT)_b0_b1

signoff-b1:
	@test -f $(FLOW_WORK)/results/asap7/awka_dtf/$(ECO_VARIANT)_b0/6_final.gds || \
		{ echo "no B0 database: B1 is made on it, so make b0-eco (or signoff-b0) comes first"; exit 1; }
	$(MAKE) --no-print-directory -j1 -k $(B1_NAMES) b1-src b1-synth b1-eco
	status=0; \
	$(MAKE) --no-print-directory -j1 -k $(B1_NAMES) b1-count b1-count-fault b1-drc-fault b1-xor b1-xor-fault b1-image || status=1; \
	$(MAKE) --no-print-directory -j1 -k FLOW_VARIANT=$(ECO_VARIANT)_b0_b1 \
		signoff-b1-command signoff-clock signoff-floorplan signoff-placed scan-sim views views-check || status=1; \
	exit $$status

signoff-b1-command:
	signoff run signoff/awka_dtf_b1.toml -j $(THREADS) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_RUN) $(SIGNOFF_ARGS)

# A revision whose sign-off or own checks failed cannot meet the release
# bars, so they are not run for it, and the target fails.
release-a0:
	$(MAKE) --no-print-directory -j1 signoff-checks THREADS=$(RELEASE_JOBS) || \
		{ echo "A0 failed its sign-off or an own check: its release bars were not run"; exit 1; }
	signoff run signoff/awka_dtf.toml -j $(RELEASE_JOBS) -D variant=$(ECO_VARIANT) --release \
		--out $(SIGNOFF_OUT)/$(ECO_VARIANT)_release

release-b:
	$(MAKE) --no-print-directory -j1 $(B0_NAMES) b0-eco || \
		{ echo "B0's ECO failed: neither B0's nor B1's checks and release bars were run"; exit 1; }
	$(MAKE) --no-print-directory -j$(B_JOBS) -k release-b0 release-b1

release-b0:
	$(MAKE) --no-print-directory -j1 signoff-b0 THREADS=$(RELEASE_JOBS) || \
		{ echo "B0 failed its ECO, its sign-off or an own check: its release bars were not run"; exit 1; }
	signoff run signoff/awka_dtf_b0.toml -j $(RELEASE_JOBS) -D variant=$(ECO_VARIANT)_b0 --release \
		--out $(SIGNOFF_OUT)/$(ECO_VARIANT)_b0_release

release-b1:
	$(MAKE) --no-print-directory -j1 signoff-b1 THREADS=$(RELEASE_JOBS) || \
		{ echo "B1 failed its ECO, its sign-off or an own check: its release bars were not run"; exit 1; }
	signoff run signoff/awka_dtf_b1.toml -j $(RELEASE_JOBS) -D variant=$(ECO_VARIANT)_b0_b1 --release \
		--out $(SIGNOFF_OUT)/$(ECO_VARIANT)_b0_b1_release

# SIGNOFF_ARGS can add --record, which renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-command:
	signoff run signoff/awka_dtf.toml -j $(THREADS) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_RUN) $(SIGNOFF_ARGS)

signoff-clock:
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final

signoff-floorplan:
	openroad -python scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/6_final.odb

signoff-placed:
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -threads $(THREADS) -exit scripts/check_placed.tcl

# Revisions B0 and B1, hand-off views and CI, each in a file of its own
include $(sort $(wildcard mk/*.mk))
