#==============================================================================
# fast.mk
# Synthesis command for release 3.0, the 1,228.8 MHz speed grade
#==============================================================================

# Included after tools.mk. The patched sources of release 3.0 are synthesized
# by the same script and settings as release 1.1, from their own file list
# and against the grade's constraints.
# $(call FAST_SYNTH_RUN,out folder,file list,constraints,ctl_clk period in ps)
FAST_SYNTH_RUN = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl \
  lanes=$(LANES) out=$(1) threads=$(TOOL_THREADS) files=$(2) sdc=$(3) ctl_period=$(4)
