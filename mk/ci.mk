.PHONY: ci
# What CI runs on every landing
ci: model-test reset-check reset-check-fault bench place check-floorplan check-floorplan-faults check-placed check-placed-faults scan-sim-placed early
