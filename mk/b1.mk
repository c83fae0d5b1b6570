# Revision B1: B0's sources with B1's patches on top, their synthesis, and
# the metal-only ECO on B0's final database
B1_VARIANT ?= $(B0_VARIANT)_b1
B1_SYNTH_VARIANT := $(B1_VARIANT)_synth

B1_WORK := build/b1
B1_SRC := $(B1_WORK)/src
B1_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(B1_VARIANT)
B1_LOGS := $(FLOW_WORK)/logs/asap7/awka_dtf/$(B1_VARIANT)
B1_REPORTS := $(FLOW_WORK)/reports/asap7/awka_dtf/$(B1_VARIANT)
B1_SYNTH_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(B1_SYNTH_VARIANT)

.PHONY: b1-src b1-synth b1-eco b1-count b1-count-fault b1-drc-fault b1-xor b1-xor-a0 b1-xor-b0 b1-xor-fault b1-image

b1-src: $(B1_SRC)/patched

$(B1_SRC)/patched: eco/b0_rtl.patch eco/b0_tb.patch eco/b1_rtl.patch eco/b1_tb.patch $(wildcard rtl/* tb/*)
	$(apply_patches)

# B1's testbench on B0's RTL: the ring run with +rev=b1 must fail at 0x03,
# and with +rev=b0 pass. The design list and configuration are written under
# build for this case alone.
B1_BENCH_FAULT := $(B1_WORK)/bench_fault

$(B1_BENCH_FAULT)/src/patched: eco/b0_rtl.patch eco/b0_tb.patch eco/b1_tb.patch $(wildcard rtl/* tb/*)
	$(apply_patches)

.PHONY: b1-bench-fault

b1-bench-fault: $(B1_BENCH_FAULT)/src/patched
	$(PYTHON) scripts/bench_variant.py designs/awka_dtf_b1.json $(B1_BENCH_FAULT)/src \
		"+test=ring +rev=b1" "+test=ring +rev=b0" > $(B1_BENCH_FAULT)/design.json
	printf 'include = "signoff/awka_dtf_b0.limits.toml"\ndesign = "%s"\n\n[[macro]]\nname = "fakeram_256x64"\n' \
		$(B1_BENCH_FAULT)/design.json > $(B1_BENCH_FAULT)/check.toml
	@signoff run $(B1_BENCH_FAULT)/check.toml -j 2 --only design,bench --out $(B1_BENCH_FAULT)/run \
		> $(B1_BENCH_FAULT)/run.log 2>&1; grep -E "fail run|SIGNOFF" $(B1_BENCH_FAULT)/run.log | cut -c1-300; \
		if grep -q "fail run/test=ring,rev=b1: BENCH FAIL .*read of 0x03" $(B1_BENCH_FAULT)/run.log \
			&& ! grep -q "fail run/test=ring,rev=b0" $(B1_BENCH_FAULT)/run.log \
			&& grep -q "PASS  design" $(B1_BENCH_FAULT)/run.log; then \
			echo "B1's ring run failed on B0's RTL at 0x03 and B0's passed, as they must"; \
		else \
			echo "B1's ring run did not fail on B0's RTL as it must"; exit 1; \
		fi

B1_RTL_FILES = $(sort $(wildcard $(CURDIR)/$(B1_SRC)/rtl/*.sv))

b1-synth: $(B1_SYNTH_RESULTS)/1_2_yosys.v

$(B1_SYNTH_RESULTS)/1_2_yosys.v: eco/b0_rtl.patch eco/b1_rtl.patch $(wildcard rtl/*) flow/config.mk | $(B1_SRC)/patched
	$(B0_ORFS) FLOW_VARIANT=$(B1_SYNTH_VARIANT) clean_synth
	$(B0_ORFS) FLOW_VARIANT=$(B1_SYNTH_VARIANT) VERILOG_FILES='$(B1_RTL_FILES)' $@

# Checksums of B0's final results and of the B1 scripts, rewritten only when
# one changes (see B0's stamps)
B0_FINAL := $(A0_FINAL) a0_final.odb b0_changes.txt
B1_STAMP := $(B1_WORK)/$(B0_VARIANT)_final.md5
B1_SCRIPTS := flow/scripts/b0_eco.tcl flow/scripts/b1_change.tcl flow/scripts/b0_route.tcl flow/scripts/b0_drc.tcl
B1_SCRIPTS_STAMP := $(B1_WORK)/b1_scripts.md5

$(B1_STAMP): b0-force
	mkdir -p $(@D)
	cd $(B0_RESULTS) && md5sum $(B0_FINAL) > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_SCRIPTS_STAMP): b0-force
	mkdir -p $(@D)
	md5sum $(B1_SCRIPTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Metal-only ECO of change 3 in rounds as B0's, on a copy of B0's final
# results. B0's final database stays beside as b0_final.odb, the start of
# the routing-rule check, and A0's as a0_final.odb, which the M1 compare and
# sign-off's frozen check judge against.
b1-eco: $(B1_RESULTS)/6_final.gds

$(B1_RESULTS)/6_final.gds: ECO_CALL = ECO_REVISION=B1 ECO_CHANGE_SCRIPT=$(ECO_SCRIPTS)/b1_change.tcl \
	ECO_M1_DB=$(B1_RESULTS)/a0_final.odb
$(B1_RESULTS)/6_final.gds: $(B1_STAMP) $(B1_SCRIPTS_STAMP)
	rm -rf $(B1_RESULTS) $(B1_LOGS) $(B1_REPORTS)
	mkdir -p $(B1_RESULTS) $(B1_LOGS) $(B1_REPORTS)
	cp $(addprefix $(B0_RESULTS)/,$(B0_FINAL)) $(B1_RESULTS)/
	cp $(B0_RESULTS)/6_final.odb $(B1_RESULTS)/b0_final.odb
	$(call eco_rounds,$(B1_VARIANT),$(B1_RESULTS),$(B1_REPORTS),7_b1,b0,B0)
	test -f $@

# Picture of B1 with only the wires of the nets that its ECO routed
b1-image: $(B1_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(B1_RESULTS) IMAGE_STAGE=6_final IMAGE_NETS=$(B1_RESULTS)/7_b0_changed.txt \
		IMAGE=$(FLOW_WORK)/awka_dtf_$(B1_VARIANT)_changed.png \
		openroad -no_init -threads $(THREADS) -exit flow/scripts/place_image.tcl > $(B1_LOGS)/changed_image.log 2>&1 || \
		{ cat $(B1_LOGS)/changed_image.log; exit 1; }
	grep "FLW-1127" $(B1_LOGS)/changed_image.log

# Spare cells of change 3 with B0's, against the final database (limit 30 a change)
b1-count: $(B1_RESULTS)/6_final.gds
	openroad -python scripts/b0_spare_count.py $(B1_RESULTS)/b0_changes.txt $(B1_RESULTS)/b1_changes.txt \
		--odb $(B1_RESULTS)/6_final.odb

# The count must fail on a change 3 of 31 cells, on a cell outside the
# islands, and on B1's list held against B0's database, where change 3 uses
# no spare
B1_COUNT_LOG := $(B1_WORK)/count_fault.log

b1-count-fault: $(B1_RESULTS)/6_final.gds
	@for case in "tests/cases/b1_changes_over.txt|change 3 uses 31 spare cells" \
		"tests/cases/b1_changes_not_spare.txt|is not a spare cell"; do \
		file=$${case%%|*}; expected=$${case#*|}; \
		$(PYTHON) scripts/b0_spare_count.py $(B1_RESULTS)/b0_changes.txt $$file > $(B1_COUNT_LOG) 2>&1; status=$$?; \
		cat $(B1_COUNT_LOG); \
		if [ $$status -ne 0 ] && grep -q "$$expected" $(B1_COUNT_LOG); then \
			echo "spare count failed on $$file, as it must"; \
		else \
			echo "spare count did not fail on $$file"; exit 1; \
		fi; \
	done
	@openroad -python scripts/b0_spare_count.py $(B1_RESULTS)/b0_changes.txt $(B1_RESULTS)/b1_changes.txt \
		--odb $(B1_RESULTS)/b0_final.odb > $(B1_COUNT_LOG) 2>&1; status=$$?; \
		cat $(B1_COUNT_LOG); \
		if [ $$status -ne 0 ] && grep -q "(change 3) is not used in the database" $(B1_COUNT_LOG); then \
			echo "spare count failed against B0's database, as it must"; \
		else \
			echo "spare count did not fail against B0's database"; exit 1; \
		fi

# The routing check's fault cases on B1's database, against B0's
b1-drc-fault:
	$(call eco_drc_fault,B1,$(B1_RESULTS),$(B1_REPORTS),$(B1_WORK)/drc_fault,7_b1,b0,B0)

# GDS XOR of B1 against A0 through M1, which must show no difference, and
# against B0 on every layer, which lists the layers that the change takes
# and fails on any outside the ECO's routing layers and their vias
B1_GDS := $(B1_RESULTS)/6_final.gds
B1_LAYERS := M2,V1,M3,V2,M4,V3,M5,V4,M6,V5,M7,V6

b1-xor: b1-xor-a0 b1-xor-b0

b1-xor-a0:
	$(PYTHON_EXE) scripts/gds_xor.py $(A0_RESULTS)/6_final.gds $(B1_GDS) --threads $(VIEWS_THREADS) \
		--report build/xor/$(B1_VARIANT)_a0/report.txt

b1-xor-b0:
	$(PYTHON_EXE) scripts/gds_xor.py $(B0_RESULTS)/6_final.gds $(B1_GDS) --threads $(VIEWS_THREADS) \
		--may-differ $(B1_LAYERS) --report build/xor/$(B1_VARIANT)_b0/report.txt

# The layer listing must name and fail a box added on M8 to B0's GDS
b1-xor-fault:
	$(PYTHON_EXE) tests/cases/gds_xor_layers_fault.py --gds $(B0_RESULTS)/6_final.gds --may-differ $(B1_LAYERS) \
		--threads $(VIEWS_THREADS) --out build/xor/layers_fault
