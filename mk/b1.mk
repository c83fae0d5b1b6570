# Revision B1: B0's sources with B1's patches on top, and their synthesis
B1_VARIANT ?= $(B0_VARIANT)_b1
B1_SYNTH_VARIANT := $(B1_VARIANT)_synth

B1_WORK := build/b1
B1_SRC := $(B1_WORK)/src
B1_SYNTH_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(B1_SYNTH_VARIANT)

.PHONY: b1-src b1-synth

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
