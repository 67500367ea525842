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

The picture shows the routed block of run 046 (RTL 7367b6c, commit f6b26f1, drawn by
`scripts/layout_picture.py` from the final database): SRAM macros in dark blue, the eight lanes in red
and the rest of the correlator in orange, the template in yellow, the peak unit in purple, the scheduler
in teal, the projector and multiplier in blue, the matcher in magenta and the command intake in olive;
cells that synthesis named after no unit, most of the logic, are grey. The routed wires darken each pixel
by the wire they hold.

## Status

Both revisions are signed off. Both sign-offs ran in the checkout at commit abbced2:

    SIGNOFF PASS cdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_flight: 30 passed; not applicable: rebuilt, levels, faults, record

The base revision is run 046's final database. Run 045 ran every stage from synthesis at 8 threads on
commit 96b046b (`runs/045-frozen-flight-clock-tree.rst`), and run 046 ran the post-route, clean-up and
final stages and GDS on its route. The flow at commit abbced2 rebuilds that database byte for byte
from the route (run 048: the post-route and clean-up stages ran again, both databases came out
identical, and the final stage's stamp matched; `runs/048-flight-transition-rounds.rst`). Its
sign-off above is run 048's (`signoff run signoff/cdm.toml --record -j 6`, 46 min, beside the flight
run).

The flight revision is run 048a's flight database (`make flight-gds` at commit abbced2 on run 046's
final database, 8 threads): the flight ECO, the post-route stage on its route, the clean-up session,
then transition rounds that repair every pin over 0.9 ns on the extraction of the last routing and
route what they change, until a round's extraction has none (`eco/flight_transition.tcl`). Its
sign-off above is run 048a's (`signoff run signoff/cdm_flight.toml --record -j 6`, 50 min, beside the
flight checks, the flight views and a CI run; `runs/048a-flight-signoff.txt`). `runs/signoff.csv`
holds run 048's figures for the base level and run 048a's for the flight level.

The RTL froze at commit 9f628a8 (specification, section 1), and four changes have followed, each with
its reason from a report or a failing test: the timing changes of run 028 (830319a), the seventh clock
gate of run 025 (a26a19e), the scheduler's insertion stage and one-hot head (b456e29), for the last
setup misses at the sign-offs of runs 039 and 040, and the lane copy assertion of the correlator
(7367b6c), which failed after power-up while the design was right. That last change is to an assertion
only: the synthesized netlist is byte-identical to that of b456e29's RTL. A later change needs a reason
from a report, a review finding or a failing test.

What is closed in the base revision: setup at ss in both modes and hold at ss, tt and ff, slew,
capacitance and fanout, the detailed route, DRC and LVS, parasitics, antennas, sign-off's `clocks`
check (clock slew at registers and the port registers' clock arrival), equivalence, `rtl`, crossings,
the testbench on the final netlist, IR drop, power, mutants, coverage and goals. The project's checks
passed on the same database (run 046), each bad input failing as it should: the clock report
(insertion and skew of both clocks at ss, tt and ff), scan shift, the reset checks, the random-start
runs, utilization, idle power and its breakdown, and the base hand-off views (`check_views:
build/handoff/base, 12 views, PASS`).

What is closed in the flight revision (run 048a): every sign-off check, `frozen` (4 of 4: logic, clock
tree, pins and outline unchanged from the base) and `electrical` among them: no pin over the
1.0 ns transition limit at any corner in either mode, setup +0.478 ns and hold +0.057 ns. On the flow's
own extraction the worst transition is 0.904 ns (`flight-transition`: `core_transition: flight worst
0.904 ns (limit 1.000 ns), 0 pins over the SDC limit PASS`). The flight checks passed, each bad input
failing as it should: hold-buffer area 0.31% of cell area against 8%, 0.29% of the standard cells moved
(296 of 100,575) against 2% and no macro, transition, and `flight-clock-bad`; the flight hand-off views
passed (`check_views: build/handoff/flight, 12 views, PASS`).

What is open:

- Setup on the flight database is +0.478 ns at sign-off against the base's +0.612 ns; the fall came in
  the flight post-route stage (+0.620 ns on the ECO's route, +0.489 ns after the stage) and was not
  traced.
- The post-route stage's path for a route that stops with DRT-0206 (its database from before the route,
  extracted in a new session) has not run in a build: no route stopped in runs 047 to 048a.
- Comments of `eco/flight.tcl` still name the runs that found their reasons; editing them would run the
  flight ECO again.
- Closure items C2 (no placement region) and C6 (wire estimates not calibrated in the flow) of the
  design review.

The figures below come from run 046 (the files of commit f6b26f1) unless the run column says otherwise.
Figures before routing rest on estimated wires, and all timing rests on the SRAMs' typical-only timing
view, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | +0.612 ns at sign-off in func (+7.00 ns in shift); +0.630 ns after the route stage (run 045's route) | 046 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | +0.405, +0.134 and +0.073 ns at ss, tt and ff in both modes | 046 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 046 |
| Maximum transition on core nets (base) | 1.5 ns | 0 pins over at any corner, 0 capacitance misses (sign-off's electrical check passes). Run 045: 3 pins at up to 1.508 ns on `net7969`, 1,800 um from its buf_16 | 046 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained and exceptions pass; the port registers' clock arrival lies within 0.5 ns of the mean (0.340 ns at ss) | 046 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 45.3% at the floorplan, 51.2% final | 046 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,665 cells flat (size passes); corrected in the specification | 046 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90% (18 of 20) | 046 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.47% | 046 |
| Clock insertion at every corner | 3.5 ns | clk 3.455 ns at ss, 1.923 tt, 1.248 ff; ring_clk 2.680, 1.521, 0.995 (own clock report, pass) | 046 |
| Clock skew at every corner | 0.7 ns | clk 0.648 ns at ss (after the post-route clock skew trim), 0.383 tt, 0.232 ff; ring_clk 0.447, 0.275, 0.158 (pass) | 046 |
| Clock slew at register pins | 150 ps at tt | 119.1 ps, 0 pins over (sign-off's clocks check passes) | 046 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.38% on VGND (6.89 mV); VPWR 0.38% | 046 |
| Idle standard-cell power | 15% of full load | 8.78% (4.8534 of 55.2465 mW) | 046 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells | 045 |
| Detailed route | no violation | route stage: 0 after 13 iterations (49.0 min, 8 threads); post-route and clean-up stages end with no router violation; sign-off's routing check passes | 046 |
| Antennas | no violation | 0 nets: diodes after the route, and buffers beside the pins that diodes do not serve in the post-route and clean-up stages | 046 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs passes, every cell and net matched | 046 |
| Final netlist against the RTL | match | passes (9,942 of 10,021 registers' next states proved, the rest equal in 64 random runs of 20,000 cycles) | 046 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | before the ECO (run 046's database): worst transition 1.476 ns (3,957 pins over 1.0 ns); flight sign-off of run 048a: hold +0.057 ns, setup +0.478 ns, no pin over 1.0 ns at any corner in either mode (electrical passes); own extraction: worst 0.904 ns, no pin over 1.0 ns (`flight-transition` PASS); hold buffers 0.31% of cell area, 0.29% of the standard cells moved (296 of 100,575) and no macro | 048a |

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
| `make post`, `post-clean` | Post-route stage on the route's extracted parasitics (5_3_post.odb): a clock skew trim (a clkbuf_4 ahead of the registers of a leaf net, within 40 um of each other, whose clock arrives more than 0.65 ns, 0.55 ns for ring_clk, before their clock's latest sink, where slack allows), a buf_4 on each SRAM `dout1` net over 90% of its 27.56 fF limit, repair of slew, capacitance, setup and hold at ss, tt and ff, with a buf_8 halfway along a net whose loads over the slew limit form one cluster more than 800 um from its driver, buffers beside such loads where the driver is a buffer at its largest size, and drivers upsized otherwise, an incremental route of the changed nets, which keep the route stage's guides where their pins still lie inside them, and antenna steps (a buf_8 beside each pin over the rule on met1 or met2 or that needs more than 4 diodes, diodes for the rest); a route that stops with DRT-1231 or DRT-0206 is left to the next stage, and after DRT-0206 the stage's database is its copy from before that route, extracted in a new session. Then, in new sessions, the router's checker, a route of the marked nets and of nets without a wire, a diode round and two antenna steps (5_4_clean.odb; a route that stops with DRT-1231 is run again in a new session from 5_4_restart.odb), and two more checks that route again any net with a marker above li1; the final stage reads 5_4_clean.odb when its route ends clean and renames nets that share a cell's name |
| `make signoff` | The flow to GDS, `signoff run signoff/cdm.toml --record` and beside it every project check below, then the flight revision (`make flight-gds`, bounded at 240 min), `signoff run signoff/cdm_flight.toml --record`, its checks and both revisions' hand-off views. `GROUTE_SETUP_FLOOR`, `FLOW_DROUTE_ITERS` and `FLOW_ANTENNA_ROUNDS` in the environment change the global-route stage's setup floor and bound the detailed router's iterations and the antenna rounds for one pass |
| `make flight`, `flight-gds`, `flight-checks` | The flight-revision ECO on a copy of the base's final database (build/flight): the ECO, which routes every signal net again with the clock legs kept, with a first route bounded at 40 iterations and up to two diode rounds in the same session, no clock pin taking a diode (5_flight_route.odb); the base's post-route stage on that route's extraction under the flight constraints with the clock tree frozen (`POST_CLOCK_FROZEN=1`: no skew trim and no diode on a clock pin, and the stage stops if a clock net's pins or a clock driver change) and the nets on which the router's checker puts a marker above li1 routed with the changed ones (`POST_CHECK_MARKED=1`; 5_flight_post.odb); a clean-up session: the checker, a route of the marked nets and of nets without a wire bounded at 40 iterations, the antenna rounds and steps, restarted in a new session after DRT-1231, no clock pin taking a diode, and no step after a round that is not kept (5_flight_clean.odb); when the post-route stage's route stopped, the post-route stage and a clean-up session once more on that route and its own extraction; transition rounds (`eco/flight_transition.tcl`, up to three), each on the last routing and its own extraction: every pin over 0.9 ns at any corner has its net split by a buf_16 halfway to its far loads where the farthest lies over 600 um from the driver, a buf_16 beside a logic gate at its largest size, or its driver upsized, then setup and hold repair, a route of the changed and marked nets and the antenna steps, until a round's extraction has no pin over 0.9 ns or a round repairs nothing (5_flight_transition.odb); then filler, the flight database and its extraction (6_flight.odb); its GDS; its hold-buffer area, core transition and moved-cell checks with their bad inputs; and `flight-clock-bad`, the post-route stage on the flight route with a clock buffer added (tests/cases/clock_trim_bad.tcl), which must stop on the clock tree |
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

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 20 minutes for commit ffa4cd8 on a clean clone with an empty HOME (13
passed), most of it the placement and the mutants.
Run 045 took 2 h 34 min from synthesis to GDS at 8 threads: 80 min for the route stage (49 of them the
detailed route and 30 the two antenna rounds), 23 for the post-route stage and 14 for the clean-up
stage. Run 048 took 44 min for the base post-route and clean-up stages, beside other runs, and each
sign-off takes 45 to 49 min at `-j 6`. The flight ECO with its diode rounds took 90 min (run 046b), and
from there run 048a took 107 min to the flight GDS beside other runs: 47 min for the post-route stage,
one for the clean-up session, 55 for the three transition rounds and 4 for the final session and GDS.
The flight sign-off takes about 45 min and 14 GB: with the base sign-off and the flight views beside
it, it was stopped for memory.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
