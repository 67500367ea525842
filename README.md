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

The picture shows the routed block of run 037 (RTL a26a19e, commit 709daf0, drawn by
`scripts/layout_picture.py` from the final database): SRAM macros in dark blue, the eight lanes in red
and the rest of the correlator in orange, the template in yellow, the peak unit in purple, the scheduler
in teal, the projector and multiplier in blue, the matcher in magenta and the command intake in olive;
cells that synthesis named after no unit, most of the logic, are grey. The routed wires darken each pixel
by the wire they hold. The detailed router left no violation.

## Status

The block is not signed off. The RTL froze at commit 9f628a8 (specification, section 1), and two changes
have followed, each with its reason from a report: the timing changes of run 028 (830319a) and the seventh
clock gate of run 025 (a26a19e). A later change needs a reason from a report, a review finding or a
failing test.

Run 037 is the latest pass (`runs/037-clock-legs-and-tt-hold.rst`): a clean clone at 10 threads, RTL
a26a19e, from run 036's global-route database (synthesis to global route unchanged). The route stage ran
on commit c86b81a, the post-route stage on 36ca137, and the clean-up stage, final stage, GDS and sign-off
on 709daf0. Against run 036 the antenna rounds count each pin's diodes from the diffusion its limit shows
and leave the clock legs without diodes, the post-route stage repairs hold at tt as well as ss and ff,
and the clean-up stage's database is checked again in new sessions. Its sign-off gave
`SIGNOFF FAIL cdm (not signed off): 23 passed; failed: clocks; open: rtl, antenna, slack, electrical`
(44 min at `-j 6`), where `clocks` misses by 5 ps.
`runs/signoff.csv` holds its figures.

What is closed in run 037: routing (no violation, no short or open), DRC (the kit's deck; density not
checked by the command) and LVS, parasitics, equivalence, crossings, the testbench on the final netlist,
hold at ss, tt and ff in both modes (worst +0.005 ns), IR drop (0.50%), idle power (9.31%), mutants,
coverage, goals, and the scan-shift, reset, utilization and idle-power scripts. What is open:

- Setup -0.585 ns at ss in `func` (28 endpoints, TNS -3.50 ns; run 036: -0.605 ns, 22), led by the
  enable of the clock gate `u_cg_status` (review finding C-R6): the gate sits at the hub, 3 ns of
  insertion ahead of the registers that drive its enable.
- 113 slew misses at ss (worst 2.484 ns, on lane 2's `tree_q[5]`, a scan flop's output routed far) and
  3 at tt (run 036: 153 and 51); 5 capacitance misses. A post-route slew repair by buffers placed
  halfway along the extracted nets made setup worse by 2.6 ns and was taken out (run 037, section 2).
- 134 antenna nets: 111 clock legs, which no longer get diodes, and 23 others. A leg's end is a delay
  cell's 0.213 um2 gate on up to 1,500 um of met4; diodes would take up to 52 a pin, or no count at all
  where the leg ends on met3, and slowed the clock (run 036). A `clkbuf_16` receiver at each leg's end,
  which a trial of the clock-tree stage balanced (run 037, section 6), is the next step; it has not been
  routed.
- The clocks: clk insertion 4.441 ns at ss (limit 3.5 ns) and skew 1.355 ns at ss and 0.781 ns at tt
  (limit 0.7 ns); the port registers' clock arrival spreads 0.505 ns from the mean at ss against 0.5 ns
  (sign-off's `clocks`, 37 of 209 over; run 036: 0.556 ns). The longest leg, `clk_sched_tap6`, carries
  1,526 um of met4 and 1,678 um of met3 at default width with 1.06 ns of wire delay at ss, with no diode
  on it.
- `rtl` (final netlist against the RTL): it pairs no register for the same 192 RTL registers at both of
  run 037's sign-offs, as in four of five runs before, and passed once on the same files; equiv and
  gatesim stand in (`tool:`).
- The flight revision: no flight database has passed sign-off. On run 037's final database the ECO (392
  cells added, 638 resized, 329 moved) started from hold met at every corner against 0.06 ns and a worst
  transition of 2.457 ns (5,250 pins over 1.0 ns); its first route ended at its bound of 12 iterations
  with 146 violations, 110 of them shorts with the strip macros of banks 1 and 5, on nets whose
  incremental global route crosses those macros on met1 and met2 (run 037, section 7). The clean-up
  session routed the 17 marked nets again and left 94 violations; the flight database that the last
  session wrote has hold met at every corner against 0.06 ns, but setup and transition on its extraction
  are set by the nets that the route left broken (-14.962 ns, 19.020 ns). The flight sign-off was not
  run. The flight's own checks: 329 of 100,479 standard cells moved (0.33%, limit 2%), no macro moved,
  hold buffers 0.32% of cell area (limit 8%; the ECO added none), worst transition 19.020 ns (fail).

`make views-base` wrote the base revision's twelve hand-off views from run 037's final database and read
each back (`check_views: build/handoff/base, 12 views, PASS`, 12 minutes). They carry the open items
above. The flight views were not built.

The figures below come from run 037 (second sign-off, commit 709daf0) unless the run column says
otherwise. Figures before routing rest on estimated wires, and all timing rests on the SRAMs'
typical-only timing view, so paths through the SRAMs are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | -0.585 ns at sign-off (28 endpoints, TNS -3.50 ns), led by the enable of `u_cg_status`; -0.497 ns after the post-route stage, -0.781 ns after the route stage | 037 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | met at ss, tt and ff in both modes (worst +0.005 ns); the post-route stage now repairs at tt as well | 037 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 037 |
| Maximum transition on core nets (base) | 1.5 ns | 113 pins over at ss (worst 2.484 ns, lane 2's `tree_q[5]`), 3 at tt; 5 capacitance misses (worst 596.8 fF against 495.3 fF) | 037 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained and exceptions pass; the port registers' clock arrival spreads 0.505 ns from the mean at ss (limit 0.5 ns, 37 of 209 over; run 036: 0.556 ns) | 037 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 45.3% at the floorplan, 51.2% final | 037 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,974 cells flat, 79,884 without buffers and ties (size passes); corrected in the specification | 037 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% (the same survivors as run 030) | 037 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.46% | 037 |
| Clock insertion at every corner | 3.5 ns | clk 4.441 ns at ss, 2.474 tt, 1.564 ff; ring_clk 2.660, 1.514, 0.993 | 037 |
| Clock skew at every corner | 0.7 ns | clk 1.355 ns at ss, 0.781 tt, 0.456 ff; ring_clk 0.502, 0.314, 0.200 | 037 |
| Clock slew at register pins | 150 ps at tt | passes | 037 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.50% on VPWR (8.96 mV), 0.49% on VGND (8.86 mV) | 037 |
| Idle standard-cell power | 15% of full load | 9.31% (5.228 of 56.142 mW) | 037 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells (global-route stage of run 036, which run 037 reused) | 036 |
| Detailed route | no violation | 0 after 14 iterations (51.0 min, 10 threads); the clean-up stage and its two checks in new sessions end with no marker above li1; routing check: no marker, short or open net (the first sign-off of run 037 found one open clock leg, which the clean-up check now catches) | 037 |
| Antennas | no violation | 134 nets (111 of them clock legs, which get no diodes) after three diode rounds (3,521, 660 and 313 diodes) | 037 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs matches every cell and net | 037 |
| Final netlist against the RTL | match | the same 192 RTL registers unpaired at both of run 037's sign-offs, as in four of five earlier runs, on the same files (`tool:`); equiv and the testbench on the final netlist pass | 037 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | before the ECO on run 037: hold met at every corner (worst +0.023 ns at tt and ff), worst transition 2.457 ns (5,250 pins over 1.0 ns); after it, on a flight database with 94 router violations: hold +0.024 ns or more, worst transition 19.020 ns (3,634 pins over), setup -14.962 ns, set by the broken nets; no flight sign-off | 037 |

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
| `make post`, `post-clean` | Post-route repair of slew, capacitance, setup and hold (at ss, tt and ff) on the route's extracted parasitics with an incremental route of the changed nets (5_3_post.odb); then, in new sessions, the router's checker, a route of the marked nets and one antenna round (5_4_clean.odb), and two more checks that route again any net with a marker above li1; the final stage reads 5_4_clean.odb when its route ends clean (run 037) |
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

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 18 minutes for commit 709daf0 on a clean clone
(11 passed) beside a sign-off and a flight ECO, and 14 minutes for 61dfb2d (11 passed), most of it the
placement and the mutants. Run 037 took about 93 minutes for the route stage at 10 threads (51 of them
the first detailed route and 40 the two antenna rounds), 23 for the post-route stage, about 12 for the
clean-up stage and its two checks, a few for the finish and GDS, and 44 for the sign-off command at `-j
6`, beside the project checks; run 036 took about 20 minutes for the global-route stage at 12 threads.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
