# Upolu-BRX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
# A step that fails leaves no output that a later make could take as done:
# in route run 8 the counter ECO's route failed after its last round, and the
# target report then extracted and timed the spliced database that it left
.DELETE_ON_ERROR:

DESIGN := upolu_brx
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow

# Tool runs use eight threads; see the developers' notes on repeatability
THREADS := 8

export FLOW_HOME THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(BUILD)
export LIB_DIR := $(BUILD)/lib
export TMPDIR := /tmp

# RTL in the order of design.json, else the package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
PYROAD := openroad -python -no_splash -exit

# Rewrite a stamp only when the hash of its inputs changes
# A fresh checkout has new file dates, so the stages follow content, not time.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Run a step with its log and its time
define run
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(BUILD)/logs/$(1).log; \
	echo "== $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

.PHONY: synth floorplan global place cts grt route route-eco final ci-flow ci xcheck picture clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
route-eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb

# Stage inputs
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES))
$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,flow/floorplan.tcl flow/libraries.tcl flow/macros.tcl flow/pdn.tcl flow/pins.py flow/scan.py)
$(BUILD)/global.stamp: FORCE
	$(call stamp,flow/global_place.tcl flow/libraries.tcl flow/density.tcl constraints/upolu_brx.func.sdc)
$(BUILD)/stitch.stamp: FORCE
	$(call stamp,flow/scan.py)
$(BUILD)/place.stamp: FORCE
	$(call stamp,flow/place.tcl flow/libraries.tcl flow/density.tcl constraints/upolu_brx.func.sdc)
$(BUILD)/cts.stamp: FORCE
	$(call stamp,flow/cts.tcl flow/libraries.tcl flow/density.tcl constraints/upolu_brx.func.sdc)
$(BUILD)/grt.stamp: FORCE
	$(call stamp,flow/global_route.tcl flow/libraries.tcl constraints/upolu_brx.func.sdc)
$(BUILD)/route.stamp: FORCE
	$(call stamp,flow/detail_route.tcl)
$(BUILD)/eco.stamp: FORCE
	$(call stamp,flow/eco_extract.tcl flow/eco.tcl flow/libraries.tcl constraints/upolu_brx.func.sdc)
$(BUILD)/final.stamp: FORCE
	$(call stamp,flow/final.tcl flow/clock_slew.tcl flow/clock_timing.tcl flow/libraries.tcl constraints/upolu_brx.func.sdc)

# Unpack the slow-corner Liberty for Yosys and ABC
$(LIB_DIR)/unpacked:
	@mkdir -p $(LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz; do \
	    zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz); done
	cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/
	touch $@

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp $(LIB_DIR)/unpacked
	$(call run,1_synth,yosys -c flow/synth.tcl)
	mv $@.tmp $@

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.stamp
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call run,2_2_pins,$(PYROAD) flow/pins.py $(BUILD)/2_1_floorplan.odb $(BUILD)/2_2_pins.odb)
	$(call run,2_3_scan_swap,$(PYROAD) flow/scan.py swap $(BUILD)/2_2_pins.odb $@.tmp)
	mv $@.tmp $@

$(BUILD)/3_1_global.odb: $(BUILD)/2_floorplan.odb $(BUILD)/global.stamp
	$(call run,3_1_global,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global.odb $(BUILD)/stitch.stamp
	$(call run,3_2_scan_stitch,$(PYROAD) flow/scan.py stitch $< $@.tmp)
	mv $@.tmp $@

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb $(BUILD)/place.stamp
	$(call run,3_3_place,$(OPENROAD) flow/place.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.stamp
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/grt.stamp
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/route.stamp
	$(call run,5_2_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/eco.stamp
	$(call run,5_3_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_3_eco,$(OPENROAD) flow/eco.tcl)

$(BUILD)/6_final.odb: $(BUILD)/5_3_eco.odb $(BUILD)/final.stamp
	$(call run,6_final,$(OPENROAD) flow/final.tcl)
	$(call run,6_1_clock_slew,$(OPENROAD) flow/clock_slew.tcl)
	$(call run,6_1_timing,$(OPENROAD) flow/clock_timing.tcl)

# Flow through global placement, held to the constraints and the floorplan
ci-flow: $(BUILD)/3_2_scan.odb
	$(call run,ci_checks_func,MODE=func $(OPENROAD) flow/checks.tcl)
	$(call run,ci_checks_shift,MODE=shift $(OPENROAD) flow/checks.tcl)
	$(call run,ci_floorplan,$(PYROAD) scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/3_2_scan.odb)

# Run what CI runs
# The README's test command: model self-tests, the four-state reset check,
# bench, coverage and mutants, then the flow through global placement and
# the early sign-off on it
ci:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) xcheck
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan.odb

# Four-state reset check of the RTL in Icarus
xcheck:
	scripts/reset_xcheck.sh

# Draw the placed layout for the README and the run records
picture: runs/upolu_brx_place.png
runs/upolu_brx_place.png: $(BUILD)/3_place.odb flow/picture.py
	$(PYROAD) flow/picture.py export $< $(BUILD)/3_place_outlines.json
	python3 flow/picture.py draw $(BUILD)/3_place_outlines.json $@

clean-flow:
	rm -rf $(BUILD)

FORCE:

-include mk/model.mk
-include mk/eco.mk
-include mk/views.mk

# Stream the final layout with the kit's cell layouts
.PHONY: gds
gds: $(BUILD)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/gds.stamp: FORCE
	$(call stamp,flow/gds.tcl flow/gds.py)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/gds.stamp
	$(call run,6_2_def,ODB_FILE=$< DEF_FILE=$(BUILD)/6_final.def $(OPENROAD) flow/gds.tcl)
	$(call run,6_3_gds,$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/6_final.def $@.tmp)
	mv $@.tmp $@

# Flush every scan chain of a database in shift mode
ODB ?= $(BUILD)/6_final.odb
SCAN_FLUSH_DIR := build/scan_flush/$(notdir $(patsubst %/,%,$(dir $(ODB))))

.PHONY: scan-flush
scan-flush:
	@mkdir -p $(SCAN_FLUSH_DIR)
	SCAN_ODB=$(ODB) SCAN_NETLIST=$(SCAN_FLUSH_DIR)/$(DESIGN).v $(OPENROAD) scripts/scan_netlist.tcl \
	    2>&1 | tee $(SCAN_FLUSH_DIR)/netlist.log
	python3 -u scripts/scan_flush.py $(SCAN_FLUSH_DIR)/$(DESIGN).v 2>&1 | tee $(SCAN_FLUSH_DIR)/scan_flush.log

# Measure the targets that the sign-off command does not
# RECOVERED=1 holds the RVT floor, which only the leakage recovery meets.

.PHONY: targets
targets:
	$(call run,targets,ODB=$(ODB) REPORT_DIR=$(BUILD)/reports RECOVERED=$(RECOVERED) $(OPENROAD) scripts/report_targets.tcl)

# Full sign-off from a clean checkout
# The closed layout is built to GDS and signed off while the leakage
# recovery runs on it, and the recovered layout is signed off in turn.
# The project's own checks and the hand-off views follow. Every check runs
# even when one before it fails, and the target fails if any of them did.
# SIGNOFF_ARGS passes --record or --release to the two sign-off runs.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: $(BUILD)/6_final.gds
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff/$(DESIGN).log 2>&1 & closed=$$!; \
	$(MAKE) eco || status=1; \
	signoff run signoff/$(DESIGN)_leakage.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$closed || status=1; \
	cat build/signoff/$(DESIGN).log; \
	$(MAKE) scan-flush ODB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) scan-flush ODB=$(BUILD)_leakage/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) targets ODB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) eco-targets || status=1; \
	$(MAKE) vt-report || status=1; \
	$(MAKE) views || status=1; \
	if [ $$status = 0 ]; then echo "Own checks passed; each sign-off verdict is the last line of its run"; \
	else echo "A check failed"; fi; \
	exit $$status

# Draw the routed layout and the global route usage for the run records
PICTURES := build/pictures

.PHONY: route-picture
route-picture: runs/upolu_brx_route.png runs/upolu_brx_recovered.png runs/upolu_brx_congestion.png
$(PICTURES)/%_grid.json: $(BUILD)/%.odb flow/picture.py
	@mkdir -p $(@D)
	$(PYROAD) flow/picture.py grid $< $@
runs/upolu_brx_route.png: $(BUILD)/6_final.gds $(PICTURES)/6_final_grid.json flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py gds $< $@ $(PICTURES)/6_final_grid.json
runs/upolu_brx_recovered.png: $(BUILD)_leakage/6_final.gds $(PICTURES)/6_final_grid.json flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py gds $< $@ $(PICTURES)/6_final_grid.json
runs/upolu_brx_congestion.png: $(BUILD)/5_1_route.guide $(PICTURES)/5_1_grt_grid.json flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py congestion $< $@ $(PICTURES)/5_1_grt_grid.json $(BUILD)/logs/5_1_grt.log
