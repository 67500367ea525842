# ------------------------------------------------------------------------------
# Makefile             Build stages of the cdm block
# ------------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW          := build/flow
STAMPS        := $(FLOW)/stamps
LOGS          := $(FLOW)/logs
OPENROAD      := openroad -no_init -no_splash -exit -threads 8
YOSYS         := TMPDIR=/tmp yosys

export TMPDIR := /tmp

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_LISTED    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES     := $(if $(RTL_LISTED),$(wildcard $(RTL_LISTED)),$(wildcard rtl/*.sv))
RTL_MISSING   := $(filter-out $(RTL_FILES),$(RTL_LISTED))

SDC_FILES     := constraints/cdm_func.sdc constraints/cdm_shift.sdc constraints/cdm_common.tcl
SETUP         := flow/setup.tcl
SRAMS         := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS         := $(foreach sram,$(SRAMS),$(FLOW)/views/$(sram).lef $(FLOW)/views/$(sram)_TT_1p8V_25C.lib)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when an input's
# content changes and never for a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@for file in $(filter-out FORCE,$^); do sha256sum "$$file"; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/views:     flow/views.tcl FORCE ; $(stamp)
$(STAMPS)/synth:     $(RTL_FILES) flow/synth.tcl $(SETUP) $(VIEWS) FORCE ; $(stamp)
$(STAMPS)/floorplan: $(FLOW)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                     $(SETUP) $(SDC_FILES) $(VIEWS) FORCE ; $(stamp)
$(STAMPS)/place:     $(FLOW)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/report.tcl $(SETUP) $(SDC_FILES) \
                     $(STAMPS)/place.mode FORCE ; $(stamp)
$(STAMPS)/cts:       $(FLOW)/3_place.odb flow/cts.tcl $(SETUP) $(SDC_FILES) FORCE ; $(stamp)
$(STAMPS)/route:     $(FLOW)/4_cts.odb flow/route.tcl $(SETUP) $(SDC_FILES) FORCE ; $(stamp)
$(STAMPS)/final:     $(FLOW)/5_route.odb flow/finish.tcl $(SETUP) FORCE ; $(stamp)

# The placement mode is an input of the stage too.
PLACE_TIMING_DRIVEN ?= 1
export PLACE_TIMING_DRIVEN
$(STAMPS)/place.mode: FORCE
	@mkdir -p $(STAMPS)
	@echo "timing_driven $(PLACE_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: views synth synth-units floorplan place cts route final check-floorplan check-floorplan-bad ci clean-flow

views:     $(VIEWS)
synth:     $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
place:     $(FLOW)/3_place.odb
cts:       $(FLOW)/4_cts.odb
route:     $(FLOW)/5_route.odb
final:     $(FLOW)/6_final.odb

$(VIEWS) &: $(STAMPS)/views
	@mkdir -p $(LOGS)
	tclsh flow/views.tcl $(FLOW)/views | tee $(LOGS)/0_views.log

$(FLOW)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(if $(RTL_MISSING),@echo "synth: not yet in rtl/: $(RTL_MISSING)")
	RTL_FILES="$(RTL_FILES)" SYNTH_OUT=$@ $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@tail -n 3 $(FLOW)/1_synth.stat

$(FLOW)/reports/synth_units.txt: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(FLOW)/reports
	RTL_FILES="$(RTL_FILES)" SYNTH_OUT=$@ SYNTH_UNITS=1 $(YOSYS) -q -l $(LOGS)/1_synth_units.log -c flow/synth.tcl

synth-units: $(FLOW)/reports/synth_units.txt
	tclsh scripts/unit_cells.tcl $< | tee $(FLOW)/reports/synth_units.rst

$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(FLOW)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

$(FLOW)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

$(FLOW)/5_route.odb: $(STAMPS)/route
	$(OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl

$(FLOW)/6_final.odb: $(STAMPS)/final
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW)/3_place.odb
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# The damaged copy must fail, and on each item that it damages.
check-floorplan-bad: $(FLOW)/3_place.odb
	@if CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(OPENROAD) -log $(LOGS)/check_floorplan_bad.log \
	    scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; fi
	@for item in orientation pin_side halo routing_layers scan_chains utilization; do \
	    grep -q "^FAIL $$item" $(LOGS)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: no failure on $$item"; exit 1; }; done
	@echo "check-floorplan-bad: failed as expected"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(FLOW)
