# nemesia-mvr

nemesia-mvr is the rendering path of a glasses-free 3D display processor. It
takes a 960x540 two-layer depth video (foreground and background, each with
24-bit color and 8-bit depth) on a 74.25 MHz video clock, and renders four
views of it at 115 MHz. Each view lane scales the layers' disparity by its
own offset, forward-warps both layers into small windows, puts foreground over
background, fills holes from the nearest background pixel and sends one 24-bit
view stream to the panel interleaver. A register ring on a 25 MHz clock sets
the lanes, the depth tables and the border color, and since release 1.1 it
can blank every view to the border color between frames. The block is flat,
in IHP SG13G2, with 14 SRAM macros and 38,567 standard cells after layout,
fill cells left out (sign-off's placement figure, run release-1.1, commit
aa86e0b). Since release 1.2 it is handed over with its own Activ, GatPoly and
metal fill.

![Routed layout](runs/route-2.png)

*Routed layout of release 1.0 (run release-1): line buffers and tables in the
west column, each lane's two windows along the north side of its strip, the
ring node in the north-west.*

## Release 1.2

Release 1.2 is release 1.1 with the block's own fill on Activ, GatPoly,
Metal1 to Metal5 and TopMetal1, and the kit's no-fill marker over the block
for each of those layers, so that the chip's fill step leaves the block as
it was signed off. Nothing is drawn on TopMetal2, which belongs to the chip.
`make fill` builds it from release 1.1's final database (`doc/plan.rst`,
section "Release 1.2"), and `signoff/mvr_fill.toml` signs it off with the
kit's density rules on, holding it to release 1.1's DEF by its frozen check.

Release 1.2 is **not signed off: it ends SIGNOFF OPEN** on one item, the
kit's global TopMetal2 density rule (TM2.c), which fails at 0% on a block that
may not draw TopMetal2. It is the one row of `signoff/pending`, and the chip's
TopMetal2 fill over the block meets it. A `--release` run of release 1.2
cannot pass for the same reason. Every other density rule passes.

Sign-off's extraction does not read fill shapes (measured in `runs/fill-1.rst`:
a net's capacitance is the same with and without fill beside it), so its own
timing of the filled layout is release 1.1's. The fill's timing is taken from
an own run in its place: the fill stage writes a copy of the DEF in which every
fill shape is part of VSS, and sign-off's parasitics, slack, clocks and
electrical checks run on that copy (`make fill-timing`,
`signoff/mvr_fill_grounded.toml`). Grounded fill bounds setup. Hold is the
worse of that run and sign-off's own, which sees no fill.

From a clean checkout of commit 975a1db, `make signoff` built the three
releases and ran their sign-off and own checks in 5,325 s (run release-1.2,
`runs/release-1.2.rst`). Release 1.2 gave SIGNOFF OPEN with 30 checks passed
and only TM2.c open, release 1.1 SIGNOFF PASS, and every own check passed on
all three releases. Release 1.0's run was stopped in its DRC to spare the
machine's memory, after every other check had passed, and run again alone on
the same build it gave SIGNOFF PASS (30 checks).

| Target | Limit | Release 1.2 (release-1.2, 975a1db) | Release 1.1 (release-1.1, aa86e0b) |
|---|---|---|---|
| Setup at slow corner, fill as VSS | >= 0 | +0.684 ns func, +14.20 ns shift | +0.759 ns func, +14.70 ns shift (no fill) |
| Hold at fast corner, worse of with and without fill | >= 0 | +0.083 ns (+0.101 with the fill as VSS) | +0.083 ns |
| Core-clock insertion, fill as VSS | <= 3.0 ns | 1.86 ns slow, 0.85 ns fast | 1.82 ns slow, 0.83 ns fast |
| Core-clock skew, fill as VSS | <= 0.6 ns | 0.34 ns slow, 0.17 ns fast | 0.32 ns slow, 0.16 ns fast |
| Density, kit's rules | Activ 35-55%, metals 35-60%, windows 25% | Activ 37.0%, Metal1 to Metal5 44.7, 38.2, 39.5, 40.4, 45.1%, TopMetal1 45.9%, no window failed; TopMetal2 0% (TM2.c, pending) | Activ 32.7%, Metal1 to Metal5 9.1 to 24.7% (release 1.0, run density-1) |
| DRC and LVS | clean | 862 rules with the density deck, 1 marker (TM2.c); LVS clean (175,328 instances, 39,523 nets, 279 ports) | 0 DRC (862 rules), LVS clean |
| IR drop and current density at 1.25 x peak | 2%, 70% of DC limit | 0.47% VDD, 0.50% VSS, Metal1 0.511 of 0.700 mA/um, as release 1.1 | 0.47% VDD, 0.50% VSS |
| Net capacitance added by the fill | | +9.7% over all nets, fill as VSS | n/a |

Every other target of the table below holds for release 1.2 with release
1.1's figures, since the fill changes no cell, net or wire.

## Release 1.1

Release 1.1 adds the display blank (CONTROL bit 1) and IDENT revision 1
(`doc/interface.rst`). It is a functional change on release 1.0's routed
database, built by `make eco` from the patches in `eco/` (`doc/plan.rst`,
section "Release 1.1"), and signed off with its own configuration,
`signoff/mvr_blank.toml`, which holds the same locked limits, modes, taps and
crossings as release 1.0's. Ports, pins, outline, placement of every base
cell and the clock tree are those of release 1.0, as the frozen check shows.
The change adds 2,121 cells and removes 1,962 (run release-1.1; map:
`runs/release-1.1-eco.png`).

Release 1.1 is commit aa86e0b, and it is **signed off**. From a clean
checkout, `make signoff` rebuilt both releases and gave SIGNOFF PASS for
`signoff/mvr.toml` (30 checks) and for `signoff/mvr_blank.toml` (31 checks,
the frozen check and the change's goals included), each with the kit's DRC
and its extra rules and LVS, and every own check passed on both. On a second
clean checkout, `signoff run signoff/mvr_blank.toml --release` gave SIGNOFF
PASS, and `make handoff` built both releases' views and passed their port
checks (run release-1.1, `runs/release-1.1.rst`). `signoff/pending` held
no row for releases 1.0 and 1.1 then, and holds none for them now.

| Target | Limit | Release 1.1 | Release 1.0 (release-1, 1fa5309) |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns | +0.759 ns func, +14.70 ns shift | +0.759 ns func, +14.93 ns shift |
| Hold at fast corner | >= 0 | +0.083 ns, both modes | +0.083 ns, both modes |
| Line time, 960 pixels | <= 1,250 core cycles | 1,234, blanked lines too | 1,234 |
| Core-clock insertion | <= 3.0 ns | 1.82 ns slow, 0.83 ns fast | 1.82 ns slow, 0.83 ns fast |
| Core-clock skew | <= 0.6 ns | 0.32 ns slow, 0.16 ns fast | 0.32 ns slow, 0.16 ns fast |
| Static IR drop at 1.25 x peak | <= 2% per rail | 0.47% VDD, 0.50% VSS | 0.46% VDD, 0.49% VSS |
| Current density at 1.25 x peak | < 70% of DC limit | Metal1 0.511 of 0.700 mA/um, Metal5 0.713 of 1.40 | Metal1 0.509 of 0.700 mA/um, Metal5 0.710 of 1.40 |
| Tap current at 1.25 x peak | 35 mA (5 TopVia2 cuts) | 22.0 mA worst, 82.4 mA a rail | 21.9 mA worst, 82.1 mA a rail |
| Outline | 1.6:1 at 52%, die_area_um2 4,190,000 to 4,223,000 | unchanged (frozen check), 52.2% | 2,590.56 x 1,621.62 um (4,200,904 um2), 52.2% |
| Size | about 31,000 cells | 27,951 synthesized, 38,567 after layout | 28,047 synthesized, 38,408 after layout |
| Size of the change | goals 2,500 added, 2,300 removed, 6,500 nets, none moved | 2,121 added, 1,962 removed, 5,617 nets rerouted, none moved or resized | n/a |
| DRC, LVS, antennas, routing | clean | 0 DRC (862 rules), LVS clean (175,328 instances), 0 antennas, 0 router violations | 0 DRC (862 rules), LVS clean, 0 antennas, 0 router violations |
| Power on the busiest line | | 79.1 mW | 78.8 mW |

The release 1.1 column comes from run release-1.1: sign-off and the own
checks of `make signoff` on a clean checkout of commit aa86e0b.

Coverage of the patched design is 100% of lines and 99.6% of branches, and
28 of 30 mutants and 18 of 20 in control logic are caught (release-1.1). The
review cases of the change, E1 to E5, are in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit 1fa5309, and it is **signed off**. From clean checkouts
of that commit, `make signoff` gave SIGNOFF PASS (30 checks, the kit's DRC
with its extra rules and LVS) with every own check passing,
`signoff run signoff/mvr.toml --release` gave SIGNOFF PASS, and `make handoff`
built every view and passed its port check (run release-1,
`runs/release-1.rst`). The same sources still build it: the clean build of
release 1.1 gave the same final DEF, bit for bit. Its figures are in the
table above. Coverage was 100% of lines and 99.6% of branches, and 28 of 30
mutants and 18 of 20 in control logic were caught.

## Status

Release 1.0's RTL is frozen at commit 06e4f27, and release 1.1's and 1.2's
are that RTL with `eco/rtl.patch` applied. The outline is frozen at 2,590.56
by 1,621.62 um.

Closed: the display blank of release 1.1 with the review cases E1 to E5; the
fill of release 1.2 with the review cases F1 to F4; and every target of the
tables above, for all three releases.

Open, and failing a check: TM2.c on release 1.2, the one row of
`signoff/pending`, as above. Release 1.2 is therefore not signed off, and
its `--release` run was not made.

Open, none of which fails a check:

- Release 1.2's timing with the fill rests on an own run: sign-off's own
  extraction does not read fill, so its timing of the filled layout is
  release 1.1's, and the fill's effect comes from sign-off's timing checks on
  a copy with the fill as VSS. Floating fill lies between the two, and no
  extraction of it as floating fill was made. With the fill as VSS, core
  setup falls from 0.759 to 0.684 ns and shift setup on the ring ports from
  14.70 to 14.20 ns at the slow corner (run release-1.2, 975a1db).
- Release 1.2's Metal2 density has the least room: 38.21% over the die and
  about 27.8% in its least 800 um window (the fill script's estimate), against
  35% and 25% (run release-1.2, 975a1db).
- The kit's filler over release 1.2 (review item F4) ran its Activ and GatPoly
  step in eight tiles of the block, since over the whole top it took 37
  minutes and 12.4 GiB. The case with the markers stripped ran only on the
  first filled layout, the scratch top was not run through DRC, and neither
  target runs in CI (runs fill-chip-1 and release-1.2).
- `make signoff`'s run of release 1.0 was stopped in its DRC to spare the
  machine's memory and passed when run again alone (run release-1.2), so no
  single `make signoff` has yet given all three verdicts unaided.
- Release 1.2's Liberty models differ from the block by up to 0.053 ns, and
  at the reset inputs by up to 5.09 ns (run release-1.2, 975a1db).
- Release 1.1 loses setup on the ring ports in shift mode: 14.70 ns (run
  release-1.1, aa86e0b) against 14.93 ns (run release-1, 1fa5309) at the
  slow corner. The change's new read logic for CONTROL and
  IDENT loads the ring node's address decode, which the unchanged read bits
  share, and repair cannot buffer it off because the router's estimate reads
  these paths 0.3 ns better than sign-off (`runs/eco-1.rst`). Hold at the
  slow corner falls by 5 ps (0.342 against 0.347 ns) on a lane's window
  input; at the fast corner, the block's thinnest margin, it is unchanged.
- The change copies whole cones: 2,121 cells added and 1,962 removed (run
  release-1.1), where the color select alone would be about 110 gates (an
  estimate in `doc/plan.rst`), because synthesis of the patched copy holds no
  net equal to the old color.
- The equivalence tool's list of differing points can be cut short on a
  loaded machine, so each round of the change repeats the proof up to four
  times before it fails (`tools/README.rst`).
- Four mutants survive in both releases, each with its reason in
  `doc/verification.rst`: two of the ring's table-queue settle counter (one
  equivalent after reset, one that only shortens the wait, whose late
  acknowledge cannot arrive at the specified clock rates), the lane's source
  index reset (equivalent), and the view data loaded while view_valid is low
  (left free by the specification). Two further weaknesses found by other
  mutant draws on release 1.0 logic are listed there without a test.
- The thinnest margin is hold into the SRAM inputs at the fast corner,
  0.083 ns in both releases (runs release-1 and release-1.1).
- Releases 1.0 and 1.1 carry no Activ or metal fill, and the kit's density
  rules, run on release 1.0 on their own, find Activ and Metal1 to Metal5
  below the kit's 35% minimum (run density-1); release 1.2 is the filled one.
  DRC does not look inside the SRAMs, and LVS treats them as black boxes.
- The hand-off views were checked against the block's own timing and ports
  only: no chip router, DRC deck or other timer has read them, and the
  Liberty models carry no power data. At the reset inputs the models differ
  from the block by up to 1.4 ns in both releases (runs release-1 and
  release-1.1, `doc/integration.rst`).
- The grid's sizing model in `flow/grid.py` rests on three factors fitted to
  the drop analysis, and its workload map belongs to release 1.0's placement
  (`runs/grid-6.rst`).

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
| `make eco` | Release 1.1: the patched copy, its synthesis and the change on release 1.0's routed database, to its GDS |
| `make fill` | Release 1.2: release 1.1's layout with its fill, to its GDS, and the check that only the fill differs |
| `make fill-timing` | Sign-off's timing checks on the copy of release 1.2 with the fill as VSS |
| `make signoff` | Everything from a clean checkout to the three GDS, then the three releases' whole sign-off runs and release 1.2's timing with the fill, side by side, and the own checks on each |
| `make eco-checks`, `fill-checks` | The own checks on release 1.1's or release 1.2's layout |
| `make check-fill` | The fill's keep-outs, shapes and markers on release 1.2 (its small case runs in CI) |
| `make checks` | The own checks on the latest layout |
| `make handoff-signoff` | Sign-off's parasitics, timing and drop analysis for the hand-off views |
| `make handoff` | The views for the chip, release 1.0's in `build/handoff`, release 1.1's in `build/handoff_blank` and release 1.2's in `build/handoff_fill`, their port check and the grid's currents at peak (`HANDOFF_SIGNOFF=build/signoff/mvr ECO_HANDOFF_SIGNOFF=build/signoff/mvr_blank FILL_HANDOFF_SIGNOFF=build/signoff/mvr_fill` take them from `make signoff`'s runs) |
| `make handoff-compare`, `handoff-compare-eco` | The Liberty models of either release in a top of their own against the block's own port timing |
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
  the clocks' insertion, the hand-off views and how they are built, and what
  releases 1.1 and 1.2 change for the chip, with the filled layers and their
  no-fill markers.
