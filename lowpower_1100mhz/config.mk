# Orpine-SF layout settings, low-power build of the 1.1 GHz grade

# Design
# Release 1.3's footprint and spare lattice: the grade's die, core, pins, macro places and grid, with the spare groups
# placed by release 1.3's hook. The netlist is the build's own synthesis of the clock-gated RTL.
LOWPOWER_DIR             := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
GRADE_DIR                := $(abspath $(LOWPOWER_DIR)/../grade_1100mhz)
SPARES_DIR               := $(abspath $(LOWPOWER_DIR)/../spares_1100mhz)
export DESIGN_DIR         := $(abspath $(LOWPOWER_DIR)/../flow)
export DESIGN_NAME        = orpine_sf
export DESIGN_NICKNAME    = orpine_sf
export PLATFORM           = asap7
export SYNTH_NETLIST_FILES ?= $(LOWPOWER_DIR)/../build/lowpower/synth/orpine_sf.synth.v
export SDC_FILE           ?= $(GRADE_DIR)/orpine_sf.sdc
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
export GDS_ALLOW_EMPTY    = fakeregfile.*
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.5
export PRE_FLOORPLAN_TCL  = $(GRADE_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/hooks/post_floorplan.tcl
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# Macros
export MACRO_PLACEMENT_TCL = $(GRADE_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 1 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 2

# Power grid
export PDN_TCL            = $(DESIGN_DIR)/pdn.tcl

# Placement
# Placement and the repairs after it price the power of the peak workload, from a dump of its ports.
export PLACE_DENSITY      = 0.62
export PRE_GLOBAL_PLACE_TCL = $(LOWPOWER_DIR)/power_test.tcl
export PRE_RESIZE_TCL     = $(LOWPOWER_DIR)/power_test.tcl
export PRE_DETAIL_PLACE_TCL = $(LOWPOWER_DIR)/power_test.tcl
export POST_GLOBAL_PLACE_TCL = $(SPARES_DIR)/post_global_place.tcl

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(LOWPOWER_DIR)/pre_cts.tcl
export POST_CTS_TCL       = $(DESIGN_DIR)/hooks/post_cts.tcl
export CTS_CLUSTER_SIZE   ?=
export CTS_CLUSTER_DIAMETER ?=

# Hold keeps 11 ps in hand, as in release 1.0.
export HOLD_SLACK_MARGIN  = 11
export SETUP_SLACK_MARGIN = 0

# Routing
# Power is recovered on the global routes by the build's own step, which keeps a setup margin.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(LOWPOWER_DIR)/power_test.tcl
export POST_GLOBAL_ROUTE_TCL = $(LOWPOWER_DIR)/recover_power.tcl
export LOWPOWER_RECOVER   ?= 1
export RECOVER_POWER_SETUP_MARGIN ?= 12

# Reports
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/hooks/pre_final_report.tcl
