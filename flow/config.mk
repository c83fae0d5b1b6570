# Awka-DTF on ASAP7, read by the OpenROAD flow scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
CONSTRAINTS_DIR := $(PROJECT_DIR)/constraints

export DESIGN_NAME = awka_dtf
export DESIGN_NICKNAME = awka_dtf
export PLATFORM = asap7

# Design and macros
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CONSTRAINTS_DIR)/awka_dtf_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# The first Vt named gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS is given on make's command line by the project Makefile,
# because the platform's config.mk overwrites any value set here.

# Synthesis
# The stock full and half adders made slow carry chains at this clock, so
# adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# CORE_SIZE (width and height in um) freezes the outline. Left empty, the
# outline is sized from the synthesised area at FLOORPLAN_UTILIZATION. The
# frozen size is what 53% and 1.3:1 gave for the frozen RTL.
export CORE_SIZE ?= 204.498 157.680
export FLOORPLAN_UTILIZATION = 0.53
export CORE_ASPECT = 1.3
export DIE_MARGIN = 2.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MACRO_HALO = 2.0
export CHANNEL_WIDTH = 15.0

# Supply layers above the signal stack
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SPARES_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Clock tree
# Timing repair runs in post_cts.tcl, after the SDC is read again against the
# built tree, so the SDC's path is passed under a name that the stage keeps.
# SLVT BUFx12f at the root and on the tree's levels and BUFx6f for the leaf
# clusters and gate drivers, without dummy loads: the tree builder had made
# every buffer a BUFx24 when given BUFx12 to BUFx24, and the clock network
# drew 20.0 mW of the standard cells' 44.4 mW (plan, Clock tree).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_SL -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export POST_CTS_SDC_FILE = $(SDC_FILE)
# Double spacing on the trunk and gate drivers of clk_core (post_cts.tcl)
export CLOCK_SPACING_RULE ?= 2

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

# Repair
# The constraints already carry 8 ps of hold uncertainty. A margin of 20 ps
# on top of it took 16,389 hold buffers, mostly on scan hops.
export HOLD_SLACK_MARGIN = 5
# Run r09's repair at global route ended at +0.04 ps, and sign-off then read
# -22.7 ps on the extracted layout, so setup is repaired to 30 ps above zero
# (plan, Timing closure).
export SETUP_SLACK_MARGIN = 30
# Run r09 ended with 51 pins over the slew limit and a fan-out of 140 at
# 364 ps, which global-route parasitics had shown within the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# Run control
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
