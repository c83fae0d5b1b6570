# Revision B0: patched sources, their synthesis, and the metal-only ECO on A0's final database
A0_VARIANT ?= $(FLOW_VARIANT)_eco
B0_VARIANT ?= $(A0_VARIANT)_b0
B0_SYNTH_VARIANT := $(B0_VARIANT)_synth

B0_WORK := build/b0
B0_SRC := $(B0_WORK)/src
A0_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(A0_VARIANT)
B0_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(B0_VARIANT)
B0_LOGS := $(FLOW_WORK)/logs/asap7/awka_dtf/$(B0_VARIANT)
B0_REPORTS := $(FLOW_WORK)/reports/asap7/awka_dtf/$(B0_VARIANT)
B0_SYNTH_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(B0_SYNTH_VARIANT)

# Runs repeat exactly only at a fixed thread count, so B0 runs at 4 threads
# whatever THREADS the rest of the build uses
B0_THREADS := 4

B0_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(B0_THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: b0-src b0-synth b0-eco b0-count b0-count-fault b0-drc-fault b0-force b0-patch-probe

# Patched copy of the RTL and testbench
b0-src: $(B0_SRC)/patched

# A revision's sources are the RTL and testbench with its patches applied in
# the order of the prerequisites
define apply_patches
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(filter %.patch,$^); do \
		patch -p1 -d $(@D) --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch || \
			{ echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@
endef

$(B0_SRC)/patched: eco/b0_rtl.patch $(wildcard eco/b0_tb.patch) $(wildcard rtl/* tb/*)
	$(apply_patches)

# Synthesis of the patched RTL with the flow's own settings
B0_RTL_FILES = $(sort $(wildcard $(CURDIR)/$(B0_SRC)/rtl/*.sv))

b0-synth: $(B0_SYNTH_RESULTS)/1_2_yosys.v

$(B0_SYNTH_RESULTS)/1_2_yosys.v: eco/b0_rtl.patch $(wildcard rtl/*) flow/config.mk | $(B0_SRC)/patched
	$(B0_ORFS) FLOW_VARIANT=$(B0_SYNTH_VARIANT) clean_synth
	$(B0_ORFS) FLOW_VARIANT=$(B0_SYNTH_VARIANT) VERILOG_FILES='$(B0_RTL_FILES)' $@

# Checksums of A0's final results
# The stamp is rewritten only when a checksum changes, so a copy or a rerun
# of A0 that leaves the database as it was does not start the ECO again.
A0_FINAL := 6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v 2_floorplan.odb scan_chains.txt
B0_STAMP := $(B0_WORK)/$(A0_VARIANT)_final.md5

$(B0_STAMP): b0-force
	mkdir -p $(@D)
	cd $(A0_RESULTS) && md5sum $(A0_FINAL) > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

b0-force:

# Checksums of the B0 scripts, rewritten only when one changes, so that a
# fresh checkout of the same scripts does not start the ECO again
B0_SCRIPTS := flow/scripts/b0_eco.tcl flow/scripts/b0_change.tcl flow/scripts/b0_route.tcl flow/scripts/b0_drc.tcl
B0_SCRIPTS_STAMP := $(B0_WORK)/b0_scripts.md5

$(B0_SCRIPTS_STAMP): b0-force
	mkdir -p $(@D)
	md5sum $(B0_SCRIPTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Metal-only ECO in a variant of its own, then the flow's final report and GDS
# The ECO script edits the start database twice. The first pass writes the
# DEF for the route of the changed nets alone, and the second takes the new
# wires from that route, and b0_drc.tcl checks the routing rules where wires
# came or went, against the comparison database in the same windows. Where
# the route or that check finds violations against held nets, those nets
# join the route in another round; where the route leaves a violation
# between two routed nets, or the check finds a corner-spacing marker or one
# that names no net to route again, the next round keeps its box clear (at
# most eight rounds). The arguments are the variant, its results and
# reports, the stem of the logs, the comparison revision in lower case (its
# database is NAME_final.odb in the variant) and as the messages name it.
# ECO_CALL holds the variables of the ECO script for the revision.
B0_ROUNDS := 1 2 3 4 5 6 7 8
ECO_SCRIPTS := $(CURDIR)/flow/scripts

define eco_rounds
	ok=0; for round in $(B0_ROUNDS); do \
		rm -f $(2)/7_b0_rip_next.txt $(2)/7_b0_blocks_next.txt $(2)/6_1_fill.odb; \
		$(B0_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_SCRIPTS)/b0_eco.tcl \
			RUN_LOG_NAME_STEM=$(4)_prepare_$$round B0_STEP=prepare $(ECO_CALL) || exit 1; \
		$(B0_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_SCRIPTS)/b0_route.tcl \
			RUN_LOG_NAME_STEM=$(4)_route_$$round || exit 1; \
		if [ -f $(2)/7_b0_rip_next.txt ]; then \
			mv $(2)/7_b0_rip_next.txt $(2)/7_b0_rip.txt; \
			if [ -f $(2)/7_b0_blocks_next.txt ]; then \
				mv $(2)/7_b0_blocks_next.txt $(2)/7_b0_blocks.txt; \
			fi; \
			continue; \
		fi; \
		again=0; \
		if [ -f $(2)/7_b0_blocks_next.txt ]; then \
			mv $(2)/7_b0_blocks_next.txt $(2)/7_b0_blocks.txt; again=1; \
		fi; \
		$(B0_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_SCRIPTS)/b0_eco.tcl \
			RUN_LOG_NAME_STEM=$(4)_eco_$$round B0_STEP=finish $(ECO_CALL); finish=$$?; \
		test -f $(2)/6_1_fill.odb || exit 1; \
		$(B0_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_SCRIPTS)/b0_drc.tcl \
			RUN_LOG_NAME_STEM=$(4)_drc_$(5)_$$round B0_DRC_DB=$(2)/$(5)_final.odb \
			B0_DRC_REPORT=$(3)/$(4)_drc_$(5).rpt || exit 1; \
		$(B0_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_SCRIPTS)/b0_drc.tcl \
			RUN_LOG_NAME_STEM=$(4)_drc_$$round B0_DRC_DB=$(2)/6_1_fill.odb B0_DRC_BASE_NAME=$(6) \
			B0_DRC_REPORT=$(3)/$(4)_drc.rpt B0_DRC_BASE=$(3)/$(4)_drc_$(5).rpt; drc=$$?; \
		if [ -f $(2)/7_b0_rip_next.txt ]; then \
			mv $(2)/7_b0_rip_next.txt $(2)/7_b0_rip.txt; again=1; \
		fi; \
		if [ -f $(2)/7_b0_blocks_next.txt ]; then \
			mv $(2)/7_b0_blocks_next.txt $(2)/7_b0_blocks.txt; again=1; \
		fi; \
		[ $$again -eq 1 ] && continue; \
		[ $$finish -eq 0 ] && [ $$drc -eq 0 ] && ok=1; break; \
	done; [ $$ok -eq 1 ]
	test -f $(2)/6_1_fill.odb
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(B0_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# a0_final.odb keeps A0's database beside B0's for the frozen comparison.
b0-eco: $(B0_RESULTS)/6_final.gds

$(B0_RESULTS)/6_final.gds: ECO_CALL = ECO_REVISION=B0 ECO_CHANGE_SCRIPT=$(ECO_SCRIPTS)/b0_change.tcl
$(B0_RESULTS)/6_final.gds: $(B0_STAMP) $(B0_SCRIPTS_STAMP)
	rm -rf $(B0_RESULTS) $(B0_LOGS) $(B0_REPORTS)
	mkdir -p $(B0_RESULTS) $(B0_LOGS) $(B0_REPORTS)
	cp $(addprefix $(A0_RESULTS)/,$(A0_FINAL)) $(B0_RESULTS)/
	cp $(A0_RESULTS)/6_final.odb $(B0_RESULTS)/a0_final.odb
	$(call eco_rounds,$(B0_VARIANT),$(B0_RESULTS),$(B0_REPORTS),7_b0,a0,A0)
	test -f $@

# Spare cells that each change takes, against the final database
b0-count: $(B0_RESULTS)/6_final.gds
	openroad -python scripts/b0_spare_count.py $(B0_RESULTS)/b0_changes.txt --odb $(B0_RESULTS)/6_final.odb

# The count must fail on a change 1 of 31 gates, on a cell outside the
# islands, and on B0's list held against A0's database, where no spare is used
b0-count-fault: $(B0_RESULTS)/6_final.gds
	@for case in "tests/cases/b0_changes_over.txt|change 1 uses 31 spare cells" \
		"tests/cases/b0_changes_not_spare.txt|is not a spare cell"; do \
		file=$${case%%|*}; expected=$${case#*|}; \
		$(PYTHON) scripts/b0_spare_count.py $$file > $(B0_WORK)/count_fault.log 2>&1; status=$$?; \
		cat $(B0_WORK)/count_fault.log; \
		if [ $$status -ne 0 ] && grep -q "$$expected" $(B0_WORK)/count_fault.log; then \
			echo "spare count failed on $$file, as it must"; \
		else \
			echo "spare count did not fail on $$file"; exit 1; \
		fi; \
	done
	@openroad -python scripts/b0_spare_count.py $(B0_RESULTS)/b0_changes.txt --odb $(B0_RESULTS)/a0_final.odb \
		> $(B0_WORK)/count_fault.log 2>&1; status=$$?; \
		cat $(B0_WORK)/count_fault.log; \
		if [ $$status -ne 0 ] && grep -q "not used in the database" $(B0_WORK)/count_fault.log; then \
			echo "spare count failed against A0's database, as it must"; \
		else \
			echo "spare count did not fail against A0's database"; exit 1; \
		fi

# The routing check of the ECO (flow/scripts/b0_drc.tcl) must fail on the
# revision's database with one wire of a new net laid across its window, and
# name that net for another round; it must fail when no window is listed;
# and the same call on the revision's own database must pass. Each case runs
# in a folder of its own with copies of the ECO's lists, since the check
# writes its rip list there. The arguments are the revision, its results and
# reports, the fault folder, the stem of the ECO's logs, the comparison
# revision in lower case and as the messages name it.
B0_DRC_FAULT := $(B0_WORK)/drc_fault
B0_DRC_CALL = openroad -exit -no_splash -threads $(B0_THREADS) $(CURDIR)/flow/scripts/b0_drc.tcl

define eco_drc_fault
	@test -f $(2)/6_final.gds || { echo "no $(1) database: run make $(shell echo $(1) | tr A-Z a-z)-eco first"; exit 1; }
	rm -rf $(4)
	for case in own short nowindow; do \
		mkdir -p $(4)/$$case; \
		cp $(addprefix $(2)/,7_b0_windows.txt 7_b0_changed.txt 7_b0_reducible.txt) $(4)/$$case/; \
		if [ -f $(2)/7_b0_rip.txt ]; then cp $(2)/7_b0_rip.txt $(4)/$$case/; fi; \
	done
	: > $(4)/nowindow/7_b0_windows.txt
	FAULT_DB_IN=$(2)/6_1_fill.odb FAULT_WINDOWS=$(2)/7_b0_windows.txt \
		FAULT_DB_OUT=$(4)/short/fault.odb \
		openroad -exit -no_splash tests/cases/b0_drc_fault.tcl > $(4)/short/inject.log 2>&1 || \
		{ cat $(4)/short/inject.log; exit 1; }
	@RESULTS_DIR=$(4)/own B0_DRC_DB=$(2)/6_1_fill.odb B0_DRC_BASE_NAME=$(7) \
		B0_DRC_REPORT=$(4)/own/drc.rpt B0_DRC_BASE=$(3)/$(5)_drc_$(6).rpt \
		$(B0_DRC_CALL) > $(4)/own.log 2>&1; status=$$?; grep "FLW-105" $(4)/own.log; \
		if [ $$status -eq 0 ] && grep -q "FLW-1056" $(4)/own.log; then \
			echo "$(1) routing check passed on $(1)'s database, as it must"; \
		else \
			echo "$(1) routing check did not pass on $(1)'s database"; exit 1; \
		fi
	@RESULTS_DIR=$(4)/short B0_DRC_DB=$(4)/short/fault.odb B0_DRC_BASE_NAME=$(7) \
		B0_DRC_REPORT=$(4)/short/drc.rpt B0_DRC_BASE=$(3)/$(5)_drc_$(6).rpt \
		$(B0_DRC_CALL) > $(4)/short.log 2>&1; status=$$?; grep "FLW-105" $(4)/short.log | cut -c1-300; \
		if [ $$status -ne 0 ] && grep -q "FLW-1055" $(4)/short.log \
			&& grep -qx "b0_drc_fault" $(4)/short/7_b0_rip_next.txt; then \
			echo "$(1) routing check failed on the added wire and named its net, as it must"; \
		else \
			echo "$(1) routing check did not fail on the added wire"; exit 1; \
		fi
	@RESULTS_DIR=$(4)/nowindow B0_DRC_DB=$(2)/6_1_fill.odb B0_DRC_BASE_NAME=$(7) \
		B0_DRC_REPORT=$(4)/nowindow/drc.rpt B0_DRC_BASE=$(3)/$(5)_drc_$(6).rpt \
		$(B0_DRC_CALL) > $(4)/nowindow.log 2>&1; status=$$?; grep "FLW-105" $(4)/nowindow.log; \
		if [ $$status -ne 0 ] && grep -q "FLW-1050" $(4)/nowindow.log; then \
			echo "$(1) routing check failed with no window listed, as it must"; \
		else \
			echo "$(1) routing check did not fail with no window listed"; exit 1; \
		fi
endef

b0-drc-fault:
	$(call eco_drc_fault,B0,$(B0_RESULTS),$(B0_REPORTS),$(B0_DRC_FAULT),7_b0,a0,A0)

# Probe of the ECO's M2 patch on small kept VIA12 pads, on A0's final
# database: it must pass, and fail when any side is taken as clear
# (tests/cases/b0_patch_probe.tcl). About five minutes a case, outside CI.
B0_PATCH_PROBE := $(B0_WORK)/patch_probe
PROBE_NETS ?= 60

b0-patch-probe:
	@test -f $(A0_RESULTS)/6_final.odb || { echo "no A0 database in $(A0_RESULTS)"; exit 1; }
	rm -rf $(B0_PATCH_PROBE)
	mkdir -p $(B0_PATCH_PROBE)/own $(B0_PATCH_PROBE)/fault
	@PROBE_DB=$(A0_RESULTS)/6_final.odb PROBE_NETS=$(PROBE_NETS) PROBE_DIR=$(B0_PATCH_PROBE)/own \
		openroad -no_init -exit tests/cases/b0_patch_probe.tcl > $(B0_PATCH_PROBE)/own.log 2>&1; status=$$?; \
		grep -E "FLW-108" $(B0_PATCH_PROBE)/own.log | cut -c1-300; \
		if [ $$status -eq 0 ] && grep -q "FLW-1086" $(B0_PATCH_PROBE)/own.log; then \
			echo "patch probe passed on A0's database, as it must"; \
		else \
			echo "patch probe did not pass on A0's database"; exit 1; \
		fi
	@PROBE_DB=$(A0_RESULTS)/6_final.odb PROBE_NETS=$(PROBE_NETS) PROBE_DIR=$(B0_PATCH_PROBE)/fault PROBE_FAULT=1 \
		openroad -no_init -exit tests/cases/b0_patch_probe.tcl > $(B0_PATCH_PROBE)/fault.log 2>&1; status=$$?; \
		grep -E "FLW-108" $(B0_PATCH_PROBE)/fault.log | cut -c1-300; \
		if [ $$status -ne 0 ] && grep -q "FLW-1085" $(B0_PATCH_PROBE)/fault.log; then \
			echo "patch probe failed with every side taken as clear, as it must"; \
		else \
			echo "patch probe did not fail with every side taken as clear"; exit 1; \
		fi
