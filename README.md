# nemesia-mvr

nemesia-mvr is the rendering path of a glasses-free 3D display processor. It
takes a 960x540 two-layer depth video (foreground and background, each with
24-bit color and 8-bit depth) on a 74.25 MHz video clock, and renders four
views of it at 115 MHz. Each view lane scales the layers' disparity by its
own offset, forward-warps both layers into small windows, puts foreground over
background, fills holes from the nearest background pixel and sends one 24-bit
view stream to the panel interleaver. A register ring on a 25 MHz clock sets
the lanes, the depth tables and the border color. The block is flat, in IHP
SG13G2, with 14 SRAM macros and 38,408 standard cells after layout, fill
cells left out (sign-off's placement figure, run release-1).

![Routed layout](runs/route-2.png)

*Routed layout of release 1.0 (run release-1): line buffers and tables in the
west column, each lane's two windows along the north side of its strip, the
ring node in the north-west.*

## Release 1.0

This is release 1.0, commit 1fa5309, and it is **signed off**. From clean
checkouts of that commit, `make signoff` gave SIGNOFF PASS (30 checks, both
modes at the slow, typical and fast corners with extracted parasitics and 5%
OCV, the kit's DRC with its extra rules and LVS) with every own check
passing, `signoff run signoff/mvr.toml --release` gave SIGNOFF PASS, and
`make handoff` built every view and passed its port check (run release-1,
`runs/release-1.rst`). `signoff/pending` is empty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns | +0.759 ns func, +14.93 ns shift | release-1, 1fa5309 |
| Hold at fast corner | >= 0 | +0.083 ns, both modes | release-1, 1fa5309 |
| Line time, 960 pixels | <= 1,250 core cycles | 1,234 | release-1 bench, workload, 1fa5309 |
| Core-clock insertion | <= 3.0 ns | 1.82 ns slow, 0.83 ns fast | check-clocks on release-1, 1fa5309 |
| Core-clock skew | <= 0.6 ns | 0.32 ns slow, 0.16 ns fast | check-clocks on release-1, 1fa5309 |
| Static IR drop at 1.25 x peak | <= 2% per rail | 0.46% VDD, 0.49% VSS | check-power on release-1, 1fa5309 |
| Current density at 1.25 x peak | < 70% of DC limit | Metal1 0.509 of 0.700 mA/um, Metal5 0.710 of 1.40 | check-power on release-1, 1fa5309 |
| Tap current at 1.25 x peak | 35 mA (5 TopVia2 cuts) | 21.9 mA worst, 82.1 mA a rail | check-power on release-1, 1fa5309 |
| Outline | 1.6:1 at 52%, die_area_um2 4,190,000 to 4,223,000 | 2,590.56 x 1,621.62 um (4,200,904 um2), 52.2% | release-1, 1fa5309 |
| Size | about 31,000 cells | 28,047 synthesized, NUM_LANES = 4 | release-1, 1fa5309 |
| DRC, LVS, antennas, routing | clean | 0 DRC (862 rules), LVS clean, 0 antennas, 0 router violations | release-1, 1fa5309 |
| Power on the busiest line | | 78.8 mW | release-1, 1fa5309 |

Coverage is 100% of lines and 99.6% of branches, and 28 of 30 mutants and 18
of 20 in control logic are caught (release-1). `runs/index.rst` lists every
run with its commit, `runs/release-1.rst` records the release runs, and
`runs/signoff.csv` holds the recorded figures.

## Status

The RTL was frozen again at commit 06e4f27, after the fixes of the late
review (cases T1 to T5 in `doc/design_review.rst`), and the outline is frozen
at 2,590.56 by 1,621.62 um.

Open, none of which fails a check:

- Four mutants survive, each with its reason in `doc/verification.rst`: two
  of the ring's table-queue settle counter (one equivalent after reset, one
  that only shortens the wait, whose late acknowledge cannot arrive at the
  specified clock rates), the lane's source index reset (equivalent), and
  the view data loaded while view_valid is low (left free by the
  specification).
- The thinnest margin is hold into the SRAM inputs at the fast corner,
  0.083 ns.
- The block carries no Activ or metal fill. Sign-off's DRC does not judge
  density, and the kit's density rules, run on their own, find Activ and
  Metal1 to Metal5 below the kit's 35% minimum (run density-1): the chip's
  fill step must cover the block's area. DRC does not look inside the SRAMs,
  and LVS treats them as black boxes.
- The hand-off views were checked against the block's own timing and ports
  only: no chip router, DRC deck or other timer has read them, and the
  Liberty models carry no power data. At the reset inputs the models differ
  from the block by up to 1.4 ns (`doc/integration.rst`).
- The grid's sizing model in `flow/grid.py` rests on three factors fitted to
  the drop analysis, and its workload map belongs to the placement it was
  measured on (`runs/grid-6.rst`).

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
| `make handoff` | The views for the chip in `build/handoff`, their port check and the grid's currents at peak (`HANDOFF_SIGNOFF=build/signoff/mvr` takes them from `make signoff`'s run) |
| `make handoff-compare` | The Liberty models in a top of their own against the block's own port timing |
| `make pin-table` | The pin table of the integration notes (`doc/pins.rst`), from the latest DEF |

Builds go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the design plan, with the pipeline, line time, floorplan,
  clocking and power grid derived.
- `doc/interface.rst`: the interface specification, ports, register map, the
  bring-up order and the outcome of every request that can meet another.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/verification.rst`: the testbench runs, coverage, mutants and own checks.
- `doc/integration.rst`: notes for chip integration, with the taps' currents,
  the clocks' insertion, the hand-off views and how they are built.
