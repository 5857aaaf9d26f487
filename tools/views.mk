# ============================================================================
# views.mk : hand-off views of the routed block (laypnr, openroad)
# ============================================================================
# Needs from the Makefile: BLOCK, OUT, STAMPS, SETUP, SDC, CONFIG, THREADS,
# PYTHON, SIGNOFF_VERSION, the stamp macro and FORCE; from flow.mk:
# LAYOUT_VERSION, LOGS and run_logged.
VIEWS              := $(OUT)/views
VIEW_MODES         := func shift
VIEW_MODEL_MODE    := func
VIEW_MODEL_CORNERS := SS FF
VIEW_SPEF_CORNERS  := SS TT FF
VIEW_SCRIPTS       := flow/views/load.tcl
VIEW_CORRELATION   := $(OUT)/view_correlation
EXTRACT_VERSION    := $(shell openroad -version 2>/dev/null | head -1)

VIEW_FILES := $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).physical.v \
              $(foreach corner,$(VIEW_SPEF_CORNERS),$(VIEWS)/$(BLOCK).$(corner).spef) \
              $(foreach corner,$(VIEW_MODEL_CORNERS),$(VIEWS)/$(BLOCK).$(VIEW_MODEL_MODE).$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK).$(mode).sdc)

VIEW_ENV = VIEW_SETUP=$(SETUP)/setup.tcl VIEW_THREADS=$(THREADS) VIEW_DEF=$(OUT)/$(LAYOUT).def

.PHONY: views

views: $(VIEW_FILES) $(foreach corner,$(VIEW_MODEL_CORNERS),$(VIEW_CORRELATION)/flat_$(corner).txt \
       $(VIEW_CORRELATION)/model_$(corner).txt)
	$(PYTHON) signoff/checks/views.py --views $(VIEWS) --block $(BLOCK) --def $(OUT)/$(LAYOUT).def \
	  --gds $(OUT)/$(LAYOUT).gds --grid flow/$(BLOCK)/pdn.tcl --config $(CONFIG) --correlation $(VIEW_CORRELATION)

# ============================================================================
# Stamps
# ============================================================================
# Kept, although only pattern rules name them, so that the views redo on
# content alone.
.PRECIOUS: $(STAMPS)/views-model-% $(STAMPS)/views-sdc-%

$(STAMPS)/views-parasitics: $(OUT)/$(LAYOUT).def FORCE
	$(call stamp,$(OUT)/$(LAYOUT).def $(VIEW_SCRIPTS) flow/views/extract.tcl $(SETUP)/setup.tcl \
	  $(SETUP)/stamp,$(EXTRACT_VERSION))

$(STAMPS)/views-abstract: $(OUT)/$(LAYOUT).def FORCE
	$(call stamp,$(OUT)/$(LAYOUT).def $(VIEW_SCRIPTS) flow/views/abstract.tcl $(SETUP)/setup.tcl,$(LAYOUT_VERSION))

$(STAMPS)/views-model-%: $(OUT)/$(LAYOUT).def $(VIEWS)/$(BLOCK).%.spef FORCE
	$(call stamp,$(OUT)/$(LAYOUT).def $(VIEWS)/$(BLOCK).$*.spef $(SDC) $(VIEW_SCRIPTS) flow/views/model.tcl tools/view_timing.tcl \
	  flow/views/view_sdc.py $(SETUP)/setup.tcl $(SETUP)/stamp,$(LAYOUT_VERSION) $(SIGNOFF_VERSION) $* period=$(CORE_PERIOD_PS))

$(STAMPS)/views-sdc-%: $(OUT)/$(LAYOUT).def $(VIEWS)/$(BLOCK).SS.spef FORCE
	$(call stamp,$(OUT)/$(LAYOUT).def $(VIEWS)/$(BLOCK).SS.spef $(SDC) $(VIEW_SCRIPTS) flow/views/constraints.tcl \
	  $(SETUP)/setup.tcl $(SETUP)/stamp,$(LAYOUT_VERSION) $(SIGNOFF_VERSION) $* period=$(CORE_PERIOD_PS))

# ============================================================================
# Views
# ============================================================================
# Layout, as the sign-off reads it
$(VIEWS)/$(BLOCK).gds: $(OUT)/$(LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics by the sign-off's extractor and rules. The kit has one set of
# rules, so the corners share one file.
$(VIEWS)/$(BLOCK).SS.spef: $(STAMPS)/views-parasitics
	@mkdir -p $(@D)
	$(call run_logged,env $(VIEW_ENV) VIEW_CORNER=SS VIEW_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/views/extract.tcl,$(LOGS)/views_extract.log)

$(VIEWS)/$(BLOCK).TT.spef $(VIEWS)/$(BLOCK).FF.spef: $(VIEWS)/$(BLOCK).SS.spef
	ln -f $< $@

# Abstract and netlists
$(VIEWS)/$(BLOCK).lef: $(STAMPS)/views-abstract
	@mkdir -p $(@D)
	$(call run_logged,env $(VIEW_ENV) VIEW_LEF=$@ VIEW_NETLIST=$(VIEWS)/$(BLOCK).v \
	  VIEW_PHYSICAL_NETLIST=$(VIEWS)/$(BLOCK).physical.v \
	  laypnr -threads $(THREADS) -exit flow/views/abstract.tcl,$(LOGS)/views_abstract.log)

$(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).physical.v: $(VIEWS)/$(BLOCK).lef ;

# Timing models, one corner a session, from the mode's constraints without
# the input drivers, which a model would count into every arc.
$(VIEWS)/$(BLOCK).$(VIEW_MODEL_MODE).%.lib: $(STAMPS)/views-model-%
	$(call run_logged,$(PYTHON) flow/views/view_sdc.py constraints/$(BLOCK).$(VIEW_MODEL_MODE).sdc \
	  --out $(OUT)/view_constraints/$*,$(LOGS)/views_model_sdc_$*.log)
	$(call run_logged,env $(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=$(VIEW_MODEL_MODE) VIEW_SPEF=$(VIEWS)/$(BLOCK).$*.spef \
	  VIEW_SDC=$(OUT)/view_constraints/$*/$(BLOCK).$(VIEW_MODEL_MODE).sdc VIEW_LIB=$@ \
	  VIEW_SCRIPT=flow/views/model.tcl laypnr -threads $(THREADS) -exit tools/view_timing.tcl,$(LOGS)/views_model_$*.log)

# Constraints of each mode as the slow corner reads them, drivers and all
$(VIEWS)/$(BLOCK).%.sdc: $(STAMPS)/views-sdc-%
	$(call run_logged,env $(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=$* VIEW_SPEF=$(VIEWS)/$(BLOCK).SS.spef \
	  VIEW_SDC=constraints/$(BLOCK).$*.sdc VIEW_OUT=$@ \
	  laypnr -threads $(THREADS) -exit flow/views/constraints.tcl,$(LOGS)/views_sdc_$*.log)

# ============================================================================
# Model against the flat layout
# ============================================================================
# The flat layout and each model, the latter in a wrapper of the same
# ports, are timed under the written constraints of the model's mode, from
# the clock edge and without drivers.
$(VIEW_CORRELATION)/ports.sdc: $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).$(VIEW_MODEL_MODE).sdc flow/views/correlate.py
	$(call run_logged,$(PYTHON) flow/views/correlate.py --netlist $(VIEWS)/$(BLOCK).v \
	  --sdc $(VIEWS)/$(BLOCK).$(VIEW_MODEL_MODE).sdc --out $(@D),$(LOGS)/views_correlate.log)

$(VIEW_CORRELATION)/flat_%.txt: $(VIEW_CORRELATION)/ports.sdc $(VIEWS)/$(BLOCK).%.spef flow/views/correlate.tcl \
                                tools/view_timing.tcl $(VIEW_SCRIPTS)
	$(call run_logged,env $(VIEW_ENV) VIEW_SIDE=flat VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/$(BLOCK).$*.spef \
	  VIEW_PORTS_SDC=$< VIEW_RESULTS=$@ \
	  VIEW_SCRIPT=flow/views/correlate.tcl laypnr -threads $(THREADS) -exit tools/view_timing.tcl,$(LOGS)/views_flat_$*.log)

$(VIEW_CORRELATION)/model_%.txt: $(VIEW_CORRELATION)/ports.sdc $(VIEWS)/$(BLOCK).$(VIEW_MODEL_MODE).%.lib \
                                 flow/views/correlate.tcl tools/view_timing.tcl
	$(call run_logged,env VIEW_SIDE=model VIEW_THREADS=$(THREADS) \
	  VIEW_LIB=$(VIEWS)/$(BLOCK).$(VIEW_MODEL_MODE).$*.lib VIEW_WRAPPER=$(@D)/top.v VIEW_PORTS_SDC=$< VIEW_RESULTS=$@ \
	  VIEW_SCRIPT=flow/views/correlate.tcl laypnr -threads $(THREADS) -exit tools/view_timing.tcl,$(LOGS)/views_model_check_$*.log)
