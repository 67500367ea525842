# Spittal-CDM crater detection and matching engine

`cdm` is the crater detection and matching engine of a lunar lander's navigation processor. Once per frame
it takes a propagated pose and a catalog tile of up to 128 craters on a 32-bit AXI4-Stream command port,
projects each crater into the camera image, correlates a ternary rim template over a 16 x 16-position
window around each of up to 64 predictions while the 512 x 512 frame streams in, fits a subpixel peak, and
matches the detections against the predictions by Mahalanobis distance with ratio and pairwise-distance
checks. It sends one 64-bit record per window and one end-of-frame record. It is one flat block in the
SkyWater 130 nm high-density cell library (sky130_fd_sc_hd) at 75 MHz, with ten SRAM macros, eight
correlator lanes, and a configuration ring on its own 25 MHz clock.

![Routed cdm block: strip macros in two rows around the central channel, catalog and window-list macros
in the north band](doc/images/cdm_routed.png)

The picture shows the routed block of run 044 (RTL b456e29, commit e05a147, drawn by
`scripts/layout_picture.py` from the final database): SRAM macros in dark blue, the eight lanes in red
and the rest of the correlator in orange, the template in yellow, the peak unit in purple, the scheduler
in teal, the projector and multiplier in blue, the matcher in magenta and the command intake in olive;
cells that synthesis named after no unit, most of the logic, are grey. The routed wires darken each pixel
by the wire they hold.

## Status

The block is not signed off. Run 044's sign-off failed on `electrical` alone, on the slew and capacitance misses that one post-route rule of that run introduced and that commit 75f6504 takes out again; that commit's flow has not been run. Every other check of the sign-off command and every project check passed on run 044's final database.

The RTL froze at commit 9f628a8 (specification, section 1), and three changes have followed, each with
its reason from a report: the timing changes of run 028 (830319a), the seventh clock gate of run 025
(a26a19e), and the scheduler's insertion stage and one-hot head (b456e29), for the last setup misses at
the sign-offs of runs 039 and 040. A later change needs a reason from a report, a review finding or a
failing test.

Run 044 is the latest pass (`runs/042-sram-input-buffers.rst`, sections 2 to 5). Run 042 ran placement
to GDS at 8 threads with buffers at the SRAM inputs, shared clock buffers split at 12 tap buffers, wide
clock nets split, and antenna buffers in the clean-up stage; runs 043 and 044 took its route and ran the
post-route stage again with a clock skew trim, buffers on the heaviest SRAM `dout1` nets, antenna steps
and buffers beside far loads. Synthesis and the floorplan are run 041's, whose stamps matched. Commit
e05a147's files rebuild run 044. Its sign-off gave

    SIGNOFF FAIL cdm (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(36 min at `-j 6`). The run had no pending row at the base level; the `electrical` row was
added after it. `runs/signoff.csv` holds run 044's figures for the base level and run 041a's for the
flight level.

What is closed in run 044: setup at ss in both modes and hold at ss, tt and ff (figures below), the
detailed route and DRC, LVS, parasitics, antennas (no net over the rule), sign-off's `clocks` check
(clock slew at registers and the port registers' clock arrival), equivalence, `rtl`, crossings, the
testbench on the final netlist, IR drop, power, mutants, coverage and goals; and the project's clock
report (insertion and skew of both clocks at ss, tt and ff), scan shift, reset, utilization and
idle-power scripts, each with its bad input failing as it should. What is open:

- `electrical`: 7 slew misses at ss (worst 2.063 ns) and 3 capacitance misses, all on nets that the
  post-route stage's far-load rule of commit de2f426 split: it gave the far loads of four logic gates
  and of one buf_16 buffers of their own, but each gate still drives the long wire to them. Commit
  75f6504 takes the rule out again; the flow of that commit has not been run. Without the rule (run
  043), two pins stayed at 1.531 ns: the clock gates' `GATE` pins on `net1565`, 1,327 um from their
  buf_16, which need a repeater on the wire, not yet in the flow.
- The flight revision: no flight database has passed sign-off. The latest flight sign-off is run
  041a's (`SIGNOFF FAIL cdm_flight`, open: 645 antenna nets, 445 transition misses against 1.0 ns
  and 24 capacitance misses, clock slew 204 ps at tt on 15 pins; setup, hold with 60 ps, routing,
  DRC, LVS, `frozen` and `rtl` passed). The flight ECO now runs the base's post-route stage on its
  route; on run 042's final database (run 042a) that stage's route stopped with DRT-0206, so no
  flight database of runs 042 to 044 exists.
- Closure items C2 (no placement region) and C6 (wire estimates not calibrated in the flow) of the
  design review.

`make views-base` wrote the base revision's twelve hand-off views from run 043's final database and
read each back (`check_views: build/handoff/base, 12 views, PASS`, about 9 minutes), and `make
views-bad` failed as it should. No flight views were built.

The figures below come from run 044 (sign-off on commit e05a147) unless the run column says otherwise.
Figures before routing rest on estimated wires, and all timing rests on the SRAMs' typical-only timing
view, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | +0.553 ns at sign-off in both modes; +0.569 ns after the route stage (run 042's route). Run 041: +0.341 ns | 044 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | met at ss, tt and ff in both modes (worst +0.066 ns) | 044 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 044 |
| Maximum transition on core nets (base) | 1.5 ns | 7 pins over at ss (worst 2.063 ns at the inputs of `slew_load9694` and `slew_load9695`) and 3 capacitance misses (worst `_095061_/Y` 186 fF against 131.8 fF), all from the far-load rule of commit de2f426, which commit 75f6504 takes out. Run 043, without it: 2 pins at 1.531 ns (the two clock gates' `GATE` pins on `net1565`, 1,327 um from their buf_16), no capacitance miss | 044 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained and exceptions pass; the port registers' clock arrival lies within 0.5 ns of the mean (0.366 ns at ss) | 044 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 45.3% at the floorplan, 51.2% final | 044 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,665 cells flat (size passes); corrected in the specification | 044 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90% (18 of 20) | 044 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.47% | 044 |
| Clock insertion at every corner | 3.5 ns | clk 3.453 ns at ss, 1.922 tt, 1.249 ff; ring_clk 2.675, 1.518, 0.993 (own clock report, pass). Run 041: clk 3.546 ns at ss | 044 |
| Clock skew at every corner | 0.7 ns | clk 0.648 ns at ss (after the post-route clock skew trim), 0.371 tt, 0.234 ff; ring_clk 0.457, 0.272, 0.156 (pass). Run 042: clk 0.727 ns at ss, run 043: ring_clk 0.735 ns | 044 |
| Clock slew at register pins | 150 ps at tt | 117.9 ps, 0 pins over (sign-off's clocks check passes). Run 041: 179 ps on 9 pins; run 043: 203.7 ps on 3 pins behind a trim cell | 044 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.38% on VGND (6.88 mV); VPWR passes too | 044 |
| Idle standard-cell power | 15% of full load | 8.77% (4.8458 of 55.2315 mW) | 044 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells | 042 |
| Detailed route | no violation | route stage: 0 after 18 iterations (50.6 min, 8 threads); post-route and clean-up stages end with no router violation; sign-off's routing check passes | 044 |
| Antennas | no violation | 0 nets (run 041: 21): diodes after the route, and buffers beside the pins that diodes do not serve in the post-route and clean-up stages | 044 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs passes, every cell and net matched | 044 |
| Final netlist against the RTL | match | passes (79 of 30,686 points on random cycles), as at runs 041, 041a, 042 and 043; its `tool:` row is removed | 044 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | on run 041's final database, before the ECO: hold +0.388, +0.140 and +0.053 ns at ss, tt and ff against 0.06 ns, worst transition 1.920 ns (4,435 pins over 1.0 ns); after the ECO (run 041a, route clean): hold +0.048 ns and setup +0.529 ns at the flight sign-off, worst transition 1.857 ns (445 pins over at ss; 1.832 ns and 424 on the ECO's own extraction); hold buffers 0.25% of cell area before and after, 0.29% of the standard cells and no macro moved; 645 antenna nets. The flight ECO on run 042's final database with the post-route stage (run 042a) stopped in that stage's route (DRT-0206) | 041a |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function (bit-exact), units, memories, schedule, budgets, floorplan, clocks |
| doc/interface.rst | Ports, stream rules, record and command formats, ring registers, resets |
| doc/design_review.rst | Review findings and the test or run that covers each |
| doc/integration.rst | Outline, pins, power, clocks, budgets and views for the chip that places the block |
| runs/index.rst | Run table and the records of the runs that decided something |
| tests/cases/README.rst | Bench cases |

## Tools

`signoff` (the project's sign-off command, installed on the machine) is required, as are OpenROAD, Yosys
with `read_slang`, Icarus Verilog, Verilator, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy,
and pytest (which `.ci/run` installs). The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: model unit tests, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check and its bad input, the random-start bench runs and their bad input, the flow through placement, the floorplan check and its bad input, the antenna report reader on a sample and a damaged copy, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `post`, `post-clean`, `final`, `gds` | Flow stages; each saves its database under build/flow and is redone only when an input's content changes |
| `make post`, `post-clean` | Post-route stage on the route's extracted parasitics (5_3_post.odb): a clock skew trim (a clkbuf_4 ahead of the registers of a leaf net, within 40 um of each other, whose clock arrives more than 0.65 ns, 0.55 ns for ring_clk, before their clock's latest sink, where slack allows), a buf_4 on each SRAM `dout1` net over 90% of its 27.56 fF limit, repair of slew, capacitance, setup and hold at ss, tt and ff, with a buf_8 halfway along a net whose loads over the slew limit form one cluster more than 800 um from its driver, buffers beside such loads where the driver is a buffer at its largest size, and drivers upsized otherwise, an incremental route of the changed nets, which keep the route stage's guides where their pins still lie inside them, and antenna steps (a buf_8 beside each pin over the rule on met1 or met2 or that needs more than 4 diodes, diodes for the rest); a route that stops with DRT-1231 or DRT-0206 is left to the next stage. Then, in new sessions, the router's checker, a route of the marked nets and of nets without a wire, a diode round and two antenna steps (5_4_clean.odb; a route that stops with DRT-1231 is run again in a new session from 5_4_restart.odb), and two more checks that route again any net with a marker above li1; the final stage reads 5_4_clean.odb when its route ends clean and renames nets that share a cell's name |
| `make signoff` | The flow to GDS, `signoff run signoff/cdm.toml --record` and beside it every project check below, then the flight revision (`make flight-gds`, bounded at 150 min), `signoff run signoff/cdm_flight.toml --record`, its checks and both revisions' hand-off views. `GROUTE_SETUP_FLOOR`, `FLOW_DROUTE_ITERS` and `FLOW_ANTENNA_ROUNDS` in the environment change the global-route stage's setup floor and bound the detailed router's iterations and the antenna rounds for one pass |
| `make flight`, `flight-gds`, `flight-checks` | The flight-revision ECO on a copy of the base's final database (build/flight) in four sessions: the ECO, which routes every signal net again with the clock legs kept, with a first route bounded at 40 iterations (5_flight_route.odb), the base's post-route stage on that route's extraction under the flight constraints with the clock tree frozen (`POST_CLOCK_FROZEN=1`: no skew trim and no diode on a clock pin, and the stage stops if a clock net's pins or a clock driver change; 5_flight_post.odb), the checker and a bounded route of the marked nets with the antenna rounds and steps, restarted in a new session after DRT-1231, no clock pin taking a diode (5_flight_clean.odb), then filler, the flight database and its extraction (6_flight.odb); its GDS; its hold-buffer area, core transition and moved-cell checks with their bad inputs; and `flight-clock-bad`, the post-route stage on the flight route with a clock buffer added (tests/cases/clock_trim_bad.tcl), which must stop on the clock tree |
| `make views`, `views-base`, `views-flight`, `views-bad` | Hand-off views of each revision (GDS, LEF abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode) under build/handoff, each read back by the tool that consumes it; the bad target damages a copy |
| `make scan-shift`, `scan-shift-bad` | Traces the eight scan chains in the final netlist and shifts a pattern through all of them; the bad target damages a copy |
| `make reset-xcheck`, `reset-xcheck-bad`, `reset-xcheck-synth` | Four-state Icarus simulation: no control output unknown after both resets (RTL, damaged RTL, synthesized netlist) |
| `make random-start` | Verilator runs of the testbench's `stale_start` case from eight random power-up states, both resets at their minimum lengths: every run must end with BENCH PASS and no failed assertion |
| `make random-start-bad` | The same runs with the correlator's lane copy assertion checked on every edge (a patched copy of the RTL); every failing seed must fail on that assertion |
| `make clock-report`, `clock-report-bad` | Largest clock insertion delay and skew over all sinks, one corner a session, against 3.5 and 0.7 ns |
| `make utilization`, `utilization-bad` | Starting utilization against 45% |
| `make idle-power`, `idle-power-bad` | Standard-cell power of the idle run against 15% of the workload run, from gate-level activity |
| `make idle-breakdown`, `idle-breakdown-bad` | The idle and full-load power by clock branch, from the idle-power run's activity |
| `make check-floorplan`, `check-floorplan-bad` | Holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 15 minutes for commit 18ea04e on a clean clone
(11 passed), beside other runs, most of it the placement and the mutants.
Run 042 took 6 minutes for placement, 4 for the clock tree, 13 for the global-route stage, 81 for the
route stage (51 of them the detailed route and 27 the two antenna rounds), 20 for the post-route stage
and 16 for the clean-up stage at 8 threads, and a few for the finish and GDS. Runs 043 and 044 took
about 30 minutes each from the post-route stage to GDS, and each sign-off about 35 minutes at `-j 6`,
beside the project checks.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
