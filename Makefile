# Awka-DTF build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/awka_dtf/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/awka_dtf/base

# The platform sets DONT_USE_CELLS after the design's config.mk, so the list
# goes on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan place place-image flow-clean

all: place

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Placed layout picture
place-image: place
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_RESULTS) IMAGE=$(FLOW_WORK)/awka_dtf_place.png \
		openroad -no_init -threads $(THREADS) -exit flow/scripts/place_image.tcl \
		> $(FLOW_LOGS)/place_image.log 2>&1
	@echo "wrote $(FLOW_WORK)/awka_dtf_place.png"

# Any other stock target, for example make flow-gui_floorplan
flow-%:
	$(ORFS) $*

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
