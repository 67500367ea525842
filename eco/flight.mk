# ------------------------------------------------------------------------------
# flight.mk            Flight revision: ECO, GDS and its own checks
# ------------------------------------------------------------------------------

FLIGHT          := build/flight
FLIGHT_LOGS     := $(FLIGHT)/logs
FLIGHT_SDC      := constraints/cdm_flight_func.sdc constraints/cdm_flight_shift.sdc constraints/cdm_flight.tcl
FLIGHT_OPENROAD := FLOW_DIR=$(FLIGHT) $(OPENROAD_2)

.PHONY: flight flight-gds flight-checks flight-hold-area flight-hold-area-bad flight-transition \
        flight-transition-bad flight-moved flight-moved-bad flight-clock-bad

flight:     $(FLIGHT)/6_flight.odb
flight-gds: $(FLIGHT)/6_flight.gds

$(STAMPS)/flight:     $(FLOW)/6_final.odb eco/flight.tcl eco/extract.tcl flow/trunk_spacing.tcl $(SETUP) $(SDC_FILES) $(FLIGHT_SDC) \
                      $(VIEWS) FORCE ; $(stamp)
$(STAMPS)/flight_post: $(FLIGHT)/5_flight_route.odb flow/post_route.tcl flow/antenna.tcl flow/antenna_buffers.tcl \
                      flow/report.tcl flow/trunk_spacing.tcl eco/extract.tcl $(SETUP) $(FLIGHT_SDC) FORCE ; $(stamp)
$(STAMPS)/flight_clean: $(FLIGHT)/5_flight_post.odb eco/flight_clean.tcl flow/antenna.tcl flow/antenna_buffers.tcl \
                      flow/trunk_spacing.tcl flow/post_route.tcl flow/report.tcl eco/extract.tcl $(SETUP) $(FLIGHT_SDC) \
                      FORCE ; $(stamp)
$(STAMPS)/flight_transition: $(FLIGHT)/5_flight_clean.odb eco/flight_transition.tcl flow/post_route.tcl flow/antenna.tcl \
                      flow/antenna_buffers.tcl flow/report.tcl flow/trunk_spacing.tcl eco/extract.tcl $(SETUP) \
                      $(FLIGHT_SDC) FORCE ; $(stamp)
$(STAMPS)/flight_final: $(FLIGHT)/5_flight_transition.odb eco/flight_final.tcl flow/net_names.tcl $(SETUP) $(FLIGHT_SDC) \
                      FORCE ; $(stamp)
$(STAMPS)/flight_gds: $(FLIGHT)/6_flight.def scripts/stream_gds.py $(VIEWS) FORCE ; $(stamp)

# ------------------------------------------------------------------------------
# ECO on a copy of the base database
# ------------------------------------------------------------------------------

# The base database is copied before anything reads it, so that the base stages never see the ECO.
# Its parasitics are extracted in a session of their own, because extraction drops the router's
# patches from the session that runs it. The ECO ends with a bounded route of the nets that it
# touched (5_flight_route.odb); it repairs on Steiner estimates, before its whole reroute. The base
# flow's post-route stage (flow/post_route.tcl) then repairs transition, setup and hold on that
# route's own extraction under the flight constraints and routes what it changed, with the nets on
# which the router's checker puts a marker above li1 (POST_CHECK_MARKED), into 5_flight_post.odb. A
# new session checks that database and routes its marked nets again, with the antenna rounds and
# buffers (5_flight_clean.odb). Transition rounds then repair transition on the extraction of that
# last routing (5_flight_transition.odb), and the last session adds filler, writes the flight database
# and extracts it.
# When the post-route stage's route stops (DRT-1231 or DRT-0206), the clean-up session routes the nets
# that it left without wires, and the stage's repairs were timed with those nets unwired. The
# post-route stage and the clean-up session then run once more, on the clean-up session's route and
# its own extraction (5_flight_post2.odb, then 5_flight_clean.odb again).
$(FLIGHT)/5_flight_route.odb: $(STAMPS)/flight
	@mkdir -p $(FLIGHT_LOGS)
	ln -sfn ../flow/views $(FLIGHT)/views
	cp $(FLOW)/6_final.odb $(FLIGHT)/0_base.odb
	FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/0_extract.log eco/extract.tcl
	FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/1_flight.log eco/flight.tcl
	@grep '^eco:' $(FLIGHT_LOGS)/1_flight.log

FLIGHT_POST := POST_START=$(FLIGHT)/5_flight_route.odb POST_SPEF='$(FLIGHT)/route_{corner}.spef' \
               POST_SDC=constraints/cdm_flight_func.sdc POST_SLEW_LIMIT=1.0 POST_CLOCK_FROZEN=1 POST_CHECK_MARKED=1

$(FLIGHT)/5_flight_post.odb: $(STAMPS)/flight_post
	EXTRACT_DB=$(FLIGHT)/5_flight_route.odb EXTRACT_SPEF='$(FLIGHT)/route_{corner}.spef' \
	    FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/1_flight_extract.log eco/extract.tcl
	$(FLIGHT_POST) POST_OUT=5_flight_post FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/1_flight_post.log \
	    flow/post_route.tcl
	@grep '^post_route: ' $(FLIGHT_LOGS)/1_flight_post.log | tail -30
	@grep -q '^post_route: clock tree frozen, no clock skew trim' $(FLIGHT_LOGS)/1_flight_post.log
	@grep -q '^post_route: clock tree unchanged at the end' $(FLIGHT_LOGS)/1_flight_post.log

# One clean-up session on the post-route database $(1), logged as $(2), and once more from its restart
# database when its route stops with DRT-1231 (one shell command).
define flight_clean_session
rm -f $(FLIGHT)/5_flight_restart.odb $(FLIGHT_LOGS)/$(2).log $(FLIGHT_LOGS)/$(2)_restart.log && \
{ ECO_CLEAN_INPUT=$(1) FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/$(2).log eco/flight_clean.tcl || \
  { test -f $(FLIGHT)/5_flight_restart.odb && ECO_CLEAN_INPUT=$(1) ECO_CLEAN_START=$(FLIGHT)/5_flight_restart.odb \
    FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/$(2)_restart.log eco/flight_clean.tcl; }; } && \
grep -h '^eco:' $(FLIGHT_LOGS)/$(2).log $$(ls $(FLIGHT_LOGS)/$(2)_restart.log 2>/dev/null)
endef

$(FLIGHT)/5_flight_clean.odb: $(STAMPS)/flight_clean
	rm -f $(FLIGHT)/5_flight_clean1.odb $(FLIGHT)/5_flight_post2.odb $(FLIGHT_LOGS)/2_flight_post2.log
	$(call flight_clean_session,$(FLIGHT)/5_flight_post.odb,2_flight_clean)
	@if grep -q '^post_route: the route stopped with' $(FLIGHT_LOGS)/1_flight_post.log; then \
	    echo "flight: the post-route stage's route stopped, so it runs again on the clean-up session's route"; \
	else \
	    echo "flight: the post-route stage's route ended, so no second round"; \
	fi
	if grep -q '^post_route: the route stopped with' $(FLIGHT_LOGS)/1_flight_post.log; then \
	    cp $(FLIGHT)/5_flight_clean.odb $(FLIGHT)/5_flight_clean1.odb && \
	    EXTRACT_DB=$(FLIGHT)/5_flight_clean1.odb EXTRACT_SPEF='$(FLIGHT)/clean1_{corner}.spef' \
	        FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/2_flight_clean1_extract.log eco/extract.tcl && \
	    $(FLIGHT_POST) POST_START=$(FLIGHT)/5_flight_clean1.odb POST_SPEF='$(FLIGHT)/clean1_{corner}.spef' \
	        POST_OUT=5_flight_post2 FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/2_flight_post2.log \
	        flow/post_route.tcl && \
	    grep '^post_route: ' $(FLIGHT_LOGS)/2_flight_post2.log | tail -30 && \
	    grep -q '^post_route: clock tree frozen, no clock skew trim' $(FLIGHT_LOGS)/2_flight_post2.log && \
	    grep -q '^post_route: clock tree unchanged at the end' $(FLIGHT_LOGS)/2_flight_post2.log && \
	    $(call flight_clean_session,$(FLIGHT)/5_flight_post2.odb,2_flight_post2_clean); \
	fi

# Transition rounds (eco/flight_transition.tcl) on the clean-up session's database and its own
# extraction: each round repairs every pin over 0.9 ns at any corner, routes what it changed, runs the
# antenna steps and extracts its database; the next round reads that. The rounds end when a round's
# extraction has no pin over 0.9 ns, when a round finds nothing to repair (its input stands), or after
# FLIGHT_ROUNDS rounds. A round whose route or antenna steps do not end clean fails the target.
FLIGHT_ROUNDS := 3
FLIGHT_ROUND  := $(FLIGHT_POST) POST_SLEW_GUARD=0.9 POST_REPAIR_DESIGN=0 POST_ROUND=1

$(FLIGHT)/5_flight_transition.odb: $(STAMPS)/flight_transition
	rm -f $(FLIGHT)/5_flight_round*.odb $(FLIGHT)/5_flight_round*.spef $(FLIGHT)/round0_*.spef \
	    $(FLIGHT_LOGS)/4_flight_round*.log $(FLIGHT)/reports/flight_transition_figures.txt
	EXTRACT_DB=$(FLIGHT)/5_flight_clean.odb EXTRACT_SPEF='$(FLIGHT)/round0_{corner}.spef' \
	    FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/4_flight_round0_extract.log eco/extract.tcl
	@db=$(FLIGHT)/5_flight_clean.odb; spef='$(FLIGHT)/round0_{corner}.spef'; rounds=0; \
	for round in $$(seq 1 $(FLIGHT_ROUNDS)); do \
	    log=$(FLIGHT_LOGS)/4_flight_round$$round.log; \
	    echo "flight: transition round $$round on $$(basename $$db)"; \
	    $(FLIGHT_ROUND) POST_START=$$db POST_SPEF="$$spef" POST_OUT=5_flight_round$$round \
	        POST_REPORTS=$(FLIGHT)/reports/round$$round FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $$log \
	        eco/flight_transition.tcl > $(FLIGHT_LOGS)/4_flight_round$$round.out 2>&1 || \
	        { tail -20 $(FLIGHT_LOGS)/4_flight_round$$round.out; exit 1; }; \
	    grep '^post_route: ' $$log | tail -34; \
	    if [ ! -f $(FLIGHT)/5_flight_round$$round.odb ]; then \
	        echo "eco: transition round $$round repaired nothing; $$(basename $$db) stands" \
	            >> $(FLIGHT)/reports/flight_transition_figures.txt; break; fi; \
	    grep -q '^post_route: clock tree unchanged at the end' $$log || \
	        { echo "flight: transition round $$round: no clock tree check"; exit 1; }; \
	    rounds=$$round; db=$(FLIGHT)/5_flight_round$$round.odb; \
	    for pair in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
	        ln -sfn 5_flight_round$${round}_$${pair#*:}.spef $(FLIGHT)/5_flight_round$${round}_$${pair%:*}.spef; done; \
	    spef="$(FLIGHT)/5_flight_round$${round}_{corner}.spef"; \
	    over=$$(sed -n 's/^post_route: \([0-9]*\) pins over .* on the stage.s extraction$$/\1/p' $$log); \
	    test -n "$$over" || { echo "flight: transition round $$round: no count of pins over the guard"; exit 1; }; \
	    echo "eco: transition round $$round: $$over pins over 0.9 ns on its own extraction" \
	        >> $(FLIGHT)/reports/flight_transition_figures.txt; \
	    test "$$over" -gt 0 || break; \
	done; \
	echo "eco: transition rounds written $$rounds, database $$(basename $$db)" >> $(FLIGHT)/reports/flight_transition_figures.txt; \
	cat $(FLIGHT)/reports/flight_transition_figures.txt; \
	cp $$db $@

$(FLIGHT)/6_flight.odb $(FLIGHT)/6_flight.def $(FLIGHT)/6_flight.v &: $(STAMPS)/flight_final
	FLOW_DIR=$(FLIGHT) $(OPENROAD) -log $(FLIGHT_LOGS)/3_flight_final.log eco/flight_final.tcl
	@cat $(FLIGHT)/reports/flight_figures.txt

$(FLIGHT)/6_flight.gds: $(STAMPS)/flight_gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLIGHT)/6_flight.def --top cdm \
	    --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
	    $(addprefix --gds ,$(KIT_GDS)) --out $@ | tee $(FLIGHT_LOGS)/6_gds.log

# ------------------------------------------------------------------------------
# Hold buffers, transition and moved cells
# ------------------------------------------------------------------------------

flight-checks: flight-hold-area flight-hold-area-bad flight-transition flight-transition-bad \
               flight-moved flight-moved-bad flight-clock-bad

flight-hold-area: $(FLOW)/6_final.odb $(FLIGHT)/6_flight.odb
	$(FLIGHT_OPENROAD) scripts/hold_buffer_area.tcl | tee $(FLIGHT_LOGS)/hold_buffer_area.txt

# Surplus hold buffers must fail the flight figure, and a missing database must fail.
flight-hold-area-bad: $(FLOW)/6_final.odb $(FLIGHT)/6_flight.odb
	@if HOLD_DAMAGE=tests/cases/hold_area_bad.tcl $(FLIGHT_OPENROAD) scripts/hold_buffer_area.tcl \
	    > $(FLIGHT_LOGS)/hold_buffer_area_bad.txt 2>&1; then \
	    echo "flight-hold-area-bad: the surplus hold buffers passed"; exit 1; fi
	@grep -q -E '^hold_buffer_area: flight .* FAIL$$' $(FLIGHT_LOGS)/hold_buffer_area_bad.txt || \
	    { echo "flight-hold-area-bad: the flight figure did not fail"; exit 1; }
	@if HOLD_DB=$(FLIGHT)/missing.odb $(FLIGHT_OPENROAD) scripts/hold_buffer_area.tcl \
	    > $(FLIGHT_LOGS)/hold_buffer_area_missing.txt 2>&1; then \
	    echo "flight-hold-area-bad: a missing database passed"; exit 1; fi
	@echo "flight-hold-area-bad: failed as expected"

# The base is held to its own 1.5 ns on its own constraints and parasitics.
# Both figures are written before the target fails on either.
flight-transition: $(FLIGHT)/6_flight.odb
	@status=0; \
	TRANSITION_DB=$(FLIGHT)/0_base.odb TRANSITION_SPEF='$(FLIGHT)/base_{corner}.spef' \
	    TRANSITION_SDC=constraints/cdm_func.sdc TRANSITION_LIMIT=1.5 TRANSITION_LABEL=base \
	    $(FLIGHT_OPENROAD) scripts/core_transition.tcl | tee $(FLIGHT_LOGS)/core_transition_base.txt || status=1; \
	$(FLIGHT_OPENROAD) scripts/core_transition.tcl | tee $(FLIGHT_LOGS)/core_transition_flight.txt || status=1; \
	exit $$status

# Weakened drivers must fail the flight figure, and missing parasitics must fail.
flight-transition-bad: $(FLIGHT)/6_flight.odb
	@if TRANSITION_DAMAGE=tests/cases/transition_bad.tcl $(FLIGHT_OPENROAD) scripts/core_transition.tcl \
	    > $(FLIGHT_LOGS)/core_transition_bad.txt 2>&1; then \
	    echo "flight-transition-bad: the weakened drivers passed"; exit 1; fi
	@grep -q -E '^core_transition: flight .* FAIL$$' $(FLIGHT_LOGS)/core_transition_bad.txt || \
	    { echo "flight-transition-bad: the worst transition did not fail"; exit 1; }
	@if TRANSITION_SPEF='$(FLIGHT)/missing_{corner}.spef' $(FLIGHT_OPENROAD) scripts/core_transition.tcl \
	    > $(FLIGHT_LOGS)/core_transition_missing.txt 2>&1; then \
	    echo "flight-transition-bad: missing parasitics passed"; exit 1; fi
	@echo "flight-transition-bad: failed as expected"

flight-moved: $(FLOW)/6_final.odb $(FLIGHT)/6_flight.odb
	$(FLIGHT_OPENROAD) scripts/cells_moved.tcl | tee $(FLIGHT_LOGS)/cells_moved.txt

# A thirtieth of the cells and one macro moved must fail both figures, and a missing database must fail.
flight-moved-bad: $(FLOW)/6_final.odb $(FLIGHT)/6_flight.odb
	@if MOVED_DAMAGE=tests/cases/moved_bad.tcl $(FLIGHT_OPENROAD) scripts/cells_moved.tcl \
	    > $(FLIGHT_LOGS)/cells_moved_bad.txt 2>&1; then \
	    echo "flight-moved-bad: the moved cells passed"; exit 1; fi
	@grep -q -E '^cells_moved: standard cells .* FAIL$$' $(FLIGHT_LOGS)/cells_moved_bad.txt || \
	    { echo "flight-moved-bad: the standard cells did not fail"; exit 1; }
	@grep -q -E '^cells_moved: macros .* FAIL$$' $(FLIGHT_LOGS)/cells_moved_bad.txt || \
	    { echo "flight-moved-bad: the macro did not fail"; exit 1; }
	@if MOVED_DB=$(FLIGHT)/missing.odb $(FLIGHT_OPENROAD) scripts/cells_moved.tcl \
	    > $(FLIGHT_LOGS)/cells_moved_missing.txt 2>&1; then \
	    echo "flight-moved-bad: a missing database passed"; exit 1; fi
	@echo "flight-moved-bad: failed as expected"

# A clock buffer added in the flight post-route stage must stop it. The damaged run stops before
# the stage writes a report or a database.
flight-clock-bad: $(FLIGHT)/5_flight_route.odb
	@if POST_DAMAGE=tests/cases/clock_trim_bad.tcl $(FLIGHT_POST) POST_OUT=5_flight_post_bad FLOW_DIR=$(FLIGHT) \
	    $(OPENROAD) -log $(FLIGHT_LOGS)/1_flight_post_bad.log flow/post_route.tcl > $(FLIGHT_LOGS)/1_flight_post_bad.out 2>&1; then \
	    echo "flight-clock-bad: the added clock buffer passed"; exit 1; fi
	@grep -q '^post_route: clock tree frozen, no clock skew trim' $(FLIGHT_LOGS)/1_flight_post_bad.log || \
	    { echo "flight-clock-bad: the trim was not skipped"; exit 1; }
	@grep -q 'post_route: the frozen clock tree changed after the trim' $(FLIGHT_LOGS)/1_flight_post_bad.out || \
	    { echo "flight-clock-bad: no failure on the clock tree"; exit 1; }
	@echo "flight-clock-bad: failed as expected"
