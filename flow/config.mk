# ==============================================================================
# config.mk
# ORFS design settings for comber_dwu on ASAP7
# ==============================================================================

DWU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DWU_ROOT := $(abspath $(DWU_FLOW)/..)
export DWU_FLOW DWU_ROOT

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = comber_dwu
export DESIGN_NICKNAME  = comber_dwu

export VERILOG_FILES   ?= $(sort $(wildcard $(DWU_ROOT)/rtl/*.v))
export SDC_FILE         = $(DWU_FLOW)/constraints/func.sdc

# The flow times with scan_en free; sign-off holds it per mode
export FLOW_SCAN_EN_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first, so flops, clock buffers, ties and fill are LVT
export ASAP7_USE_VT     = LVT SLVT

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The port driver of the SDC is an RVT buffer. Its Liberty is read for timing
# only, and every RVT cell is on the dont-use list.
DWU_DRIVER_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DWU_DRIVER_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DWU_DRIVER_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DWU_DRIVER_FAST)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock full and half adder map is slower than the Kogge-Stone carry
# chains at 909 ps; DONT_USE_CELLS (with DFFHQx4) comes from the Makefile.
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export SYNTH_HIERARCHICAL = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline: 3:2 with the long edge south, sized for 53% and derived in the
# floorplan document. The core edges sit 2.16 um inside the die, a multiple
# of both the row height and the M4 pitch, so that macros placed flush with
# them also have their pins on the M4 tracks.
export DIE_AREA        ?= 0 0 281.07 187.38
export CORE_AREA       ?= 2.16 2.16 278.91 185.22

# Macros, keep-outs and pins are placed by script, before the stock macro step
export FOOTPRINT_TCL    = $(DWU_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = $(DWU_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(DWU_FLOW)/layer_rc.tcl

# Scan flops replace plain flops ahead of the power grid
export POST_FLOORPLAN_TCL = $(DWU_FLOW)/scan_replace.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL = $(DWU_FLOW)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree and later stages
# ------------------------------------------------------------------------------

# At 24 ps, global-route repair found 14,401 endpoints below the margin
# against 980 at 15 ps, and had added 1,600 buffers for 10 of the 24 ps when
# it was stopped (run R12). The closure-edit stage adds the picoseconds that
# routing takes, after extraction, on the few paths that need them.
export HOLD_SLACK_MARGIN = 15

# Routing took 2.6 ps of setup slack and raised five FF-corner slews just
# over the 320 ps Liberty limit that placement estimates had met (run R09),
# so repair aims 10 ps and 20% inside them
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN      = 20

# The stock metrics take a quarter of an hour a stage at this size; the
# project's hooks print the slack and skew it needs instead.
export SKIP_REPORT_METRICS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export DWU_SDC          = $(SDC_FILE)
export POST_CTS_TCL     = $(DWU_FLOW)/post_cts.tcl
export PRE_CTS_TCL      = $(DWU_FLOW)/pre_cts.tcl

# Clock buffers are LVT, as the first Vt named. The 88 clock gates form the
# tree builder's macro tree. Wider gate clusters there (10 gates within
# 100 um) and leaf clusters of 30 sinks within 60 um took the core_clk
# arrival spread at SS from 133 ps to 91 ps in placed trials (run R06).
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -balance_levels \
                          -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
                          -macro_clustering_size 10 -macro_clustering_max_diameter 100 \
                          -sink_clustering_size 30 -sink_clustering_max_diameter 60

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(DWU_FLOW)/pre_grt.tcl
