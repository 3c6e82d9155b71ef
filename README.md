# nemesia-mvr

nemesia-mvr is the rendering path of a glasses-free 3D display processor. It
takes a 960x540 two-layer depth video on a 74.25 MHz video clock and renders
four views of it at 115 MHz. Each view lane forward-warps both layers by its
own offset, puts foreground over background, fills holes and sends one 24-bit
view stream to the panel interleaver. A register ring on a 25 MHz clock sets
the lanes, the depth tables and the border color. The block is flat, in IHP
SG13G2, with 14 SRAM macros, and is handed over with its own fill. Release
2.0 rebuilt it with 1,120 spare cells, and release 2.1 uses 35 of them, by
metal alone, to make OVERRUN_COUNT saturate (revision 2). Release 3.0 is a
derivative with five view lanes and 16 SRAMs for a five-view panel, built
from the same sources and handed over filled like the others. Release 4.0
is the four-view block rebuilt with clock gates for lower power: the
workload's busiest line takes 67.4 mW against release 2.1's 80.6 (runs
release-4.0, commit 4d0c8c3, and power-1, commit 5a3c7f7), in release 2.1's
place in the chip.

![Routed layout of release 4.0](runs/release-4.0.png)

*Release 4.0 routed, fill not drawn (run release-4.0, commit 4d0c8c3): line buffers and tables in the west column, the four lanes' windows along their strips, view pins on the east edge.*

## Targets and results

| Target | Specification's limit | Release 4.0 | Release 3.0 | Release 2.1 | Release 2.0 | Release 1.2 | Release 1.1 |
|---|---|---|---|---|---|---|---|
| Setup at slow corner, func and shift | >= 0 | +0.567, +14.34 ns | +0.680, +14.98 ns | +0.699, +13.48 ns | +0.699, +13.53 ns | +0.684, +14.20 ns | +0.759, +14.70 ns |
| Hold, fast corner | >= 0 | +0.132 ns | +0.087 ns | +0.083 ns | +0.083 ns | +0.083 ns | +0.083 ns |
| Line time, 960 pixels | <= 1,250 core cycles | 1,234 | 1,234 | 1,234 | 1,234 | 1,234 | 1,234 |
| Core-clock insertion, slow and fast | <= 3.0 ns | 2.03, 0.87 ns | 1.96, 0.86 ns | 1.90, 0.85 ns | 1.90, 0.85 ns | 1.86, 0.85 ns | 1.82, 0.83 ns |
| Core-clock skew, slow and fast | <= 0.6 ns | 0.35, 0.16 ns | 0.34, 0.16 ns | 0.31, 0.17 ns | 0.31, 0.17 ns | 0.34, 0.17 ns | 0.32, 0.16 ns |
| IR drop at 1.25 x peak, VDD and VSS | <= 2% | 0.35, 0.38% | 0.41, 0.61% | 0.47, 0.50% | 0.47, 0.50% | 0.47, 0.50% | 0.47, 0.50% |
| Metal1 current at 1.25 x peak | < 70% of DC limit | 0.386 of 0.700 mA/um | 0.491 of 0.700 mA/um | 0.614 of 0.700 mA/um | 0.614 of 0.700 mA/um | 0.511 of 0.700 mA/um | 0.511 of 0.700 mA/um |
| Worst tap at 1.25 x peak | 35 mA | 17.0 mA | 26.3 mA | 22.2 mA | 22.2 mA | 22.0 mA | 22.0 mA |
| Cells after layout | about 31,000 synthesized (36,500 at five lanes) | 40,880 | 50,670 | 41,461 | 41,461 | 38,567 | 38,567 |
| Die area | 4.95 to 4.98 mm2 (3.0), 4.19 to 4.22 mm2 (1.x, 2.x, 4.0) | 4.201 mm2 | 4.963 mm2 | 4.201 mm2 | 4.201 mm2 | 4.201 mm2 | 4.201 mm2 |
| Register to nearest spare cluster | <= 250 um | 229.6 um | 240.4 um | 227.3 um | 227.3 um | n/a | n/a |
| Density, the kit's rules | Activ 35-55%, metals 35-60% | Activ 37.1%, metals 38.0 to 45.3% | Activ 37.1%, metals 37.6 to 52.0% | Activ 37.1%, metals 38.0 to 45.8% | Activ 37.1%, metals 38.0 to 45.8% | Activ 37.0%, metals 38.2 to 45.9% | no fill |
| DRC markers, LVS | 0, clean | 1 (TM2.c), clean | 1 (TM2.c), clean | 1 (TM2.c), clean | 1 (TM2.c), clean | 1 (TM2.c), clean | 0, clean |
| Power, busiest line, typical corner | <= 72.5 mW (4.0) | 67.38 mW | 97.25 mW | 80.57 mW | 80.57 mW | 79.12 mW | 79.12 mW |

Figures come from runs release-4.0 (commit 4d0c8c3), release-3.0 (commit
89dd932), release-2.1 (commit fb55d14), release-2.0 (5fde748), release-1.2
(975a1db) and release-1.1 (aa86e0b). The filled releases' setup and clock
figures are taken with the fill as VSS, and their hold is the worse of with
and without fill. Power is sign-off's on the workload's busiest line, whose
only limit is release 4.0's goal. Release 1.0's figures are in the release
notes, its power 78.85 mW.

## Status

- Releases 1.0 (1fa5309) and 1.1 (aa86e0b) are signed off: SIGNOFF PASS, release run passed.
- Releases 2.0 (5fde748) and 2.1 (fb55d14) are signed off unfilled: SIGNOFF PASS, release run passed (2.1's on 74bd61a, which adds only build rules). Release 2.1 changes only Metal1 to Metal3 and their vias.
- As handed over, filled, releases 1.2 (975a1db), 2.0 and 2.1 are not signed off. Each ends SIGNOFF OPEN on the kit's TopMetal2 density rule (TM2.c) alone, which the chip's TopMetal2 fill meets.
- `make signoff-2` gave line 2's verdicts on a clean checkout in 1 h 52 min (run release-2.1), and `make signoff-1` line 1's in 2 h 17 min (run line1-1).
- Release 3.0 (89dd932), the five-view derivative, is signed off unfilled: SIGNOFF PASS with its die area judged against the specification's outline goal, and release run passed (run release-3.0). As handed over, filled, it ends SIGNOFF OPEN on TM2.c alone, like releases 1.2 to 2.1, so it is not signed off. `make signoff-3` gave both verdicts and every own check on a clean checkout in 68 min (peak 33.96 GiB).
- Closed by release 3.0: the outline goal (4,963,146 um2 against 4,950,000 to 4,980,000), the filled hand-off with its views (`make handoff-mvr5`), and J1 as a check, the spare check's rule `sram leaves`, which fails on the first pass's tree. Releases 1.0 to 2.1 still rebuild to their recorded DEFs (runs mvr5-rebuild-1 and mvr5-rebuild-2).
- Open for release 3.0 (run release-3.0, commit 89dd932), each in the [release notes](doc/release_notes.rst): TM2.c, SRAM hold at 0.087 ns (4 ps over release 2.0's 0.083), a fifth surviving mutant on window bits that nothing reads, the taps' new positions for the chip's TopMetal2, and the leaf setting of J1, which changes nothing at the frozen outline.
- Release 4.0 (4d0c8c3), the four-view block at lower power, is signed off unfilled: SIGNOFF PASS with the power goal judged, 67.38 mW on the workload's busiest line against at most 72.5, and release run passed (run release-4.0). As handed over, filled, it ends SIGNOFF OPEN on TM2.c alone, so it is not signed off. `make signoff-4` gave both verdicts and every own check on a clean checkout in 39 min (peak 29.87 GiB). Releases 1.0 to 3.0 still rebuild to their recorded DEFs (run mvr4-rebuild-1).
- Closed by release 4.0: the power goal, 13.19 mW under release 2.1 with 155 clock gates (run release-4.0); the SRAM-input hold that run mvr4-pass-1 (commit 3c6198e) left at 0.031 ns, 0.194 ns since the guard on the global routes (run mvr4-pass-2, commit 81fa297); review cases K1 to K3 with their tests in CI; and the ring node's load acknowledge mutant, now killed by a unit bench step (commit 8360ea9).
- Open for release 4.0 (run release-4.0), each in the [release notes](doc/release_notes.rst): TM2.c, four surviving mutants, three branches that only scan mode reaches, 2 of 63,236 logic points that synthesis's self-check simulated rather than proved, and the equivalence with release 2.1's RTL, which holds scan_en low.
- Every release, 1.0 to 4.0, builds its recorded netlists and DEFs from the present sources, and sign-off's design and bench checks pass on all 16 configurations (run stream-check-1, commit 956644a).
- Closed with release 2.1: the one rerouted net that release 2.0's filled frozen check counted is the fill itself (run metal-1, commit 3672ec0).
- Open without failing a check: fill timing from an own run, ring-port shift margin, the new terms out of the top-level bench's reach, equivalence under load, four surviving mutants, SRAM hold of 0.083 ns, SRAMs unchecked inside, views unread by chip tools, the grid model's factors. The [release notes](doc/release_notes.rst) give each with its figure, run and commit.

## Using it

The project needs the installed sign-off command `signoff` and the team's
synthesis, layout, simulation and equivalence tools, listed with their
versions in [tools/README.rst](tools/README.rst). OpenROAD and KLayout draw
the pictures, stream the GDS and compare the masks.

| Command | What it does |
|---|---|
| `make ci` | What continuous integration runs |
| `make` | Release 1.0: synthesis through the routed GDS, with reports and pictures |
| `make eco`, `make fill` | Releases 1.1 and 1.2 |
| `make base2`, `make base2-fill` | Release 2.0 with its spares, unfilled and filled |
| `make revision2`, `make revision2-fill` | Release 2.1 on release 2.0's layout, unfilled and filled |
| `make mvr5`, `make mvr5-fill` | Release 3.0, the five-view derivative, unfilled and filled |
| `make mvr5-checks`, `mvr5-fill-checks` | The own checks on release 3.0, the spare check with its SRAM leaf rule among them |
| `make mvr4`, `make mvr4-fill` | Release 4.0, the four-view block at lower power, unfilled and filled |
| `make mvr4-checks`, `mvr4-fill-checks` | The own checks on release 4.0 |
| `make power-breakdown-mvr21`, `mvr4-power-breakdown` | Sign-off's power of release 2.1 or 4.0 by unit and kind, with a map |
| `make signoff-1` to `make signoff-4` | A release line, the derivative or release 4.0, built and signed off, with every own check |
| `make signoff` | All four, one after the other |
| `make revision2-checks`, `revision2-fill-checks` | The own checks on release 2.1, the spare and mask checks among them |
| `make handoff`, `make handoff-mvr5`, `make handoff-mvr4` | The chip's views of every release, or of release 3.0 or 4.0, and their port check |

Builds go to `build/`, which may be a link to a cache folder.

## Documents

- [Design plan](doc/plan.rst): pipeline, floorplan, clocking, grid, fill, spares, the metal-only change, the derivative and the power budget.
- [Interface specification](doc/interface.rst): ports, registers and revisions.
- [Design review](doc/design_review.rst): the faults found in the plan and what covers each.
- [Verification](doc/verification.rst): testbench runs, unit benches, coverage, mutants and own checks.
- [Integration notes](doc/integration.rst): taps, clock insertion, hand-off views and masks.
- [Release notes](doc/release_notes.rst): each release's build, sign-off, figures and open items.
- [Runs](runs/index.rst): every run that decided something.
