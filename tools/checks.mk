#==============================================================================
# checks.mk
# Pointer buses, clock trees, scan shift and X checks
#==============================================================================

# Usage from the project root:
#   make -f tools/checks.mk bus-report     pointer bus delay and spread, both corners
#   make -f tools/checks.mk clock-report   skew, insertion and tree slew over every sink
#   make -f tools/checks.mk scan-shift     pattern through every chain of the final netlist
#   make -f tools/checks.mk xcheck         control outputs known after reset, RTL and netlist
# CHECK_STAGE=3_place judges the placed design with estimated parasitics and
# ideal clocks; the default is the routed design with its extracted SPEF.

PYTHON          ?= python3
OPENROAD        ?= openroad
SIM             ?= poppy
CHECKS_THREADS  ?= 4
CHECKS_DIR      ?= build/checks
EXCERPTS        ?= runs/excerpts

FLOW_HOME       ?= /opt/orfs/flow
FLOW_RESULTS    ?= build/flow/results/asap7/leery_cata/base
CHECK_STAGE     ?= 6_final
CHECK_DEF       ?= $(FLOW_RESULTS)/$(CHECK_STAGE).def
CHECK_NETLIST   ?= $(FLOW_RESULTS)/$(CHECK_STAGE).v
SCAN_CHAINS     ?= $(FLOW_RESULTS)/scan_chains.tsv
SYNTH_NETLIST   ?= build/synth/leery_cata.v
CHECKS_SDC      ?= constraints/leery_cata.sdc

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
CHECK_SPEF      ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(FLOW_RESULTS)/6_final.spef)
CHECK_TREE      ?= $(if $(filter 3_place,$(CHECK_STAGE)),,--propagated)
SPEF_ARGS        = $(if $(CHECK_SPEF),--spef slow=$(CHECK_SPEF) --spef fast=$(CHECK_SPEF))

RTL_DIR         ?= rtl
RTL_SOURCES      = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell cat rtl/files.f))
MACRO_MODELS     = macros/fakeram_256x128.v macros/fakeregfile_64x64.v
STDCELL_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS      = $(CHECKS_DIR)/cells/asap7_cells.v

.PHONY: bus-report clock-report scan-shift xcheck xcheck-rtl xcheck-netlist

#------------------------------------------------------------------------------
# Layout timing
#------------------------------------------------------------------------------
bus-report:
	$(PYTHON) scripts/bus_report.py --def $(CHECK_DEF) $(SPEF_ARGS) $(CHECK_TREE) --sdc $(CHECKS_SDC) \
	  --openroad $(OPENROAD) --threads $(CHECKS_THREADS) --out $(CHECKS_DIR)/bus \
	  --excerpt $(EXCERPTS)/bus_report_$(CHECK_STAGE).txt

clock-report:
	$(PYTHON) scripts/clock_report.py --def $(CHECK_DEF) $(SPEF_ARGS) --sdc $(CHECKS_SDC) \
	  --openroad $(OPENROAD) --threads $(CHECKS_THREADS) --out $(CHECKS_DIR)/clock \
	  --excerpt $(EXCERPTS)/clock_report_$(CHECK_STAGE).txt

#------------------------------------------------------------------------------
# Gate-level cell models
#------------------------------------------------------------------------------
# The kit ships RVT models only. A run-time copy for each threshold is made
# outside the project by renaming the cells. The UDPs are guarded, so the
# three copies can be read together.
$(CELL_MODELS): $(STDCELL_MODELS)
	@test -n "$(STDCELL_MODELS)" || { echo "no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(@D)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(STDCELL_MODELS); \
	done > $@

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------
# A run passes with exit status 0 and SCAN SHIFT PASS on its report.
scan-shift: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan $(EXCERPTS)
	$(PYTHON) scripts/scan_shift_gen.py --chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) \
	  --out $(CHECKS_DIR)/scan/scan_chains.svh
	@$(SIM) sim --threads $(CHECKS_THREADS) -nospecify +incdir+$(CHECKS_DIR)/scan \
	  $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) tests/scan_shift_tb.sv --top scan_shift_tb \
	  > $(CHECKS_DIR)/scan/shift.log 2>&1; status=$$?; \
	  { echo "Written by tests/scan_shift_tb.sv (make -f tools/checks.mk scan-shift)"; \
	    grep -v ': warning:' $(CHECKS_DIR)/scan/shift.log | tail -n 20; } | tee $(EXCERPTS)/scan_shift.txt; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan/shift.log

#------------------------------------------------------------------------------
# Unknown control outputs after reset
#------------------------------------------------------------------------------
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(CHECKS_DIR)/xcheck $(EXCERPTS)
	@$(SIM) sim --threads $(CHECKS_THREADS) $(RTL_SOURCES) macros/asap7_cells.v $(MACRO_MODELS) \
	  tests/xcheck_tb.sv --top xcheck_tb > $(CHECKS_DIR)/xcheck/rtl.log 2>&1; status=$$?; \
	  { echo "Written by tests/xcheck_tb.sv (make -f tools/checks.mk xcheck-rtl)"; \
	    grep -h 'XCHECK' $(CHECKS_DIR)/xcheck/rtl.log | sed 's/^/rtl: /'; } | tee $(EXCERPTS)/xcheck_rtl.txt; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/rtl.log

xcheck-netlist: $(CELL_MODELS)
	@test -f $(SYNTH_NETLIST) || { echo "xcheck: no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/xcheck $(EXCERPTS)
	@$(SIM) sim --threads $(CHECKS_THREADS) -nospecify $(CELL_MODELS) $(SYNTH_NETLIST) $(MACRO_MODELS) \
	  tests/xcheck_tb.sv --top xcheck_tb > $(CHECKS_DIR)/xcheck/netlist.log 2>&1; status=$$?; \
	  { echo "Written by tests/xcheck_tb.sv (make -f tools/checks.mk xcheck-netlist)"; \
	    grep -h 'XCHECK' $(CHECKS_DIR)/xcheck/netlist.log | sed 's/^/netlist: /'; } | tee $(EXCERPTS)/xcheck_netlist.txt; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/netlist.log
