# Spittal-CDM crater detection and matching engine

`cdm` is the crater detection and matching engine of a lunar lander's navigation processor. Once per frame
it takes a propagated pose and a catalog tile of up to 128 craters on a 32-bit AXI4-Stream command port,
projects each crater into the camera image, correlates a ternary rim template over a 16 x 16-position
window around each of up to 64 predictions while the 512 x 512 frame streams in, fits a subpixel peak, and
matches the detections against the predictions by Mahalanobis distance with ratio and pairwise-distance
checks. It sends one 64-bit record per window and one end-of-frame record. It is one flat block in the
SkyWater 130 nm high-density cell library (sky130_fd_sc_hd) at 75 MHz, with ten SRAM macros, eight
correlator lanes, and a configuration ring on its own 25 MHz clock.

![Placed cdm block: strip macros in two rows around the correlator channel, catalog and window-list macros
in the north band](doc/images/cdm_placed.png)

The picture shows the placed block (run 004, drawn by `scripts/layout_picture.py`): SRAM macros in dark blue, the eight lanes in red and the rest of
the correlator in orange around the central channel, the scheduler in teal, the projector and multiplier in
blue and the matcher in magenta in the logic band. Cells that synthesis named after no unit are grey.

## Status

The RTL is complete and passes its bench, mutants and coverage; the flow ends at placement. The block is not
signed off: the clock tree, routing, GDS, the whole sign-off run and the flight-revision ECO are still to
come, and each missing check stands in `signoff/pending`. All figures below come from runs on the RTL of
commit 2fe0070; the run names refer to `runs/index.rst`, where each run's commit is given.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | slack >= 0 at 13.333 ns | -0.069 ns after placement (ideal clocks, estimated wires) | 004 |
| Hold at ff_n40C_1v95, 0.04 ns uncertainty (base) | slack >= 0 | +0.151 ns after placement | 004 |
| Window time, 16 x 16 positions and template | <= 280 cycles | 257 (`FIGURE window_cycles`); 275 per window, first read to write-back | B02 |
| Maximum transition on core nets (base) | 1.5 ns | 1 violation after placement | 004 |
| Port budgets (pix 5.3, cmd 6.7, match 6.0, ring 16 ns) | in the SDC | sdc and constrained checks pass (early) | B04 |
| Outline and starting utilization | 3:2, 45% | 3,339.14 x 2,224.96 um (1.501), 45.0% | 001 netlist |
| Planned size | 38,000 cells (limit 76,000) | 83,791 cells, 0.541 mm2 flat; corrected in the specification | 001 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | B02 |
| Coverage, lines and branches | 90%, 90% | 99.94%, 99.46% | B03 |
| Clock insertion and skew | 3.5 ns, 0.7 ns | not built (no clock tree yet) | - |
| Static IR drop, 5 mW per SRAM | 3% per rail | not measured (no routed database) | - |
| Idle standard-cell power | 15% of full load | not measured | - |
| Hold and transition after the ECO | 0.06 ns, 1.0 ns, hold buffers < 8% of cell area | not started | - |

Open items, in the order they will be done: clock tree with the hand-placed trunk and hub, routing, GDS, the
scan shift simulation and the four-state simulation, `make signoff` from a clean checkout, RTL freeze, and the
flight-revision ECO.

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
with `read_slang`, Verilator, Python 3 with NumPy, and pytest (which `.ci/run` installs). The kits are
sky130A's sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: model unit tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and its bad input, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under build/flow |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |
| `signoff run signoff/cdm.toml` | The whole sign-off (needs the routed database, not built yet) |

CI (`.ci/run`) installs pytest and runs `scripts/ci.sh`, about 25 minutes on 15 cores, most of it the
placement without timing weights and the mutants.

`build/` is a scratch folder: make it a link to a folder outside the checkout if space is short.
