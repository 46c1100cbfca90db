#==============================================================================
# config.mk
# Layout flow settings by stage
#==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

#------------------------------------------------------------------------------
# Design and platform
#------------------------------------------------------------------------------
export DESIGN_NAME              = leery_cata
export PLATFORM                 = asap7
export ASAP7_USE_VT             = LVT RVT SLVT
export CORNER                   = WC

MACRO_NAMES                     = fakeregfile_64x64 fakeram_256x128
export ADDITIONAL_LEFS          = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS          = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macros have a typical view only, so both corners read the same one.
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

#------------------------------------------------------------------------------
# Synthesis hand-over
#------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES     ?= $(PROJECT_ROOT)/build/synth/leery_cata.v
export SDC_FILE                ?= $(PROJECT_ROOT)/constraints/leery_cata.sdc

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL        = $(FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL       = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS           = $(FLOW_DIR)/pins.tcl

export FLOORPLAN_UTIL           = 53
export DIE_ASPECT               = 1.6
export DIE_MARGIN               = 2.16

# Outline fixed at RTL freeze: the die that 53% of the frozen netlist's cell
# and macro area gave (x and y of the upper corner, in um)
export FROZEN_DIE               = 237.600 148.500
export SOUTH_UNITS              = read_select nco_sincos derotator out_stage
export NORTH_UNITS              = axil_regs timing_loop freq_loop delay_calc bank_sched

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7
export PIN_LAYER                = M5
export PIN_LENGTH               = 0.192

#------------------------------------------------------------------------------
# Macro placement, regions and blockages
#------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL      = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X        = 2
export MACRO_ROWS_HALO_Y        = 2
export MIN_ROW_LENGTH           = 14
export BANK_CHANNEL             = 18
export BANK_BACK_GAP            = 0.072
export CHANNEL_MOUTH            = 5
export CLUSTERS_ABUTTING        = 3
export SOUTH_BAND_ROOM          = 4

#------------------------------------------------------------------------------
# Taps and power grid
#------------------------------------------------------------------------------
export PDN_TCL                  = $(FLOW_DIR)/pdn.tcl

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
export PLACE_DENSITY            = 0.62
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1

# With the delay cells free, the smallest buffer would be HB1xp67
export PORT_BUFFER_CELL         = BUFx3_ASAP7_75t_SL
export BUFFER_PORTS_ARGS        = -buffer_cell $(PORT_BUFFER_CELL)

# Setup repair after the stage's repair_design, ahead of detailed placement
export POST_RESIZE_TCL          = $(FLOW_DIR)/place_repair.tcl
export PLACE_SDC                = $(SDC_FILE)
export TNS_END_PERCENT          = 100

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# Stitched on the first full global placement. Chains are numbered in the
# order of the domains, as the scan port constraints expect.
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS              = 16
export SCAN_DOMAINS             = rx_clk0 rx_clk1 rx_clk2 rx_clk3 ctl_clk core_clk
export SCAN_MAX_LENGTH          = 720
export SCAN_MUX_CELL            = AO22x1_ASAP7_75t_R
export SCAN_MUX_INVERTER        = INVx1_ASAP7_75t_R
export SCAN_BAND                = 2.16
export SCAN_PORT_BUFFER         = BUFx2_ASAP7_75t_L

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------
export PRE_CTS_TCL              = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL             = $(FLOW_DIR)/cts_repair.tcl
export TOOL_HOOKS              ?= $(PROJECT_ROOT)/tools/hooks

# The constraints are read again once the trees stand, so that port
# budgets follow the mean clock arrival; the repair runs after that.
export PROJECT_SDC              = $(SDC_FILE)
export SCAN_MODE_SDC            = $(PROJECT_ROOT)/constraints/scan.sdc
export SKIP_CTS_REPAIR_TIMING   = 1

export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                  -root_buf BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER           = M5
export CTS_SKEW_LIMIT           = 50
export CTS_SLEW_LIMIT           = 35
export CTS_GATE_CELL            = ICGx4_ASAP7_75t_L

# Macro clock buffers hang this many tree levels above their register leaf
export MACRO_CLOCK_LEAD         = 1

# ctl_clk is delayed at its root to core_clk's insertion
export CTS_BALANCE              = ctl_clk core_clk
export CTS_BALANCE_BUFFER       = BUFx4_ASAP7_75t_L
export CTS_BALANCE_MAX_BUFFERS  = 12

#------------------------------------------------------------------------------
# Timing repair after the trees
#------------------------------------------------------------------------------
export SETUP_SLACK_MARGIN       = 0
export HOLD_SLACK_MARGIN        = 8

# Port paths get more, since their budgets follow the mean clock arrival,
# which moves after routing (added to the input and output minimum delays of
# the flow's constraints only)
export PORT_HOLD_MARGIN         = 12

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_DIR)/route_prepare.tcl
export GRT_M6_ADJUSTMENT        = 0.20
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_repair.tcl

#------------------------------------------------------------------------------
# Final views
#------------------------------------------------------------------------------
# The elastic buffers' macros have no layout and stay black boxes in the
# GDS, as the banks do.
export GDS_ALLOW_EMPTY          = fake.*
export POST_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_report.tcl

#------------------------------------------------------------------------------
# Placed-design checks
#------------------------------------------------------------------------------
export CHECK_UTIL_RANGE         = 50 62
