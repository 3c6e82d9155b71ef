Verification
============

The block is verified against the interface specification by a self-checking
testbench (``tb/mvr_tb.sv``) and a reference model in Python
(``model/mvr_model.py``). The bench was written from the specification, not
from the RTL. The model renders every lane's expected view lines, and
``model/make_cases.py`` writes them with each run's input frames, tables and
settings under ``tests/cases/bench``. The bench reads those files and compares
every pixel of every enabled lane with them.

Runs
----

Every run also checks view_sof, view_eol and view_reverse against the
committed settings, that every output line has exactly 960 pixels, that data
and markers hold while view_ready is low, and that each line with view_ready
held high ends within 1,250 core cycles of its input line's layer_eol.
Sign-off's bench check builds and runs the eight runs in 34 s (run bench-1).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``workload``
     - Peak load: four lanes, offsets of both signs, shifts of -128 and +127 written (stored as -64 and +64), random
       full-depth content with no empty pixel, view_ready high. Prints ``FIGURE line_cycles`` and gives the activity
       for power.
   * - ``directed``
     - Disparity +127 and -127 on every pixel, writes outside the displayed range, disparity steps, holes wider than
       the look-ahead, start-of-line holes, mirrored offsets, hole fill by distance with ties and candidates under the
       foreground, empty and far-plane table codes. A frame with disparity 127 and 126 on most sources and a
       different scan shift on each lane, timed against the model: each lane's first pixel comes exactly as many
       core cycles after lane 0's as the model's start figures differ, and the line follows at one pixel a cycle.
   * - ``backpressure``
     - view_ready low for the stated allowance (no overrun), far beyond it (overrun counted, the stored line
       repeated), merged overruns, a lane disabled by a commit while stalled.
   * - ``ring``
     - Every register read and write, refused writes, SHIFT saturation, IDENT, table reads during a line and between
       frames, a full table queue and retries, beats to other blocks, one beat a cycle, the queue's drain rate. A
       sweep of 24 commits against the layer_eol of one-line frames, from 420 ns before it to 40 ns after it with no
       step longer than one ring cycle. COMMIT and STATUS read 2 us after layer_eol must show the commit pending
       exactly when the frame rendered without it, and the frame after must render with it.
   * - ``frames``
     - Table reloads and setting changes across frame boundaries, commits and table writes meeting a frame start,
       FRAME_LINES of 0, dropped lines and short frames. A first line dropped short (layer_eol on pixel 958) or long,
       after which the next good line opens the frame with view_sof and FRAME_COUNT counts it. FRAME_LINES of 4 over
       frames of 3 lines, with a commit and three table writes made while the frame is open, which must be applied
       by the first line of the next frame; then a frame one line short of FRAME_LINES through a dropped line, again
       followed by new settings and table words.
   * - ``core_reset``
     - Core reset with table writes queued, core resets during a table load, uncommitted settings across a core
       reset. A short core reset in each half ring cycle of the eight after a table request, 16 in all, each with a
       junk word, a second word and the first word's value queued; a frame rendered with all 32 words afterwards
       shows a lost, repeated or reordered entry.
   * - ``video_reset``
     - Video reset while a line is rendered, layer_sof in the first video cycle after the reset, a table load while
       the stream is stopped. A video reset of 50 cycles about 400 video cycles before a pass ends, with the next
       frame's layer_sof 5, 10, 50, 200 and 600 video cycles after the release. A frame whose layer_sof finds the
       line buffer in use is skipped whole: no view line, no overrun, FRAME_COUNT unchanged and "video idle" still
       set.
   * - ``ring_reset``
     - Ring reset among beats in flight, the first beat served after the reset, a core with no settings after a ring
       and a core reset. Overruns, "overrun seen" cleared, then a ring reset alone: the flag must stay clear over
       400 ring cycles of STATUS reads while OVERRUN_COUNT reads the core's count, and one more overrun must set it.

The ``ring``, ``frames``, ``video_reset`` and ``ring_reset`` runs hold the
block to the rules for commit pending, frame closing, dropped first lines,
video reset and ring reset that the late review brought in. They failed on
the RTL frozen before it, each check naming its case and the figure it saw,
and pass on the RTL of commit 06e4f27 (run bench-1).

Assertions in the RTL check what the bench cannot see at the ports: the
five-cycle distance from a line-buffer read to its window write, that no window
read meets a write on one address, that a write never reaches an unread slot,
and that both valid maps are empty after every line. In the line reader they
check that a stream word follows its line-buffer read by exactly three cycles
once the core reset has been released for three cycles, and that it carries
the colors read.

The line reader and two lanes behind it also have a unit bench of their own
(``tests/unit/line_reader_tb.sv``), because the top-level bench's short core
resets never strike while a pass reads. The lanes scan in opposite
directions. The bench checks every stream word of a pass against the stored
line and tables, and that each lane sends 960 pixels with view_eol on the
last, with and without a stalling view_ready. Then it pulses core_rst_n 10
to 1,100 cycles into a pass, while the reader reads or while only the lanes
still send, falling 3 ns after a clock edge and spanning zero, one, two or
three edges. In the first cycle after the domain reset ends it requests a
pass of the same stored line, since the line buffers and tables keep their
contents. Nothing of the abandoned pass may stream or leave a lane after the
pulse, and the new pass must be complete and right. Every assertion of the
reader and the lanes runs throughout. ``make line-reader-bench`` runs the
bench on release 1.0's sources, whose line reader every release takes
unpatched, and ``make mvr4-unit-gated`` on release 4.0's copy with its gated
lanes. ``make line-reader-case`` restores a stream check that compares across
the reset, and the bench must fail on that assertion alone. All three are in
CI.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks on the RTL with the fixes of the late
review (run bench-1, commit d3b01f6) give 100% of lines and 99.6% of
branches (265 of 266, the reset synchronizer's test-mode arm), and catch 28 of
30 mutants over all modules and 18 of 20 in control logic, against bars of
90%, 90%, 26 and 14. Before the compositor case went in the figures were 27
of 30 and 18 of 20 (run signoff-2, commit 7d82882).

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Mutant
     - Verdict
     - Reason
   * - ``mvr_lane_compositor.sv:168``, landed bit 3 inverted in its increment (lane 1)
     - caught by ``directed``
     - It moves the finality count, so lane 1 starts its lines 8 core cycles late and shows a wrong first pixel
       on both lines of the timed frame. The directed run's timing and pixel checks see both.
   * - ``mvr_ring_queue.sv:91``, settle_count bit 0 stuck at 0
     - survives
     - The specification leaves the outcome free. The count then lasts one ring cycle instead of three, so every
       table handshake ends one ring cycle sooner, within the "about seven ring cycles" an entry. The late
       acknowledge that the count guards against cannot reach the ring at these clock rates: after a core reset the
       core answers an old request at most about 35 ns after the request has fallen, before the ring's
       synchronizer samples it. The core reset sweep of ``core_reset`` loses no word with this mutant, and neither
       did a wider sweep outside the bench (200 reset times 1.7 ns apart, resets of 5 to 40 ns).
   * - ``mvr_ring_queue.sv:91``, settle_count bit 1 inverted
     - survives
     - Equivalent after a ring reset. The register is reset and reloaded to 3, so it reads 1, 2, 3 and then 0
       instead of 3, 2, 1 and 0: the same three cycles. It differs only from a start without reset, which the
       sign-off proof assumes.
   * - ``mvr_lane.sv:151``, source_index never reset
     - survives
     - Equivalent. Without its reset the index keeps its value through a reset, but it loads source_count, which
       is reset, at the first edge after it, while the clock gate is still open for the reset flush. Until then
       stage_valid is low, so nothing uses the old value.
   * - ``mvr_lane_queue.sv:54``, data loaded with data_valid stuck at 1
     - survives
     - The specification leaves the outcome free. It changes view_data, view_sof and view_eol only while
       view_valid is low.

Revision 1 bench
----------------

Release 1.1 adds the display blank of revision 1. Its bench, model and case
generator are the ones above with ``eco/bench.patch`` applied, and ``make
eco-src`` builds them, with the RTL patch, in a copy of the sources. The
patched model renders every pixel of an enabled lane in the border color
while CONTROL is 3, and the patched generator writes the cases of all eight
runs under ``tests/cases/bench_blank``. ``make eco-cases`` runs the model's
self-check, generates the cases again and compares them with the committed
ones. The bench now expects IDENT to read 0x4D14 and CONTROL bits [1:0] to
read back as written. No run was added. The blank cases are folded into the
existing runs, mostly as one-line frames, and come after the cases of
release 1.0, so those are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Blank cases
   * - ``workload``
     - Blank committed while the third frame is open. The fourth frame repeats the first frame's four lines blanked,
       with no gap in the stream. Each blanked line must take exactly as many core cycles as the shown one, start
       exactly as far from lane 0's, and start within 2 core cycles (the hand-off's synchronizer) of the same
       distance from layer_eol. ``FIGURE line_cycles`` stays 1,234.
   * - ``ring``
     - E3: CONTROL written with 2, 3, 0xFFFE, 1 and 0 reads back bits [1:0], and IDENT reads 0x4D14 after each
       write and on every read of it in the run.
   * - ``frames``
     - E1: a commit with no frame open, followed by CONTROL writes of 3 in the 16 ring cycles after it, must give
       an unblanked frame. Then five one-line frames, each committing the next one's settings while it is open:
       shown, blanked with lane 1 disabled, shown, blanked, shown. After the last commit, which clears blank,
       CONTROL is written with 3 (E1), and the frame after it must not be blanked. Last, blank with the global enable
       off must give no view line and leave FRAME_COUNT unchanged. The first two shown frames are rounding probes,
       described below.
   * - ``core_reset``
     - Blank committed while a frame is open and a core reset in the middle of its line, after which the next frame
       must be blanked. Then CONTROL written with 1 and not committed, and a core reset between frames, after which
       the next frame must still be blanked. view_ready is high in the first core cycle after each release, when no
       lane may be valid.
   * - ``video_reset``
     - Blank committed while a frame is open, loaded at the next layer_sof. A video reset cuts the second line while
       the first is rendered blanked, a frame whose layer_sof comes in the first video cycle after the release is
       skipped, and the frame after it must be blanked. FRAME_COUNT must count two frames.
   * - ``ring_reset``
     - A ring reset while a blanked frame is rendered, with beats sampled at the six edges after the release. The
       first two are not taken, the third reads CONTROL as 0, and blank written after it reads back. The core keeps
       blank, and a commit made after the reset is loaded at the next frame. A blank commit still pending in an
       open frame is lost to a ring reset, so the next frame is not blanked and COMMIT reads 0. Then the E2 search
       below.

The shown frames of ``frames`` use odd offsets on every lane (85, -77, 127
and -53) and a table with eight codes rewritten just before them. For each
lane, one code's base puts the product of the offset and the base exactly on
a rounding half (0x4000 for any odd offset) and another one below it. A
scaler whose sum is off by any one bit then rounds one of them the other
way, and the pixel moves. The first probe line carries the codes on the
foreground and the second on the background, and the generator checks that
each probe word, rounded the other way, changes its lane's view.

The hazard E2 needs a ring reset in the two core cycles between the load
acknowledge reaching the core's synchronizer and the core's sample of the
committed copy, which the ports do not show. The ``ring_reset`` run finds
that window from the outcome. The core holds settings without blank, and a
commit brings blank with a new border. The ring reset falls a set time after
the ring edge that takes the commit, always with the core clock 3 to 5 ns
past its last edge, so that every trial meets the same crossing. The one-line
frame after each trial must show all the old settings or all the new ones.
Both ends of its lines are empty, so every lane shows the border and a frame
with the new border but without blank matches neither. Six trials halve the
range from 0 to 320 ns, which ends with the latest reset that stops the load
and the earliest that lets it through, 5 ns apart. Three more trials put the
reset 1, 7 and 13 ns after the second of these. On the patched RTL the load
is stopped at 125 ns and taken from 130 ns, and the three window trials take
the new settings whole.

Coverage and mutants of revision 1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run blank-function is sign-off's design, bench, coverage and mutant checks of
the release 1.1 configuration on commit a3d156e, with the RTL patch whose
SHA-256 begins 9c0f0e57, in a scratch clone where the lock could not be
compared. The release runs of release 1.1 (run release-1.1) gave the same
coverage and mutant figures, with the lock compared and passing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (bench-1)
     - Revision 1 (blank-function)
   * - Lines
     - 100% (690 of 690)
     - 100% (696 of 696)
   * - Branches
     - 99.6% (265 of 266)
     - 99.6% (266 of 267)
   * - Mutants, all modules
     - 28 of 30
     - 28 of 30
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
   * - ``FIGURE line_cycles``
     - 1,234
     - 1,234

The branch left is again the reset synchronizer's test-mode arm. The four
survivors are the ones of release 1.0 (the ring queue's settle_count bit 0
stuck at 0 and bit 1 inverted, the lane's source_index without reset, and the
lane queue's data loaded with data_valid stuck at 1), with the reasons given
in the table above. No mutant of this draw lies on a line that the RTL patch
changes, so the blank logic is held by the cases above rather than by the
mutant figures. The blank cases were seen to fail on these bad inputs: the
release 1.0 RTL (every run but ``directed`` and ``backpressure`` fails), a
copy of the patched RTL whose committed blank bit is reset by the ring reset
(``ring_reset`` fails at E2 with the new border and no blank), and a copy
whose core takes blank from the working copy (``frames`` fails on both E1
cases, ``core_reset`` on the uncommitted CONTROL). The workload's timing
comparison failed on a case file whose blanked settings moved lane 2's shift.

Sign-off draws its mutants from the expressions' text, and the default draw
misses the blank logic, so two more draws were run with the same bench (runs
blank-function-seed2 and blank-function-seed3, ``--seed 2`` and ``--seed 3``
on commit a3d156e). They catch 28 of 30 and 19 of 20 at seed 2, and 27 of 30
and 17 of 20 at seed 3. Neither draws a mutant on a line that the RTL patch
changes either. Every survivor lies in logic of release 1.0. A first draw at
seed 2, on the bench without the rounding probes, left the lane 2 foreground
scaler's Booth row (digit 1, bit 3 of its inversion stuck at 0) alive, and
the probes now catch it in ``frames``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Verdict
     - Reason
   * - ``mvr_lane_queue.sv:54``, view_sof stuck at 1 in the hold of the load (lane 1, seed 2)
     - survives
     - The specification leaves the outcome free. It changes view_sof only in cycles where view_valid is low.
   * - ``mvr_reset_sync.sv:24``, the video reset's test-mode arm stuck at 1 (seeds 2 and 3)
     - survives
     - The arm is used only with test_mode at 1, in scan test. The functional runs hold test_mode at 0, as the
       specification requires in operation, and coverage leaves the same arm uncovered.
   * - ``mvr_lane_compositor.sv:326`` data_eol (lane 1, seed 2) and ``:284`` read_eol (lane 0, seed 3) never reset
     - survives
     - Equivalent after a reset. The stale flag moves down the pipeline with its valid bit low, and the lane queue
       takes no pixel without it.
   * - ``mvr_lane_compositor.sv:273``, foreground window read with issue_valid stuck at 1 (lane 1, seed 3)
     - survives
     - Extra window reads while no position is issued. Their data enters the pipeline with its valid bit low and
       no output uses it.
   * - ``mvr_reset_sync.sv:13``, the core reset synchronizer's first flip-flop never reset (seed 3)
     - survives
     - The specification leaves the outcome free. The core domain is released one cycle early, and no release
       latency is given for the core. The metastability that the second flip-flop guards against is not visible in
       zero-delay simulation.
   * - ``mvr_core_control.sv:246``, a line accepted in the cycle that samples the settings (seed 3)
     - survives, weakness
     - Not answered. It needs a settings sample and a line's acceptance in the same core cycle, which the ports
       cannot force. The T2 sweep of ``ring`` steps one ring cycle and does not reach it. A search like the one of
       E2, over the commit time against layer_eol, could.
   * - ``mvr_line_writer.sv:163``, line_first loaded in every cycle (seed 3)
     - survives, weakness
     - Not answered. A repeat then takes the flag of the last line that ended instead of the lines it stands for.
       The two differ when one repeat stands for several lines and the last of them to end did not open the frame,
       as when two skipped lines merge and the earlier one opened a frame. No run has that case, which needs a
       stall across a frame boundary, about five more lines.

The two weaknesses lie in logic of release 1.0, outside the display blank,
and are left for a later change of the bench. Their cases would add about a
second to the runs.

The blank cases add 12% to the simulated time, 6,685 us for the eight runs
against 5,985 us for release 1.0's bench (run base-bench, sign-off's design
and bench checks on commit 38cd7cb). The eight runs took 26.2 s together in
run blank-function and 23.4 s in run base-bench, on a machine shared with
other work. Sign-off's bench check, which also builds the bench, took 34.7 s
in blank-function.

The bench does not check the timing of the blank path from the core control
to the lanes, which rests on sign-off's timing of the release 1.1 layout, and
E2 is exercised in zero-delay simulation only.

Own checks
----------

These scripts measure what sign-off does not. Each was seen to fail on its
bad input under ``tests/cases/`` (``make check-cases``).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - What it does
     - Bad input
   * - ``make check-scan``
     - Shifts a pattern through all eight chains of the stitched netlist in the simulator, with the kit's cell
       models, and checks each scan_out after exactly its chain length.
     - A copy of the netlist with one chain link open.
   * - ``make check-reset``
     - A four-state RTL simulation in which no control output is unknown after the three resets.
     - A patch that removes view_eol's reset.
   * - ``make check-clocks``
     - Core-clock insertion and skew at every corner, register and macro clock pins included, against 3.0 and
       0.6 ns.
     - Arrival tables with 0.70 ns of skew.
   * - ``make check-power``
     - Sign-off's drop output at 1.25 times the workload's power, the current through each tap, and each layer's
       and via's current density against 70% of the DC limit.
     - A small grid with a 3.1% drop and Metal5 over its limit.
   * - ``make check-sram-inputs``
     - No flip-flop in the fan-in of an SRAM input pin has a live asynchronous reset, in the synthesized and the
       latest netlist.
     - A netlist with one address register on an asynchronous reset.
   * - ``flow/eco_frozen.py``
     - Release 1.1's frozen table: the cells that the change adds and removes, with no base cell moved or
       resized, against the committed table (``make eco``).
     - Two small DEFs in which the change moves one base cell.
   * - ``make check-fill``
     - The fill's rectangles, front-end GDS and no-fill markers against its keep-outs, shape sizes and markers
       (below).
     - 16 edits of the fill's outputs on a small layout.

``make eco-checks`` runs the same checks on release 1.1: the scan shift on its
final netlist (the ring chain grows from 419 to 421 flip-flops and one core
chain from 857 to 858), the reset check on the patched RTL, the clock check
on its parasitics, the grid from its drop analysis with the same ten taps,
and the SRAM input check on its synthesized and final netlists.

Fill
^^^^

Release 1.2 adds the project's own fill (``flow/fill.py``), and ``make
check-fill`` holds its outputs to the fill's keep-outs. No fill rectangle may
leave the block outline or come within 2 um of a signal pin, on the pin's
layer or a layer next to it, or within 5 um of a tap pad on its layer. Fill
must keep 2 um from the wires of the clock nets and of the paths with the
least setup slack on their own layer, and 1 um on the layers above and below
them. Metal1 to Metal4 fill must stay off every macro and off each obstruction
on its layer, and Metal1 fill may lie only over filler cells or outside every
cell. Activ and GatPoly fill may not overlap any cell, where a cell is an
instance with a placement boundary or a macro, so the routing's vias do not
count. The check also wants no shape on TopMetal2 and none on the general
no-fill marker (160/0), a no-fill marker over the whole block for Activ,
Metal1 to Metal5 and TopMetal1, GatPoly markers no larger than 400 x 400 um,
metal fill shapes of 1 to 5 um on each side (5 to 10 um on TopMetal1) and at
least one fill shape on every filled layer. Spacing and density are left to
sign-off's DRC.

The check's own case (``make check-fill-case``, in CI) is a 150 x 100 um
layout described in ``tests/cases/fill/layout.txt``. ``scripts/fill_case.py``
builds it from the kit's cells at test time: four rows of Metal1 rails, a span
of fillers with an inverter in it, two empty rows, a macro with Metal1 and
Metal2 obstructions, a Metal3 pin at the west edge, a tap pad on TopMetal1, a
clock wire on Metal2 and a critical net's wire on Metal4. It also compares the
committed keep-outs with the layout. The fill runs on it in under a second and
the check must pass. Then each of the 16 bad inputs under
``tests/cases/fill/bad`` edits the fill's outputs and must fail with exactly
the lines that it names. They move one rectangle onto the pin (on Metal2), the
tap pad, beside the clock wire, across the critical wire (on Metal3), the
macro, its Metal2 obstruction, the inverter (on Metal1, and an Activ
rectangle) or across the west edge, stretch one to 6 um, add TopMetal2 fill, a
TopMetal2 marker, a 160/0 marker or a 450 um GatPoly marker, remove the Metal3
marker, and empty every layer. The target fails if any rule of the check fails
on none of them.

``make fill-chip-check`` shows that the chip's own fill step leaves the
filled block alone (review item F4). ``scripts/chip_fill_check.py`` builds a
scratch top in ``build/fill_chip`` that holds the block inside the kit's seal
ring, 30 um from its outline, and runs the kit's filler over it in place: the
metal steps over the whole top, and the Activ and GatPoly step over eight
tiles of the block, each in a ring of its own, since over the whole top that
step took 37 minutes and 12.4 GiB. It passes when the filler adds nothing
inside the outline on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and
adds fill in the gap on each of them, so that a run that fills nothing fails.
TopMetal2 fill inside the block is expected, since the layer is the chip's.
``make fill-chip-check-case`` strips the no-fill markers from one corner tile
and must see the filler fill inside it. Neither target runs in CI, because
both need the fill stage's GDS. Run fill-chip-1 records the result.

``make fill-checks`` runs the fill check with the own checks on release 1.2:
the scan shift and SRAM input check on its netlist, which is release 1.1's,
the reset check on the patched RTL, the clock check on the parasitics with the
fill as VSS, and the grid from sign-off's drop analysis of the filled layout.

Equivalence of release 1.1
--------------------------

The change's own build proves its layout equal to the patched synthesis. Each
round of ``make eco`` runs equivalence on the edited netlist, with registers
paired by name from all three resets, and the last round must find them equal
or the build stops. Sign-off's equiv item then proves the final netlist against
the same synthesis, and its rtl item against the patched RTL.

Release 2.0
-----------

Release 2.0 runs release 1.1's bench unchanged on its patched copy, since its
own patch changes no function. The bench's IDENT reads (0x4D14) now go
through the revision's tie cells. Sign-off's bench check passed on the copy
(run base2-trial-1), and CI runs it with the lock and design checks of
``signoff/mvr2.toml``, the flow through global placement, equivalence of the
placed netlist and the early run.

The spare cells are checked by ``scripts/check_spares.py`` (``make
check-spares``) on the placed and the final DEF. It counts the clusters'
cells by kind against ``base2/spares.toml``, finds every spare input on its
cluster's tie net and every output open, finds the four revision value cells
each abutted to a tie cell of the other polarity, requires at most 7 loads on
every clock leaf, reset and scan-enable net, requires every register within
250 um of a cluster's centre, and requires every spare fixed and clear of
halos, the spine and the taps. ``make check-spares-case`` runs it on a small
hand-written DEF in ``tests/cases/spares`` that passes, and on 15 patches of
it, each of which must fail with the lines it expects; every rule must fail on
at least one of them. The chain trace and the floorplan check list the spare
flip-flops as spares and fail if one lies on a chain, which their cases show
by naming the committed settings' chained flip-flops as spares. The fill
check's spare-margin rule keeps Metal1 and Metal2 fill 2 um off the clusters,
with its own bad input, and its net-margin rule covers the nets that the fill
keeps clear for their load, with the bad input ``load_net``.

Release 2.0 replaces release 1.2 at the chip, so ``make handoff-base2-lef``
compares its LEF with release 1.2's (``scripts/compare_lef.py``). The outline,
every pin's direction, use and shapes and the tap pads must be equal, while
obstructions are only reported. ``make check-lef-case`` (in CI) passes a copy
of a small abstract with one more obstruction and rejects four bad ones, each
with one difference: a wider outline, a moved pin, a tap pad on another layer
and a missing pin.

Release 2.1
-----------

Revision 2's patch changes two terms that the top-level bench cannot reach,
since saturation needs 65,535 repeated lines and the bench's budget is 20 s.
The bench on the patched copy checks IDENT 0x4D24 and runs every revision 1
test as before. Sign-off's bench check passed on the copy, and CI runs it
with the lock and design checks of ``signoff/mvr21.toml`` (``make
ci-revision2``, which also holds the patched model's cases equal to the
committed ones).

The new terms are tested by three unit benches in ``tests/unit``, written
from the specification by an engineer other than the patch's author:

================  ===========================================================
Bench             What it shows
================  ===========================================================
``core_control``  The count reaches 0xFFFF by 65,535 real repeated lines,
                  holds there across more of them, and returns to 0 on a
                  core reset, while FRAME_COUNT still counts.
``ring_node``     Every copy of 0xFFFF sets "overrun seen", but not the
                  reference copy after a ring reset, whose next copy does. The
                  bit is set again after a host clear with no further
                  overrun, revision 1's change rule holds below 0xFFFF, and
                  IDENT reads 0x4D24.
``control_pair``  The two modules joined as in the top: a core reset at
                  saturation with a copy in flight, at three points of the
                  handshake, and a ring reset at saturation, each alone in
                  mid-traffic and each followed by ring reads of
                  OVERRUN_COUNT and STATUS in the first cycle the reset rules
                  allow. A ring reset while the ring node holds its load
                  acknowledge, after which a COMMIT at the third ring edge
                  must be served and loaded.
================  ===========================================================

``make ci-unit`` (in CI) runs each bench on revision 2, where it must pass,
and on release 2.0, where it must fail with at least one named check.
``make unit-benches-cases`` (in CI) patches five faults into copies of the
revision 2 RTL (the reference copy counted, the bit set every cycle, the
saturation held across a core reset in the ring, FRAME_COUNT held with the
overrun count, the load acknowledge without its reset) and requires each to
be rejected by its bench with the named check. The three benches take about 12 s together.

Sign-off's coverage and mutant checks passed on the patched copy: lines
100% (696 of 696), branches 99.6% (266 of 267, the reset synchronizer's
test-mode arm), and 28 of 30 mutants caught, 18 of 20 in control logic. The
survivors are the four recorded for releases 1.0 and 1.1. No mutant was drawn
in the lines that revision 2 changes, and the unit benches, which sign-off
does not run, are what tests them.

Equivalence of the layout's netlist with the patched RTL's synthesis is the
proof that the metal change makes the new function. The change's own checks
are:

- The base check (``scripts/mask_check.py base``), the change's first stage,
  holds release 2.0's final and filled DEFs to their recorded digests and
  every layer of its filled GDS to ``eco/revision2/base_digests.txt``.
- The mask check (``make revision2-mask-check``) compares release 2.1's
  filled GDS with release 2.0's by an XOR and a digest of every layer and
  datatype, and with the committed digests. It passes only if every layer but
  Metal1, Via1, Metal2, Via2 and Metal3 is identical.
- ``make check-mask-case`` (in CI) builds a small layout from
  ``tests/cases/mask`` and eleven variants. The base check fails the one with
  a cell moved by one site, the compare fails the one with an Activ fill
  shape moved and a Metal4 shape added and names exactly those two masks, and
  unreadable or missing inputs fail. A variant with the same geometry cut
  into other shapes passes.
- The spare check with the change's report (``--change``) holds each used
  spare to its new connections and its other inputs to their ties, and the
  moved revision bits to their other cell, while every other spare keeps
  release 2.0's rules. ``make check-spares-change-case`` (in CI) passes a
  small change and rejects twelve bad inputs, each with its expected lines.
- ``make revision2-paths`` gives the slack at the count registers and at
  "overrun seen", and through the detectors, against release 2.0's, with the
  flow's own extraction. It is a measurement, not a pass or fail check.

Release 3.0
-----------

The derivative's bench is release 2.1's with the lane count taken from the
define ``MVR_LANES`` (``mvr5/bench.patch``), on cases that the patched model
generates for five lanes (``tests/cases/bench_five``, ``make mvr5-cases``).
Every run that sets lanes sets lane 4 too, lane 4's registers at 0x220 to
0x222 are written and read back, and the unused-address sweep takes 0x223
and 0x224 in. The workload drives all five lanes, lane 4 with offset 0x60
and shift 0x7F, on full-depth ramp tables with no empty word, and reports a
line time of 1,234 core cycles. In backpressure each lane's share of the
view_ready-low budget is 920 cycles divided by the lane count, and the lane
disabled while its view_ready is low is the last one. The eight runs take
about 18 s in Verilator.

At four lanes on release 2.1's RTL the patched bench prints release 2.1's
output line for line in all eight runs (``make mvr5-bench-four``). The
comparison replaces only the path and line at the start of the simulator's
own warnings. It rejects release 2.0's RTL, whose IDENT reads 0x4D14, in the
ring and ring_reset runs (``make mvr5-bench-four-case``). Both are in CI.

Sign-off's checks on the derivative (run mvr5-pass-2): lines 100% (696 of
696), branches 99.6% (266 of 267, the reset synchronizer's test-mode arm),
27 of 30 mutants caught and 18 of 20 in control logic. Four survivors are
the known ones of releases 1.0 and 1.1. The fifth, new in this draw,
inverts bit 2 of lane 4's foreground disparity at its window's A_DIN. The
window holds the disparity in bits 30 to 24, as the requirements describe
it, but the compositor reads only the color in bits 23 to 0, and only an
assertion reads the valid bit 31. No output can show the mutant, so no
bench can catch it, and it is listed as a survivor.

The own checks take the derivative's lane count: the four-state reset check
watches 23 outputs at five lanes (``RESET_LANES``), the scan check traces
and shifts its 8 chains from the netlist, and the clock check counts all 28
SRAM clock pins on the core clock.

The spare check gains a rule for the derivative, ``sram leaves`` (J1),
switched on by ``mvr5/spares.toml``. It reads each SRAM clock pin's clock in
the synthesized netlist (``--synth``), a port or a clock gate, follows the
pin's net in the DEF back through the one-input cells that the layout added,
and fails when two SRAM clock pins share a leaf driver or when the trace ends
at another port or gate. Without the netlist it cannot run and fails.
``make check-spares-case`` (in CI) adds two bad inputs to the small case, a
shared leaf and a pin on another gated clock, and a run without the netlist.
``make check-sram-leaves-case``, outside CI since it builds about two
minutes of flow, rebuilds the derivative's tree at commit 404f4c7 without
the leaf setting, as the first pass built it, and requires the rule to name
both shared leaves, those of lane 0's foreground window and of the
background table. Its limits: any one-input cell added by the layout is
traced through, hold delay cells included, a pin that the netlist ties off
is not followed in the DEF, and two pins driven straight from one gate's
output count as one leaf.

Release 4.0
-----------

Release 4.0 runs the locked bench of release 2.1 unchanged on its own RTL
(``mvr4/design.json``). All eight runs pass, the workload's line time is
still 1,234 core cycles and its power window is the same
(266,474 to 277,199 ns). The window wrappers now assert that port A never
writes the word that port B reads in the same cycle. The assertion compares
only cycles in which both enables are known high, since the wrapper has no
reset, and an unknown address in such a cycle fails it.

The top-level bench cannot reach a saturated OVERRUN_COUNT, and sign-off's
equivalence compares the netlist with release 4.0's own RTL, so three more
checks stand beside it (K1, K2), all in CI through ``make ci-mvr4``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it shows
   * - ``mvr4-unit``
     - Release 2.1's unit benches of the core control, the ring node and the pair pass on release 4.0's
       copy, saturation included.
   * - ``mvr4-unit-case``
     - The copy with OVERRUN_COUNT's hold at 0xFFFF removed fails the core control's bench at the first
       read after saturation (OVERRUN_COUNT 0009, expected ffff).
   * - ``mvr4-window-case``
     - The copy whose foreground window keeps its write port enabled at the last word passes every pixel
       check of the directed run and fails only on the wrapper's assertion (66 failures).
   * - ``mvr4-rtl-equivalence``
     - Release 4.0's RTL, as generic gates before any optimisation, is equivalent to release 2.1's RTL
       register by register, with the library clock gates read as enables and scan_en and test_mode held
       low. Its 155 extra stores are the latches of the new gates. Nothing is left undecided. The K1
       fault's copy is not proved equal, and the 16 points that differ are the overrun count's bits
       (``mvr4-rtl-equivalence-case``).
   * - ``mvr4-unit-gated``
     - New unit benches of the gated valid map and output queue. Each rejects a planted fault in its
       gates (``mvr4-unit-gated-case``): a row whose clear is lost, and an entry written on every pixel.
       The line reader's bench runs here too, with two gated lanes behind the reader.

The equivalence does not cover glitches, crossings or the latch timing inside
the gates, scan mode (where every gate is open and a gated register need not
hold), the inside of the macros, or synthesis's reading of the RTL up to the
generic gates.

The four-state reset check now also samples every clock gate's enable after
the resets, through a checker bound into the gate wrapper
(``scripts/gate_enable_check.sv``), and fails on an unknown one. Release
4.0 passes with 177 gates sampled 63 times each. The case
``gate_enable_unreset`` takes the ring registers' enable from a register
without a reset and fails (670 unknown samples of 1,386).

Sign-off's coverage and mutants on the patched RTL (run mvr4-pass-2): lines
100% (697 of 697), branches 98.5% (262 of 266), 28 of 30 mutants caught and
18 of 20 in control logic. The survivors are the four known ones. Three of
the missed branches are new: the hold arms of the core control's settings
copy, counters and snapshot, which run only while scan_en opens every gate.
The fourth is the reset synchronizer's test-mode arm. A valid-map row gate
whose enable is stuck at 1 was proved equivalent. A second draw
(``--seed 2``) caught 28 of 30 as well, and none of its four survivors is in
the gated logic: one changes the queue's view_sof while view_valid is low,
which the specification leaves free, one is the test-mode arm, one removes
the reset of the compositor's data_eol, which reloads during the reset flush
and is unused while data_valid is low, and one removes the reset of the ring
node's load acknowledge, which needs a ring reset held while that
acknowledge is high. The pair's unit bench now kills it in its step "ring
reset during a load", where the ring reset strikes after the core has sampled
a commit, and a commit written at the third ring edge after the release must
be served. Without the reset the acknowledge is still high at that edge and
the commit is refused, as the case ``load_acknowledge_unreset`` of
``make unit-benches-cases`` shows.

Not checked
-----------

FRAME_COUNT wrap-around, OVERRUN_COUNT wrap-around in revisions 0 and 1,
FRAME_COUNT while the core has no settings and the view outputs while
view_valid is low are not checked. The exact cycle at which a commit or a
table write meets a frame start cannot be forced from the ports, so the frames
run tries three offsets and accepts either outcome, and the commit sweep of
the ring run accepts either outcome as long as "commit pending" agrees with
it. The hand-off from the video clock to the first line-buffer read is not
stated, so line times are checked against the 1,250-cycle limit and the lanes
only against each other. The timing part of the second review's case S4 (a
reset edge close to a clock edge) is not visible in zero-delay simulation and
rests on the SRAM input register check.
