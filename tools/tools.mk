#==============================================================================
# tools.mk
# Tool names and command lines for the make targets
#==============================================================================

# Synthesis, place and route, simulation and equivalence
SYNTH               ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM                 ?= poppy
EQUIV               ?= eqcheck

TOOL_THREADS        ?= 4

# $(call SYNTH_RUN,out folder,DEROT_LANES)
SYNTH_RUN = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl \
  lanes=$(2) out=$(1) threads=$(TOOL_THREADS)

# $(call EQUIV_RUN,netlist,run folder[,scan])
EQUIV_RUN = LANES=$(LANES) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  tools/eqcheck.sh $(1) $(2) $(3)

TOOL_VERSIONS = $(SYNTH) --version; $(OPENROAD_EXE) --version; \
  $(SIM) --version; $(EQUIV) --version
