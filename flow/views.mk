# Hand-off views for the modem top

# The views' own make runs read this file again, so it is read once
ifndef VIEWS_MAKEFILES
VIEWS_MAKEFILES := $(MAKEFILE_LIST)

VIEWS := $(OUT)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_ODB := $(RESULTS)/6_final.odb
VIEWS_GDS := $(RESULTS)/6_final.gds
VIEWS_PARASITICS ?= $(abspath $(BUILD))/signoff/$(DESIGN)/parasitics
VIEWS_MODES := func shift capture
VIEWS_MODEL_MODES := func capture
VIEWS_CORNERS := SS FF
VIEWS_JOBS ?= 2

VIEWS_SESSIONS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_scan_chains.tsv \
               $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib)) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN)_insertion.tsv

# The platform's lists, as the flow's configuration gives them
views_platform = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: views views-files views-readback

# Views from the final database and sign-off's parasitics, then their read-back. Nothing here
# depends on the flow's stamps, which would rebuild the layout: only the final files must exist.
views:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(addprefix -f ,$(VIEWS_MAKEFILES)) views-files
	$(MAKE) --no-print-directory $(addprefix -f ,$(VIEWS_MAKEFILES)) views-readback

views-files: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS)"

# Final files, made by the flow and by sign-off, never here
$(VIEWS_ODB) $(VIEWS_GDS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef):
	@echo "views: FAIL, $@ is missing; run the flow to final and sign-off first"; exit 1

# Filled GDS, as sign-off judged it
$(VIEWS)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp -f $< $@

# Parasitics from sign-off's extraction
$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp -f $< $@

# Abstract with the M8 and M9 supply pins
$(VIEWS)/$(DESIGN).lef: $(VIEWS_ODB) scripts/views_lef.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ VIEWS_WORK=$(VIEWS_WORK) \
	  openroad -no_init -threads 1 -exit scripts/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
	  || { grep "^views_lef: \|ERROR" $(VIEWS_WORK)/lef.log; exit 1; }
	grep "^views_lef: " $(VIEWS_WORK)/lef.log

# Scan-inserted netlist and the chains traced in it
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_scan_chains.tsv &: $(VIEWS_ODB) scripts/views_netlist.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_CHAINS=$(VIEWS)/$(DESIGN)_scan_chains.tsv \
	  openroad -no_init -threads 1 -exit scripts/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
	  || { grep "^views_netlist: \|ERROR" $(VIEWS_WORK)/netlist.log; exit 1; }
	grep "^views_netlist: " $(VIEWS_WORK)/netlist.log

# Liberty of each corner, with the clock gates' conditional arc taken out as sign-off does. OpenSTA
# passes no edge through a clock gate whose enable is constant under case analysis, and the OCC gates' is.
$(VIEWS_WORK)/liberty/%.libs: flow/config.mk
	rm -rf $(VIEWS_WORK)/liberty/$* && mkdir -p $(VIEWS_WORK)/liberty/$*
	libs="$(call views_platform,$(if $(filter SS,$*),WC,BC)_NLDM_LIB_FILES) $(call views_platform,ADDITIONAL_LIBS)"; \
	  test -n "$$libs" || { echo "views: FAIL, no Liberty list for $*"; exit 1; }; \
	  for lib in $$libs; do \
	    case $$lib in \
	      *_SEQ_*) copy=$(VIEWS_WORK)/liberty/$*/$$(basename $$lib .gz); \
	        zcat -f $$lib | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $$copy; \
	        test $$(zcat -f $$lib | grep -c 'when : "(ENA) + (!ENA \* SE)";') -gt 0 || { echo "views: FAIL, no clock gate arc in $$lib"; exit 1; }; \
	        echo $$copy ;; \
	      *) echo $$lib ;; \
	    esac; \
	  done > $@.new
	mv $@.new $@

# Timing model, insertion delay and flat port slack, one mode and corner a session. Where a model is
# written, a session before it measures the ports' driver slew, which the model's constraints then set.
views_session = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_PARASITICS)/$(lastword $(subst _, ,$(1))).spef \
  VIEWS_MODE=$(firstword $(subst _, ,$(1))) VIEWS_CORNER=$(lastword $(subst _, ,$(1))) \
  VIEWS_LIBS=$(VIEWS_WORK)/liberty/$(lastword $(subst _, ,$(1))).libs VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
  openroad -no_init -threads 1 -exit scripts/views_liberty.tcl

$(VIEWS_WORK)/%/insertion.tsv: $(VIEWS_ODB) $(VIEWS_PARASITICS)/SS.spef $(VIEWS_PARASITICS)/FF.spef \
    scripts/views_liberty.tcl $(VIEWS_WORK)/liberty/SS.libs $(VIEWS_WORK)/liberty/FF.libs $(SDC_FILES)
	@mkdir -p $(@D)
	rm -f $(@D)/port_slews.tsv
	$(if $(filter $(firstword $(subst _, ,$*)),$(VIEWS_MODEL_MODES)),VIEWS_PASS=slews $(call views_session,$*) > $(@D)/slews.log 2>&1 \
	  || { grep "^views_liberty: \|ERROR" $(@D)/slews.log; exit 1; }; grep "^views_liberty: " $(@D)/slews.log,true)
	$(call views_session,$*) > $(@D)/session.log 2>&1 \
	  || { grep "^views_liberty: \|ERROR" $(@D)/session.log; exit 1; }
	grep "^views_liberty: " $(@D)/session.log

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_WORK)/%/insertion.tsv
	test -s $@

# Constraints of each mode with the budgets' reference registers written out
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc scripts/views_sdc.tcl $(VIEWS_WORK)/%_SS/insertion.tsv $(VIEWS_WORK)/%_FF/insertion.tsv
	tclsh scripts/views_sdc.tcl $* $(VIEWS_WORK) $@

# Insertion delay of every mode and corner in one table
$(VIEWS)/$(DESIGN)_insertion.tsv: $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_WORK)/$(session)/insertion.tsv)
	{ echo "# Insertion delay from each clock port to the registers, generated by scripts/views_liberty.tcl"; \
	  head -n 1 $<; for table in $^; do tail -n +2 $$table; done; } > $@.new
	mv $@.new $@

# Read-back of the views as they stand; it rebuilds none of them
views-readback: $(VIEWS_WORK)/liberty/SS.libs $(VIEWS_WORK)/liberty/FF.libs
	VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_GDS_SOURCE=$(VIEWS_GDS) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  READBACK_LEFS="$(call views_platform,TECH_LEF) $(call views_platform,SC_LEF) $(call views_platform,ADDITIONAL_LEFS)" \
	  scripts/views_readback.sh

endif
