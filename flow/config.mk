# Orpine-SF layout settings

# Design
export DESIGN_DIR        := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export DESIGN_NAME        = orpine_sf
export DESIGN_NICKNAME    = orpine_sf
export PLATFORM           = asap7
export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../build/synth/orpine_sf.synth.v
export SDC_FILE           ?= $(DESIGN_DIR)/../constraints/orpine_sf.sdc

# Sources the SDC again after the clock tree, when the flow has dropped SDC_FILE
export POST_CTS_SDC_FILE  ?= $(SDC_FILE)

# Threads
export NUM_CORES          ?= 6

# Cell libraries
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The fakeregfile has a layout view only, no GDS.
export GDS_ALLOW_EMPTY    = fakeregfile.*

# Keep DFFHQx4 out because it has no scan twin. The platform overwrites this list, so it is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# floorplan.tcl turns the utilization and aspect ratio into a die and core.
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.5
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/hooks/post_floorplan.tcl
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# Macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 1 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 2

# Power grid
export PDN_TCL            = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY      = 0.62
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/hooks/post_global_place.tcl

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(DESIGN_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL       = $(DESIGN_DIR)/hooks/post_cts.tcl

# Hold keeps 11 ps in hand: sign-off read up to 4.6 ps less than the flow's estimate after the clock tree on
# endpoints that repair left near the margin, and the slack seen at the top level reads 4 to 6 ps worse than the
# block's own.
export HOLD_SLACK_MARGIN  = 11
export SETUP_SLACK_MARGIN = 0

# Routing
# Signals may use M1 to M7. Routing starts at M2, because router wires on M1 at an AOI221x1 pin broke the M1 corner
# spacing in two runs, while M1 carried only 0.1% of the wire.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4

# Reports
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/hooks/pre_final_report.tcl
