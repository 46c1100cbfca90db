#==============================================================================
# flow_tools.mk
# Place-and-route executable for the layout flow
#==============================================================================

# The layout flow runs OpenROAD-flow-scripts with laypnr in place of openroad.
# laypnr writes databases that openroad cannot read, so the flow hands layouts
# to open tools as DEF.
export OPENROAD_EXE ?= /usr/local/bin/laypnr
