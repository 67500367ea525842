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

The picture shows the routed block of run 030 (RTL a26a19e, drawn by `scripts/layout_picture.py` from the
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

Run 030 is the latest whole pass (`runs/030-whole-pass.rst`): a clean clone at 12 threads, with synthesis
to route on commit 9e37e00 and the final stage, GDS and sign-off on 37a01e8, RTL a26a19e. Its detailed
route ended without a violation after 20 iterations, and two antenna rounds put 7,011 diodes beside the
pins that the rule names and left 63 nets over it. Sign-off ran three times on the same databases. The
third gave `SIGNOFF FAIL cdm (not signed off): 25 passed; failed: rtl; open: antenna, slack, electrical`.
The `rtl` check failed in the first and third runs and passed in the second, on the same netlists and RTL,
so it stands on the open items as a fault of the command (`tool:`). In its place stand `equiv` and the
testbench on the final netlist (`gatesim`), which passed in all three runs, with the project's scan-shift
and reset checks on the netlists. `runs/signoff.csv` holds the second run's figures, which the others
repeat.

What is closed in run 030: routing, DRC and LVS, the clock slew at registers, equivalence and crossings
(review finding C-R5), idle power (9.14%), insertion and skew at tt and ff, and every project script
except the clock report. What is open:

- `rtl` (final netlist against the RTL): different verdicts on the same files (`tool:`).
- Setup -1.131 ns at ss (76 endpoints): 75 in the scheduler's insertion, through weak drivers of long
  routed nets, and the enable of the gate `u_cg_status` (-0.787 ns). Hold misses by 0.062 ns at tt and
  0.059 ns at ff. Every route after the route stage (the post-route stage, runs 030, 032 and 033, and the
  flight ECO, run 034) stopped short of convergence. Run 033 found that a detailed route of the clean
  database in a new session reports spacing violations on the wide-rule clock legs before any change,
  with or without the antenna diodes (run 035), so the final stage reads the route stage's database.
- 63 antenna nets, which a third diode round would mostly serve; SRAM address inputs need a buffer
  beside the pin, since diodes cannot raise their limit enough (run 031).
- 206 slew and 7 capacitance misses at ss.
- clk insertion 4.015 ns and skew 0.972 ns at ss.
- The flight revision: no flight database exists yet (run 034).

`make views-base` wrote the base revision's twelve hand-off views from run 030's final database and read
each back (`check_views: build/handoff/base, 12 views, PASS`, 9 minutes). They carry the open items above.

The figures below come from run 030 unless the run column says otherwise. Figures before routing rest on
estimated wires, and all timing rests on the SRAMs' typical-only timing view, so paths through the SRAMs
are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | -1.131 ns at sign-off (76 endpoints, TNS -38.98 ns), `u_projector.y0_q` to the scheduler's entry registers; -0.155 ns after the global-route stage | 030 |
| Hold at every corner, 0.04 ns uncertainty (base) | slack >= 0 | met at ss, -0.062 ns at tt, -0.059 ns at ff, the scheduler's scan path `xw_q[32]` | 030 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); about 276 per window, first read to write-back (specification, Table 7) | 030 |
| Maximum transition on core nets (base) | 1.5 ns | 206 pins over at ss (worst 2.171 ns), 7 capacitance misses (worst 277.9 fF) | 030 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc, constrained and exceptions pass; port registers' clock arrival passes | 030 |
| Outline and starting utilization | 3:2, 45%, die 7.35 to 7.50 mm2 | 3,337.30 x 2,222.24 um (7.416 mm2, goal met), 45.3% at the floorplan, 51.3% final | 030 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 83,974 cells flat, 79,884 without buffers and ties (size passes); corrected in the specification | 030 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% (the same four survivors as run 003) | 030 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.46% | 030 |
| Clock insertion at every corner | 3.5 ns | clk 4.015 ns at ss, 2.222 tt, 1.442 ff; ring_clk 2.565, 1.471, 0.969 | 030 |
| Clock skew at every corner | 0.7 ns | clk 0.972 ns at ss, 0.546 tt, 0.338 ff; ring_clk 0.376, 0.250, 0.162 | 030 |
| Clock slew at register pins | 150 ps at tt | passes | 030 |
| Static IR drop, 5 mW per SRAM | 3% per rail | 0.50% on VPWR (8.94 mV), 0.50% on VGND (8.92 mV) | 030 |
| Idle standard-cell power | 15% of full load | 9.14% (5.112 of 55.906 mW) | 030 |
| Global-route overflow, at the macros too | 0 | 0 congested gcells | 030 |
| Detailed route | no violation | 0 after 20 iterations (76.0 min, 12 threads); routing check: no short, no open net | 030 |
| Antennas | no violation | 63 nets after two diode rounds (7,011 diodes) | 030 |
| DRC and LVS of the GDS | clean | drc passes (density not checked by the command); lvs matches every cell and net | 030 |
| Final netlist against the RTL | match | failed in the first and third sign-off, passed in the second, on the same files (`tool:`); equiv and the testbench on the final netlist pass | 030 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | before the ECO on run 030: hold -0.073 ns, worst transition 2.170 ns (5,612 pins over 1.0 ns); the ECO's route did not converge | 034 |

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
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final`, `gds` | Flow stages; each saves its database under build/flow and is redone only when an input's content changes |
| `make post` | Post-route upsizing for setup on the route's extracted parasitics, rerouted inside the guides (5_3_post.odb); the final stage does not read it (runs 030 and 033) |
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

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`: 20 minutes for commit 4e9c220 on a clean clone
beside a route at 10 threads, most of it the placement and the mutants. Run 030 took 12 minutes for the
global-route stage, 147 for the route stage (76 of them the first detailed route and 49 the two antenna
rounds) and 1 for the finish and GDS, at 12 threads, and 44 to 51 for the sign-off command at `-j 4` to `-j 8`.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
