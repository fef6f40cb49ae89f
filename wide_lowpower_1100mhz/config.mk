# Orpine-SF layout settings, low-power build in the 3:1 outline

# Design
# Release 1.5's footprint, pins, macro places and spare lattice, with release 1.6's power settings. The netlist is
# this build's own synthesis of the clock-gated RTL.
WIDE_LOWPOWER_DIR        := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
WIDE_DIR                 := $(abspath $(WIDE_LOWPOWER_DIR)/../wide_1100mhz)
LOWPOWER_DIR             := $(abspath $(WIDE_LOWPOWER_DIR)/../lowpower_1100mhz)
GRADE_DIR                := $(abspath $(WIDE_LOWPOWER_DIR)/../grade_1100mhz)
export DESIGN_DIR         := $(abspath $(WIDE_LOWPOWER_DIR)/../flow)
export DESIGN_NAME        = orpine_sf
export DESIGN_NICKNAME    = orpine_sf
export PLATFORM           = asap7
export SYNTH_NETLIST_FILES ?= $(WIDE_LOWPOWER_DIR)/../build/wide_lowpower/synth/orpine_sf.synth.v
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
# Release 1.5's grid with the M8 straps shared between the rails by this netlist's current moments
export PDN_TCL            = $(WIDE_LOWPOWER_DIR)/pdn.tcl

# Placement
# Placement and the repairs after it price the power of the peak workload, from a dump of its ports.
export PLACE_DENSITY      = 0.62
# The guides place the BIST unit and the port decision registers before global placement.
export PRE_GLOBAL_PLACE_TCL = $(WIDE_LOWPOWER_DIR)/place_guides.tcl
export PRE_RESIZE_TCL     = $(LOWPOWER_DIR)/power_test.tcl
export PRE_DETAIL_PLACE_TCL = $(LOWPOWER_DIR)/power_test.tcl
export POST_GLOBAL_PLACE_TCL = $(WIDE_DIR)/post_global_place.tcl

# Clock tree and timing repair
# The tree builder's own cluster sizes, which cost power when raised in release 1.6.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(LOWPOWER_DIR)/pre_cts.tcl
# The range compares' leaf balance runs only in its trial layout (make wide-lowpower-balance-trial), because the
# repair after the tree spent the setup that it gave back and the hold margin at FF fell.
WIDE_LOWPOWER_BALANCE     ?= 0
export POST_CTS_TCL       = $(if $(filter 1,$(WIDE_LOWPOWER_BALANCE)),$(WIDE_LOWPOWER_DIR)/post_cts.tcl,$(DESIGN_DIR)/hooks/post_cts.tcl)
export CTS_CLUSTER_SIZE   =
export CTS_CLUSTER_DIAMETER =

# Hold keeps 16 ps in hand. Sign-off reads the snoop inputs' hold about 5 ps under the flow, against the tree's
# earliest leaf, and the floor at FF is +6 ps.
export HOLD_SLACK_MARGIN  = 16
export SETUP_SLACK_MARGIN = 0

# Routing
# Power is recovered on the global routes by release 1.6's step, which keeps a setup margin.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(LOWPOWER_DIR)/power_test.tcl
export POST_GLOBAL_ROUTE_TCL = $(LOWPOWER_DIR)/recover_power.tcl
export LOWPOWER_RECOVER   = 1
export RECOVER_POWER_SETUP_MARGIN = 12

# Reports
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/hooks/pre_final_report.tcl
