Design review
=============

The plan was reviewed against the requirements before any design work, and
again later on the cases in the second half of the table. Each row gives the
failing case, its severity, the fix now in the specification or the plan, and
the testbench run (``+test=NAME``) or flow run that covers it. Runs are listed
in ``design.json``; flow runs are recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read address launched at E0 gave a window write at E6, and a compositor offset built for five cycles read a
       position in the cycle it was written (d = 127).
     - serious
     - Edges are capture edges. Line buffers capture at E0 and the window at E5.
     - ``directed`` (d = +127 and -127), and the lane and reader assertions on the five-cycle spacing
   * - R2
     - Positions written outside the displayed range were never read, so their valid bits stayed set and showed a
       stale object on the next line.
     - serious
     - The warp drops every write outside sigma to 959 + sigma.
     - ``directed`` (the case and its mirror over two lines), and the lane assertion that both maps are empty after every line
   * - R3
     - Filling a hole from the pixel before smeared the near object, and waiting for the far side broke the line
       time.
     - serious
     - Look-ahead through the valid maps, far pixel read through the idle background port. Superseded by S1.
     - ``directed`` (the step, a hole wider than the look-ahead, the start-of-line hole)
   * - R4
     - A ring read of a table word cannot return within one ring cycle.
     - serious
     - Table words are write-only. A read passes with acknowledge clear.
     - ``ring`` (table reads during a line and between frames)
   * - R5
     - A pass could start while a lane was still sending the previous line, overwriting unread window slots.
     - serious
     - A pass starts only when every enabled lane is done. A lane's clock gate stays open until its queue is empty.
     - ``backpressure`` (view_ready low across the next hand-off, a lane disabled by commit while stalled)
   * - R6
     - A core reset lost acknowledged table writes, and a video reset let the writer overwrite a running pass.
     - serious
     - Table queue in the ring domain, retired on the core's acknowledge. Video's copy of "buffer in use" leaves
       reset set.
     - ``core_reset``, ``video_reset``, ``ring_reset``
   * - R7
     - A table load or a group of setting writes could straddle a frame start.
     - serious
     - Commit bit and a committed copy. Tables and settings change only while no frame is open.
     - ``frames`` (table reload and setting change across frame boundaries)
   * - R8
     - A shift of -128 costs one more cycle than counted.
     - minor
     - The shift is now limited to +/-64 (S1), and the line time counts 64.
     - ``workload`` (shifts -128 and +127 written, line_cycles figure)
   * - R9
     - Line-buffer clock-to-output of 6.6 ns leaves little for color crossing the column.
     - minor
     - Color is registered beside the line buffers at E1.
     - Placed timing of the E1 and E2 paths (runs/)
   * - R10
     - Five lanes did not fit the floorplan.
     - minor
     - Strip height is the core height divided by NUM_LANES.
     - First synthesis cell count (runs/)
   * - R11
     - VSS taps at the x of the VDD taps landed on VDD straps.
     - minor
     - Each VSS tap sits on the VSS strap next to its VDD tap.
     - Grid and IR runs fed at the taps (runs/)
   * - R12
     - The line order was invisible at the ports.
     - minor
     - view_reverse per lane, constant over a frame.
     - Every run checks view_reverse
   * - R13
     - The interleaver's acceptance rate was not stated.
     - minor
     - The interface specification states the view_ready allowance per line.
     - ``backpressure`` (at the stated allowance and beyond it)
   * - R14
     - Depth code 0 as the empty pixel dropped every far-plane pixel.
     - minor
     - Empty flag in bit 15 of the table word.
     - ``directed`` (code 0 as a far plane, another code empty)
   * - R15
     - Q1.7 cannot hold +1.0, and the rounding of negative products was unstated.
     - minor
     - Range -1 to 127/128, rounding half away from zero on the magnitude.
     - ``directed`` (mirrored offsets), and the model self-check
   * - R16
     - A background pixel nearer than the foreground pixel at the same place is hidden.
     - minor
     - None. The requirements fix foreground over background, and the specification states the input contract.
     - Stated in the interface specification, Layer input

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Forward lane, shift +64, no background at the left. With a 16-position look-ahead outputs 0 to 47 took the
       border color instead of the nearest background pixel, and a hole between background pixels took the farther
       surface, not the nearest pixel.
     - serious
     - Fill by distance with a 64-position look-ahead, the pixel before on a tie. The shift is limited to +/-64,
       which keeps the line time at 1,221 cycles plus latency.
     - ``directed`` (the shift +64 case and the case with background at 100 and 110)
   * - S2
     - A core reset, or a write after a commit, put uncommitted lane settings into use.
     - serious
     - Committed copy in the ring domain. The core loads only from it, in a four-phase handshake during which a
       commit is refused.
     - ``core_reset`` (set B written, not committed, core reset), ``frames`` (write after commit)
   * - S3
     - After a video reset in mid-frame the frame never closed, so the table queue never drained.
     - serious
     - The video domain reports "video idle", and the core closes the frame. FRAME_LINES also closes each frame.
     - ``video_reset`` (video reset after some lines, then a table load with the stream stopped)
   * - S4
     - An asynchronous core reset during a table write could move the address before the write enable fell.
     - serious
     - Registers that drive SRAM pins take the synchronized reset synchronously.
     - ``core_reset`` (core resets during a table load, every word checked), and the SRAM input register check on the netlist
   * - S5
     - layer_sof in the first cycle after a video reset was taken as an overrun and showed an unwritten line.
     - serious
     - The writer takes nothing for four cycles after the release, and a frame starting then is skipped whole.
     - ``video_reset`` (layer_sof in the first video cycle after the reset)

Review of the late specification changes
----------------------------------------

The specification's late changes (hole fill by distance, the committed copy
and its load handshake, video idle and FRAME_LINES, the writer's hold-off
after a video reset) were read again against the requirements. Each case
below was first run on the RTL frozen before it, where all five failed (run
bench-1), and the RTL was then changed at the cause, with this review as the
reason. The RTL was frozen again after these changes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - FRAME_LINES set above the real frame length. Every frame stayed open until the next frame's first line
       opened the next one, so no window came for a settings load or table writes, and after four queued entries
       every table write was refused.
     - serious
     - The writer reports each layer_sof that it takes, and the core closes any open frame then. Every frame
       boundary leaves about one input line of window.
     - ``frames`` (FRAME_LINES 4 over 3-line frames with a commit and table writes, then a frame one line short)
   * - T2
     - A commit just before a frame's first line. The ring cleared "commit pending" when it saw the load request,
       the core discarded the load because the line came first, and the host read nothing pending while the
       frame used the old settings.
     - serious
     - The core reports with a "taken" level whether it applied the copy. The ring reads it after the request's
       fall has settled and clears "commit pending" only for an applied copy.
     - ``ring`` (24 commit times from 420 ns before to 40 ns after layer_eol, the register checked against the
       settings used)
   * - T3
     - A video reset in mid-pass and layer_sof 10 cycles after the release. The first line found the buffer in use,
       and its repeat showed the pre-reset line as the new frame's first line, with an overrun counted.
     - serious
     - After a video reset no layer_sof is taken while the buffer is in use, until a frame has been taken. That
       frame is skipped whole with no overrun.
     - ``video_reset`` (layer_sof 5, 10, 50, 200 and 600 video cycles after the release)
   * - T4
     - A ring reset alone with a non-zero overrun count. The ring's copy restarted at 0 and the first snapshot set
       "overrun seen" with no new overrun.
     - minor
     - The first snapshot after a ring reset is taken as the reference.
     - ``ring_reset`` (overruns, flag cleared, ring reset, STATUS read for 400 ring cycles, one more overrun)
   * - T5
     - A first line of a frame ending on pixel 958 was dropped with its first-of-frame flag, and the rest of the
       frame was ignored.
     - serious
     - A dropped line's first-of-frame flag passes to the next line that ends correctly.
     - ``frames`` (a short and a long first line, each followed by good lines)

Review of the display blank change (release 1.1)
------------------------------------------------

The plan for release 1.1 adds the display blank (CONTROL bit 1) and the IDENT
revision as a functional change on release 1.0's routed layout. It was read
against the requirements, the released interface specification and RTL, and
sign-off's rules for a change of this kind. The five faults below were found by
reading, and the plan was fixed before the patch was written. The view streams
under blank, the blank path's timing and the rebuild of release 1.0 held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The host commits CONTROL = 1, then writes CONTROL = 3 without a commit. A committed bit on a leaf of the
       free ring clock loads every cycle, so the next frame is blanked without a commit.
     - serious
     - Each new flip-flop joins the clock net of its RTL twin. The committed bit is bit 103 of the committed copy
       and goes on that copy's gated clock, and equivalence rejects any other net.
     - ``frames`` (CONTROL 3 written in each of the 16 ring cycles after a commit of 1, and after a commit made
       while a frame is open), ``core_reset``; equivalence of the change's layout (make eco, and sign-off's equiv item in run release-1.1)
   * - E2
     - A ring reset inside the two core cycles between the load acknowledge reaching the core and the sample.
       A committed bit with a reset falls to 0 while the rest of the copy holds, so the core takes the new
       border without blank.
     - serious
     - The committed bit has no reset, like the rest of the copy. After a ring reset the copy is marked as not
       made and is never loaded until the next commit.
     - ``ring_reset`` (the window found by search, then ring resets 1, 7 and 13 ns past its edge, each frame all
       old or all new settings)
   * - E3
     - IDENT is a constant folded into the read data of ring_out_data. Revision 1 sets bit 4, which needs a new
       term in that register's cone, so a tie-cell swap changes nothing and the host still reads 0x4D04.
     - serious
     - ring_out_data[4] and ring_out_data[1] are changed cones, copied like the others. The change finds them by
       equivalence, not by name.
     - ``ring`` and ``ring_reset`` (IDENT and CONTROL read back); equivalence of the change's layout, where both
       bits are among the 578 compare points copied (make eco, run release-1.1)
   * - E4
     - The placement item of the frozen check fails on every base cell that the change removes, when only the new
       cells are excepted.
     - serious
     - ``flow/eco_frozen.py`` writes the cells added and the base cells removed into the frozen table, and
       ``make eco`` checks that a build gives the same. Goals bound the cells added, removed, moved and resized
       and the nets rerouted.
     - The frozen and goals checks of the change's sign-off runs (runs eco-1 and release-1.1)
   * - E5
     - A configuration that includes only the locked limits has no taps, modes, scan ports, scan budgets or
       crossings, so the grid is fed at default sources and the crossings go unchecked.
     - serious
     - Both configurations include ``signoff/mvr_shared.toml`` with the modes, inserted scan ports, port budgets,
       the ten taps with the peak window, and the crossings. Only the committed-settings crossing is written in
       each, and release 1.1's names the loaded blank bit.
     - The power, ir and crossings items of the change's sign-off run against the base's (run release-1.1)

A minor finding, made while checking E2: the released specification said that
after a ring reset the committed copy "holds the defaults". The copy has no
reset. It is marked as not made and is never loaded until the next commit, which
a host sees the same way. The interface specification now says so.

Review of the fill plan (release 1.2)
-------------------------------------

The plan for release 1.2 hands the block over filled, on release 1.1's routed
layout. It was read against the requirements, the built floorplan and grid,
the kit's fill and density rules and sign-off's rules on decks and locked
limits. The four faults below were found by reading, with the kit's rule
numbers and the shapes of the filler cell and the line-buffer SRAM, and the
plan was fixed before the fill script was written. The timing budgets, the
frozen check, LVS with floating fill and the greatest-density rules held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The rows' Metal1 rails (0.44 um at a 3.78 um pitch) leave 3.34 um clear, and a generic 2.0 x 5.0 um Metal1
       fill shape needs 1.0 um to other metal, so none fits in a row. Solid fill outside the rows and macros
       (about 8% of the die) gives 32.7% against 35% global (M1.j) and 25% in an 800 um window (M1Fil.h).
     - serious
     - Metal1 fill goes between the rails of the filler cells and of the empty east band, 2.0 um tall and
       centred, 5.0, 2.5 or 1.2 um long, 0.8 um apart and 0.42 um from other Metal1 (``flow/fill.py``).
     - Sign-off's density item on the filled GDS (M1.j, M1.k, M1Fil.h, M1Fil.k) and the density table of run
       release-1.2
   * - F2
     - The SRAMs draw nothing above Metal4. With fill kept off the macros on every layer, the 800 um window
       at the west column, more than half macro, holds about 24% Metal5 against 25% (M5Fil.h), and the die
       at best 33.8% against 35% (M5.j).
     - serious
     - Only Metal1 to Metal4 and the front-end layers keep out of the macros and their obstructions. Metal5 and
       TopMetal1 are filled over the macros, 0.42 um and 3 um from the macro grid's straps and vias.
     - Sign-off's density item (M5.j, M5Fil.h), and its routing and LVS items for shorts to the macro grid
       (run release-1.2)
   * - F3
     - The locked limits turn the kit's density rules on, and TM2.c (25% global TopMetal2) fails at 0% on a
       block that may not draw TopMetal2. The filled release can end SIGNOFF OPEN at best, and its release run
       fails.
     - serious
     - TM2.c is the one expected row of ``signoff/pending``, with the requirements' layer rule as its reason.
       The README says that release 1.2 is open on that item alone. Every other density rule is judged.
     - The filled configuration's sign-off run, whose only failing item is TM2.c (run release-1.2)
   * - F4
     - The kit's fill step keeps clear only of existing shapes, TRANS and the no-fill markers. Without markers
       it adds 1 x 1 um squares 0.42 um from the rails and pins inside the block, after the block's sign-off.
       The general metal no-fill marker would also stop the chip's TopMetal2 fill.
     - serious
     - The GDS carries the kit's no-fill marker over the block for Activ, Metal1 to Metal5 and TopMetal1, and
       GatPoly's in tiles within the kit's 400 um limit (GFil.i). None is drawn for TopMetal2 or as the general
       marker. The integration notes name the markers.
     - Sign-off's DRC on the GDS with the markers in (run release-1.2), and the kit's own filler run over a
       scratch top that holds the block inside a seal ring (run fill-chip-1)

Three minor points were taken into the plan. The shared include does not hold
the committed-settings crossing, so the filled configuration adds release
1.1's entry and its design file. Neither of the kit's fill scripts serves as
it stands, since the flow's rules also fill TopMetal2 and the kit's filler
scripts fill only inside a seal ring, so the fill is the project's own script.
Grounded fill bounds setup only, so hold is taken as the worse of the timing
with and without the fill.

Review of the release 2.0 plan (new base with spare cells)
----------------------------------------------------------

The plan for release 2.0 builds release 1.1's function again from its RTL,
with spare cells for later metal-only changes, in the frozen outline with the
same pins, taps and grid. It was read against the requirements, release
1.1's change (what a functional fix needed there) and the kit's Liberty
limits. Three serious faults were found and the plan was fixed before the
spare stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Spare flip-flops with their clock tied low give about 56 register clock pins that no clock reaches.
       The timer reports them as unclocked, and sign-off's constrained check fails in every early and whole
       run.
     - serious
     - Each spare flip-flop's clock joins the free clock of its region (core, video or ring clock) before the
       tree is built, and is balanced as a sink. Data, scan input and scan enable stay tied. Spare flip-flops
       are fixed but not dont_touch, since a dont_touch sink stops the tree builder.
     - The trial's early run (constrained 19 of 19) and the first whole run of release 2.0 (constrained and
       clocks pass), run base2-trial-1
   * - G2
     - A fix that adds a flip-flop, as release 1.1 did, must join a clock leaf, a reset net and the scan
       enable. The flow fills each to the Liberty limit of 8, so the ninth load fails the electrical check,
       and splitting a net by metal costs a spare buffer and moves the other loads' timing.
     - serious
     - The flow keeps one load in reserve: repair, the scan-enable tree and the clock leaves stop at 7
       (``FLOW_MAX_FANOUT``), and the leaves take 6 registers so that an SRAM clock pin still fits. Sign-off
       holds the Liberty limit of 8.
     - The spare check's free-load rule on the final DEF (clock leaf, reset and scan-enable nets at most 7
       loads), run base2-trial-1; its bad input with a leaf of 8 loads in ``tests/cases/spares``
   * - G3
     - Synthesis folds IDENT's constant revision into the read-data cones, so a metal-only change that must
       read revision 2 would rebuild the IDENT decode from about ten spares and splice it into two cones.
     - serious
     - ``base2/rtl.patch`` takes the revision field from four tie cells in a wrapper that synthesis keeps,
       each placed abutted to a tie cell of the other polarity, so that a bit changes by one Metal1 or Via1
       connection. The function does not change and IDENT reads 0x4D14.
     - The spare check's revision rule (four abutted pairs), the bench's IDENT reads on the patched copy, and
       sign-off's equivalence and RTL checks on release 2.0 (run base2-trial-1)

The minor points were taken into the plan. The cluster holds 32 cells, and
the count of clusters follows from the siting rule rather than a percentage;
covering every row within 250 um took 35 clusters, not the 28 estimated (run
spares-1). Each cluster holds two antenna diodes, since a metal-only change
cannot add one. Three points concern the filled release 2.0. Its fill keeps
2 um off each cluster on Metal1 and Metal2, so a metal-only change strips and
replaces the metal fill while the Activ and GatPoly fill stay (the fill
check's spare-margin rule, runs base2-fill-1 and release-2.0). Its frozen
table uses release 1.2's keep list and passed (run release-2.0). Its margins
are compared with release 1.2's, and the unfilled ones with release 1.1's, in
run release-2.0, which gives the cause of each smaller one. Our own
equivalence run also sees the spares, so it was part of the trial, and CI now
runs it on release 2.0 (it counts the 70 spare flip-flops as cells that only
load a net). The new clock tree's insertion delay is in the integration
notes, section "Release 2.0".

Review of the release 2.1 plan (first metal-only change)
--------------------------------------------------------

The plan for release 2.1 makes OVERRUN_COUNT saturate as a metal-only change
on release 2.0's layout, with every cell, placement and front-end mask and
every mask from Via3 up as taped out. It was read against the requirements,
release 2.0's layout and the router's behaviour on a routed database. Three
serious faults were found and the plan was fixed before the change's script
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The router's ordinary ECO pass, with untouched wires marked fixed and the top layer lowered to Metal3,
       moves neighbouring nets and clock trunks whatever their wire type, or stops at the old guides. The frozen layer list, nets rerouted and the mask check then fail, and the clock insertion
       that the chip balanced against moves. Routing a touched net again whole also deletes its old Metal4
       pieces.
     - serious
     - The new connections are routed alone in a scratch session opened from the edited DEF, with every
       other net held as special wiring and Metal1 to Metal3 as the only layers, and their wiring is joined
       to the edited DEF. A touched net keeps every wire it had. A load that moves to a gate's output is cut
       at its pin. The script lists every wire it removes and stops if one lies on Via3 or above.
     - Sign-off's frozen check on ``signoff/mvr21.toml`` and ``mvr21_fill.toml`` (Via3 to TopMetal1
       unchanged, 0 cells added, removed, moved or resized, nets rerouted within the report's count), the
       mask check (only Metal1, Via1, Metal2, Via2 and Metal3 change), runs metal-1 and release-2.1
   * - H2
     - Every build of release 2.1 rebuilds release 2.0 from its scripts, and the frozen and mask checks
       compare release 2.1 with that rebuild. A tool update that moves one cell of the rebuild passes every
       check, and the new Metal1 to Metal3 masks then meet front-end and upper masks of another layout.
     - serious
     - The change's first stage checks the rebuilt release 2.0 against the recorded digests of its final and
       filled DEFs (9acaf667, e34c9056) and a committed file of geometry digests of its filled GDS, one per
       layer and datatype, and stops on any difference. The mask check compares release 2.1's unchanged
       layers with the same file.
     - ``make revision2-base-check`` (BASE PASS on every build) and its case with one moved cell, which
       fails (``tests/cases/mask``, in CI)
   * - H3
     - A burst of exactly 65,535 repeated lines fills the count and the source recovers. Every copy after
       that reads 0xFFFF and sets "overrun seen" again within 16 ring cycles of each clear, so a host that
       followed the plan's wording would log ongoing overruns on a healthy block.
     - serious
     - The specification states that saturation is a standing condition, set again at every copy until a
       core reset whether or not lines are still repeated, that 0xFFFF means at least 65,535 repeated lines
       since the core reset, and that later overruns are not told apart. Telling them apart needs a new
       core-to-ring event, beyond a metal-only change.
     - The ring node's unit bench (the bit set again after a clear with no further overrun), which fails
       on release 2.0 in CI

The minor points were taken into the plan. A 16-input detector from two-input
spares takes 15 gates, more NAND-type gates than one cluster holds, so an
A21OI with B1 left on its tie-low serves as a NAND and a MUX2 with A0 left low
as an AND, and the clusters are chosen by estimated route length round the
west column's macros. The detectors and their two gating gates took 34 gates
from four clusters (run metal-1). The script stops if a net that it taps
already carries 8 loads, and the most loaded tapped net carries 5 before the
change. The ring's copy of the counts sits behind a clock gate that opens only
at a capture, but "overrun seen" and its set term do not, so no gate's enable
takes the new term. The top-level bench cannot reach the new terms, so the
unit benches test them (``tests/unit``), sign-off's coverage and mutant bars
hold on the patched copy with no mutant drawn in the new lines, and the new
terms' proof is the equivalence of the layout's netlist with the patched RTL's
synthesis (runs metal-1 and release-2.1). The unit benches test each reset
alone at saturation in mid-traffic and a ring read in the first cycle that the
reset rules allow.

Review of the release 3.0 plan (five-view derivative)
-----------------------------------------------------

The plan for release 3.0 builds a second tape-out with five view lanes from
the same RTL and scripts, with revision 2's function and release 2.0's spare
cells. It was read against the requirements, release 2.0's clock tree and
grid, and the way releases 1.1 to 2.1 are built from patches. Three serious
faults were found and the plan was fixed before the derivative's flow ran.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Leaves of seven registers with each SRAM clock pin hung on the nearest leaf. One pin gives 8 loads and
       takes the reserve that the spare check needs on every leaf, and a window's two ports on one edge share
       their nearest leaf, 7 + 2 = 9 loads against the kit's 8. "Nearest" also ignores which gated clock a
       leaf belongs to, so a table port on the reader's pass-gated leaf would miss the ring's table writes
       between passes.
     - serious
     - Release 2.0's settings: the flow holds nets to 7 loads and leaves to 6 registers. Each SRAM pin joins
       only a leaf of its own clock net as the RTL gives it, and in the derivative only a leaf that carries
       no other SRAM pin, so a window's two ports take two leaves or a buffer of their own. Insertion and
       skew are measured with the SRAM pins among the sinks.
     - The spare check's rule ``sram leaves`` on the routed and the filled layout, which traces each SRAM
       clock pin back to the port or clock gate that the synthesized netlist gives it and fails on a shared
       or foreign leaf (run release-3.0: 32 pins on 32 leaves). ``make check-sram-leaves-case`` shows it
       failing on the first pass's tree, with both ports of lane 0's foreground window on one leaf and both
       ports of the background table on another, and ``make check-spares-case`` in CI on a shared and a
       foreign leaf. Also sign-off's fanout items, the spare check's free load on every clock leaf, and the
       bench's ``frames`` run at five lanes, with a whole table reload across a frame boundary and a table
       write that meets a frame's first line (run mvr5-pass-2)
   * - J2
     - The plan's grid section carried release 1.0's early 23 mA a tap on a 2.2 um strap, while the
       derivative's worst tap is about 27 mA at 1.25 times the peak. The TopVia2 cut count given to the chip
       was derived for four lanes.
     - serious
     - The derivative derives the least cut count again from its own worst tap at 1.25 times the peak, and
       the grid check lists every tap against 70% of that count's rating.
     - The grid check's tap table on the derivative's routed layout, and the cut count in the plan (run
       mvr5-pass-2)
   * - J3
     - Releases 1.1 and 2.1 apply bench and model patches to copies of the committed ``tb/`` and ``model/``,
       with the IDENT line and the per-lane loops among their context lines. Making those files take a lane
       count breaks the patches, so releases 1.1 to 2.1 no longer build, and release 1.0's sign-off would run
       another bench than the one it passed with. Flow changes in shared scripts would likewise move release
       2.0's layout and stop release 2.1's digest stage.
     - serious
     - The lane-count bench, model and case generator are patches in ``mvr5/`` applied after release 2.1's.
       Every flow difference is a setting of the derivative's build whose default is release 2.0's value.
     - ``make mvr5-bench-four`` in CI (the patched bench at four lanes on release 2.1's RTL gives release
       2.1's output line for line) with its bad case, and run mvr5-rebuild-1 (the final and filled DEFs of
       releases 1.0 to 2.1 rebuilt to their recorded digests)

The minor points were taken into the plan. Release 2.1's revision wrapper
already gives revision 2 with the other cell of every pair free, so the
derivative keeps it. The table abuts the 40 um channel between its line
buffers' pin edges and cannot fit inside it. At release 1.0's fractions of a
1,742 um die the tap rows would land against strip 3's window row, so the
derivative places them by query in the logic channels of the north half
(``flow/grid.py``). The shared configuration's taps are release 1.0's, so the
derivative's configuration has its own power sources. A register in the room
gather is allowed only with a test that holds every view_ready low until its
queue is full. The trial placement gave the gather 3.8 ns of slack, so no
register was added and no such test was needed (run mvr5-place-1).

Review of the release 4.0 plan (the four-view block at lower power)
-------------------------------------------------------------------

The plan for release 4.0 rebuilds the four-view block with register groups
behind clock gates, keeping release 2.1's function, outline and pins. It was
read against the requirements, release 2.1's tests and the SRAM hold margin.
Three serious faults were found and the plan was fixed before the RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - OVERRUN_COUNT is a gating candidate. Behind a gate whose enable is the overrun event, with its next
       value written as count + 1, it wraps to 0 after 65,535 repeated lines and "overrun seen" goes
       quiet. The locked bench cannot reach the count, sign-off's equivalence compares the netlist with
       release 4.0's own RTL, and release 2.1's unit benches ran on release 2.1's copy alone.
     - serious
     - Release 2.1's unit benches of the core control and ring node run in CI on release 4.0's copy, and
       an own equivalence run proves release 4.0's RTL against release 2.1's with registers paired and the
       gates read as enables. The hold stays in the count's own logic.
     - ``make mvr4-unit`` and ``mvr4-unit-case`` in CI (the copy without the hold fails the core
       control's bench: OVERRUN_COUNT 0009, expected ffff), and ``make mvr4-rtl-equivalence`` (equivalent
       register by register, nothing undecided) with its case ``mvr4-rtl-equivalence-case``, which names
       the 16 bits of the count
   * - K2
     - A window's write port left enabled after its last write at word A writes A on every edge, and the
       compositor's read of A then meets a write on one address in one cycle, which the macros do not
       handle. The bench's pixel checks and the lane's own assertion, which watches the write request and
       not the pins, do not see it.
     - serious
     - MEN, WEN and REN are low on every cycle without an access. Every SRAM port was checked and none
       needed a change. Each window wrapper asserts that a write and a read never meet on one address.
     - The wrapper's assertion in the locked bench on the RTL (sign-off's bench check, run mvr4-pass-2),
       and ``make mvr4-window-case`` in CI: with the foreground window's write port held at its last word
       the bench's pixel checks pass and the wrapper's assertion fails 66 times
   * - K3
     - Gating the SRAM pin registers apart from their macro's clock pin moves their common clock point up
       the tree. With 5% OCV at the fast corner a gate and a buffer level cost about 0.02 ns of hold,
       which takes the 0.083 ns margin below the floor and adds delay cells.
     - serious
     - The pin registers stay ungated on their macro's clock. The registers that drive the enables are
       never behind a gate that closes after an access.
     - ``make mvr4-sram-hold`` on the trial tree (run mvr4-trial-1: 698 inputs, worst 0.100 ns in both
       modes), and sign-off's hold into the SRAM inputs at the fast corner: 0.031 ns in run mvr4-pass-1,
       where detailed routing ate the margin, and 0.194 ns in run mvr4-pass-2 once the repair on the
       global routes guarded the SRAM inputs
