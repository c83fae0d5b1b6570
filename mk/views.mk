# Hand-off views of a routed variant, for example make views FLOW_VARIANT=a1_eco
VIEWS_DIR := build/views/$(FLOW_VARIANT)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 2
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/awka_dtf,.gds .lef _pins.csv .v .spef \
	$(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc)) $(VIEWS_DIR)/README
VIEWS_SESSION = VIEWS_DB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: views views-check views-check-fault xor xor-fault

views: $(VIEWS_FILES)

# GDS, netlist and parasitics as the flow wrote them
$(VIEWS_DIR)/awka_dtf.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/awka_dtf.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# The platform's extraction rules hold one RC model, so the flow's SPEF
# serves every corner. A second model would need an extraction per corner.
$(VIEWS_DIR)/awka_dtf.spef: $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(@D)
	test "$$(grep -c '^DensityModel' $(VIEWS_RCX_RULES))" = 1 || \
		{ echo "$(VIEWS_RCX_RULES) holds more than one RC model: extract each corner"; exit 1; }
	cp $< $@

# Abstract and pin order
$(VIEWS_DIR)/awka_dtf.lef $(VIEWS_DIR)/awka_dtf_pins.csv &: $(FLOW_RESULTS)/6_final.odb scripts/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_LEF=$(VIEWS_DIR)/awka_dtf.lef.part VIEWS_PINS=$(VIEWS_DIR)/awka_dtf_pins.csv.part \
		$(VIEWS_SESSION) scripts/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || \
		{ tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	mv $(VIEWS_DIR)/awka_dtf.lef.part $(VIEWS_DIR)/awka_dtf.lef
	mv $(VIEWS_DIR)/awka_dtf_pins.csv.part $(VIEWS_DIR)/awka_dtf_pins.csv

# Run-time copy of the functional constraints without the clock ports'
# driving cell, which write_timing_model would count into every arc
VIEWS_MODEL_SDC := $(VIEWS_WORK)/sdc/awka_dtf_func.sdc

$(VIEWS_MODEL_SDC): constraints/awka_dtf_func.sdc constraints/awka_dtf_common.sdc constraints/awka_dtf_crossings.sdc
	mkdir -p $(@D)
	for file in $^; do \
		sed '/^set_driving_cell .*get_ports {*clk_/d' $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	test "$$(cat $^ | grep -c '^set_driving_cell .*get_ports {*clk_')" -gt 0 || \
		{ echo "no driving cell on the clock ports found to remove"; exit 1; }
	! grep -h 'set_driving_cell.*clk_' $(addprefix $(@D)/,$(notdir $^))

# Liberty models, one corner a session
$(VIEWS_DIR)/awka_dtf_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(VIEWS_MODEL_SDC) \
		scripts/views_timing_model.tcl
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIB=$@.part \
		$(VIEWS_SESSION) scripts/views_timing_model.tcl > $(VIEWS_WORK)/timing_model_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_WORK)/timing_model_$*.log; exit 1; }
	mv $@.part $@

# Mode constraints, written out at the slow corner
$(VIEWS_DIR)/awka_dtf_%.sdc: constraints/awka_dtf_%.sdc constraints/awka_dtf_common.sdc \
		constraints/awka_dtf_crossings.sdc $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef \
		scripts/views_mode_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_MODE_SDC=$< VIEWS_SDC_OUT=$@.part \
		$(VIEWS_SESSION) scripts/views_mode_sdc.tcl > $(VIEWS_WORK)/mode_sdc_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_WORK)/mode_sdc_$*.log; exit 1; }
	mv $@.part $@

$(VIEWS_DIR)/README: $(filter-out %/README,$(VIEWS_FILES))
	{ \
	echo "Hand-off views of awka_dtf, flow variant $(FLOW_VARIANT), built by make views from"; \
	echo "$(FLOW_RESULTS)."; \
	echo; \
	echo "awka_dtf.gds        the flow's 6_final.gds"; \
	echo "awka_dtf.lef        abstract from write_abstract_lef -bloat_occupied_layers"; \
	echo "awka_dtf_pins.csv   signal pins by edge; order runs south to north on the west and east"; \
	echo "                    edges and west to east on the north and south edges; positions are"; \
	echo "                    pin centres in um from the die origin"; \
	echo "awka_dtf_ss.lib     timing model at SS 0.63 V 100 C"; \
	echo "awka_dtf_tt.lib     timing model at TT 0.70 V 25 C"; \
	echo "awka_dtf_ff.lib     timing model at FF 0.77 V 0 C"; \
	echo "awka_dtf.v          the flow's 6_final.v, without physical-only cells"; \
	echo "awka_dtf.spef       the flow's 6_final.spef, for SS, TT and FF alike"; \
	echo "awka_dtf_func.sdc   functional mode, written by write_sdc at SS"; \
	echo "awka_dtf_shift.sdc  scan shift mode, written by write_sdc at SS"; \
	echo; \
	echo "The platform's extraction rules ($(notdir $(VIEWS_RCX_RULES))) hold a single RC model, so one SPEF"; \
	echo "serves every corner. Each timing model was written in its own session from the functional"; \
	echo "constraints without the driving cell on the clock ports, with propagated clocks and"; \
	echo "parasitics from that SPEF. The SRAM has one typical view, which all three models use,"; \
	echo "so figures through the SRAMs are estimates. The models time the functional mode, in which"; \
	echo "scan_en is held at 0 and has no arcs. Their area attribute is the cell area that"; \
	echo "write_timing_model sums, not the outline, which is the LEF's SIZE. VDD and VSS appear in"; \
	echo "the models as plain input pins."; \
	echo; \
	echo "The SDC files name the register nearest the mean clock arrival as the reference pin of"; \
	echo "the port budgets. The commented sources of both modes are in the repository's constraints."; \
	echo; \
	cd $(@D) && ls -l $(notdir $^); \
	} > $@

# Ports, directions, buses and pin order agree across the views and the database
views-check: views
	openroad -python scripts/check_views.py --views $(VIEWS_DIR) --odb $(FLOW_RESULTS)/6_final.odb

# The check must fail on a copy with a renamed port, a flipped direction and a moved pin
views-check-fault: views
	$(PYTHON) tests/cases/views_fault.py --views $(VIEWS_DIR) --odb $(FLOW_RESULTS)/6_final.odb \
		--out $(VIEWS_WORK)/fault

# Base-layer XOR of A0 against B0, for example make xor FLOW_VARIANT=a1
A0_VARIANT ?= $(FLOW_VARIANT)_eco
B0_VARIANT ?= $(A0_VARIANT)_b0
A_GDS ?= $(FLOW_WORK)/results/asap7/awka_dtf/$(A0_VARIANT)/6_final.gds
B_GDS ?= $(FLOW_WORK)/results/asap7/awka_dtf/$(B0_VARIANT)/6_final.gds
XOR_DIR ?= build/xor/$(B0_VARIANT)

xor:
	$(PYTHON_EXE) scripts/gds_xor.py $(A_GDS) $(B_GDS) --threads $(VIEWS_THREADS) --report $(XOR_DIR)/report.txt

# The XOR must pass A0 against itself and fail on a copy with a moved cell
# and a changed M1 shape
xor-fault:
	$(PYTHON_EXE) tests/cases/gds_xor_fault.py --gds $(A_GDS) --threads $(VIEWS_THREADS) --out build/xor/fault
