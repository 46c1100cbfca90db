#==============================================================================
# fast.mk
# Patched sources and netlist of release 3.0, the 1,228.8 MHz speed grade
#==============================================================================

# Included from the Makefile after tools/fast.mk and eco/eco1/eco1.mk.
# Release 3.0 is release 1.1's function at core_clk 1,228.8 MHz: its copy
# holds rtl/ and tb/ with the ECO 1 patches applied and then its own, each
# with patch -p1.
FAST_DIR        := fast
FAST_BUILD      ?= $(PROJECT_ROOT)/build/fast
FAST_SRC        ?= $(FAST_BUILD)/src
FAST_PATCHES    := $(wildcard $(FAST_DIR)/rtl.patch $(FAST_DIR)/tb.patch)
FAST_SDC        := $(PROJECT_ROOT)/constraints/leery_cata_fast.sdc
FAST_CTL_PERIOD := 1627.6
FAST_SYNTH_OUT   = $(FAST_BUILD)/synth
FAST_NETLIST     = $(FAST_SYNTH_OUT)/leery_cata.v

.PHONY: fast-src fast-synth

fast-src:
	$(MAKE) --no-print-directory -f $(ECO1_DIR)/eco1.mk eco1-src ECO1_SRC=$(FAST_SRC)
	for patch_file in $(FAST_PATCHES); do \
	  patch -p1 -s -d $(FAST_SRC) < $$patch_file || exit 1; \
	done

# Fresh synthesis at the grade's periods
fast-synth: $(FAST_NETLIST)

# Synthesis reads a copy of its own, so that bench runs on the shared copy
# go on undisturbed; only the RTL patches restart it.
FAST_SYNTH_SRC   = $(FAST_SYNTH_OUT)/src
FAST_RTL_PATCHES = $(wildcard $(ECO1_DIR)/rtl.patch $(FAST_DIR)/rtl.patch)

$(FAST_NETLIST): $(FAST_RTL_PATCHES) $(RTL_FILES) rtl/files.f tools/synth.tcl \
  $(FAST_SDC) constraints/leery_cata.sdc
	$(MAKE) --no-print-directory fast-src FAST_SRC=$(FAST_SYNTH_SRC)
	mkdir -p $(FAST_SYNTH_OUT)
	$(call FAST_SYNTH_RUN,$(FAST_SYNTH_OUT),$(FAST_SYNTH_SRC)/files.f,$(FAST_SDC),$(FAST_CTL_PERIOD)) \
	  > $(FAST_SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_OUT)/synth.log; exit 1; }
	grep -h 'FLOW-04[02]' $(FAST_SYNTH_OUT)/synth.log
