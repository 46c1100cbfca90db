#==============================================================================
# eco1.mk
# Synthesis command for the patched sources of release 1.1
#==============================================================================

# Included after tools.mk. The patched sources are synthesized by the same
# script and settings as release 1.0, from their own file list.
# $(call ECO1_SYNTH_RUN,out folder,file list)
ECO1_SYNTH_RUN = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl \
  lanes=$(LANES) out=$(1) threads=$(TOOL_THREADS) files=$(2)

# Netlist-against-netlist equivalence on damaged copies of the ECO netlist
.PHONY: eco1-equiv-bad
eco1-equiv-bad:
	EQUIV_SCRIPT=tools/eqcheck.sh LANES=$(LANES) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	  bash tests/equiv_netlist_bad.sh
