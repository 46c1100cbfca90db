#==============================================================================
# eco2.mk
# Release 1.1 netlists before ECO 2 and ECO 3
#==============================================================================

# Included from the Makefile after eco/eco1/eco1.mk. Each ECO starts from
# layouts of the netlist before it, which make synthesizes again from a copy
# without the ECO's RTL patch.

# $(call ECO_PRE_RULES,target,build folder,RTL patches,eco1-src settings)
define ECO_PRE_RULES
.PHONY: $(1)

$(1): $(2)/synth/leery_cata.v

$(2)/synth/leery_cata.v: $(3) $$(RTL_FILES) rtl/files.f tools/synth.tcl $$(FLOW_SDC)
	$$(MAKE) --no-print-directory -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(2)/src $(4)
	mkdir -p $(2)/synth
	$$(call ECO1_SYNTH_RUN,$(2)/synth,$(2)/src/files.f) > $(2)/synth/synth.log 2>&1 \
	  || { tail -20 $(2)/synth/synth.log; exit 1; }
	grep -h 'FLOW-04[02]' $(2)/synth/synth.log
endef

# ECO 1's layout of release 1.1 (flow run E2) and the compact variant of
# release 2.0 (flow run C43) are laid out from this netlist, and ECO 2 starts
# from them.
ECO2_PRE_BUILD   = $(PROJECT_ROOT)/build/eco2/pre
ECO2_PRE_NETLIST = $(ECO2_PRE_BUILD)/synth/leery_cata.v

$(eval $(call ECO_PRE_RULES,eco2-pre-synth,$(ECO2_PRE_BUILD),eco/eco1/rtl.patch,ECO2_RTL= ECO3_RTL=))
