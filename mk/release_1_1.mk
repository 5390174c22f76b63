# Upolu-BRX release 1.1

# The Makefile of commit 3652fed includes this file. The sources now hold the
# patches below, so no later Makefile includes it.

RELEASE_1_1 := build/release_1_1
RELEASE_1_1_BUILD := build/$(DESIGN)_1_1
RELEASE_1_1_FOLDERS := rtl model tb tests sim doc
RELEASE_1_1_SOURCES := design.json $(shell find $(RELEASE_1_1_FOLDERS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)

# Patches on release 1.0's sources, applied in this order
RELEASE_1_1_PATCHES := eco/release_1_1_rtl.patch eco/release_1_1_bench.patch

# Run a release 1.1 step with its log and its time
define release_run
	@mkdir -p $(RELEASE_1_1_BUILD)/logs $(RELEASE_1_1_BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(RELEASE_1_1_BUILD)/logs/$(1).log; \
	echo "== $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_1_1_BUILD)/logs/times.txt
endef

.PHONY: release-1-1 synth-1-1

release-1-1: $(RELEASE_1_1)/design.json
synth-1-1: $(RELEASE_1_1_BUILD)/1_synth.v

# Copy inputs
# A listed patch that is missing stops the copy here.
$(RELEASE_1_1_BUILD)/source.stamp: FORCE
	@for patch in $(RELEASE_1_1_PATCHES); do \
	    test -f $$patch || { echo "release 1.1: $$patch is missing"; exit 1; }; done
	$(call stamp,$(RELEASE_1_1_SOURCES) $(RELEASE_1_1_PATCHES) scripts/relocate_design.py,$(RELEASE_1_1_PATCHES))

# Copy release 1.0's sources and patch them
# The copy is made beside its place and moved there only once it is whole,
# so a failed patch leaves no copy that make or signoff could take as done.
# Paths in a design description are read from the project's root, so the
# copy's description names its files with the copy's folder in front.
$(RELEASE_1_1)/design.json: $(RELEASE_1_1_BUILD)/source.stamp
	rm -rf $(RELEASE_1_1) $(RELEASE_1_1).tmp
	mkdir -p $(RELEASE_1_1).tmp
	cp --parents $(RELEASE_1_1_SOURCES) $(RELEASE_1_1).tmp/
	@for patch in $(RELEASE_1_1_PATCHES); do \
	    echo "release 1.1: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(RELEASE_1_1).tmp < $$patch; done
	python3 scripts/relocate_design.py $(RELEASE_1_1).tmp $(RELEASE_1_1) $(RELEASE_1_1_FOLDERS)
	mv $(RELEASE_1_1).tmp $(RELEASE_1_1)

# Synthesis inputs
RELEASE_1_1_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(RELEASE_1_1)/design.json"))["files"] if f.startswith("$(RELEASE_1_1)/rtl/")))')

$(RELEASE_1_1_BUILD)/synth.stamp: $(RELEASE_1_1)/design.json FORCE
	@test -n "$(RELEASE_1_1_RTL)" || { echo "release 1.1: no RTL in $(RELEASE_1_1)/design.json"; exit 1; }
	$(call stamp,$(RELEASE_1_1_RTL) flow/synth.tcl,$(RELEASE_1_1_RTL))

# Synthesize the patched RTL with release 1.0's script
$(RELEASE_1_1_BUILD)/1_synth.v: $(RELEASE_1_1_BUILD)/synth.stamp $(LIB_DIR)/unpacked
	$(call release_run,1_synth,BUILD_DIR=$(RELEASE_1_1_BUILD) RTL_FILES="$(RELEASE_1_1_RTL)" yosys -c flow/synth.tcl)
	mv $@.tmp $@

# Counter ECO on the recovered database
# The release 1.1 database is the leakage recovery's with the saturation
# added by hand-mapped cells in the fill beside the counters, and only the
# changed nets routed around the others' wires.
RELEASE_1_1_ECO_ENV := START_ODB=$(ECO_BUILD)/6_final.odb START_SPEF=$(ECO_BUILD)/6_final.spef \
    ECO_DIR=$(RELEASE_1_1_BUILD)

.PHONY: eco-1-1 eco-1-1-targets eco-1-1-released

eco-1-1: $(RELEASE_1_1_BUILD)/6_final.gds

$(RELEASE_1_1_BUILD)/eco.stamp: FORCE
	$(call stamp,eco/counters_patch.tcl eco/counters_route.py flow/libraries.tcl constraints/upolu_brx.func.sdc)
$(RELEASE_1_1_BUILD)/check.stamp: FORCE
	$(call stamp,eco/counters_extract.tcl eco/counters_timing.tcl flow/libraries.tcl constraints/upolu_brx.func.sdc)

# Add and place the cells
$(RELEASE_1_1_BUILD)/8_1_patch.odb: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef $(RELEASE_1_1_BUILD)/eco.stamp
	$(call release_run,8_1_patch,$(RELEASE_1_1_ECO_ENV) $(OPENROAD) eco/counters_patch.tcl)

# Route the changed nets in a scratch database, copy their wires and check
# them, until no new marker is left near the change
# The start's DEF, written for its GDS, is what every other net is held to.
$(RELEASE_1_1_BUILD)/8_3_splice.odb: $(RELEASE_1_1_BUILD)/8_1_patch.odb
	$(call release_run,8_2_route,$(RELEASE_1_1_ECO_ENV) $(PYROAD) eco/counters_route.py route $(ECO_BUILD)/6_final.odb)
	$(call release_run,8_4_compare,$(RELEASE_1_1_ECO_ENV) $(PYROAD) eco/counters_route.py compare $(ECO_BUILD)/6_final.def)

# Extract in a session of its own
$(RELEASE_1_1_BUILD)/6_final.spef: $(RELEASE_1_1_BUILD)/8_3_splice.odb $(RELEASE_1_1_BUILD)/check.stamp
	$(call release_run,8_5_extract,ECO_DIR=$(RELEASE_1_1_BUILD) $(OPENROAD) eco/counters_extract.tcl)

# Mend setup by Vt, time the result and write the netlist
# A Vt swap keeps every wire, so the extraction stands for the result.
$(RELEASE_1_1_BUILD)/6_final.odb: $(RELEASE_1_1_BUILD)/6_final.spef
	$(call release_run,8_6_timing,ECO_DIR=$(RELEASE_1_1_BUILD) $(OPENROAD) eco/counters_timing.tcl)
	mv $(RELEASE_1_1_BUILD)/8_6_mended.odb $@

# Stream the layout
$(RELEASE_1_1_BUILD)/gds.stamp: FORCE
	$(call stamp,flow/gds.tcl flow/gds.py)

$(RELEASE_1_1_BUILD)/6_final.gds: $(RELEASE_1_1_BUILD)/6_final.odb $(RELEASE_1_1_BUILD)/gds.stamp
	$(call release_run,8_7_def,ODB_FILE=$< DEF_FILE=$(RELEASE_1_1_BUILD)/6_final.def $(OPENROAD) flow/gds.tcl)
	$(call release_run,8_8_gds,$(KLAYOUT_PYTHON) flow/gds.py $(RELEASE_1_1_BUILD)/6_final.def $@.tmp)
	mv $@.tmp $@

# Hold the release 1.1 database to the targets, the RVT floor included
eco-1-1-targets: $(RELEASE_1_1_BUILD)/6_final.odb
	$(call release_run,targets,ODB=$(RELEASE_1_1_BUILD)/6_final.odb FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb \
	    REPORT_DIR=$(RELEASE_1_1_BUILD)/reports SPEF_SS=$(RELEASE_1_1_BUILD)/6_final.spef \
	    SPEF_FF=$(RELEASE_1_1_BUILD)/6_final.spef RECOVERED=1 $(OPENROAD) scripts/report_targets.tcl)

# List the nets that the ECO released and routed again, for the except list
# of signoff/upolu_brx_1_1.toml: a rebuild whose clock tree stage mirrors
# differently releases other nets (repeatability record)
eco-1-1-released: $(RELEASE_1_1_BUILD)/6_final.gds
	python3 scripts/released_nets.py $(ECO_BUILD)/6_final.def $(RELEASE_1_1_BUILD)/6_final.def \
	    $(RELEASE_1_1_BUILD)/changed_nets.txt

# Draw the release 1.1 layout for the README
.PHONY: picture-1-1
picture-1-1: runs/upolu_brx_release_1_1.png
build/pictures/release_1_1_grid.json: $(RELEASE_1_1_BUILD)/6_final.odb flow/picture.py
	@mkdir -p $(@D)
	$(PYROAD) flow/picture.py grid $< $@
runs/upolu_brx_release_1_1.png: $(RELEASE_1_1_BUILD)/6_final.gds build/pictures/release_1_1_grid.json flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py gds $< $@ build/pictures/release_1_1_grid.json
