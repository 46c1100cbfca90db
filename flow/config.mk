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
export CHANNEL_MOUTH            = 5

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

# Setup repair after the stage's repair_design, ahead of detailed placement
export POST_RESIZE_TCL          = $(FLOW_DIR)/place_repair.tcl
export PLACE_SDC                = $(SDC_FILE)
export TNS_END_PERCENT          = 100

#------------------------------------------------------------------------------
# Placed-design checks
#------------------------------------------------------------------------------
export CHECK_UTIL_RANGE         = 50 62
