Release notes
=============

nemesia-mvr renders four views of a two-layer depth video for a glasses-free
3D display. It is one flat block in IHP SG13G2 with 14 SRAM macros. Line 1
holds three releases, and a single checkout builds all three. Release 1.0 is
the block as it was first signed off. Release 1.1 adds the display blank as a
functional change on release 1.0's routed layout, and release 1.2 is release
1.1 with the block's own fill. Line 2 starts with release 2.0, a new base of
release 1.1's function with spare cells, handed over filled like release 1.2.
Release 2.1 is revision 2 of the function, made by metal alone on release
2.0's layout. Release 3.0 is a block of its own for a five-view panel:
revision 2 with five view lanes and 16 SRAMs, built from the same sources
and scripts as a new tape-out. Release 4.0 is the four-view block's next
tape-out: revision 2 again, rebuilt with clock gates for lower power, in
release 2.1's place in the chip.

Every figure here names the run that made it, and the Runs table gives each
run's commit. Slack is in ns, setup at the slow corner and hold at the fast
corner unless a row says otherwise.

Release 4.0
-----------

Release 4.0 is commit 4d0c8c3, recorded in run release-4.0. Its unfilled
configuration is signed off: ``signoff/mvr4.toml`` gave SIGNOFF PASS with
the power goal judged (67.38 mW against at most 72.5) in ``make signoff-4``
on a clean checkout and in a release run on the same checkout. Handed over
filled, ``signoff/mvr4_fill.toml`` ends SIGNOFF OPEN on TM2.c alone, as for
releases 1.2 to 3.0, so the handed-over layout is **not signed off**.

What changed
^^^^^^^^^^^^

Release 4.0 keeps release 2.1's function (revision 2, IDENT 0x4D24) and its
place in the chip: release 2.0's outline, ports, pin order, taps and grid.
Its RTL is release 2.1's with ``mvr4/rtl.patch``, which puts the register
groups that hold through the busiest line behind 155 new clock gates: the
rows of the valid maps, the output queue entries, the lanes' pass settings,
and the core control's settings copy, counters and counter snapshot. The
window wrappers assert that a write and a read never meet on one address.
Placement, netlist and clock tree are new, and so is every mask. The spare
clusters gain a clock gate each, with its clock tied low. The design plan
derives the release in its section "Release 4.0: the four-view block at
lower power", from run power-1's breakdown of release 2.1, and the design
review's cases K1 to K3 are covered. The RTL was frozen at 6bd627a.

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make mvr4`` builds the release and ``make mvr4-fill`` its filled layout.
``make signoff-4`` builds both and release 2.0's final layout, which the
frozen check reads, runs the sign-off of both configurations side by side,
then the timing with the fill as VSS beside the kit's filler, then every own
check on both layouts. Run release-4.0 ran it on a clean checkout of 4d0c8c3
in 2,317 s, with a peak of 29.87 GiB and at least 16.69 GiB of 47 free, and
it exited 0. ``make signoff`` now runs all four lines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run in release-4.0
     - Verdict
   * - ``signoff/mvr4.toml`` in ``make signoff-4``
     - SIGNOFF PASS, 31 checks, power goal and die area judged, record within 2%
   * - ``signoff/mvr4.toml --release``, same checkout
     - SIGNOFF PASS, 31 checks, release true, 433 s, peak 12.38 GiB
   * - ``signoff/mvr4_fill.toml`` in ``make signoff-4``
     - SIGNOFF OPEN, 30 checks passed, TM2.c open (the only DRC marker)
   * - ``signoff/mvr4_fill_grounded.toml`` (fill as VSS)
     - 4 of 4 timing checks passed
   * - ``make mvr4-fill-chip`` on the filled GDS
     - PASS on the metal run and the 8 tiles, 427 s
   * - Own checks of both layouts
     - Every check passed: scan, the reset with 177 gate enables, clocks, grid, SRAM inputs, spares, fill
   * - ``make handoff-mvr4`` on the same checkout
     - 12 views, ports PASS (277 signal bits), 210 s
   * - ``make handoff-mvr4-lef``
     - LEF PASS: release 2.1's 279 pins, 10 supply pin shapes, outline and 481 obstruction shapes

Figures
^^^^^^^

Slack in ns, TNS 0 throughout. Hold of the filled layout is the worse of
with and without fill.

====================================  ===================  =================================
Figure (run release-4.0)              Release 4.0          4.0, fill as VSS
====================================  ===================  =================================
Power on the busiest line, typ        67.38 mW             as unfilled
Setup, func, slow / typ / fast        0.568/2.328/2.980    0.567/2.286/2.958
Setup, shift, slow / typ / fast       14.58/17.24/18.66    14.34/17.11/18.59
Hold, slow / typ / fast               0.389/0.225/0.132    0.389/0.225/0.132
Hold into an SRAM input, fast         0.194                0.194 (0.224 with the fill)
Core clock, slow, insertion and skew  1.652-1.998, 0.346   1.679-2.029, 0.350
Core clock, fast, insertion and skew  0.700-0.856, 0.156   0.709-0.871, 0.161
Drop at 1.25 x peak, VDD / VSS        0.347% / 0.378%      as unfilled
Metal1 at 1.25 x peak, VDD / VSS      0.386 / 0.363 mA/um  as unfilled
Worst tap, current a rail             17.0 mA, 70.2 mA     as unfilled
Cells, synthesized and after layout   26,977, 40,880       as unfilled
Utilization                           53.0%                as unfilled
Die area (4,190,000 to 4,223,000)     4,200,904 um2        as unfilled
Farthest register from a cluster      229.6 um             as unfilled
Density, the kit's rules              no fill              Activ 37.1%, metals 38.0 to 45.3%
DRC markers, LVS                      0, clean             1 (TM2.c), clean
====================================  ===================  =================================

Power by kind against release 2.1 (run power-1), in mW:

===================  ============  ============
Kind                 Release 2.1   Release 4.0
===================  ============  ============
SRAM macros          35.460        35.460
Clock-tree buffers   12.591        8.512
Clock gates          0.032         0.343
Registers            26.695        16.930
Combinational cells  4.927         5.043
Hold delay cells     0.549         0.781
Spare cells          0.317         0.310
Total                80.572        67.378
===================  ============  ============

The registers behind the gates gave 9.77 mW and the clock buffers below
them 4.08 mW. The gates cost 0.31 mW and the SRAM inputs' delay cells
0.23 mW. The run that added those delay cells and its reason are in run
mvr4-pass-2.

Open
^^^^

- TM2.c on the filled layout, with release 1.2's reason.
- The filled layout's timing rests on the grounded copy, as for release 1.2.
- Four surviving mutants, the known ones of releases 1.0 and 1.1. A second
  draw left two more that no output can show (view_sof while view_valid is
  low, and the compositor's data_eol without its reset) and the ring node's
  load acknowledge without its reset. The pair's unit bench now kills the
  last (case ``load_acknowledge_unreset``), but sign-off's mutant check does
  not run the unit benches, so a new draw still counts it as surviving.
- Three branches are not covered: the hold arms of the core control's gated
  copies, which run only while scan_en opens every gate.
- Synthesis's self-check simulated 2 of 63,236 logic points instead of
  proving them, where release 2.1's proved all. Sign-off's equivalence and
  rtl checks passed on the netlist, the rtl check with 64 of 21,236 points
  on random cycles, the lane multipliers as in release 2.0.
- The equivalence with release 2.1's RTL holds scan_en and test_mode low. It
  does not cover scan mode, glitches, crossings or the latch timing inside
  the gates.
- Sign-off's mutant check does not run the unit benches, so K1's hold is
  tested only in CI, by ``make mvr4-unit``, ``mvr4-rtl-equivalence`` and
  their cases.
- The hand-off's models are optimistic at the resets in shift mode, up to
  1.652 ns, for release 1.0's reason. Elsewhere their slacks agree with the
  block's own timing within 0.085 ns (``make handoff-compare-mvr4``, run
  release-4.0).
- The grid model's factors are release 1.0's.
- ``make signoff`` (all four lines as one job) has not run from one clean
  checkout. Each line has run clean on its own (runs line1-1, release-2.1,
  release-3.0 and release-4.0).
- Release 2.1's open items stand for release 4.0 where they concern the
  function.

Release 3.0
-----------

Release 3.0 is commit 89dd932, recorded in run release-3.0. Its unfilled
configuration is signed off: ``signoff/mvr5.toml`` gave SIGNOFF PASS, with
the outline goal judged, in ``make signoff-3`` on a clean checkout and in a
release run on the same checkout. Handed over filled,
``signoff/mvr5_fill.toml`` ends SIGNOFF OPEN on TM2.c alone, as for
releases 1.2 to 2.1, so the handed-over layout is **not signed off**.

What changed
^^^^^^^^^^^^

Release 3.0 is the five-view derivative: release 2.1's function (revision 2)
with ``NUM_LANES`` = 5, so IDENT reads 0x4D25 and lane 4's registers sit at
0x220 to 0x222. It is built from release 2.1's patched sources with the
patches in ``mvr5/``, on an outline of its own (die 2,817.60 by 1,761.48
um, 4.963 mm2) with 16 SRAMs, ten taps at new positions, release 2.0's
spare scheme (45 clusters, 1,440 spares) and release 1.2's fill. The design
plan derives it in its section "Release 3.0: the five-view derivative", and
the design review's cases J1 to J3 are covered (runs mvr5-pass-2,
mvr5-rebuild-1, mvr5-fill-1 and release-3.0). Its RTL was frozen at 404f4c7
and its outline at c9fc8fe, and the specification's limits now carry the
outline as a goal of 4,950,000 to 4,980,000 um2.

This release adds the filled layout and its hand-off, and makes J1 a check:
the spare check's rule ``sram leaves`` fails when an SRAM clock pin of the
routed layout shares its leaf driver with another or traces back to another
port or clock gate than the synthesized netlist gives it.
``make check-sram-leaves-case`` shows it failing on the first pass's tree.

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make mvr5`` builds the derivative and ``make mvr5-fill`` its filled
layout. ``make signoff-3`` builds both and runs the sign-off of both
configurations side by side, then the timing with the fill as VSS beside
the kit's filler, then every own check on both layouts. Run release-3.0 ran
it on a clean checkout of 89dd932 in 4,059 s, with a peak of 33.96 GiB and
at least 13.91 GiB of 47 free, and it exited 0. The commits after 89dd932
change only documents, run records and the tools' table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run in release-3.0
     - Verdict
   * - ``signoff/mvr5.toml`` in ``make signoff-3``
     - SIGNOFF PASS, 30 checks, outline goal judged (4,963,146 um2)
   * - ``signoff/mvr5.toml --release``, same checkout
     - SIGNOFF PASS, 30 checks, release true, 885 s, peak 14.3 GiB
   * - ``signoff/mvr5_fill.toml`` in ``make signoff-3``
     - SIGNOFF OPEN, 30 checks passed, TM2.c open (the only DRC marker)
   * - ``signoff/mvr5_fill_grounded.toml`` (fill as VSS)
     - 4 of 4 timing checks passed
   * - ``make mvr5-fill-chip`` on the filled GDS
     - PASS on the metal run and the 8 tiles, 747 s
   * - Own checks of both layouts
     - Every check passed, the SRAM leaf rule among them
   * - ``make handoff-mvr5`` on the same checkout
     - 12 views, ports PASS, models within 0.084 ns except at the resets

Figures
^^^^^^^

Slack in ns, TNS 0 throughout. Hold of the filled layout is the worse of
with and without fill.

====================================  ===================  =================================
Figure (run release-3.0)              Release 3.0          3.0, fill as VSS
====================================  ===================  =================================
Setup, func, slow / typ / fast        0.713/2.394/3.023    0.680/2.290/2.962
Setup, shift, slow / typ / fast       15.12/17.45/18.72    14.98/17.38/18.68
Hold, slow / typ / fast               0.368/0.191/0.087    0.368/0.191/0.087
Hold into an SRAM input, fast         0.087                0.087 (0.173 with the fill)
Core clock, slow, insertion and skew  1.601-1.929, 0.328   1.628-1.962, 0.335
Core clock, fast, insertion and skew  0.691-0.851, 0.160   0.700-0.860, 0.161
Drop at 1.25 x peak, VDD / VSS        0.406% / 0.611%      as unfilled
Metal1 at 1.25 x peak, VDD / VSS      0.405 / 0.491 mA/um  as unfilled
Worst tap, current a rail             26.3 mA, 101.3 mA    as unfilled
Power on the busiest line             97.25 mW             as unfilled
Cells, synthesized and placed         34,380, 50,670       as unfilled
Die area (goal 4,950,000 to           4,963,146 um2        as unfilled
4,980,000)
Farthest register from a cluster      240.4 um             as unfilled
Density, the kit's rules              no fill              Activ 37.1%, metals 37.6 to 52.0%
DRC markers, LVS                      0, clean             1 (TM2.c), clean
====================================  ===================  =================================

The worst TopVia2 landing carries 26.33 mA at 1.25 times the peak. Four cuts
would carry it at 70% of their rating (28 mA), and the chip is asked for
five (35 mA), the count that the grid's sizing current needs (J2). The tap
table is in the integration notes, section "Release 3.0, the five-view
derivative". Globally Activ has the least density room (2.12 points over
its 35% minimum), and Metal2 the least in an 800 um window, about 27.1%
against 25% by the fill script's estimate (run mvr5-fill-1).

Open
^^^^

- TM2.c on the filled layout, with release 1.2's reason.
- Hold into the SRAM inputs is 0.087 ns at the fast corner without fill,
  4 ps over release 2.0's 0.083, and the thinnest margin of the block.
- Five surviving mutants: the four of releases 1.0 and 1.1, and one that
  inverts a disparity bit that lane 4 writes to its window's bits 30 to 24,
  which nothing reads (run mvr5-pass-2).
- The filled layout's timing rests on the grounded copy, as for release 1.2.
- The grid model's factors are release 1.0's, and beyond the relief band
  round each tap the rails still follow the cells placed beside them.
- The taps moved from release 1.0's fractions, and the chip's TopMetal2 must
  land at the derivative's positions.
- The leaf setting of J1 changes nothing at the frozen outline: the tree
  built without it shares no leaf either. The spare check's rule guards J1.
- ``make check-sram-leaves-case`` builds its bad tree from commit 404f4c7,
  so it needs the repository's history, and it runs outside CI.
- ``make signoff`` (all three lines as one job) has not run from one clean
  checkout. Each line has run clean on its own (runs line1-1, release-2.1
  and release-3.0).
- Release 2.1's open items stand for the four-view releases.

Release 2.1
-----------

Release 2.1 is commit fb55d14, recorded in run release-2.1. Its unfilled
configuration is signed off: ``signoff/mvr21.toml`` gave SIGNOFF PASS in
``make signoff-2`` on a clean checkout of fb55d14 and in a release run on a
clean checkout of 74bd61a, which adds only build rules. Handed
over filled, ``signoff/mvr21_fill.toml`` ends SIGNOFF OPEN on TM2.c alone, as
for releases 1.2 and 2.0, so the handed-over layout is **not signed off**.

What changed
^^^^^^^^^^^^

Release 2.1 is revision 2 (IDENT 0x4D24): OVERRUN_COUNT holds at 0xFFFF until
a core reset, and every copy of a saturated count into the ring domain sets
"overrun seen", except the reference copy after a ring reset (interface
specification, section "Status"). It is made as a fix after release 2.0's
tape-out would be: 34 spare gates and one spare diode in four clusters are
joined by new wiring on Metal1 to Metal3, two revision bits move to their
other tie cell, and every cell, every placement and every mask but Metal1,
Via1, Metal2, Via2 and Metal3 stays as release 2.0 has them. The design plan
derives it in its section "Release 2.1: the first metal-only change", and the
design review's cases H1 to H3 are covered (runs metal-1 and release-2.1).

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make revision2`` first checks the rebuilt release 2.0 against the digests
of what was taped out, then edits its routed DEF, routes the new connections
alone on three layers, and joins them to the DEF. ``make revision2-fill``
places the metal fill of Metal1 to Metal3 again and takes the rest of release
2.0's fill as it is. ``make signoff-2`` now signs off releases 2.0 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run in release-2.1
     - Verdict
   * - ``signoff/mvr21.toml`` in ``make signoff-2``
     - SIGNOFF PASS, 31 passed
   * - ``signoff/mvr21.toml --release``, on a clean checkout of 74bd61a
     - SIGNOFF PASS, 31 passed, release true
   * - ``signoff/mvr21_fill.toml`` in ``make signoff-2``
     - SIGNOFF OPEN, 30 passed, open: drc (TM2.c alone)
   * - ``signoff/mvr21_fill_grounded.toml`` (fill as VSS)
     - parasitics, slack, clocks and electrical passed
   * - ``make -j2 fill-chip-check`` on the filled GDS
     - nothing added inside the block on any layer but TopMetal2
   * - Own checks of both layouts, the spare and mask checks among them
     - all passed: scan shift, reset, clocks, grid, SRAM inputs, spares, fill and masks
   * - Release 2.0 in the same run
     - SIGNOFF PASS, and filled OPEN on TM2.c alone, as in run release-2.0

Figures of release 2.1 (run release-2.1), with release 2.0's from the same
run where they differ:

- Change: 35 spares (34 gates and a diode) in clusters c00, c01, c04 and c05,
  78 nets (34 new), 76 of them routed on Metal1 to Metal3, 701 wire pieces
  removed and none on Via3 or above. Router violations, wiring faults and
  antenna violations 0.
- Frozen: cells added, removed, moved and resized 0. Nets rerouted 76 (goal
  78), and 77 on the filled layout, whose fill sign-off counts as one net
  (goal 79). Ports, pins, outline, placement, base layers, clock tree and
  every layer from Via3 up are unchanged.
- Setup, func: 0.718 / 2.284 / 2.955 ns at the slow, typical and fast corners,
  0.699 / 2.187 / 2.899 with the fill as VSS, as for release 2.0. Setup,
  shift: 13.739 / 16.617 / 18.255 ns (release 2.0: 13.794 / 16.648 / 18.272),
  13.483 / 16.479 / 18.176 with the fill as VSS (13.530 / 16.506 / 18.191).
  Hold: 0.254 / 0.197 / 0.083 ns, 0.326 / 0.235 / 0.115 with the fill as
  VSS, as for release 2.0.
- Core-clock insertion and skew, the grid's drop, currents and taps, power
  (80.57 mW) and utilization (52.9%) are release 2.0's.
- Density: Metal3 39.48% (release 2.0: 39.50%), every other layer as for
  release 2.0. DRC 0 markers unfilled and TM2.c alone filled. LVS clean on
  both, comparing 175,859 instances, 42,483 nets and 279 ports.
- Masks that change: Metal1, Via1, Metal2, Via2 and Metal3, drawing and fill.
  The other 42 layers and datatypes are identical to release 2.0's.
- Coverage on the patched copy: lines 100%, branches 99.6%. Mutants: 28 of 30
  and 18 of 20 in control logic, with the four survivors of releases 1.0 and
  1.1.
- ``make signoff-2``: 1 h 52 min, peak 29.95 GiB, least free 17.98 GiB.

Open
^^^^

- TM2.c on the filled layout, with release 1.2's reason.
- Shift setup on the ring ports is 55 ps lower than release 2.0's unfilled
  and 47 ps lower filled. The ring detector's new 609 um wire
  ``rev2_ring_and_1`` runs beside the ring node's read-mux net
  ``u_ring._0366_``, and their 5.3 fF of coupling slows the ``nor3_1`` that
  drives it by 48 ps (run release-2.1). The margin is 13.5 ns of a 40 ns
  period.
- The new terms are out of the top-level bench's reach, since saturation
  needs 65,535 repeated lines. The unit benches test them, and equivalence
  proves the layout against the patched RTL. Sign-off's line coverage counts
  the new lines, which run in every cycle, but no top-level run reaches
  0xFFFF, and no mutant of sign-off's draw lies in them.
- The four used clusters' tie nets were routed again whole, the only nets
  whose old wiring the change did not keep, since their trunks covered the
  inputs it needed (run metal-1).
- ``make signoff`` has not run as one job from one clean checkout. Each line
  has run clean on its own (runs line1-1 and release-2.1).
- Release 2.0's open items stand for release 2.1. Its filled check's one
  rerouted net is closed: it is the fill, which sign-off reads from the DEF's
  FILLS section as a net (run metal-1).

Release 2.0
-----------

Release 2.0 is commit 5fde748, recorded in run release-2.0. Its unfilled
configuration is signed off: ``signoff/mvr2.toml`` gave SIGNOFF PASS in
``make signoff-2`` and in a release run, each on a clean checkout. Like
release 1.2 it is handed over filled, and ``signoff/mvr2_fill.toml`` ends
SIGNOFF OPEN on TM2.c alone, so the handed-over layout is **not signed off**.

What changed
^^^^^^^^^^^^

Release 2.0 is the base of the chip's next tape-out. It has release 1.1's
function, built again from the RTL through the whole flow (``make base2``),
with 35 clusters of 32 spare cells and the IDENT revision drawn from tie
cells, so that a later fix can go in by metal alone. It keeps release 1.1's
outline, ports, pins, taps and grid, and its LEF equals release 1.2's in
outline, pins and tap pads. The design plan derives it in its section
"Release 2.0: a new base with spare cells", and the design review's cases G1
to G3 are covered (runs base2-trial-1, base2-1 and release-2.0).

The flow keeps one load in reserve on every clock leaf, reset and
scan-enable net (7 of the Liberty's 8). The fill stage of release 1.2 runs on
release 2.0's final stage with Metal1 and Metal2 fill kept 2 um off the
clusters, and it now also keeps clear of nets loaded to 0.7 of their
capacitance limit (run base2-fill-2), which leaves release 1.2's fill
unchanged.

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make signoff-2`` builds releases 1.0 and 1.1, release 2.0 and its fill, and
runs the sign-off of both configurations side by side, the timing with the
fill as VSS beside the kit's filler, and every own check on both layouts.
Run release-2.0 ran it on a clean checkout of 5fde748 in 3,691 s, with a peak
of 30.49 GiB and at least 17.41 GiB of 47 free, and it exited 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run in release-2.0
     - Verdict
   * - ``signoff/mvr2.toml`` in ``make signoff-2``
     - SIGNOFF PASS, 31 checks
   * - ``signoff/mvr2.toml --release``, second clean checkout
     - SIGNOFF PASS, 31 checks, 829 s
   * - ``signoff/mvr2_fill.toml`` in ``make signoff-2``
     - SIGNOFF OPEN, 30 checks passed, TM2.c open (the only DRC marker)
   * - ``signoff/mvr2_fill_grounded.toml`` (fill as VSS)
     - 4 of 4 timing checks passed
   * - ``make -j2 fill-chip-check`` on the filled GDS
     - PASS on the metal run and the 8 tiles, 697 s
   * - Own checks of both layouts, the spare check among them
     - Every check passed
   * - ``make handoff-base2``, ``handoff-base2-lef`` and ``handoff-compare-base2`` on the clean checkout
     - 12 views, ports PASS, LEF PASS against release 1.2's, models within 0.11 ns except at the resets and scan_out
   * - ``make handoff`` in the working build (same DEFs)
     - Views of all four releases, ports PASS for each

Figures
^^^^^^^

Slack in ns, TNS 0 throughout. Hold of the filled layout is the worse of
with and without fill.

====================================  ===================  =================================
Figure (run release-2.0)              Release 2.0          2.0, fill as VSS
====================================  ===================  =================================
Setup, func, slow / typ / fast        0.718/2.284/2.955    0.699/2.187/2.899
Setup, shift, slow / typ / fast       13.79/16.65/18.27    13.53/16.51/18.19
Hold, slow / typ / fast               0.254/0.197/0.083    0.254/0.197/0.083
Core clock, slow, insertion and skew  1.568-1.857, 0.289   1.594-1.899, 0.305
Drop at 1.25 x peak, VDD / VSS        0.470% / 0.501%      as unfilled
Metal1 at 1.25 x peak, VDD / VSS      0.422 / 0.614 mA/um  as unfilled
Worst tap, current a rail             22.2 mA, 83.9 mA     as unfilled
Cells, synthesized and placed         27,957, 41,461       as unfilled
Spares, utilization                   1,120 cells, 52.9%   as unfilled
Farthest register from a cluster      227.3 um             as unfilled
Density, the kit's rules              no fill              Activ 37.1%, metals 38.0 to 45.8%
DRC markers, LVS                      0, clean             1 (TM2.c), clean
====================================  ===================  =================================

Open
^^^^

- TM2.c on the filled layout, with release 1.2's reason (the requirements
  give TopMetal2 to the chip).
- Shift setup on the ring ports is 13.79 ns unfilled and 13.53 ns filled,
  against 14.70 and 14.20 for releases 1.1 and 1.2, because the load reserve
  adds three fanout buffers to the ring node's decode (run base2-1).
- Functional setup is 0.718 ns against release 1.1's 0.759, since timing
  repair left a ``buf_1`` on the worst path's SRAM read data (run
  release-2.0).
- VSS Metal1 current density at 1.25 times the peak is 0.614 mA/um against
  0.511, under the limit of 0.700, on the rail row below the VSS taps whose
  reading follows the cells placed on it (run release-2.0).
- Core-clock insertion ends 39 ps later at the slow corner (1.857 ns), so the
  chip must balance the interleaver's tree to release 2.0's figure
  (integration notes, section "Release 2.0").
- The filled layout's timing rests on the grounded copy, as for release 1.2.
- The frozen check of ``mvr2_fill.toml`` reports one rerouted net although its
  seven items find no change. Closed in release 2.1: the one net is the fill
  (run metal-1).
- Release 1.2's and 1.1's open items below also stand for release 2.0,
  except the size of the change, which a new base does not have.

Release 1.2
-----------

Release 1.2 is commit 975a1db, recorded in run release-1.2. It is **not
signed off**. Sign-off ends SIGNOFF OPEN on one item, the kit's global
TopMetal2 density rule (TM2.c), and a release run was not made because it
cannot pass while that item is open.

What changed
^^^^^^^^^^^^

Release 1.2 is release 1.1 with the block's own fill on Activ, GatPoly,
Metal1 to Metal5 and TopMetal1. Over the block the GDS also carries the kit's
no-fill marker (datatype 23) for each of those layers, so that the chip's
fill step leaves the block as it was signed off. Nothing is drawn on
TopMetal2, because that layer belongs to the chip.

The fill adds 675,504 metal fill shapes and 4,274 Activ rectangles with their
GatPoly strips. It changes no cell, net or wire, and ``make fill`` found its
DEF equal to release 1.1's apart from the fill shapes. The metal fill is
floating, so the grid, the drop and the tap currents are those of release 1.1.
The shapes, keep-outs and densities are derived in the design plan, section
"Release 1.2: the block filled", and the design review's cases F1 to F4 are
closed.

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make fill`` builds release 1.2 in ``build/fill`` from release 1.1's final
database and GDS, and it stops if its DEF differs from release 1.1's in
anything but the fill. ``signoff/mvr_fill.toml`` signs it off with the kit's
density rules turned on (``signoff/mvr_fill.limits.toml``), and its frozen
check holds the layout to release 1.1's final DEF.

Sign-off's extraction does not read fill shapes, so its own timing of the
filled layout is that of release 1.1. We therefore time the fill with
``make fill-timing``, which runs sign-off's parasitics, slack, clocks and
electrical checks (``signoff/mvr_fill_grounded.toml``) on a copy of the DEF
in which every fill shape is part of VSS. Grounded fill bounds setup. Hold is
taken as the worse of that run and sign-off's own run, which sees no fill.

``make fill-checks`` runs the own checks on release 1.2 together with the
fill check (``make check-fill``). ``make fill-chip-check`` runs the kit's
filler over the filled block inside the kit's seal ring and checks that it
adds nothing inside the block but TopMetal2. ``make handoff`` writes the
views to ``build/handoff_fill``, and ``make handoff-compare-fill`` compares
their Liberty models with the block's own timing.

Run release-1.2 ran ``make signoff`` on a clean checkout of 975a1db with an
empty build folder on 15 cores. It built the three releases to their GDS and
then ran the sign-off of ``signoff/mvr.toml``, ``signoff/mvr_blank.toml`` and
``signoff/mvr_fill.toml`` and the timing run with the fill as VSS side by
side, followed by the own checks of each release. The whole target took
5,325 s, of which the builds took about 16 minutes and release 1.2's
sign-off about 73 minutes. The base's final DEF equalled release 1.0's bit
for bit and the change's equalled release 1.1's. A second build of the fill
stage at commit a053829, whose fill scripts are those of 975a1db, gave the
same fill DEF and an identical GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run in release-1.2
     - Verdict
   * - ``signoff/mvr_fill.toml`` in ``make signoff``
     - SIGNOFF OPEN, 30 checks passed, TM2.c open (the only DRC marker)
   * - ``signoff/mvr_fill_grounded.toml`` (fill as VSS)
     - 4 of 4 timing checks passed
   * - Own checks of release 1.2, and ``make check-fill`` by hand
     - Every check passed (FILL PASS in 41 s)
   * - ``make -j2 fill-chip-check``
     - PASS on the metal run and the 8 tiles, 1,117 s
   * - ``make handoff`` for the three releases
     - 36 views, ports PASS for each release, 226 s
   * - ``signoff run signoff/mvr_fill.toml --release``
     - Not made, since TM2.c is open

The same ``make signoff`` gave SIGNOFF PASS for release 1.1 and every own
check passed on all three releases. Release 1.0's run was stopped, as the
open items below explain.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 24

   * - Target
     - Limit
     - Release 1.2 (release-1.2, 975a1db)
     - Release 1.1 (release-1.1, aa86e0b)
   * - Setup, slow corner, fill as VSS
     - >= 0
     - +0.684 ns func, +14.20 ns shift
     - +0.759 ns func, +14.70 ns shift (no fill)
   * - Hold, fast corner, worse of with and without fill
     - >= 0
     - +0.083 ns (+0.101 ns with the fill as VSS)
     - +0.083 ns
   * - Core-clock insertion, fill as VSS
     - <= 3.0 ns
     - 1.86 ns slow, 0.85 ns fast
     - 1.82 ns slow, 0.83 ns fast
   * - Core-clock skew, fill as VSS
     - <= 0.6 ns
     - 0.34 ns slow, 0.17 ns fast
     - 0.32 ns slow, 0.16 ns fast
   * - Density, the kit's rules
     - Activ 35-55%, metals 35-60%, windows 25%
     - Activ 37.0%, Metal1 to Metal5 44.7, 38.2, 39.5, 40.4 and 45.1%, TopMetal1 45.9%, no window failed,
       TopMetal2 0% (TM2.c, pending)
     - Activ 32.7%, Metal1 to Metal5 9.1 to 24.7% (release 1.0, run density-1)
   * - DRC and LVS
     - clean
     - 862 rules with the density deck, 1 marker (TM2.c). LVS clean (175,328 instances, 39,523 nets,
       279 ports)
     - 0 DRC markers (862 rules), LVS clean
   * - IR drop and current density at 1.25 x peak
     - 2%, 70% of the DC limit
     - 0.47% VDD, 0.50% VSS, Metal1 0.511 of 0.700 mA/um, as release 1.1
     - 0.47% VDD, 0.50% VSS
   * - Net capacitance added by the fill
     - none set
     - +9.7% over all nets, fill as VSS
     - n/a

Every other target in the table of release 1.1 holds for release 1.2 with
release 1.1's figures, because the fill changes no cell, net or wire.

Open items
^^^^^^^^^^

**TM2.c, the one failing check.** The kit's global TopMetal2 density rule
asks for at least 25%, and the block reads 0% because it may not draw
TopMetal2. The requirements give that layer to the chip, which reaches the
block only at the ten taps, and the chip's TopMetal2 fill over the block
meets the rule. The DRC gives one marker at (1295.28, 810.81), and it is the
one row of ``signoff/pending`` (run release-1.2, commit 975a1db). Release 1.2
ends SIGNOFF OPEN on this item alone, every other density rule passes, and a
release run cannot pass for the same reason, so none was made.

**Timing with the fill rests on an own run.** Sign-off's extraction leaves
fill out. In run fill-1 (commit a84333a) it gave net9813 0.148486 pF both
with and without 310 Metal5 fill shapes beside it, and 0.188825 pF with the
same shapes as VSS. The fill's effect on timing therefore comes from
sign-off's timing checks on the copy with the fill as VSS. With the fill as
VSS, core setup at the slow corner falls from 0.759 to 0.684 ns and shift
setup on the ring ports from 14.704 to 14.195 ns, and the capacitance of all
nets grows by 9.7% (run release-1.2, commit 975a1db). Floating fill lies
between the two cases, and no extraction of it as floating fill was made.
The hand-off parasitics and models of release 1.2 come from the grounded
copy, so the chip should also time hold with release 1.1's views, which
equal the block without fill.

**Metal2 has the least density margin.** The kit's deck reads Metal2 at
38.21% over the die, 3.2 points above the 35% minimum. Its least 800 um
window is about 27.8% against 25%, which is the fill script's estimate and
not the deck's figure (run release-1.2, commit 975a1db). The deck found no
window outside the kit's bounds on any layer.

**The kit's filler was run in tiles, on a scratch top, outside CI.** The
check of review item F4 runs the filler's Activ and GatPoly step on eight
tiles of the block, 647.64 x 810.81 um each, because over the whole top the
filler took 2,241 s and 12.42 GiB (run fill-chip-1, at commit 03879bd). On
a tile, front-end fill along the tile's inner edges counts as outside
although it would lie over the block on the chip, so only the whole-top run
gives the true gap. The case with the no-fill markers stripped ran only on
the first filled layout, where it found fill inside the block on six layers
(run fill-chip-1, commit 60b2371), and it was not run again on the release
layout. The filled scratch top was not run through DRC. Neither
``make fill-chip-check`` nor ``make fill-chip-check-case`` runs in CI,
because both need the fill stage's GDS. On the release layout the check
passed in 1,117 s (run release-1.2, commit 975a1db).

**Closed since: one make signoff-1 gives all three verdicts unaided.** In
run release-1.2, three DRC runs with the kit's extra rules at once left the
machine 4 GB of its 47 GiB, so release 1.0's sign-off run inside ``make
signoff`` was stopped during its DRC, after every other check had passed, and
``make signoff`` exited 1. Run again alone on the same build, release 1.0 gave
SIGNOFF PASS with 30 checks in 3,586 s (run release-1.2, commit 975a1db).
Each run's memory was then measured (12.3 to 16.0 GiB at the peak, run
signoff-memory-1), and ``make signoff-1`` now runs two whole runs at a time.
From a clean checkout of 72eb6b6 it gave release 1.0 and 1.1 SIGNOFF PASS,
release 1.2 SIGNOFF OPEN on TM2.c alone and every own check in 8,195 s, with
at least 18.56 GiB free throughout (run line1-1).

**The Liberty models differ from the block at the reset inputs.**
``make handoff-compare-fill`` found release 1.2's models within 0.06 ns of
the block's own timing, 0.053 ns at most, on every group but the resets. At
the reset inputs the models read up to 5.09 ns lower setup slack and up to
1.39 ns higher (run release-1.2, commit 975a1db). The resets are bounded by
``set_max_delay -ignore_clock_latency``, and a model holds the clock
insertion inside its recovery tables, where that option cannot remove it.
Its arcs also include the test bypass of the reset synchronizers. The chip
should treat the resets as asynchronous inputs (integration notes, section
"Checks on the views").

Since release 1.2 keeps release 1.1's cells, nets and wires, the open items
of release 1.1 hold for it as well. So do those of release 1.0 that concern
the block as a whole: the surviving mutants, hold into the SRAM inputs
(0.083 ns without fill, 0.131 ns with the fill as VSS, run release-1.2), the
SRAMs left unchecked inside by DRC and LVS, hand-off views that no chip tool
has read, and the grid model's fitted factors.

Release 1.1
-----------

Release 1.1 is commit aa86e0b, recorded in run release-1.1, and it is
**signed off**.

What changed
^^^^^^^^^^^^

Release 1.1 adds the display blank (CONTROL bit 1) and IDENT revision 1, so
IDENT reads 0x4D14 in place of 0x4D04. With the blank set, every enabled lane
shows the border color from the next frame on, and the view streams keep
their timing and handshake (interface specification, section "Blank"). The
change is made on release 1.0's routed database. Ports, pins, outline, the
placement of every base cell and the clock tree are release 1.0's, as the
frozen check shows. The change adds 2,121 cells, removes 1,962, reroutes
5,617 nets and moves or resizes none. The design review's cases E1 to E5
are closed.

Coverage of the patched design is 100% of lines (696 of 696) and 99.6% of
branches (266 of 267), and 28 of 30 mutants and 18 of 20 in control logic
are caught (run release-1.1).

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make eco`` applies the patches in ``eco/`` to a copy of the sources,
synthesizes the patched copy and finds the change by equivalence in rounds.
It copies the cones that differ into release 1.0's final database, places
and routes only the new cells and changed nets, and writes the GDS (design
plan, section "Release 1.1: display blank"). ``signoff/mvr_blank.toml``
signs it off with the same locked limits, modes, taps and crossings as
release 1.0's, and adds the frozen table (``signoff/mvr_blank_frozen.toml``)
and the change's goals. ``make eco-checks`` runs the own checks on the
patched layout. ``make handoff`` writes the views to
``build/handoff_blank``, and ``make handoff-compare-eco`` compares their
models with the block.

Run release-1.1 built two clean clones side by side, each with an empty
build folder, on 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Run in release-1.1
     - Time
     - Verdict
   * - Clone A, ``make signoff`` of both releases
     - 7,293 s
     - SIGNOFF PASS for ``signoff/mvr.toml`` (30 checks) and ``signoff/mvr_blank.toml`` (31 checks), each
       with the kit's DRC and its extra rules (862 rules) and LVS. Every own check passed on both.
   * - Clone A, ``make handoff``, ``handoff-compare`` and ``handoff-compare-eco``
     - 174 s
     - 24 views, ports PASS for both releases
   * - Clone B, ``make eco``
     - about 330 s
     - Built, frozen table as committed
   * - Clone B, ``signoff run signoff/mvr_blank.toml --release``
     - 1,190 s
     - SIGNOFF PASS (31 checks)

The release run leaves out the kit's extra DRC rules, as sign-off does for a
release of over 10,000 cells, and ``make signoff`` ran them. The first
release run on clone B (commit 4177bd3, the row "release-1.1, B first" of the
Runs table) failed only its record check, with a wire length of 2.852e+06 um
against 2.956e+06 um recorded. The record still held the figures of the
change's first layout (run eco-1), and commit aa86e0b recorded those of the
committed layout. ``signoff/pending`` held no row for releases 1.0 and 1.1
then, and it holds none for them now.

Both clones built the same final DEF of release 1.1, and the same final DEF
of release 1.0 as run release-1. Run release-1.2 built both again, bit for
bit, and gave release 1.1 SIGNOFF PASS with 31 checks at commit 975a1db.

Figures
^^^^^^^

The release 1.1 column comes from run release-1.1, sign-off and the own
checks of ``make signoff`` on a clean checkout of aa86e0b. The release 1.0
column comes from run release-1 on commit 1fa5309.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Target
     - Limit
     - Release 1.1 (release-1.1, aa86e0b)
     - Release 1.0 (release-1, 1fa5309)
   * - Core clock, setup at the slow corner
     - 8.695 ns period
     - +0.759 ns func, +14.70 ns shift
     - +0.759 ns func, +14.93 ns shift
   * - Hold at the fast corner
     - >= 0
     - +0.083 ns, both modes
     - +0.083 ns, both modes
   * - Line time, 960 pixels
     - <= 1,250 core cycles
     - 1,234, blanked lines too
     - 1,234
   * - Core-clock insertion
     - <= 3.0 ns
     - 1.82 ns slow, 0.83 ns fast
     - 1.82 ns slow, 0.83 ns fast
   * - Core-clock skew
     - <= 0.6 ns
     - 0.32 ns slow, 0.16 ns fast
     - 0.32 ns slow, 0.16 ns fast
   * - Static IR drop at 1.25 x peak
     - <= 2% per rail
     - 0.47% VDD, 0.50% VSS
     - 0.46% VDD, 0.49% VSS
   * - Current density at 1.25 x peak
     - < 70% of the DC limit
     - Metal1 0.511 of 0.700 mA/um, Metal5 0.713 of 1.40
     - Metal1 0.509 of 0.700 mA/um, Metal5 0.710 of 1.40
   * - Tap current at 1.25 x peak
     - 35 mA (5 TopVia2 cuts)
     - 22.0 mA worst, 82.4 mA a rail
     - 21.9 mA worst, 82.1 mA a rail
   * - Outline
     - 1.6:1 at 52%, die_area_um2 4,190,000 to 4,223,000
     - Unchanged (frozen check), 52.2%
     - 2,590.56 x 1,621.62 um (4,200,904 um2), 52.2%
   * - Size
     - About 31,000 cells
     - 27,951 synthesized, 38,567 after layout
     - 28,047 synthesized, 38,408 after layout
   * - Size of the change
     - Goals 2,500 added, 2,300 removed, 6,500 nets, none moved
     - 2,121 added, 1,962 removed, 5,617 nets rerouted, none moved or resized
     - n/a
   * - DRC, LVS, antennas, routing
     - clean
     - 0 DRC markers (862 rules), LVS clean (175,328 instances), 0 antennas, 0 router violations
     - 0 DRC markers (862 rules), LVS clean, 0 antennas, 0 router violations
   * - Power on the busiest line
     - none set
     - 79.1 mW
     - 78.8 mW

Open items
^^^^^^^^^^

**The ring ports lose setup in shift mode.** At the slow corner their shift
setup slack is 14.704 ns in release 1.1 (run release-1.1, commit aa86e0b)
against 14.925 ns in release 1.0 (run release-1, commit 1fa5309), and it
falls by 0.10 and 0.06 ns at the typical and fast corners. These paths run
from ring_in through the ring node's address decode into ring_out_data. The
change's new read logic for CONTROL and IDENT loads the decode nets, which
the unchanged read bits share. Repair cannot buffer them off, because the
router's estimate reads these paths 0.3 ns better than sign-off, above any
margin that repair acts on (run eco-1, commit 08b4612). The slack left is
14.7 ns of a 40 ns period. Hold at the slow corner falls by 5 ps, from 0.347
to 0.342 ns, on a lane's background warp register into its window's data
input, a path that the change does not touch. At the fast corner, where the
block's margin is thinnest, hold is unchanged.

**The change copies whole cones.** It adds 2,121 cells and removes 1,962
(run release-1.1, commit aa86e0b), where a patch that inserted only the
color select would be about 110 gates (an estimate in the design plan,
section "Size of the change"). Synthesis of the patched copy holds no net
equal to the old color, so the cones from the compositor's registers to the
queue are copied whole. The change stays inside its goals of 2,500 added and
2,300 removed.

**Equivalence can be cut short under load.** On a loaded machine the
equivalence run's list of differing points can be cut short, and the report
then holds no list at all. Each round of ``make eco`` therefore repeats the
proof up to four times before the round fails (Tools, section "Release
1.1"). The builds of the change in runs release-1.1 (commit aa86e0b) and
release-1.2 (commit 975a1db) both gave the committed change, and no run
record says how many tries a round took.

Release 1.1 also carries no fill, and the kit's density rules were not run on
it. It shares that item and the others that concern the whole block with
release 1.0, below.

Release 1.0
-----------

Release 1.0 is commit 1fa5309, recorded in run release-1, and it is
**signed off**.

What it is
^^^^^^^^^^

Release 1.0 is the block as first signed off, from RTL frozen at commit
06e4f27. Releases 1.1 and 1.2 are that RTL with ``eco/rtl.patch`` applied.
The outline is 2,590.56 by 1,621.62 um. Coverage is 100% of lines and 99.6%
of branches, and 28 of 30 mutants and 18 of 20 in control logic are caught
(runs bench-1 and release-1).

Build and sign-off
^^^^^^^^^^^^^^^^^^

``make`` runs synthesis through the routed GDS, and ``make gds`` stops after
the merged GDS. ``signoff/mvr.toml`` signs the block off with the
specification's limits (``signoff/mvr.limits.toml``) and the macros, modes
and settings that all three releases share (``signoff/mvr_shared.toml``).
Run record-1 (commit 026907b) recorded the figures in ``runs/signoff.csv``
that the release runs' record check compares with.

Run release-1 built two clean clones of 1fa5309 side by side, each with an
empty build folder, on 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Run in release-1
     - Time
     - Verdict
   * - Clone A, ``make signoff``
     - 4,128 s
     - SIGNOFF PASS (30 checks, 862 DRC rules with the kit's extra rules, and LVS). Every own check passed.
   * - Clone A, ``make handoff``
     - 101 s
     - 12 views, ports PASS
   * - Clone A, ``make handoff-compare``
     - 13 s
     - Compared
   * - Clone B, ``make gds``
     - 155 s
     - Built
   * - Clone B, ``signoff run signoff/mvr.toml --release``
     - 1,550 s
     - SIGNOFF PASS (30 checks, 590 DRC rules)

Both clones built the same final DEF, bit for bit, and so did the clean
builds of runs release-1.1 and release-1.2. In run release-1.2 release 1.0's
run inside ``make signoff`` was stopped and then passed alone, as described
under release 1.2. Release 1.0's figures are the last column of the table
under release 1.1.

Open items
^^^^^^^^^^

**Four mutants survive, and two weaknesses have no test.** Sign-off catches
28 of 30 mutants, and 18 of 20 in control logic, in release 1.0 (run
release-1, commit 1fa5309) and in release 1.1 (run release-1.1, commit
aa86e0b). Two of the four survivors are in the ring's table-queue settle
counter. Bit 1 inverted is equivalent after a ring reset, and bit 0 stuck at
0 only shortens the wait, whose late acknowledge cannot reach the ring at the
specified clock rates. The lane's source index without reset is equivalent,
and view data loaded while view_valid is low is an outcome that the
specification leaves free. The verification notes give each reason (section
"Coverage and mutants"). Further mutant draws on release 1.1's bench (seed 3
on commit a3d156e, a draw without a row in the Runs table) found two
weaknesses in logic of release 1.0 that no test answers yet. One is a line
accepted in the cycle that samples the settings, and the other is
line_first loaded in every cycle. Both are listed in the verification notes,
section "Coverage and mutants of revision 1".

**Hold into the SRAM inputs is the thinnest margin.** At the fast corner it
is 0.083 ns (0.082922 ns) in releases 1.0 and 1.1 (runs release-1 and
release-1.1, commits 1fa5309 and aa86e0b), on the path from the line
writer's address to a line buffer's write address. Release 1.2 has the same
figure without fill and 0.131 ns with the fill as VSS (run release-1.2,
commit 975a1db).

**Releases 1.0 and 1.1 carry no fill.** The kit's density deck, run on its
own on release 1.0's GDS (run density-1, commit 1fa5309), fails all 12 rules
that set a least density. Activ is 32.7% against 35%, Metal1 to Metal5 read
24.7, 17.6, 20.5, 19.5 and 9.1% against 35%, and TopMetal2 is 0% against
25%. No rule that sets a greatest density failed. The kit's density rules
were not run on release 1.1, which adds no fill. Release 1.2 is the filled
release.

**DRC does not look inside the SRAMs, and LVS treats them as black boxes.**
This holds for every release (runs release-1, release-1.1 and release-1.2,
commits 1fa5309, aa86e0b and 975a1db).

**The hand-off views have been checked against the block alone.** They were
compared with the block's own timing and ports only. No chip router, DRC
deck or other timer has read them, LVS of the netlist with supply ports was
not run, and the Liberty models hold no power data. At the reset inputs the
models are up to 1.4 ns optimistic in shift mode at the slow corner, where
release 1.0's model read +1.373 ns (run release-1, commit 1fa5309), and up to
4.9 ns pessimistic in functional mode. Release 1.1's models agree with the block within 0.09 ns on every
other group (run release-1.1, commit aa86e0b). The cause is the one given
under release 1.2, and the integration notes give the comparison by port
group (section "Checks on the views").

**The grid's sizing model rests on fitted factors.** ``flow/grid.py`` reads
as sign-off's drop analysis does through three factors fitted to that
analysis (run grid-6, commit acaba28). The rails conduct 6 times what their
metal does, because the cells bridge them, and where a Metal5 strap feeds its
via array Metal5 reads 1.9 times its mean density and TopVia1 2.5 times its
mean current a cut. With them the model matched the analyses of five grids
on drop within 8%, on Metal5 within 20% and on the worst rail within about
30%. The factors come from grids that differ only in their strap sizes, and
the workload map belongs to the placement of run grid-6 (design plan,
section "Sizing model").
