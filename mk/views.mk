# Upolu-BRX hand-off views

# Source database
# The views come from the leakage ECO's database unless VIEWS_ODB names
# another. Its SPEF and GDS are taken from beside it unless VIEWS_SPEF and
# VIEWS_GDS name them.
VIEWS_ODB ?= build/$(DESIGN)_leakage/6_final.odb
VIEWS_SPEF ?= $(dir $(VIEWS_ODB))6_final.spef
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds

VIEWS := build/views
VIEWS_WORK := $(VIEWS)/work
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef .func.sdc .shift.sdc _ss_late.lib _ss_early.lib _ff_late.lib _ff_early.lib)
VIEWS_ENV := VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF)

# Run a view step with its log and its time
define views_run
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "== views $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(VIEWS_WORK)/logs/$(1).log; \
	echo "== views $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_WORK)/logs/times.txt
endef

.PHONY: views views-compare

views: $(VIEWS_WORK)/checked

# View inputs
$(VIEWS_WORK)/source.stamp: $(VIEWS_ODB) $(VIEWS_SPEF) FORCE
	$(call stamp,$(VIEWS_ODB) $(VIEWS_SPEF))
$(VIEWS_WORK)/gds.stamp: $(VIEWS_GDS) FORCE
	$(call stamp,$(VIEWS_GDS))
$(VIEWS_WORK)/layout.stamp: FORCE
	$(call stamp,flow/views_layout.tcl)
$(VIEWS_WORK)/sdc.stamp: FORCE
	$(call stamp,flow/views_sdc.tcl flow/libraries.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc)
$(VIEWS_WORK)/model.stamp: FORCE
	$(call stamp,flow/views_model.tcl flow/views_liberty.py flow/views_corner.tcl constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc)
$(VIEWS_WORK)/check.stamp: FORCE
	$(call stamp,scripts/check_views.tcl flow/views_corner.tcl scripts/check_views_gds.py scripts/route_abstract.tcl)

# Copy the layout and the parasitics
# The kit's extraction rules hold one process corner, so one SPEF serves
# both timing corners.
$(VIEWS)/$(DESIGN).gds: $(VIEWS_WORK)/gds.stamp
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@
$(VIEWS)/$(DESIGN).spef: $(VIEWS_WORK)/source.stamp
	cp $(VIEWS_SPEF) $@.tmp
	mv $@.tmp $@

# Write the abstract and the netlist
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(VIEWS_WORK)/source.stamp $(VIEWS_WORK)/layout.stamp
	$(call views_run,layout,$(VIEWS_ENV) $(OPENROAD) flow/views_layout.tcl)

# Write each mode's constraints
$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS_WORK)/source.stamp $(VIEWS_WORK)/sdc.stamp
	$(call views_run,sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl)

# Write each corner's models in a session of its own
# The session writes OpenSTA's model and times the ports again with the
# block's on-chip variation, and a second one times the checks in shift
# mode. The Python step then puts the worse figures into a late library,
# read for setup, and an early one, read for hold.
$(VIEWS)/$(DESIGN)_%_late.lib $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS_WORK)/source.stamp $(VIEWS_WORK)/model.stamp
	$(call views_run,model_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=func $(OPENROAD) flow/views_model.tcl)
	$(call views_run,model_$*_shift,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=shift $(OPENROAD) flow/views_model.tcl)
	$(call views_run,liberty_$*,python3 -u flow/views_liberty.py $(VIEWS_WORK)/$(DESIGN)_$*.written.lib \
	    $(VIEWS_WORK)/$(DESIGN)_$*.ports.tsv $(VIEWS)/$(DESIGN)_$*_late.lib $(VIEWS)/$(DESIGN)_$*_early.lib \
	    $(VIEWS_WORK)/$(DESIGN)_$*.shift.ports.tsv)

# Read every view back in the tool that uses it
$(VIEWS_WORK)/checked: $(VIEW_FILES) $(VIEWS_WORK)/check.stamp
	@rm -f $@
	$(call views_run,check_func,VIEWS_DIR=$(VIEWS) VIEWS_MODE=func $(OPENROAD) scripts/check_views.tcl)
	$(call views_run,check_shift,VIEWS_DIR=$(VIEWS) VIEWS_MODE=shift $(OPENROAD) scripts/check_views.tcl)
	$(call views_run,check_gds,$(KLAYOUT_PYTHON) scripts/check_views_gds.py $(VIEWS))
	$(call views_run,check_route,VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/route_abstract.tcl)
	@touch $@
	@echo "Views: all views in $(VIEWS) read back"

# Compare the models' port timing with the block's
# Every timed port is compared in functional mode, and every scan port in
# shift mode. COMPARE_PORTS=listed compares 17 ports in
# functional mode instead and prints their table.
COMPARE_PORTS ?= all
views-compare: $(VIEWS_WORK)/checked
	COMPARE_PORTS=$(COMPARE_PORTS) python3 -u scripts/compare_views.py $(VIEWS) $(VIEWS_WORK)/compare
