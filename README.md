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

The picture shows the routed block of run 036 (RTL a26a19e, drawn by `scripts/layout_picture.py` from the
final database): SRAM macros in dark blue, the eight lanes in red and the rest of the correlator in
orange, the template in yellow, the peak unit in purple, the scheduler in teal, the projector and
multiplier in blue, the matcher in magenta and the command intake in olive; cells that synthesis named
after no unit, most of the logic, are grey. The routed wires darken each pixel by the wire they hold. The
detailed router left no violation.

## Status

The block is not signed off. The RTL froze at commit 9f628a8 (specification, section 1), and two changes
have followed, each with its reason from a report: the timing changes of run 028 (830319a) and the seventh
clock gate of run 025 (a26a19e). A later change needs a reason from a report, a review finding or a
failing test.

Run 036 is the latest whole pass (`runs/036-post-route-closure.rst`): a clean clone at 12 threads, RTL
a26a19e, with synthesis to route on commit 1e65f98, the post-route stage on 954c40a and the clean-up
stage, final stage, GDS and sign-off on 1d52e75. Against run 030 it keeps the clock legs at the default
width on met3, which ended the spacing markers that a new session's router read on them, and it repairs
slew, setup and hold after the route on extracted parasitics, then checks and routes the result again in a
new session with one more antenna round. The route stage and the clean-up stage ended without a
violation; the post-route stage's own route, restarted in its session after DRT-1231, reported 3,050
markers that its database does not hold (a new session's checker found three, on one clock net, which the
clean-up stage routed again). The final stage read the clean-up stage's database. Its sign-off gave
`SIGNOFF FAIL cdm (not signed off): 23 passed; failed: clocks; open: rtl, antenna, slack, electrical`.
`runs/signoff.csv` holds its figures.

What is closed in run 036: routing (no violation, no short or open), DRC (the kit's deck; density not checked by the command) and LVS, equivalence,
crossings, the testbench on the final netlist, IR drop (0.51%), idle power (9.28%), mutants, coverage,
goals, and the scan-shift, reset, utilization and idle-power scripts. What is open:

- Setup -0.605 ns at ss in `func` (22 endpoints, TNS -2.71 ns; run 030: -1.131 ns, 76 endpoints), led by
  the enable of the clock gate `u_cg_status` (review finding C-R6). Hold misses by 0.079 ns at tt (7
  endpoints) and 0.001 ns at ff (1), on the scheduler's scan path `entry_y0_q[13][8]` to
  `entry_y0_q[7][1]` SCD: the flow repairs hold at ff, where the clock skew is smaller than at tt.
- 153 slew misses at ss (worst 2.614 ns, at diodes that the clean-up stage's antenna round added after
  the slew repair) and 51 at tt; 4 capacitance misses.
- 30 antenna nets (run 030: 63); SRAM address inputs need a buffer beside the pin, since diodes cannot
  raise their limit enough (run 031).
- The clocks: clk insertion 4.630 ns at ss and skew 1.524 ns at ss and 0.882 ns at tt, and the port
  registers' arrival spread 0.556 ns at ss (sign-off's `clocks`, limit 0.5 ns), all worse than run 030.
  The antenna rounds hang diodes on the clock legs, and the leg that sets the insertion
  (`clk_sched_tap6`) now carries 50 pins and 636 um of met2 (run 030: 34 pins, 90 um), with 1.21 ns of
  wire delay at ss. Diodes belong off the clock nets.
- `rtl` (final netlist against the RTL): it pairs no register for the same 192 RTL registers in four of
  five runs and passed in one, on the same files (`tool:`); `equiv` and `gatesim` stand in.
- The flight revision: no flight database exists. The flight ECO on run 036's final database (409 cells
  added, 642 resized, 340 moved) routed from 49,938 violations down to 372 in 19 iterations and was
  stopped there; its route needs the clean-up stage's recipe, which was not tried on it (run 036).

`make views-base` wrote the base revision's twelve hand-off views from run 036's final database and read
each back (`check_views: build/handoff/base, 12 views, PASS`, 12 minutes). They carry the open items above.

The figures below come from run 036 unless the run column says otherwise. Figures before routing rest on
estimated wires, and all timing rests on the SRAMs' typical-only timing view, so paths through the SRAMs
are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | -0.605 ns at sign-off (22 endpoints, TNS -2.71 ns), led by the enable of `u_cg_status`; -0.525 ns after the post-route stage, -0.790 ns after the route stage | 036 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | met at ss, -0.079 ns at tt (7 endpoints), -0.001 ns at ff (1), the scheduler's scan path `entry_y0_q[13][8]` to `entry_y0_q[7][1]` | 036 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 036 |
| Maximum transition on core nets (base) | 1.5 ns | 153 pins over at ss (worst 2.614 ns, at diodes of the last antenna round), 51 at tt; 4 capacitance misses (worst 529.6 fF against 495.3 fF) | 036 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained and exceptions pass; the port registers' clock arrival spreads 0.556 ns from the mean at ss (limit 0.5 ns, 46 of 209 over; passed in run 030) | 036 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 45.3% at the floorplan, 51.3% final | 036 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,974 cells flat, 79,884 without buffers and ties (size passes); corrected in the specification | 036 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% (the same survivors as run 030) | 036 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.46% | 036 |
| Clock insertion at every corner | 3.5 ns | clk 4.630 ns at ss, 2.586 tt, 1.628 ff; ring_clk 2.688, 1.529, 1.002 | 036 |
| Clock skew at every corner | 0.7 ns | clk 1.524 ns at ss, 0.882 tt, 0.511 ff; ring_clk 0.476, 0.305, 0.194 | 036 |
| Clock slew at register pins | 150 ps at tt | passes | 036 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.51% on VPWR (9.16 mV), 0.50% on VGND (9.05 mV) | 036 |
| Idle standard-cell power | 15% of full load | 9.28% (5.249 of 56.558 mW) | 036 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells | 036 |
| Detailed route | no violation | 0 after 14 iterations (42.9 min, 12 threads), and 0 after the clean-up stage's routes; routing check: no marker, short or open net | 036 |
| Antennas | no violation | 30 nets after three diode rounds (8,151 diodes) | 036 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs matches every cell and net | 036 |
| Final netlist against the RTL | match | the same 192 RTL registers unpaired in four of five runs, passed in one, on the same files (`tool:`); equiv and the testbench on the final netlist pass | 036 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | before the ECO on run 036: hold -0.061 ns at tt, worst transition 2.539 ns (5,829 pins over 1.0 ns); the ECO's route was stopped at 372 violations, so no figure after it exists | 036 |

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
| `make post`, `post-clean` | Post-route repair of slew, capacitance, setup and hold on the route's extracted parasitics with an incremental route of the changed nets (5_3_post.odb), then the router's checker, a route of the marked nets and one antenna round in a new session (5_4_clean.odb), which the final stage reads when its route ends clean (run 036) |
| `make signoff` | The flow to GDS, `signoff run signoff/cdm.toml --record` and beside it every project check below, then the flight revision (`make flight-gds`, bounded at 150 min), `signoff run signoff/cdm_flight.toml --record`, its checks and both revisions' hand-off views. `GROUTE_SETUP_FLOOR`, `FLOW_DROUTE_ITERS` and `FLOW_ANTENNA_ROUNDS` in the environment change the global-route stage's setup floor and bound the detailed router's iterations and the antenna rounds for one pass |
| `make flight`, `flight-gds`, `flight-checks` | The flight-revision ECO on a copy of the base's final database (build/flight), its GDS, and its hold-buffer area, core transition and moved-cell checks with their bad inputs |
| `make views`, `views-base`, `views-flight`, `views-bad` | Hand-off views of each revision (GDS, LEF abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode) under build/handoff, each read back by the tool that consumes it; the bad target damages a copy |
| `make scan-shift`, `scan-shift-bad` | Traces the eight scan chains in the final netlist and shifts a pattern through all of them; the bad target damages a copy |
| `make reset-xcheck`, `reset-xcheck-bad`, `reset-xcheck-synth` | Four-state Icarus simulation: no control output unknown after both resets (RTL, damaged RTL, synthesized netlist) |
| `make clock-report`, `clock-report-bad` | Largest clock insertion delay and skew over all sinks, one corner a session, against 3.5 and 0.7 ns |
| `make utilization`, `utilization-bad` | Starting utilization against 45% |
| `make idle-power`, `idle-power-bad` | Standard-cell power of the idle run against 15% of the workload run, from gate-level activity |
| `make idle-breakdown`, `idle-breakdown-bad` | The idle and full-load power by clock branch, from the idle-power run's activity |
| `make check-floorplan`, `check-floorplan-bad` | Holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 21 minutes for commit 5e51ffc on a clean clone
beside a flight ECO at 6 threads, most of it the placement and the mutants. Run 036 took about 20 minutes
for the global-route stage, 85 for the route stage (43 of them the first detailed route and 39 the two
antenna rounds), 24 for the post-route stage, 19 for the clean-up stage and a few for the finish and GDS,
at 12 threads, and 49 for the sign-off command at `-j 6`, beside the project checks.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
