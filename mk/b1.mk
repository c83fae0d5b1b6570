# Revision B1: B0's sources with B1's patches on top, and their synthesis
B1_VARIANT ?= $(B0_VARIANT)_b1
B1_SYNTH_VARIANT := $(B1_VARIANT)_synth

B1_WORK := build/b1
B1_SRC := $(B1_WORK)/src
B1_SYNTH_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/$(B1_SYNTH_VARIANT)

.PHONY: b1-src b1-synth

b1-src: $(B1_SRC)/patched

$(B1_SRC)/patched: eco/b0_rtl.patch $(wildcard eco/b0_tb.patch) eco/b1_rtl.patch $(wildcard eco/b1_tb.patch) \
		$(wildcard rtl/* tb/*)
	$(apply_patches)

B1_RTL_FILES = $(sort $(wildcard $(CURDIR)/$(B1_SRC)/rtl/*.sv))

b1-synth: $(B1_SYNTH_RESULTS)/1_2_yosys.v

$(B1_SYNTH_RESULTS)/1_2_yosys.v: eco/b0_rtl.patch eco/b1_rtl.patch $(wildcard rtl/*) flow/config.mk | $(B1_SRC)/patched
	$(B0_ORFS) FLOW_VARIANT=$(B1_SYNTH_VARIANT) clean_synth
	$(B0_ORFS) FLOW_VARIANT=$(B1_SYNTH_VARIANT) VERILOG_FILES='$(B1_RTL_FILES)' $@
