# ==============================================================================
# views.mk : hand-off views of the final block
# ==============================================================================

VIEWS_DIR    ?= build/views
VIEW_WORK    := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typical fast
FINAL_ODB    := $(FLOW_DIR)/6_final.odb
VIEW_ODB     := $(VIEW_WORK)/tms.odb
VIEW_SDC     := $(VIEW_WORK)/tms_func_model.sdc

VIEW_THREADS   := 4
VIEWS_OPENROAD := NUM_THREADS=$(VIEW_THREADS) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -exit -threads $(VIEW_THREADS)

VIEW_FILES := $(VIEWS_DIR)/tms.lef $(VIEWS_DIR)/tms.gds \
              $(VIEWS_DIR)/tms.v $(VIEWS_DIR)/tms_pg.v \
              $(VIEW_CORNERS:%=$(VIEWS_DIR)/tms_%.spef) \
              $(VIEW_CORNERS:%=$(VIEWS_DIR)/tms_%.lib) \
              $(VIEWS_DIR)/tms_func.sdc $(VIEWS_DIR)/tms_shift.sdc

.PHONY: views
views: $(FINAL_ODB) $(VIEW_FILES)
	@ls -lL $(VIEW_FILES)

# $(call view_run,NAME,SCRIPT,SETTINGS)
define view_run
	@mkdir -p $(VIEW_WORK)
	@echo "views: $(1), log in $(VIEW_WORK)/$(1).log"
	@$(3) $(VIEWS_OPENROAD) $(2) > $(VIEW_WORK)/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/$(1).log; echo "views: $(1) failed"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Database with bus ports
# ------------------------------------------------------------------------------
$(VIEW_ODB): $(FINAL_ODB) flow/views_database.tcl $(SETUP)
	$(call view_run,database,flow/views_database.tcl)

# ------------------------------------------------------------------------------
# Abstract, netlists and GDS
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/tms.lef: $(VIEW_ODB) flow/views_lef.tcl
	$(call view_run,lef,flow/views_lef.tcl)

$(VIEWS_DIR)/tms.v $(VIEWS_DIR)/tms_pg.v &: $(VIEW_ODB) flow/views_netlist.tcl
	$(call view_run,netlist,flow/views_netlist.tcl)

# The finish stage streams the GDS, so the view is a link to it
$(VIEWS_DIR)/tms.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	ln -sfr $< $@

# ------------------------------------------------------------------------------
# Parasitics and timing models
# ------------------------------------------------------------------------------
$(VIEW_CORNERS:%=$(VIEWS_DIR)/tms_%.spef) &: $(VIEW_ODB) flow/views_spef.tcl
	$(call view_run,spef,flow/views_spef.tcl)

# Functional constraints without the driving cell
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEW_WORK)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: set_driving_cell left in $@"; exit 1; }

$(VIEWS_DIR)/tms_%.lib: $(VIEWS_DIR)/tms_%.spef $(VIEW_SDC) $(VIEW_ODB) flow/views_liberty.tcl
	$(call view_run,liberty_$*,flow/views_liberty.tcl,VIEW_CORNER=$*)

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/tms_%.sdc: constraints/tms_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
