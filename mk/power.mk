# Clock tree cells by level and purpose, and the power split of a database

.PHONY: clock-levels clock-levels-fault power-split power-split-fault

# The tree's cells by level and purpose, on the tree's database by default
# or on the final one with CLOCK_STAGE=6_final (with its SPEF, if any)
clock-levels:
	LEVELS_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb \
		LEVELS_SPEF=$(wildcard $(FLOW_RESULTS)/$(CLOCK_STAGE).spef) \
		LEVELS_CELLS=$(FLOW_LOGS)/clock_levels_$(CLOCK_STAGE).tsv \
		openroad -no_init -threads $(THREADS) -exit scripts/clock_tree_levels.tcl

# The walk must fail from a port that does not exist
clock-levels-fault:
	LEVELS_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb LEVELS_CLOCK=no_such_clock \
		openroad -no_init -threads $(THREADS) -exit scripts/clock_tree_levels.tcl \
		> $(FLOW_LOGS)/clock_levels_fault.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "CLOCK LEVELS FAIL: no port no_such_clock" $(FLOW_LOGS)/clock_levels_fault.log; then \
			echo "clock levels failed on a missing port, as it must"; \
		else \
			echo "clock levels did not fail on a missing port"; exit 1; \
		fi

# Power at TT in mode func with the workload's activity from a sign-off run
# (POWER_ACTIVITY, by default that of the ECO variant's sign-off run), on the
# stage's database with placement parasitics or its SPEF where it has one
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/$(ECO_VARIANT)/activity/activity.tcl

power-split:
	POWER_DB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_SDC=$(FLOW_RESULTS)/$(POWER_STAGE).sdc \
		POWER_SPEF=$(wildcard $(FLOW_RESULTS)/$(POWER_STAGE).spef) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		openroad -no_init -threads $(THREADS) -exit scripts/power_split.tcl

# The estimate must refuse an activity file that lacks the clock gates
power-split-fault:
	mkdir -p $(FLOW_WORK)/faults
	grep -v 'GCLK)' $(POWER_ACTIVITY) > $(FLOW_WORK)/faults/activity_no_gates.tcl
	POWER_DB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_SDC=$(FLOW_RESULTS)/$(POWER_STAGE).sdc \
		POWER_ACTIVITY=$(FLOW_WORK)/faults/activity_no_gates.tcl \
		openroad -no_init -threads $(THREADS) -exit scripts/power_split.tcl \
		> $(FLOW_LOGS)/power_split_fault.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "clock gates have no activity" $(FLOW_LOGS)/power_split_fault.log; then \
			echo "power split failed on activity without the clock gates, as it must"; \
		else \
			echo "power split did not fail on activity without the clock gates"; exit 1; \
		fi
