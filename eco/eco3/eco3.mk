#==============================================================================
# eco3.mk
# Release 1.1 netlist before ECO 3
#==============================================================================

# Included from the Makefile after eco/eco2/eco2.mk. ECO 2's layouts of
# releases 1.1 and 2.0 (flow runs E7 and E8) are laid out from this netlist,
# and ECO 3 starts from them.
ECO3_PRE_BUILD   = $(PROJECT_ROOT)/build/eco3/pre
ECO3_PRE_NETLIST = $(ECO3_PRE_BUILD)/synth/leery_cata.v

$(eval $(call ECO_PRE_RULES,eco3-pre-synth,$(ECO3_PRE_BUILD),eco/eco1/rtl.patch eco/eco2/rtl.patch,ECO3_RTL=))
