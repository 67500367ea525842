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
$(STAMPS)/synth:     $(RTL_FILES) flow/synth.tcl flow/replica_map.v $(SETUP) $(VIEWS) FORCE ; $(stamp)
$(STAMPS)/floorplan: $(FLOW)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                     $(SETUP) $(SDC_FILES) $(VIEWS) FORCE ; $(stamp)
$(STAMPS)/place:     $(FLOW)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/report.tcl $(SETUP) $(SDC_FILES) \
                     $(STAMPS)/place.mode FORCE ; $(stamp)
$(STAMPS)/cts:       $(FLOW)/3_place.odb flow/cts.tcl flow/report.tcl $(SETUP) $(SDC_FILES) FORCE ; $(stamp)
$(STAMPS)/groute:    $(FLOW)/4_cts.odb flow/global_route.tcl flow/report.tcl $(SETUP) $(SDC_FILES) $(VIEWS) FORCE ; $(stamp)
$(STAMPS)/route:     $(FLOW)/5_1_grt.odb flow/route.tcl flow/antenna.tcl flow/report.tcl $(SETUP) $(SDC_FILES) FORCE ; $(stamp)
$(STAMPS)/post:      $(FLOW)/5_route.odb flow/post_route.tcl flow/antenna.tcl flow/antenna_buffers.tcl flow/report.tcl \
                     flow/trunk_spacing.tcl eco/extract.tcl $(SETUP) $(SDC_FILES) FORCE ; $(stamp)
$(STAMPS)/clean:     $(FLOW)/5_3_post.odb flow/post_clean.tcl flow/post_verify.tcl flow/antenna.tcl flow/antenna_buffers.tcl \
                     flow/trunk_spacing.tcl $(SETUP) FORCE ; $(stamp)
$(STAMPS)/final:     $(FLOW)/5_route.odb $(FLOW)/5_4_clean.odb flow/finish.tcl flow/net_names.tcl $(SETUP) FORCE ; $(stamp)
$(STAMPS)/gds:       $(FLOW)/6_final.def scripts/stream_gds.py $(VIEWS) FORCE ; $(stamp)

# The placement mode is an input of the stage too.
PLACE_TIMING_DRIVEN ?= 0
export PLACE_TIMING_DRIVEN
$(STAMPS)/place.mode: FORCE
	@mkdir -p $(STAMPS)
	@echo "timing_driven $(PLACE_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: macro-views synth synth-units floorplan place cts groute route post post-clean final gds check-floorplan check-floorplan-bad ci clean-flow

macro-views: $(VIEWS)
synth:     $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
place:     $(FLOW)/3_place.odb
cts:       $(FLOW)/4_cts.odb
groute:    $(FLOW)/5_1_grt.odb
route:     $(FLOW)/5_route.odb
post:      $(FLOW)/5_3_post.odb
post-clean: $(FLOW)/5_4_clean.odb
final:     $(FLOW)/6_final.odb
gds:       $(FLOW)/6_final.gds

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

$(FLOW)/5_1_grt.odb: $(STAMPS)/groute
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/global_route.tcl

$(FLOW)/5_route.odb: $(STAMPS)/route
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/route.tcl

# Post-route repair of slew, capacitance, setup and hold on extracted parasitics, with an incremental
# route of the changed nets, then a second route of its database in a new session with the antenna
# rounds (flow/post_clean.tcl). The final stage reads that database when its route ended without a
# violation, and the route stage's otherwise (flow/finish.tcl).
# The route stage's parasitics at tt come from a session of their own, since extraction drops the
# router's patches from the session that runs it.
$(FLOW)/5_3_post.odb $(FLOW)/5_3_post_max.spef $(FLOW)/5_3_post_min.spef &: $(STAMPS)/post
	EXTRACT_DB=$(FLOW)/5_route.odb EXTRACT_SPEF='$(FLOW)/5_route_{corner}.spef' EXTRACT_CORNERS=tt_025C_1v80 \
	    $(OPENROAD) -log $(LOGS)/5_3_extract.log eco/extract.tcl
	$(OPENROAD) -log $(LOGS)/5_3_post.log flow/post_route.tcl

$(FLOW)/5_4_clean.odb: $(STAMPS)/clean
	rm -f $(FLOW)/5_4_restart.odb
	$(OPENROAD) -log $(LOGS)/5_4_clean.log flow/post_clean.tcl || \
	    { test -f $(FLOW)/5_4_restart.odb && CLEAN_START=$(FLOW)/5_4_restart.odb \
	      $(OPENROAD) -log $(LOGS)/5_4_clean_restart.log flow/post_clean.tcl; }
	VERIFY_PASS=1 $(OPENROAD) -log $(LOGS)/5_4_verify_1.log flow/post_verify.tcl
	VERIFY_PASS=2 $(OPENROAD) -log $(LOGS)/5_4_verify_2.log flow/post_verify.tcl

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v &: $(STAMPS)/final
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

# The kit's cell and SRAM GDS replace the LEF abstracts of the DEF.
KIT_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                 $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
FLOW_LEFS     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                 $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                 $(foreach sram,$(SRAMS),$(FLOW)/views/$(sram).lef)

$(FLOW)/6_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW)/6_final.def --top cdm \
	    --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
	    $(addprefix --gds ,$(KIT_GDS)) --out $@ | tee $(LOGS)/6_gds.log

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
# Scan shift and reset simulations
# ------------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad reset-xcheck-synth random-start random-start-bad

VERIF         := build/verif

scan-shift: $(FLOW)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(FLOW)/6_final.v --build $(VERIF)/scan_shift

# The damaged copy must fail, on the open scan input and on the closed clock gate.
scan-shift-bad: $(FLOW)/6_final.odb
	@mkdir -p $(VERIF)
	@if python3 scripts/scan_shift.py --netlist $(FLOW)/6_final.v --build $(VERIF)/scan_shift_bad \
	    --damage tests/cases/scan_shift_bad.txt | tee $(VERIF)/scan_shift_bad.log; then \
	    echo "scan-shift-bad: the damaged netlist passed"; exit 1; fi
	@grep -q "^chain 3 .* FAIL cannot be traced" $(VERIF)/scan_shift_bad.log || \
	    { echo "scan-shift-bad: no failure on the open scan input"; exit 1; }
	@grep -q "^chain [0-6] .* FAIL .* bits mismatch" $(VERIF)/scan_shift_bad.log || \
	    { echo "scan-shift-bad: no failure behind the clock gate"; exit 1; }
	@echo "scan-shift-bad: failed as expected"

reset-xcheck: $(RTL_FILES) tb/cdm_xcheck_tb.sv
	python3 scripts/reset_xcheck.py --build $(VERIF)/reset_xcheck

# The patched copy must fail on ring_out.
reset-xcheck-bad: $(RTL_FILES) tb/cdm_xcheck_tb.sv
	@mkdir -p $(VERIF)
	@if python3 scripts/reset_xcheck.py --build $(VERIF)/reset_xcheck_bad \
	    --patch tests/cases/xcheck_unreset.patch | tee $(VERIF)/reset_xcheck_bad.log; then \
	    echo "reset-xcheck-bad: the unreset register passed"; exit 1; fi
	@grep -q "^XCHECK UNKNOWN  ring_out " $(VERIF)/reset_xcheck_bad.log || \
	    { echo "reset-xcheck-bad: no failure on ring_out"; exit 1; }
	@echo "reset-xcheck-bad: failed as expected"

# The same reset sequence on the synthesized gates, where unknowns are not hidden by the RTL's if.
reset-xcheck-synth: $(FLOW)/1_synth.v
	python3 scripts/reset_xcheck.py --netlist $(FLOW)/1_synth.v --build $(VERIF)/reset_xcheck_synth

# The stale_start case after both resets at their minimum lengths, from eight random power-up states.
random-start: $(RTL_FILES) tb/cdm_tb.sv tests/cases/stale_start.evt
	python3 scripts/random_start.py --build $(VERIF)/random_start

# The patched copy must fail, and every failing seed on the assertion of the lane copies.
random-start-bad: $(RTL_FILES) tb/cdm_tb.sv tests/cases/stale_start.evt
	@mkdir -p $(VERIF)
	@if python3 scripts/random_start.py --build $(VERIF)/random_start_bad \
	    --patch tests/cases/assert_unqualified.patch | tee $(VERIF)/random_start_bad.log; then \
	    echo "random-start-bad: the unqualified assertion passed"; exit 1; fi
	@failed=$$(grep -c '^seed .* FAIL' $(VERIF)/random_start_bad.log || true); \
	lanes=$$(grep -c -E '^seed .* FAIL assertion cdm_corr\.sv:[0-9]+ in [^ ]*u_corr\.g_lane\[[1-7,]+\]\.g_copy$$' \
	    $(VERIF)/random_start_bad.log || true); \
	test "$$failed" -gt 0 -a "$$failed" -eq "$$lanes" || \
	    { echo "random-start-bad: $$lanes of $$failed failing seeds on the lane copy assertion"; exit 1; }
	@echo "random-start-bad: failed as expected"

# ------------------------------------------------------------------------------
# Clock tree, power and utilization targets
# ------------------------------------------------------------------------------

.PHONY: clock-report clock-report-bad idle-power idle-power-bad idle-breakdown idle-breakdown-bad \
        utilization utilization-bad

OPENROAD_2    := openroad -no_init -no_splash -exit -threads 2
SIGNOFF_SPEF  ?=
TT_SPEF       := $(subst {corner},tt_025C_1v80,$(SIGNOFF_SPEF))

clock-report: $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	CLOCK_SPEF='$(SIGNOFF_SPEF)' $(OPENROAD_2) scripts/clock_report.tcl | tee $(LOGS)/clock_report.txt

# Limits below any tree must fail both figures of both clocks at all three corners, and a missing
# database must fail.
clock-report-bad: $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	@if CLOCK_SPEF='$(SIGNOFF_SPEF)' CLOCK_MAX_INSERTION=0.3 CLOCK_MAX_SKEW=0.01 CLOCK_LOG_DIR=$(LOGS)/clock_bad \
	    $(OPENROAD_2) scripts/clock_report.tcl > $(LOGS)/clock_report_bad.txt 2>&1; then \
	    echo "clock-report-bad: the lowered limits passed"; exit 1; fi
	@test $$(grep -c -E ' (insertion|skew) .* FAIL ' $(LOGS)/clock_report_bad.txt) -eq 12 || \
	    { echo "clock-report-bad: not every figure failed"; exit 1; }
	@if CLOCK_DB=$(FLOW)/missing.odb CLOCK_LOG_DIR=$(LOGS)/clock_bad $(OPENROAD_2) scripts/clock_report.tcl \
	    > $(LOGS)/clock_report_missing.txt 2>&1; then \
	    echo "clock-report-bad: a missing database passed"; exit 1; fi
	@echo "clock-report-bad: failed as expected"

utilization: $(FLOW)/1_synth.v $(FLOW)/2_floorplan.odb $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	$(OPENROAD_2) scripts/utilization.tcl | tee $(LOGS)/utilization.txt

# A target 10 points off must fail the start, and a missing final database must fail.
utilization-bad: $(FLOW)/1_synth.v $(FLOW)/2_floorplan.odb $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	@if UTIL_TARGET=55.0 $(OPENROAD_2) scripts/utilization.tcl > $(LOGS)/utilization_bad.txt 2>&1; then \
	    echo "utilization-bad: a target of 55% passed"; exit 1; fi
	@grep -q -E '^utilization: start .* FAIL$$' $(LOGS)/utilization_bad.txt || \
	    { echo "utilization-bad: the start did not fail"; exit 1; }
	@if UTIL_FINAL_DB=$(FLOW)/missing.odb $(OPENROAD_2) scripts/utilization.tcl > $(LOGS)/utilization_missing.txt 2>&1; then \
	    echo "utilization-bad: a missing final database passed"; exit 1; fi
	@echo "utilization-bad: failed as expected"

idle-power: $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	POWER_SPEF='$(TT_SPEF)' bash scripts/idle_power.sh | tee $(LOGS)/idle_power.txt

# A limit of 0.5% must fail on the same activity, and a missing database must fail. The target does not
# wait for idle-power to pass: the script keeps its simulations and power runs in its work folder and
# reuses them, so a failing ratio still leaves this check to run (run 017).
idle-power-bad: $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	@if POWER_SPEF='$(TT_SPEF)' POWER_LIMIT=0.5 bash scripts/idle_power.sh > $(LOGS)/idle_power_bad.txt 2>&1; then \
	    echo "idle-power-bad: a limit of 0.5% passed"; exit 1; fi
	@grep -q -E '^idle_power: standard cells .* FAIL$$' $(LOGS)/idle_power_bad.txt || \
	    { echo "idle-power-bad: the ratio did not fail"; exit 1; }
	@if POWER_DB=$(FLOW)/missing.odb bash scripts/idle_power.sh > $(LOGS)/idle_power_missing.txt 2>&1; then \
	    echo "idle-power-bad: a missing database passed"; exit 1; fi
	@echo "idle-power-bad: failed as expected"

# Reads the simulations and reports that idle-power left in its work folder.
idle-breakdown: $(FLOW)/6_final.odb
	@mkdir -p $(LOGS)
	POWER_SPEF='$(TT_SPEF)' $(OPENROAD_2) scripts/idle_power_breakdown.tcl | tee $(LOGS)/idle_power_breakdown.txt

# An idle report without its Clock line must fail before the design is read.
BREAKDOWN_BAD := $(LOGS)/idle_power_breakdown_bad
idle-breakdown-bad: $(FLOW)/6_final.odb
	@rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)
	@for file in workload.saif idle.saif power_workload.txt; do ln -s $(abspath $(FLOW)/power)/$$file $(BREAKDOWN_BAD)/$$file; done
	@cp tests/cases/idle_power_no_clock.txt $(BREAKDOWN_BAD)/power_idle.txt
	@if POWER_WORK=$(BREAKDOWN_BAD) $(OPENROAD_2) scripts/idle_power_breakdown.tcl > $(LOGS)/idle_power_breakdown_bad.txt 2>&1; then \
	    echo "idle-breakdown-bad: a report without its Clock line passed"; exit 1; fi
	@grep -q 'no Clock line in' $(LOGS)/idle_power_breakdown_bad.txt || \
	    { echo "idle-breakdown-bad: the missing line was not named"; exit 1; }
	@echo "idle-breakdown-bad: failed as expected"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The flow to GDS, the sign-off command and every project check; a run takes hours.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

clean-flow:
	rm -rf $(FLOW)

# ------------------------------------------------------------------------------
# Flight revision and hand-off views
# ------------------------------------------------------------------------------

-include eco/flight.mk
-include flow/handoff.mk

# ------------------------------------------------------------------------------
# Antenna diode count
# ------------------------------------------------------------------------------

# The route stage's reading of a check_antennas report (flow/antenna.tcl), on an excerpt of run 022's
# report, and on a copy with one ratio unreadable, which must stop it.
.PHONY: antenna-count antenna-count-bad
antenna-count:
	@mkdir -p $(LOGS)
	@ANTENNA_REPORT=tests/cases/antenna_sample.rpt $(OPENROAD_2) scripts/antenna_count.tcl | tee $(LOGS)/antenna_count.txt
	@grep -q '^antenna-count: 3 pins, 3 diodes$$' $(LOGS)/antenna_count.txt || \
	    { echo "antenna-count: the excerpt did not give 3 pins and 3 diodes"; exit 1; }

antenna-count-bad:
	@mkdir -p $(LOGS)
	@if ANTENNA_REPORT=tests/cases/antenna_bad.rpt $(OPENROAD_2) scripts/antenna_count.tcl > $(LOGS)/antenna_count_bad.txt 2>&1; then \
	    echo "antenna-count-bad: a report with an unreadable line passed"; exit 1; fi
	@grep -q 'not read' $(LOGS)/antenna_count_bad.txt || \
	    { echo "antenna-count-bad: the unread line was not named"; exit 1; }
	@echo "antenna-count-bad: failed as expected"
