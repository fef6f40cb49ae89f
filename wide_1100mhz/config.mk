# Orpine-SF layout settings, 1.1 GHz grade in a 3:1 outline

# Design
# The frozen layout scripts of release 1.0 are reused from flow/ where a setting is enough, and their hooks find
# scan.tcl there. The netlist is release 1.4's function synthesized with the grade's script and constraints.
WIDE_DIR                 := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
GRADE_DIR                := $(abspath $(WIDE_DIR)/../grade_1100mhz)
export DESIGN_DIR         := $(abspath $(WIDE_DIR)/../flow)
export DESIGN_NAME        = orpine_sf
export DESIGN_NICKNAME    = orpine_sf
export PLATFORM           = asap7
export SYNTH_NETLIST_FILES ?= $(WIDE_DIR)/../build/eco2/synth/orpine_sf.synth.v
export SDC_FILE           ?= $(GRADE_DIR)/orpine_sf.sdc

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
# The die is 216 x 72 um with the core at 54% of the placed area, as the derivative's floorplan script reports. The
# aspect ratio names the core's, which that script sets.
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.3232
export PRE_FLOORPLAN_TCL  = $(WIDE_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(WIDE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/hooks/post_floorplan.tcl
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# Macros
export MACRO_PLACEMENT_TCL = $(WIDE_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 1 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 2

# Power grid
export PDN_TCL            = $(WIDE_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY      = 0.62
# The spare groups go in after global placement and before the scan stitch, detailed placement and the clock tree.
export POST_GLOBAL_PLACE_TCL ?= $(WIDE_DIR)/post_global_place.tcl

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(DESIGN_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL       = $(DESIGN_DIR)/hooks/post_cts.tcl

# Hold keeps 11 ps in hand, as in release 1.0.
export HOLD_SLACK_MARGIN  = 11
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4

# Reports
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/hooks/pre_final_report.tcl
