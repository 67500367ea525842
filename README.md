# Spittal-CDM crater detection and matching engine

`cdm` is the crater detection and matching engine of a lunar lander's navigation processor. Once per frame
it takes a propagated pose and a catalog tile of up to 128 craters on a 32-bit AXI4-Stream command port,
projects each crater into the camera image, correlates a ternary rim template over a 16 x 16-position
window around each of up to 64 predictions while the 512 x 512 frame streams in, fits a subpixel peak, and
matches the detections against the predictions by Mahalanobis distance with ratio and pairwise-distance
checks. It sends one 64-bit record per window and one end-of-frame record. It is one flat block in the
SkyWater 130 nm high-density cell library (sky130_fd_sc_hd) at 75 MHz, with ten SRAM macros, eight
correlator lanes, and a configuration ring on its own 25 MHz clock.

![Placed cdm block with its clock tree: strip macros in two rows around the central channel, catalog and
window-list macros in the north band](doc/images/cdm_placed.png)

The picture shows the block after the clock tree of run 013 (RTL 9f628a8, placement density 0.35, drawn by
`scripts/layout_picture.py`): SRAM macros in dark blue, the eight lanes in red and the rest of the
correlator in orange, the template in yellow, the peak unit in purple, the scheduler in teal, the
projector and multiplier in blue, the matcher in magenta and the command intake in olive. Cells that
synthesis named after no unit, most of the logic, are grey. The central channel between the strip rows is
full from end to end, while the write channels, the strip gaps and the north band beside the catalog and
window-list macros hold almost nothing. The peak unit sits in the logic band rather than the central
channel, so the lanes' results cross the north strip row. No routed picture exists yet.

## Status

The RTL is frozen at commit 9f628a8. The one change after the first freeze (e90b9bd) is the replica
registers of the specification's section 7, made for the worst paths of run 010; a later change needs a
reason from a report, a review finding or a failing test. The flow builds the placed block and its clock
tree from a clean checkout, and `make signoff` runs the flow, the sign-off command and the project's
checks. The block is not signed off and not routed, and no `make signoff` run has yet reached the sign-off
command.

- Run 011, `make signoff` from a clean checkout of d857a12, stopped in global route with 19,858 congested
  gcells: that commit gave each lane its own operand multiplexers, which doubled the operand wiring.
  Commit 9f628a8 shares the window again with one select copy for each macro row.
- With 9f628a8 (run 013, a trial of the flow through the global-route stage) global route has no congested
  gcell, and setup after the stage's repair is -0.941 ns on its parasitics (-1.165 ns before the
  replicas). With 0.30 in place of 0.15 as met1's adjustment (run 014, now the flow's setting) it is
  -0.910 ns with a TNS of -1.564 ns (-59.05 ns in run 013), from two paths, and hold is -0.453 ns. The
  stage stops there in both, since detailed routing starts only within 0.5 ns of met setup.
- The first detailed route (run 012, a probe on run 010's best trial) left 57,783 violations after four
  iterations and 2.3 hours, most of them met1 shorts: the global router plans 42% of the wire on met1,
  which cell pins and rails leave mostly unusable. Adjustments of 0.35 and more on met1 overflow at the
  strip rows. With 0.30 (36% on met1, run 014) a second probe halved the violations of the first
  iterations, but stalled at 69,997 after three (run 015), still mostly met1 shorts.

Every check that needs the routed database stands in `signoff/pending`. The flight-revision ECO has not
started.

The figures below come from the runs named in `runs/index.rst`, where each run's commit is given. Run 013
is the flow of commit 9f628a8 run to the end of the global-route stage from a copy of its working tree, 7
threads; run 014 is the same database's global-route stage again with met1's adjustment at 0.30, as the
flow now sets it, 4 threads. Figures before routing rest on estimated
wires and the SRAMs' typical-only timing view.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | -0.910 ns (TNS -1.564 ns) on global-route parasitics after the stage's repair, -3.447 ns before it (014); +0.370 ns after the clock tree, +0.820 ns after placement (013) | 014 |
| Hold at ff_n40C_1v95, 0.04 ns uncertainty (base) | slack >= 0 | -0.453 ns (TNS -24.62 ns) on global-route parasitics after repair (014); +0.100 ns after the clock tree (013) | 014 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); 275 per window, first read to write-back | B06 |
| Maximum transition on core nets (base) | 1.5 ns | 197 misses on global-route parasitics after repair (014); 4 after the clock tree (013) | 014 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc and constrained checks pass (early) | B04 |
| Outline and starting utilization | 3:2, 45% | 3,339.14 x 2,224.96 um (1.501), 45.0% | 006 |
| Planned size | 38,000 cells (limit 76,000, 1.5 times for synthesis) | 82,001 cells, 0.537 mm2 flat; corrected in the specification | 013 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | B06 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.46% | B06 |
| Clock insertion at every corner | 3.5 ns | 3.335 ns at ss, 1.856 tt, 1.249 ff; ring_clk 2.902, 1.618, 1.092 (density 0.50); at density 0.35 the tree builder's latest sink is 3.75 ns at ss with derates (run 013), clock report not run | 007 |
| Clock skew at every corner | 0.7 ns | 0.252 ns at ss, 0.166 tt, 0.122 ff; ring_clk 0.159, 0.091, 0.063 | 007 |
| Static IR drop, 5 mW per SRAM | 3% per rail | not measured (no routed database) | - |
| Idle standard-cell power | 15% of full load | 14.3% on an earlier stock clock-tree trial; not rerun on the present tree | - |
| Global-route overflow, at the macros too | 0 | 0 congested gcells, 8.73 m after the stage's second route (19,858 gcells in run 011 with per-lane multiplexers) | 014 |
| Detailed route | no violation | 69,997 violations after three iterations of a probe on run 014's database, most of them met1 shorts (57,783 after four in run 012, at met1 0.15) | 015 |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | not started | - |

Open items, in order: the last setup paths after the global-route stage (a template tile to a lane at
-0.910 ns, and the peak unit's candidate stage, run 014) and hold after its second route; a detailed route
that converges (met1 carried 42% of the wire in run 012 and 37% in run 015, and its shorts stay most of
the violations); clock insertion at density 0.35; antenna repair, fill and GDS; the first whole `make signoff`
with its verdict; and the flight-revision ECO.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function (bit-exact), units, memories, schedule, budgets, floorplan, clocks |
| doc/interface.rst | Ports, stream rules, record and command formats, ring registers, resets |
| doc/design_review.rst | Review findings and the test or run that covers each |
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
| `bash scripts/ci.sh` | The test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check and its bad input, the flow through placement, the floorplan check and its bad input, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final`, `gds` | Flow stages; each saves its database under build/flow and is redone only when an input's content changes |
| `make signoff` | The flow to GDS, `signoff run signoff/cdm.toml --record`, and beside it every project check below |
| `make scan-shift`, `scan-shift-bad` | Traces the eight scan chains in the final netlist and shifts a pattern through all of them; the bad target damages a copy |
| `make reset-xcheck`, `reset-xcheck-bad`, `reset-xcheck-synth` | Four-state Icarus simulation: no control output unknown after both resets (RTL, damaged RTL, synthesized netlist) |
| `make clock-report`, `clock-report-bad` | Largest clock insertion delay and skew over all sinks, one corner a session, against 3.5 and 0.7 ns |
| `make utilization`, `utilization-bad` | Starting utilization against 45% |
| `make idle-power`, `idle-power-bad` | Standard-cell power of the idle run against 15% of the workload run, from gate-level activity |
| `make check-floorplan`, `check-floorplan-bad` | Holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`, about 30 minutes on 15 cores, most of it the
placement and the mutants. A whole `make signoff` from a clean checkout takes some
hours.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
