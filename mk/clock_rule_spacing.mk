# Spacing of other nets' wires to the nets of the clock spacing rule, new
# places against a base database, by default those that the ECO hold step's
# route made against the setup step's database

CLOCK_RULE_DB ?= $(ECO_RESULTS)/7_2_hold.odb
CLOCK_RULE_BASE ?= $(ECO_RESULTS)/7_1_setup.odb
CLOCK_RULE_LAYERS ?=
CLOCK_RULE_WORK ?= $(CURDIR)/build/clock_rule_spacing

.PHONY: clock-rule-spacing clock-rule-spacing-fault

clock-rule-spacing:
	mkdir -p $(CLOCK_RULE_WORK)
	openroad -python -no_init -exit scripts/clock_rule_spacing.py --base $(CLOCK_RULE_BASE) --layers "$(CLOCK_RULE_LAYERS)" \
		--report $(CLOCK_RULE_WORK)/new_places.txt --every $(CLOCK_RULE_WORK)/every_place.txt \
		$(CLOCK_RULE_DB) > $(CLOCK_RULE_WORK)/check.log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|license" $(CLOCK_RULE_WORK)/check.log; exit $$status

# The check must pass on a database against itself, and fail on a copy with
# one wire at the minimum spacing to the trunk, on a copy without the rule
# and on a missing file
clock-rule-spacing-fault:
	mkdir -p $(CLOCK_RULE_WORK)
	openroad -python -no_init -exit tests/cases/clock_rule_spacing_fault.py $(CLOCK_RULE_DB) \
		$(CLOCK_RULE_WORK)/faults
