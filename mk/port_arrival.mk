# Clock arrival at the port registers of each clock, one corner a session,
# on the ECO stage's final database (the integration notes, Clocks)

PORT_WORK := build/port_arrival

.PHONY: port-arrival port-arrival-fault

port-arrival:
	mkdir -p $(PORT_WORK)
	FLOW_HOME=$(FLOW_HOME) PORT_DB=$(ECO_RESULTS)/6_final.odb PORT_SPEF=$(ECO_RESULTS)/6_final.spef \
		PORT_SDC=constraints/awka_dtf_func.sdc PORT_LIST=$(PORT_WORK)/port_registers \
		openroad -no_init -threads $(THREADS) -exit scripts/port_register_arrival.tcl

# The measurement must fail on a clock that the constraints do not have
port-arrival-fault:
	mkdir -p $(PORT_WORK)
	FLOW_HOME=$(FLOW_HOME) PORT_DB=$(ECO_RESULTS)/6_final.odb PORT_SPEF=$(ECO_RESULTS)/6_final.spef \
		PORT_SDC=constraints/awka_dtf_func.sdc PORT_CORNERS=SS PORT_CLOCKS="clk_core clk_none" \
		openroad -no_init -threads $(THREADS) -exit scripts/port_register_arrival.tcl \
		> $(PORT_WORK)/fault.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "no clock clk_none" $(PORT_WORK)/fault.log; then \
			echo "port register arrival failed on a missing clock, as it must"; \
		else \
			echo "port register arrival did not fail on a missing clock"; exit 1; \
		fi
