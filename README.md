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

The picture shows the routed block of run 041 (RTL b456e29, commit 687c056, drawn by
`scripts/layout_picture.py` from the final database): SRAM macros in dark blue, the eight lanes in red
and the rest of the correlator in orange, the template in yellow, the peak unit in purple, the scheduler
in teal, the projector and multiplier in blue, the matcher in magenta and the command intake in olive;
cells that synthesis named after no unit, most of the logic, are grey. The routed wires darken each pixel
by the wire they hold.

## Status

The block is not signed off. The RTL froze at commit 9f628a8 (specification, section 1), and three changes
have followed, each with its reason from a report: the timing changes of run 028 (830319a), the seventh
clock gate of run 025 (a26a19e), and the scheduler's insertion stage and one-hot head (b456e29), for the
last setup misses at the sign-offs of runs 039 and 040. A later change needs a reason from a report, a
review finding or a failing test.

Run 041 is the latest pass (`runs/041-scheduler-insertion-stage.rst`): RTL b456e29, every stage from
synthesis at 8 threads, the route stage on b456e29's scripts, the post-route stage on 82ac756 and the
clean-up, final stage and GDS on 687c056, whose files rebuild the run. Its sign-off gave
`SIGNOFF FAIL cdm (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical`
(33 min at `-j 6`). `slack` fails only on its pending row, since setup and hold now pass, and that row
is removed. `runs/signoff.csv` holds run 041's figures for the base level and run 041a's for the flight
level.

What is closed in run 041: setup at ss in both modes (+0.341 ns) and hold at ss, tt and ff (+0.070 ns),
the detailed route and DRC, LVS, parasitics, equivalence, `rtl` (final netlist against the RTL, which
passed this time), crossings, the testbench on the final netlist, IR drop, idle power (8.80%), mutants,
coverage, goals, the port registers' clock arrival, and the scan-shift, reset, utilization and
idle-power scripts. What is open:

- The clock report: clk insertion 3.546 ns at ss against 3.5 ns (skew 0.662 ns passes; tt, ff and
  ring_clk pass). The latest sink hangs on a scheduler leg that carries two balancing delay cells
  (0.494 ns at ss), set by the tree builder from estimated wires. Run 040, on the RTL before b456e29,
  passed at every corner (3.456 ns and 0.673 ns at ss).
- Sign-off's `clocks`: clock slew at registers 179 ps at tt against 150 ps on 9 pins of two leaf nets.
  Run 040 passed.
- 33 slew misses at ss (worst 1.929 ns at an SRAM `din0` pin) and 1 capacitance miss, on nets whose
  drivers are buffers at their largest size.
- 21 antenna nets: 1 clock leg and 20 signal nets.
- `rtl` has given different verdicts on the same kind of files since run 030, so its `tool:` row
  stays until it passes again.
- The flight revision: no flight database has passed sign-off. `make flight-gds` on run 041's final
  database (run 041a) ended with a clean route, and its flight sign-off gave `SIGNOFF FAIL cdm_flight
  (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack; open: antenna, clocks,
  electrical`. The five failures are pending rows under which nothing failed, now removed: routing,
  DRC, LVS and parasitics pass, setup is met (+0.529 ns) and hold too with 60 ps (+0.048 ns), and
  `frozen` and `rtl` pass. Open: 445 transition misses against 1.0 ns (worst 1.857 ns), 24
  capacitance misses (dout1 loads up to 131.4 fF), 645 antenna nets, and the clock slew at tt (204 ps
  on 15 pins).

`make views-base` wrote the base revision's twelve hand-off views from run 041's final database and read
each back (`check_views: build/handoff/base, 12 views, PASS`, about 8 minutes), and `make views-bad`
failed as it should. No flight views were built.

The figures below come from run 041 (sign-off on commit 687c056) unless the run column says
otherwise. Figures before routing rest on estimated wires, and all timing rests on the SRAMs'
typical-only timing view, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | +0.341 ns at sign-off in both modes; +0.398 ns after the post-route stage, +0.388 ns after the route stage. Run 040: -0.349 ns (3 endpoints) | 041 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | met at ss, tt and ff in both modes (worst +0.070 ns) | 041 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 041 |
| Maximum transition on core nets (base) | 1.5 ns | 33 pins over at ss (worst 1.929 ns at `u_strip.g_bank[3].u_ram.u_macro/din0[20]`); 1 capacitance miss (132.0 fF against 130.9 fF) | 041 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained and exceptions pass; the port registers' clock arrival lies within 0.5 ns of the mean | 041 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 51.2% final | 041 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,665 cells flat (size passes); corrected in the specification | 041 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90% (18 of 20) | 041 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.47% | 041 |
| Clock insertion at every corner | 3.5 ns | clk 3.546 ns at ss, 1.963 tt, 1.287 ff; ring_clk 2.574, 1.452, 0.958. Run 040: clk 3.456 ns at ss | 041 |
| Clock skew at every corner | 0.7 ns | clk 0.662 ns at ss (the enable taps' 0.4 ns lead included), 0.386 tt, 0.246 ff; ring_clk 0.338, 0.207, 0.122 | 041 |
| Clock slew at register pins | 150 ps at tt | 179 ps on 9 pins of two leaf nets; run 040 passes | 041 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.38% on VPWR (6.83 mV), 0.38% on VGND (6.81 mV) | 041 |
| Idle standard-cell power | 15% of full load | 8.80% (4.827 of 54.861 mW) | 041 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells | 041 |
| Detailed route | no violation | route stage: 0 after 17 iterations (46.6 min, 8 threads); the clean-up stage, run again in a new session after DRT-1231, ends with no router violation; sign-off's routing check passes | 041 |
| Antennas | no violation | 21 nets after the diode rounds: 1 clock leg and 20 signal nets | 041 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs matches every cell and net | 041 |
| Final netlist against the RTL | match | passes (79 of 30,686 points on random cycles); failed at the sign-offs of runs 030 to 040 but one (`tool:`) | 041 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | on run 041's final database, before the ECO: hold +0.388, +0.140 and +0.053 ns at ss, tt and ff against 0.06 ns, worst transition 1.920 ns (4,435 pins over 1.0 ns); after the ECO (run 041a, route clean): hold +0.048 ns and setup +0.529 ns at the flight sign-off, worst transition 1.857 ns (445 pins over at ss; 1.832 ns and 424 on the ECO's own extraction); hold buffers 0.25% of cell area before and after, 0.29% of the standard cells and no macro moved; 645 antenna nets | 041a |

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
| `bash scripts/ci.sh` | The test command: model unit tests, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check and its bad input, the flow through placement, the floorplan check and its bad input, the antenna report reader on a sample and a damaged copy, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `post`, `post-clean`, `final`, `gds` | Flow stages; each saves its database under build/flow and is redone only when an input's content changes |
| `make post`, `post-clean` | Post-route repair of slew, capacitance, setup and hold (at ss, tt and ff) on the route's extracted parasitics, with the drivers of nets that `repair_design` leaves over the slew limit upsized (a logic gate already at its largest size gets a buf_16 beside it), and an incremental route of the changed nets, which keep the route stage's guides where their pins still lie inside them (5_3_post.odb); then, in new sessions, the router's checker, a route of the marked nets and one antenna round (5_4_clean.odb; a route that stops with DRT-1231 is run again in a new session from 5_4_restart.odb), and two more checks that route again any net with a marker above li1; the final stage reads 5_4_clean.odb when its route ends clean (run 038) |
| `make signoff` | The flow to GDS, `signoff run signoff/cdm.toml --record` and beside it every project check below, then the flight revision (`make flight-gds`, bounded at 150 min), `signoff run signoff/cdm_flight.toml --record`, its checks and both revisions' hand-off views. `GROUTE_SETUP_FLOOR`, `FLOW_DROUTE_ITERS` and `FLOW_ANTENNA_ROUNDS` in the environment change the global-route stage's setup floor and bound the detailed router's iterations and the antenna rounds for one pass |
| `make flight`, `flight-gds`, `flight-checks` | The flight-revision ECO on a copy of the base's final database (build/flight) in three sessions: the ECO, which routes every signal net again with the clock legs kept, with a first route bounded at 40 iterations (5_flight_route.odb), the checker and a bounded route of the marked nets with the antenna rounds (5_flight_clean.odb), then filler, the flight database and its extraction (6_flight.odb); its GDS; and its hold-buffer area, core transition and moved-cell checks with their bad inputs |
| `make views`, `views-base`, `views-flight`, `views-bad` | Hand-off views of each revision (GDS, LEF abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode) under build/handoff, each read back by the tool that consumes it; the bad target damages a copy |
| `make scan-shift`, `scan-shift-bad` | Traces the eight scan chains in the final netlist and shifts a pattern through all of them; the bad target damages a copy |
| `make reset-xcheck`, `reset-xcheck-bad`, `reset-xcheck-synth` | Four-state Icarus simulation: no control output unknown after both resets (RTL, damaged RTL, synthesized netlist) |
| `make clock-report`, `clock-report-bad` | Largest clock insertion delay and skew over all sinks, one corner a session, against 3.5 and 0.7 ns |
| `make utilization`, `utilization-bad` | Starting utilization against 45% |
| `make idle-power`, `idle-power-bad` | Standard-cell power of the idle run against 15% of the workload run, from gate-level activity |
| `make idle-breakdown`, `idle-breakdown-bad` | The idle and full-load power by clock branch, from the idle-power run's activity |
| `make check-floorplan`, `check-floorplan-bad` | Holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 13 minutes for commit b9717bb on a clean clone
(11 passed), beside other runs, most of it the placement and the mutants.
Run 041 took 11 minutes from synthesis to the clock tree, 11 for the global-route stage, 77 for the
route stage (47 of them the detailed route and 29 the two antenna rounds) and 10 for the post-route
stage at 8 threads, 9 for the clean-up stage in its second session, a few for the finish and GDS, and
33 for the sign-off command at `-j 6`, beside the project checks. The flight ECO of run 040a took 64
minutes to its first route, 22 for its clean-up session and a few for its final session, at 6 threads.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
