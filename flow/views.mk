# hand-off views come from the kit ECO's database and its scaled extraction rules
VIEWS_DB ?= $(ECO_DIR)/final.odb
VIEWS_GDS ?= $(ECO_DIR)/final.gds
VIEWS_DIR ?= $(ECO_DIR)/views

VIEW := $(VIEWS_DIR)/$(DESIGN)
VIEWS_SCRIPTS := $(PROJECT_DIR)/flow/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
VIEWS_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_pg.v \
  $(VIEW)_SS.spef $(VIEW)_FF.spef $(VIEW)_SS.lib $(VIEW)_TT.lib $(VIEW)_FF.lib \
  $(VIEW)_func.sdc $(VIEW)_shift.sdc

# kit files as the platform lists them for this configuration
views_kit = $(strip $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk $(addprefix print-,$(1)) | sed 's/^[^:]*: //'))
VIEWS_LIBS_SS = $(call views_kit,WC_NLDM_LIB_FILES ADDITIONAL_LIBS)
VIEWS_LIBS_TT = $(call views_kit,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
VIEWS_LIBS_FF = $(call views_kit,BC_NLDM_LIB_FILES ADDITIONAL_LIBS)
VIEWS_RCX_RULES ?= $(KIT_UPDATE_DIR)/rcx_patterns.rules

# one tool session
# Outputs are written under a temporary name and moved into place only when the session ends
# cleanly, so that a failed run leaves nothing that make would take for done.
# arguments: script, log name, output variables, settings
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(2)"
	@$(4) $(foreach output,$(3),VIEWS_$(output)=$($(output)).partial) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/$(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/$(2).log; rm -f $(foreach output,$(3),$($(output)).partial); exit 1; }
	@for output in $(foreach output,$(3),$($(output))); do mv $$output.partial $$output; done
endef

.PHONY: views check-views

views: $(VIEWS_FILES)

check-views:
	python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS_DIR) --design $(DESIGN)

$(VIEW).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).lef: OUT = $@
$(VIEW).lef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/lef.tcl
	$(call views_run,lef.tcl,lef,OUT,VIEWS_DB=$(VIEWS_DB))

$(VIEW).v $(VIEW)_pg.v &: OUT = $(VIEW).v
$(VIEW).v $(VIEW)_pg.v &: OUT_PG = $(VIEW)_pg.v
$(VIEW).v $(VIEW)_pg.v &: $(VIEWS_DB) $(VIEWS_SCRIPTS)/netlist.tcl
	$(call views_run,netlist.tcl,netlist,OUT OUT_PG,VIEWS_DB=$(VIEWS_DB))

# parasitics
# The kit's rules hold one process model, so the slow and fast corners share one extraction, as
# they do in sign-off, and the typical timing model is read with it too.
$(VIEW)_SS.spef: OUT = $@
$(VIEW)_SS.spef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/spef.tcl
	$(call views_run,spef.tcl,spef,OUT,VIEWS_DB=$(VIEWS_DB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES))

$(VIEW)_FF.spef: $(VIEW)_SS.spef
	cp $< $@

# timing models, one session for each corner
# With several corners loaded, write_timing_model gives the fast model the slow clock-to-output.
$(VIEW)_SS.lib: CORNER = SS
$(VIEW)_SS.lib: SPEF = $(VIEW)_SS.spef
$(VIEW)_TT.lib: CORNER = TT
$(VIEW)_TT.lib: SPEF = $(VIEW)_SS.spef
$(VIEW)_FF.lib: CORNER = FF
$(VIEW)_FF.lib: SPEF = $(VIEW)_FF.spef
$(VIEW)_SS.lib $(VIEW)_TT.lib: $(VIEW)_SS.spef
$(VIEW)_FF.lib: $(VIEW)_FF.spef
$(VIEW)_%.lib: OUT = $@
$(VIEW)_%.lib: $(VIEWS_DB) $(VIEWS_SCRIPTS)/liberty.tcl $(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc
	$(if $(VIEWS_LIBS_$(CORNER)),,$(error no Liberty files of the kit for corner $(CORNER)))
	$(call views_run,liberty.tcl,liberty_$(CORNER),OUT,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS='$(VIEWS_LIBS_$(CORNER))' \
	  VIEWS_SPEF=$(SPEF) VIEWS_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc \
	  VIEWS_LIBRARY=$(DESIGN)_$(CORNER) VIEWS_CELL=$(DESIGN))

# constraints of each mode, with the port budgets resolved on this layout
$(VIEW)_%.sdc: OUT = $@
$(VIEW)_%.sdc: $(PROJECT_DIR)/constraints/$(DESIGN)_%.sdc $(VIEWS_DB) $(VIEW)_SS.spef $(VIEW)_FF.spef \
  $(VIEWS_SCRIPTS)/sdc.tcl
	$(if $(VIEWS_LIBS_SS),,$(error no Liberty files of the kit for corner SS))
	$(call views_run,sdc.tcl,sdc_$*,OUT,VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$< \
	  VIEWS_SLOW_LIBS='$(VIEWS_LIBS_SS)' VIEWS_FAST_LIBS='$(VIEWS_LIBS_FF)' \
	  VIEWS_SLOW_SPEF=$(VIEW)_SS.spef VIEWS_FAST_SPEF=$(VIEW)_FF.spef)
