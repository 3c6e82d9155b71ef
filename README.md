# nemesia-mvr

nemesia-mvr is the rendering path of a glasses-free 3D display processor. It
takes a 960x540 two-layer depth video (foreground and background, each with
24-bit color and 8-bit depth) on a 74.25 MHz video clock, and renders four
views of it at 115 MHz. Each view lane scales the layers' disparity by its
own offset, forward-warps both layers into small windows, puts foreground over
background, fills holes from the nearest background pixel and sends one 24-bit
view stream to the panel interleaver. A register ring on a 25 MHz clock sets
the lanes, the depth tables and the border color. The block is flat, in IHP
SG13G2, with 14 SRAM macros and about 37,000 cells after layout.

![Routed layout](runs/route-1.png)

*Routed layout (run route-1, the layout of signoff-2): line buffers and tables
in the west column, each lane's two windows along the north side of its strip.*

## Targets and results

Sign-off run signoff-2 gave **SIGNOFF PASS** (29 checks passed, both modes at
the slow, typical and fast corners with extracted parasitics and 5% OCV), on
the layout that a clean checkout of commit 7d82882 rebuilds. The design is
**not signed off** yet, because the project's own grid check fails: at 1.25
times the peak workload the Metal1 cell rails near the taps and beside the E2
row carry more than 70% of their DC limit (`signoff/pending`, run grid-1).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns | +0.776 ns func, +13.61 ns shift | signoff-2, 7d82882 |
| Hold at fast corner | >= 0 | +0.047 ns, both modes | signoff-2, 7d82882 |
| Line time, 960 pixels | <= 1,250 core cycles | 1,234 | signoff-2 bench, workload, 7d82882 |
| Core-clock insertion | <= 3.0 ns | 1.80 ns slow, 0.77 ns fast | check-clocks on signoff-2, 7d82882 |
| Core-clock skew | <= 0.6 ns | 0.32 ns slow, 0.14 ns fast | check-clocks on signoff-2, 7d82882 |
| Static IR drop at 1.25 x peak | <= 2% per rail | 0.56% VDD, 0.57% VSS | check-power on signoff-2, 7d82882 |
| Current density at 1.25 x peak | < 70% of DC limit | **Metal1 0.884 mA/um against 0.700**; Metal5 1.01 of 1.40 | check-power on signoff-2, 7d82882 |
| Tap current at 1.25 x peak | 35 mA (5 TopVia2 cuts) | 21.6 mA worst, 82.1 mA a rail | check-power on signoff-2, 7d82882 |
| Outline | 1.6:1 at 52% | 2,590.56 x 1,621.62 um, 52.3% | signoff-2, 7d82882 |
| Size | about 31,000 cells | 27,977 synthesized, NUM_LANES = 4 | synth-1, 854e77d |
| DRC, LVS, antennas, routing | clean | 0, 0, 0, 0 | signoff-2, 7d82882 |
| Power on the busiest line | | 78.8 mW | signoff-2, 7d82882 |

Coverage is 100% of lines and 99.6% of branches, and 27 of 30 mutants and 18
of 20 in control logic are caught (signoff-2). `runs/index.rst` lists every
run with its commit, and `runs/signoff.csv` holds the recorded figures.

## Status

The RTL is frozen at commit b56f4ad, the last change to `rtl/`. A later RTL
change needs a reason from a report, a review or a failing test. The outline
proposed for freezing is the present die, 2,590.56 by 1,621.62 um
(4,200,904 um2), derived in `doc/plan.rst`.

Closed: the specification and its review table, the reference model, the RTL,
the testbench, synthesis, the flow to a routed GDS with a clean whole
sign-off run, the crossings list, scan, the clock tree, and the own checks
other than the grid's current density.

Open: the Metal1 current density at 1.25 times peak (`signoff/pending`), five
surviving mutants that no run catches yet (`doc/verification.rst`), and the
ring clock's registers, which spread along the north edge instead of staying
in the north-west corner. The hand-off views are built and checked on the
present layout (run handoff-1), and will be built again from the final one.

## Using it

The project needs the installed sign-off command `signoff` and the team's
synthesis, layout, simulation and equivalence tools, listed with their
versions in `tools/README.rst`. OpenROAD and KLayout draw the pictures and
stream the GDS. The hand-off constraints are written through the Tcl
interpreter of Python's `tkinter` module.

| Command | What it does |
|---|---|
| `make ci` | The test command: what continuous integration runs (`.ci/run` calls it) |
| `make` | Synthesis through the routed GDS, with timing reports and pictures of each stage |
| `make place`, `make gds` | Stop after detailed placement, or after the merged GDS |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the own checks |
| `make checks` | The own checks on the latest layout |
| `make handoff-signoff` | Sign-off's parasitics, timing and drop analysis for the hand-off views |
| `make handoff` | The views for the chip in `build/handoff`, their port check and the grid's currents at peak |
| `make handoff-compare` | The Liberty models in a top of their own against the block's own port timing |
| `make pin-table` | The pin table of the integration notes, from the latest DEF |

Builds go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the design plan, with the pipeline, line time, floorplan,
  clocking and power grid derived.
- `doc/interface.rst`: the interface specification, ports, register map and
  the outcome of every request that can meet another.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/verification.rst`: the testbench runs, coverage, mutants and own checks.
- `doc/integration.rst`: notes for chip integration, with the hand-off views
  and how they are built.
