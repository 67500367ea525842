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

The picture shows the routed block of run 039 (RTL a26a19e, commit 95e2b15, drawn by
`scripts/layout_picture.py` from the final database): SRAM macros in dark blue, the eight lanes in red
and the rest of the correlator in orange, the template in yellow, the peak unit in purple, the scheduler
in teal, the projector and multiplier in blue, the matcher in magenta and the command intake in olive;
cells that synthesis named after no unit, most of the logic, are grey. The routed wires darken each pixel
by the wire they hold.

## Status

The block is not signed off. The RTL froze at commit 9f628a8 (specification, section 1), and two changes
have followed, each with its reason from a report: the timing changes of run 028 (830319a) and the seventh
clock gate of run 025 (a26a19e). A later change needs a reason from a report, a review finding or a
failing test.

Run 039 is the latest pass (`runs/039-shared-clock-buffers.rst`): RTL a26a19e, synthesis to placement
from run 038, the clock tree, global route and route on commit 022ca47, and the post-route stage,
clean-up, final stage and GDS on 95e2b15, at 8 threads. Its clock tree gives each branch one crossing
buffer for each gap of the north strip row that its northern taps use, in place of a leg from the hub
to each of the 126 taps there, which the global router had taken round the macros (run 038: clock legs
up to 2.4 times their span, 296.8 mm of leg wire; run 039: 168.4 mm). Run 039's sign-off gave
`SIGNOFF OPEN cdm (not signed off): 24 passed; open: rtl, antenna, slack, electrical` (44 min at
`-j 6`). `runs/signoff.csv` holds its figures.

What is closed in run 039: the detailed route and DRC, hold at ss, tt and ff in both modes (worst
+0.051 ns), sign-off's `clocks` (port registers' arrival and clock slew), the clock gates' enables
(`u_cg_status` +0.175 ns), LVS, parasitics, equivalence, crossings, the testbench on the final netlist,
IR drop, idle power (9.26%), mutants, coverage, goals, and the scan-shift, reset, utilization and
idle-power scripts. What is open:

- Setup -0.529 ns at ss in `func` (51 endpoints, TNS -10.95 ns) on the scheduler's select path
  `u_sched.offered_q[0]` to `u_sched.win_y0_q[3]`, whose register reaches the select logic through a
  chain of 13 buffers (7.5 ns of the 12.9 ns path). Run 038c reached -0.399 ns on the same path.
- 42 slew misses at ss (worst 1.759 ns at an SRAM `addr1` pin) and 4 capacitance misses.
- 16 antenna nets: 3 clock legs and 13 signal nets.
- The clocks: clk insertion 3.568 ns at ss (limit 3.5 ns) and skew 0.865 ns at ss (limit 0.7 ns);
  tt, ff and ring_clk pass. The latest sink lies behind one of two legs that the global router took
  round the south strip row from the central channel. Commit fc1fc5b hangs the channel's distant taps
  on shared buffers as well: on run 040's route database no leg runs over 1.3 times its span and the
  clock report passes at every corner (clk insertion 3.443 ns and skew 0.667 ns at ss), and its
  post-route stage reads setup -0.332 ns on its own extraction. Run 040 reached its final database
  and GDS, but not sign-off.
- `rtl` (final netlist against the RTL) fails at every sign-off since run 030 but one, which passed on
  the same files, with the same 192 RTL registers unpaired; equiv and gatesim stand in (`tool:`).
- The flight revision: no flight database has passed sign-off. On run 038c's final database the ECO's
  incremental route ended with 118 router violations after its clean-up session (run 038d). Routing
  the whole ECO'd block again (`ECO_GROUTE=reroute`, run 038e) ended clean, and the flight sign-off
  gave `SIGNOFF FAIL cdm_flight (not signed off): 20 passed; failed: rtl, routing, antenna, drc, lvs,
  parasitics, slack, clocks, electrical`, with `frozen` passing: eight clock legs came out open, and
  the antenna diodes added after the ECO's repairs took the worst transition to 9.9 ns. Keeping the
  clock wires and repairing after the antenna rounds are the next steps.

`make views-base` wrote the base revision's twelve hand-off views from run 038c's final database and read
each back (`check_views: build/handoff/base, 12 views, PASS`, about 11 minutes), and `make views-bad`
failed as it should. They carry the open items of run 038c. They were not built from run 039's
database, and no flight views were built.

The figures below come from run 039 (sign-off on commit 95e2b15) unless the run column says
otherwise. Figures before routing rest on estimated wires, and all timing rests on the SRAMs'
typical-only timing view, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | -0.529 ns at sign-off (51 endpoints, TNS -10.95 ns) on the scheduler's select path; -0.512 ns after the post-route stage, -0.840 ns after the route stage. Run 038c: -0.399 ns | 039 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | met at ss, tt and ff in both modes (worst +0.051 ns) | 039 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 037 |
| Maximum transition on core nets (base) | 1.5 ns | 42 pins over at ss (worst 1.759 ns at `u_strip.g_bank[3].u_ram.u_macro/addr1[6]`); 4 capacitance misses (worst 296.3 fF against 270.1 fF) | 039 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained, exceptions and clocks pass (the port registers' clock arrival within 0.5 ns of the mean) | 039 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 45.3% at the floorplan, 51.3% final | 039 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,974 cells flat, 79,884 without buffers and ties (size passes); corrected in the specification | 037 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% (the same survivors as run 030) | 037 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.46% | 037 |
| Clock insertion at every corner | 3.5 ns | clk 3.568 ns at ss, 1.974 tt, 1.298 ff; ring_clk 2.687, 1.528, 1.000 | 039 |
| Clock skew at every corner | 0.7 ns | clk 0.865 ns at ss (the enable taps' 0.4 ns lead included), 0.475 tt, 0.308 ff; ring_clk 0.536, 0.328, 0.200 | 039 |
| Clock slew at register pins | 150 ps at tt | passes | 037 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.50% on VPWR (8.96 mV), 0.49% on VGND (8.86 mV) | 037 |
| Idle standard-cell power | 15% of full load | 9.26% (5.053 of 54.590 mW) | 039 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells | 039 |
| Detailed route | no violation | route stage: 0 after 15 iterations (47.7 min, 8 threads); post-route stage and clean-up end with no router violation; sign-off's routing check passes | 039 |
| Antennas | no violation | 16 nets after the diode rounds: 3 clock legs and 13 signal nets | 039 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs matches every cell and net | 039 |
| Final netlist against the RTL | match | fails at every sign-off since run 030 but one (192 RTL registers unpaired, `tool:`); equiv and the testbench on the final netlist pass | 039 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | on run 038c's final database, before the ECO: hold +0.266, +0.067 and +0.031 ns at ss, tt and ff against 0.06 ns, worst transition 2.001 ns (5,627 pins over 1.0 ns); after the ECO with the whole block routed again (run 038e, route clean, 51 antenna nets): setup -5.186 ns, hold -0.837 ns (71 endpoints), worst transition 9.888 ns (2,725 pins over), set by the antenna diodes added after the ECO's repairs; hold buffers 0.40% of cell area, 0.35% of the standard cells and no macro moved | 038e |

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
| `make post`, `post-clean` | Post-route repair of slew, capacitance, setup and hold (at ss, tt and ff) on the route's extracted parasitics, with the drivers of nets that `repair_design` leaves over the slew limit upsized, and an incremental route of the changed nets, which keep the route stage's guides where their pins still lie inside them (5_3_post.odb); then, in new sessions, the router's checker, a route of the marked nets and one antenna round (5_4_clean.odb), and two more checks that route again any net with a marker above li1; the final stage reads 5_4_clean.odb when its route ends clean (run 038) |
| `make signoff` | The flow to GDS, `signoff run signoff/cdm.toml --record` and beside it every project check below, then the flight revision (`make flight-gds`, bounded at 150 min), `signoff run signoff/cdm_flight.toml --record`, its checks and both revisions' hand-off views. `GROUTE_SETUP_FLOOR`, `FLOW_DROUTE_ITERS` and `FLOW_ANTENNA_ROUNDS` in the environment change the global-route stage's setup floor and bound the detailed router's iterations and the antenna rounds for one pass |
| `make flight`, `flight-gds`, `flight-checks` | The flight-revision ECO on a copy of the base's final database (build/flight) in three sessions: the ECO with a first route bounded at 12 iterations (5_flight_route.odb), the checker and a bounded route of the marked nets with the antenna rounds (5_flight_clean.odb), then filler, the flight database and its extraction (6_flight.odb); its GDS; and its hold-buffer area, core transition and moved-cell checks with their bad inputs |
| `make views`, `views-base`, `views-flight`, `views-bad` | Hand-off views of each revision (GDS, LEF abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode) under build/handoff, each read back by the tool that consumes it; the bad target damages a copy |
| `make scan-shift`, `scan-shift-bad` | Traces the eight scan chains in the final netlist and shifts a pattern through all of them; the bad target damages a copy |
| `make reset-xcheck`, `reset-xcheck-bad`, `reset-xcheck-synth` | Four-state Icarus simulation: no control output unknown after both resets (RTL, damaged RTL, synthesized netlist) |
| `make clock-report`, `clock-report-bad` | Largest clock insertion delay and skew over all sinks, one corner a session, against 3.5 and 0.7 ns |
| `make utilization`, `utilization-bad` | Starting utilization against 45% |
| `make idle-power`, `idle-power-bad` | Standard-cell power of the idle run against 15% of the workload run, from gate-level activity |
| `make idle-breakdown`, `idle-breakdown-bad` | The idle and full-load power by clock branch, from the idle-power run's activity |
| `make check-floorplan`, `check-floorplan-bad` | Holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 15 minutes for commit 93fa9fb on a clean clone
(11 passed), beside two flow runs, most of it the placement and the mutants.
Run 039 took 48 minutes for its detailed route at 8 threads (run 040: 62 at 6), 40 for the post-route
stage, 10 for the clean-up stage and 44 for the sign-off command at `-j 6`, on a machine shared with
other runs. Run 038 took about 16 minutes from synthesis to the clock tree and 27 for the global-route stage at 12
threads, 66 for the route stage (37 of them the detailed route and 36 the two antenna rounds), 35 for
the post-route stage (44 at 8 threads), 10 to 13 for the clean-up stage and its checks, a few for the
finish and GDS, and 56 to 57 for the sign-off command at `-j 6`, beside the project checks.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
