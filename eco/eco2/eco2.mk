#==============================================================================
# eco2.mk
# Release 1.1 netlist before ECO 2, start of release 2.0's ECO
#==============================================================================

# Included from the Makefile after eco/eco1/eco1.mk. ECO 1's layout of release
# 1.1 (flow run E2) and the compact variant of release 2.0 (flow run C43) are
# laid out from this netlist, and ECO 2 starts from them.
ECO2_PRE_BUILD   = $(PROJECT_ROOT)/build/eco2/pre
ECO2_PRE_SOURCE  = $(ECO2_PRE_BUILD)/src
ECO2_PRE_SYNTH   = $(ECO2_PRE_BUILD)/synth
ECO2_PRE_NETLIST = $(ECO2_PRE_SYNTH)/leery_cata.v

.PHONY: eco2-pre-synth

eco2-pre-synth: $(ECO2_PRE_NETLIST)

$(ECO2_PRE_NETLIST): eco/eco1/rtl.patch $(RTL_FILES) rtl/files.f tools/synth.tcl $(FLOW_SDC)
	$(MAKE) --no-print-directory -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(ECO2_PRE_SOURCE) ECO2_RTL=
	mkdir -p $(ECO2_PRE_SYNTH)
	$(call ECO1_SYNTH_RUN,$(ECO2_PRE_SYNTH),$(ECO2_PRE_SOURCE)/files.f) > $(ECO2_PRE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_PRE_SYNTH)/synth.log; exit 1; }
	grep -h 'FLOW-04[02]' $(ECO2_PRE_SYNTH)/synth.log
