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

*Routed layout (run route-1): line buffers and tables in the west column, each
lane's two windows along the north side of its strip.*

## Targets and results

The design is **not signed off yet**: the first whole sign-off run (signoff-1)
left open the items in `signoff/pending`. Timing is with extracted parasitics,
5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.82 ns at slow, func | route-1, 3435636 |
| Hold, fast corner | >= 0 | +0.061 ns | route-1, 3435636 |
| Shift mode, 25 MHz | met | setup +13.4 ns, hold +0.061 ns | route-1, 3435636 |
| Line time, 960 pixels | <= 1,250 core cycles | 1,234 | bench workload, 68a4c2c |
| Core-clock insertion | <= 3.0 ns | 1.74 ns slow, 0.74 ns fast | check-clocks on signoff-1 parasitics |
| Core-clock skew | <= 0.6 ns | 0.27 ns slow, 0.11 ns fast | check-clocks on signoff-1 parasitics |
| Static IR drop at 1.25 x peak | <= 2% per rail | 0.15% VDD, 0.15% VSS | check-power on signoff-1 |
| Current density | < 70% of DC limit | Metal5 0.49 of 1.40 mA/um (cell link, conservative) | check-power on signoff-1 |
| Tap current at 1.25 x peak | 35 mA per tap (5 cuts) | 5.7 mA worst | check-power on signoff-1 |
| Outline | 1.6:1 at 52% | 2,591.04 x 1,621.62 um, 51.8% | route-1 |
| Size | about 31,000 cells | 27,977 synthesized, NUM_LANES = 4 | synth-1, 854e77d |
| Routing | Metal1 to Metal5, clean | 0 router violations, 0 antenna | route-1 |

Figures in `runs/` name the run that made each one. The first synthesis and
placement records are `runs/synth-1.rst` and `runs/place-1.rst`, and the table
of runs is `runs/index.rst`.

## Status

Closed: the specification and its review table, the reference model, the RTL,
the testbench (eight runs, coverage and mutants pass), synthesis, the flow to
a routed GDS, the crossings list, and the own checks.

Open: every row of `signoff/pending`, and the surviving mutants listed in
`doc/verification.rst`. The RTL is not frozen yet.

## Using it

The project needs the installed sign-off command `signoff` and the team's
synthesis, layout, simulation and equivalence tools, listed with their
versions in `tools/README.rst`. OpenROAD and KLayout draw the pictures and
stream the GDS.

| Command | What it does |
|---|---|
| `make ci` | The test command: what continuous integration runs (`.ci/run` calls it) |
| `make` | Synthesis through detailed placement, timing reports and the placed picture |
| `make gds` | Clock tree, routing, fill and the merged GDS |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the own checks |
| `make checks` | The own checks on the latest layout |

Builds go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the design plan, with the pipeline, line time, floorplan,
  clocking and power grid derived.
- `doc/interface.rst`: the interface specification, ports, register map and
  the outcome of every request that can meet another.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/verification.rst`: the testbench runs, coverage, mutants and own checks.
- `doc/integration.rst`: notes for chip integration.
