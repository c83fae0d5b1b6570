# Size by unit and the packer window bounds

DOCS_WORK := build/docs

# The synthesised netlist of FLOW_VARIANT and the final database of its ECO
# variant, for example make unit-size FLOW_VARIANT=a1
UNIT_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
UNIT_DB ?= $(ECO_RESULTS)/6_final.odb

.PHONY: unit-size unit-size-fault

unit-size:
	$(PYTHON) scripts/unit_size.py $(UNIT_NETLIST)
	openroad -python -no_splash scripts/unit_size.py $(UNIT_DB)

# The table must refuse a cell whose hierarchy is no unit of the block, and
# pass once that cell is renamed into one
unit-size-fault:
	mkdir -p $(DOCS_WORK)
	sed 's/u_debug\./u_trace_out./' tests/cases/unit_size_fault.v > $(DOCS_WORK)/unit_size_renamed.v
	$(PYTHON) scripts/unit_size.py $(DOCS_WORK)/unit_size_renamed.v > $(DOCS_WORK)/unit_size_renamed.log
	$(PYTHON) scripts/unit_size.py tests/cases/unit_size_fault.v > $(DOCS_WORK)/unit_size_fault.log; \
		status=$$?; grep -E "ERROR|FAIL" $(DOCS_WORK)/unit_size_fault.log; \
		if [ $$status -ne 0 ] && grep -q "u_debug.*no known unit prefix" $(DOCS_WORK)/unit_size_fault.log; then \
			echo "unit_size failed on the unknown prefix, as it must"; \
		else \
			echo "unit_size did not fail on the unknown prefix"; exit 1; \
		fi

# Testbench runs with the packer window bounds bound into the RTL, which
# sign-off's bench may not do

.PHONY: packer-bounds packer-bounds-fault

packer-bounds:
	$(PYTHON) scripts/packer_bounds.py --out $(DOCS_WORK)/packer_bounds

packer-bounds-fault:
	$(PYTHON) tests/cases/packer_bounds_fault.py $(DOCS_WORK)/packer_bounds_fault
