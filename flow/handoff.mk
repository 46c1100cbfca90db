#==============================================================================
# handoff.mk
# Hand-off views of the final layout and their check
#==============================================================================

# Included from the Makefile after flow/flow.mk and tools/checks.mk, or run
# alone from the project root as make -f flow/handoff.mk TARGET.
HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

ifndef ORFS
include $(dir $(HANDOFF_MK))flow.mk
.DEFAULT_GOAL := handoff
endif
ifndef OPENROAD
include $(dir $(HANDOFF_MK))../tools/checks.mk
endif

HANDOFF_DIR         ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_COMMIT      ?= $(PROJECT_ROOT)/handoff
HANDOFF_STAGE       ?= 6_final
HANDOFF_THREADS     ?= 4

# Named in every header. The power figures come from the committed excerpt
# of a sign-off run of the same DEF (scripts/signoff_excerpt.py), so that the
# views can be built before the sign-off run that compares them.
HANDOFF_RUN         ?= B16
HANDOFF_SIGNOFF     ?= $(PROJECT_ROOT)/runs/excerpts/signoff_power.json
HANDOFF_SIGNOFF_RUN ?= S05

HANDOFF_MODES       ?= func scan
HANDOFF_SDC_func    ?= $(PROJECT_ROOT)/constraints/leery_cata.sdc
HANDOFF_SDC_scan    ?= $(PROJECT_ROOT)/constraints/scan.sdc
HANDOFF_CORNERS     ?= SS FF TT

# A speed grade's clocks, named in every header, and its macro powers for IR
# analysis as MACRO=MW where they differ from the specification's (none by
# default)
HANDOFF_GRADE       ?=
HANDOFF_MACRO_MW    ?=

# Ports whose case value the timing model of a mode leaves free (none by
# default), named in each model's header
HANDOFF_MODEL_FREE_func    ?=
HANDOFF_MODEL_FREE_scan    ?=

# The constraints step's script, the timer that runs it (empty for the flow's
# own) and what it reads besides the layout
HANDOFF_CONSTRAINTS_SCRIPT ?= handoff_views.tcl
HANDOFF_CONSTRAINTS_EXE    ?=
HANDOFF_CONSTRAINTS_NEEDS  ?=

HANDOFF_RAW          = $(HANDOFF_DIR)/raw
HANDOFF_LOGS         = $(HANDOFF_DIR)/logs
HANDOFF_DATABASE     = $(FLOW_RESULTS)/$(HANDOFF_STAGE)
HANDOFF_NAMES        = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),leery_cata_$(mode)_$(corner)))
HANDOFF_TIMING       = $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_RAW)/$(name).sdc $(HANDOFF_RAW)/$(name).lib)
HANDOFF_PHYSICAL     = $(HANDOFF_RAW)/leery_cata.lef $(HANDOFF_RAW)/leery_cata.v $(HANDOFF_RAW)/leery_cata_physical.v

# $(call HANDOFF_SESSION,script,log,environment[,flow arguments]): one flow
# session, which must end with its DONE line
HANDOFF_SESSION = echo "flow session: $(1) > $(2)" && mkdir -p $(HANDOFF_LOGS) && env $(3) \
  $(ORFS) flow-script FLOW_SCRIPT=$(PROJECT_ROOT)/scripts/$(1) NUM_CORES=$(HANDOFF_THREADS) $(4) \
  > $(2) 2>&1 && grep -q '^[A-Z]*-DONE' $(2) || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-update handoff-views handoff-check handoff-always

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
handoff: handoff-views
	$(PYTHON) $(PROJECT_ROOT)/scripts/bus_report.py --def $(HANDOFF_DATABASE).def \
	  --spef slow=$(HANDOFF_DATABASE).spef --spef fast=$(HANDOFF_DATABASE).spef --propagated --sdc $(HANDOFF_SDC_func) \
	  --openroad $(OPENROAD) --threads $(HANDOFF_THREADS) --out $(HANDOFF_DIR)/bus \
	  --excerpt $(HANDOFF_DIR)/bus/pointer_buses.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_package.py --raw $(HANDOFF_RAW) \
	  --out $(HANDOFF_DIR) $(if $(HANDOFF_UPDATE),--commit $(HANDOFF_COMMIT)) --results $(FLOW_RESULTS) \
	  --stage $(HANDOFF_STAGE) --run $(HANDOFF_RUN) --signoff-report $(HANDOFF_SIGNOFF) \
	  --signoff-run $(HANDOFF_SIGNOFF_RUN) --corners $(HANDOFF_CORNERS) \
	  --bus $(HANDOFF_DIR)/bus/pointer_buses.txt \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_SDC_$(mode))) \
	  $(foreach mode,$(HANDOFF_MODES),$(if $(strip $(HANDOFF_MODEL_FREE_$(mode))),\
	    --model-free "$(mode)=$(strip $(HANDOFF_MODEL_FREE_$(mode)))")) \
	  $(if $(HANDOFF_GRADE),--grade "$(HANDOFF_GRADE)") $(foreach macro,$(HANDOFF_MACRO_MW),--macro-mw $(macro))

# The committed text views are renewed only on request, so that sign-off's
# rebuilt check compares them with what a build makes.
handoff-update:
	$(MAKE) handoff HANDOFF_UPDATE=1

handoff-views: $(HANDOFF_PHYSICAL) $(HANDOFF_TIMING)

$(HANDOFF_PHYSICAL) &: $(HANDOFF_DATABASE).odb $(PROJECT_ROOT)/scripts/handoff_views.tcl
	@$(call HANDOFF_SESSION,handoff_views.tcl,$(HANDOFF_LOGS)/physical.log,\
	  HANDOFF_STEP=physical HANDOFF_WORK=$(HANDOFF_RAW) HANDOFF_STAGE=$(HANDOFF_STAGE))

# Stems are MODE_CORNER, one session each
$(HANDOFF_RAW)/leery_cata_%.sdc: $(HANDOFF_DATABASE).odb $(HANDOFF_DATABASE).spef \
  $(HANDOFF_SDC_func) $(HANDOFF_SDC_scan) $(PROJECT_ROOT)/scripts/handoff_views.tcl \
  $(PROJECT_ROOT)/scripts/$(HANDOFF_CONSTRAINTS_SCRIPT) $(HANDOFF_CONSTRAINTS_NEEDS)
	@$(call HANDOFF_SESSION,$(HANDOFF_CONSTRAINTS_SCRIPT),$(HANDOFF_LOGS)/constraints_$*.log,\
	  HANDOFF_STEP=constraints HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$(HANDOFF_SDC_$(word 1,$(subst _, ,$*))) \
	  HANDOFF_WORK=$(HANDOFF_RAW) HANDOFF_STAGE=$(HANDOFF_STAGE),\
	  $(if $(HANDOFF_CONSTRAINTS_EXE),OPENROAD_EXE=$(HANDOFF_CONSTRAINTS_EXE)))

$(HANDOFF_RAW)/leery_cata_%.lib: $(HANDOFF_RAW)/leery_cata_%.sdc
	@$(call HANDOFF_SESSION,handoff_views.tcl,$(HANDOFF_LOGS)/model_$*.log,\
	  HANDOFF_STEP=model HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_MODEL_FREE="$(strip $(HANDOFF_MODEL_FREE_$(word 1,$(subst _, ,$*))))" \
	  HANDOFF_WORK=$(HANDOFF_RAW) HANDOFF_STAGE=$(HANDOFF_STAGE))

#------------------------------------------------------------------------------
# Check of the abstract and the timing models
#------------------------------------------------------------------------------
# The model placed in a test top (model) is timed against the flat netlist
# (flat), both by the flow's timer, which wrote the model. The hand-off
# constraints (handoff) are held to the project's (project) on the flat
# netlist by sign-off's timer, whose reading of -reference_pin they follow.
# The views under test can be pointed elsewhere, as
# tests/check_abstract_bad.sh does. The bound is derived in
# runs/handoff_views.rst.
HANDOFF_CHECK_VIEWS   ?= $(HANDOFF_DIR)
HANDOFF_CHECK_DIR     ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_CORNERS ?= SS FF
HANDOFF_CHECK_BOUND   ?= 5
HANDOFF_CHECK_TABLES   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(foreach kind,flat model handoff project,$(HANDOFF_CHECK_DIR)/$(kind)_$(mode)_$(corner).tsv)))

handoff-check: $(HANDOFF_CHECK_TABLES)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_abstract.py compare \
	  --lef $(HANDOFF_CHECK_VIEWS)/leery_cata.lef --def $(HANDOFF_DATABASE).def \
	  --tech-lef $(firstword $(LAYOUT_LEFS)) --tables $(HANDOFF_CHECK_DIR) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CHECK_CORNERS) \
	  --bound $(HANDOFF_CHECK_BOUND) --report $(HANDOFF_CHECK_DIR)/report.txt

$(HANDOFF_CHECK_DIR)/leery_cata_top.v: handoff-always
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_abstract.py top \
	  --netlist $(HANDOFF_CHECK_VIEWS)/leery_cata.v --out $@

# Stems are KIND_MODE_CORNER
check_word = $(word $(1),$(subst _, ,$*))
check_name = leery_cata_$(call check_word,2)_$(call check_word,3)

$(HANDOFF_CHECK_DIR)/%.tsv: $(HANDOFF_CHECK_DIR)/leery_cata_top.v handoff-always
	@$(call HANDOFF_SESSION,check_abstract.tcl,$(HANDOFF_CHECK_DIR)/$*.log,\
	  CHECK_KIND=$(call check_word,1) CHECK_MODE=$(call check_word,2) \
	  CHECK_CORNER=$(call check_word,3) CHECK_TABLE=$@ \
	  CHECK_NETLIST=$(HANDOFF_CHECK_VIEWS)/leery_cata.v CHECK_SPEF=$(HANDOFF_CHECK_VIEWS)/leery_cata.spef \
	  CHECK_LEF=$(HANDOFF_CHECK_VIEWS)/leery_cata.lef CHECK_TOP=$(HANDOFF_CHECK_DIR)/leery_cata_top.v \
	  CHECK_LIBERTY=$(HANDOFF_CHECK_VIEWS)/$(check_name).lib \
	  CHECK_SDC=$(if $(filter project,$(call check_word,1)),$(HANDOFF_SDC_$(call check_word,2)),$(HANDOFF_CHECK_VIEWS)/$(check_name).sdc),\
	  $(if $(filter handoff project,$(call check_word,1)),OPENROAD_EXE=$(OPENROAD)))

handoff-always:
