# nemesia-mvr

nemesia-mvr is the rendering path of a glasses-free 3D display processor. It
takes a 960x540 two-layer depth video on a 74.25 MHz video clock and renders
four views of it at 115 MHz. Each view lane forward-warps both layers by its
own offset, puts foreground over background, fills holes and sends one 24-bit
view stream to the panel interleaver. A register ring on a 25 MHz clock sets
the lanes, the depth tables and the border color, and since release 1.1 it
can blank the views. The block is flat, in IHP SG13G2, with 14 SRAM macros and
38,567 standard cells after layout (run release-1.1, commit aa86e0b). Since release 1.2 it is
handed over with its own fill. Release 2.0 builds the same function again
with 1,120 spare cells for metal-only fixes.

![Routed layout](runs/route-2.png)

*Routed layout of release 1.0 (run release-1, commit 1fa5309), with the line buffers and tables in the west column and the lanes' windows along the north side of their strips.*

## Targets and results

| Target | Specification's limit | Release 2.0 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Setup at slow corner, func and shift | >= 0 | +0.699, +13.53 ns | +0.684, +14.20 ns | +0.759, +14.70 ns | +0.759, +14.93 ns |
| Hold, fast corner | >= 0 | +0.083 ns | +0.083 ns | +0.083 ns | +0.083 ns |
| Line time, 960 pixels | <= 1,250 core cycles | 1,234 | as 1.1 | 1,234 | 1,234 |
| Core-clock insertion, slow and fast | <= 3.0 ns | 1.90, 0.85 ns | 1.86, 0.85 ns | 1.82, 0.83 ns | 1.82, 0.83 ns |
| Core-clock skew, slow and fast | <= 0.6 ns | 0.31, 0.17 ns | 0.34, 0.17 ns | 0.32, 0.16 ns | 0.32, 0.16 ns |
| IR drop at 1.25 x peak, VDD and VSS | <= 2% | 0.47, 0.50% | as 1.1 | 0.47, 0.50% | 0.46, 0.49% |
| Metal1 current at 1.25 x peak | < 70% of DC limit | 0.614 of 0.700 mA/um | as 1.1 | 0.511 of 0.700 mA/um | 0.509 of 0.700 mA/um |
| Worst tap at 1.25 x peak | 35 mA | 22.2 mA | as 1.1 | 22.0 mA | 21.9 mA |
| Die area | 4,190,000 to 4,223,000 um2 | as 1.0 | as 1.1 | as 1.0 | 4,200,904 um2 |
| Cells, synthesized and after layout | about 31,000 | 27,957, 41,461 | as 1.1 | 27,951, 38,567 | 28,047, 38,408 |
| Size of the change (added, removed) | 2,500, 2,300 | n/a | as 1.1 | 2,121, 1,962 | n/a |
| Register to nearest spare cluster | <= 250 um | 227.3 um | n/a | n/a | n/a |
| Density, the kit's rules | Activ 35-55%, metals 35-60%, windows 25% | Activ 37.1%, metals 38.0 to 45.8%, TopMetal2 0% | Activ 37.0%, metals 38.2 to 45.9%, TopMetal2 0% | no fill | Activ 32.7%, metals 9.1 to 24.7% |
| DRC markers, LVS | 0, clean | 1 (TM2.c), clean | 1 (TM2.c), clean | 0, clean | 0, clean |

The columns come from runs release-2.0 (commit 5fde748), release-1.2
(975a1db), release-1.1 (aa86e0b) and release-1 (1fa5309), and release 1.0's
density from run density-1 on the same commit. The filled releases' setup and
clock figures are taken with the fill as VSS, and their hold is the worse of
with and without fill.
Where release 1.2 reads "as 1.1" it has release 1.1's figure, because the
fill changes no cell, net or wire.

## Status

- Releases 1.0 (commit 1fa5309) and 1.1 (aa86e0b) are signed off: SIGNOFF PASS, release run passed.
- Release 1.2 (975a1db) is not signed off. It ends SIGNOFF OPEN on the kit's TopMetal2 density rule (TM2.c) alone, which the chip's TopMetal2 fill meets.
- Release 2.0 (5fde748) is signed off unfilled (SIGNOFF PASS, release run passed). As handed over, filled, it ends SIGNOFF OPEN on TM2.c alone like release 1.2.
- On clean checkouts, `make signoff-1` gave line 1's verdicts in 2 h 17 min (run line1-1, commit 72eb6b6) and `make signoff-2` line 2's in 1 h 2 min (run release-2.0, 5fde748), each with every own check and over 17 of 47 GiB free.
- Closed: the sign-off target that ran out of memory (runs signoff-memory-1 and line1-1), and release 2.0's filled capacitance miss of 302.9 fF against 300 (run base2-fill-2, f66b933).
- Open without failing a check: fill timing from an own run, Metal2 density margin, the kit's filler run in tiles, model differences at the resets, ring-port shift setup, size of the change, equivalence under load, four surviving mutants, SRAM hold of 0.083 ns, SRAMs unchecked inside, views unread by chip tools, the grid model's factors, and release 2.0's lower margins against 1.1. The [release notes](doc/release_notes.rst) give each with its figure, run and commit.

## Using it

The project needs the installed sign-off command `signoff` and the team's
synthesis, layout, simulation and equivalence tools, listed with their
versions in [tools/README.rst](tools/README.rst). OpenROAD and KLayout draw
the pictures and stream the GDS. The hand-off constraints are written through
the Tcl interpreter of Python's `tkinter` module.

| Command | What it does |
|---|---|
| `make ci` | What continuous integration runs |
| `make` | Synthesis through the routed GDS, with reports and pictures |
| `make eco` | Release 1.1 on release 1.0's routed database, to its GDS |
| `make fill` | Release 1.2, release 1.1's layout with its fill, to its GDS |
| `make fill-timing` | Sign-off's timing of release 1.2 with the fill as VSS |
| `make signoff-1` | Line 1: builds 1.0 to 1.2, their sign-off, 1.2's timing with the fill and every own check, two whole runs at a time |
| `make signoff-2` | Line 2 in the same way: release 2.0, unfilled and filled |
| `make signoff` | Every release line, one after the other |
| `make base2`, `make base2-fill` | Release 2.0 with its spares to its GDS, and filled |
| `make base2-checks` | The own checks on release 2.0, the spare check among them |
| `make checks`, `eco-checks`, `fill-checks` | The own checks on release 1.0, 1.1 or 1.2 |
| `make check-fill` | The fill's keep-outs, shapes and markers |
| `make handoff` | The chip's views of the four releases and their port check (`make handoff-base2-lef` compares 2.0's LEF with 1.2's) |
| `make handoff-signoff` | Sign-off's parasitics and timing for the views |
| `make handoff-compare` | The Liberty models against the block's own port timing (`-eco`, `-fill` for 1.1, 1.2) |

Builds go to `build/`, which may be a link to a cache folder.

## Documents

- [Design plan](doc/plan.rst), with the pipeline, line time, floorplan,
  clocking, power grid and fill derived.
- [Interface specification](doc/interface.rst), with the ports, register map
  and bring-up order.
- [Design review](doc/design_review.rst), the faults found in the plan and
  what covers each.
- [Verification](doc/verification.rst), the testbench runs, coverage, mutants
  and own checks.
- [Integration notes](doc/integration.rst) for the chip, with the taps, the
  clocks' insertion, the hand-off views and the filled layers.
- [Release notes](doc/release_notes.rst), each release's build, sign-off,
  figures and open items.
- [Runs](runs/index.rst), every run that decided something.
