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
and that both valid maps are empty after every line.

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

Not checked
-----------

Counter wrap-around, FRAME_COUNT while the core has no settings and the view
outputs while view_valid is low are not checked. The exact cycle at which a
commit or a table write meets a frame start cannot be forced from the ports,
so the frames run tries three offsets and accepts either outcome, and the
commit sweep of the ring run accepts either outcome as long as "commit
pending" agrees with it. The hand-off from the video clock to the first
line-buffer read is not stated, so line times are checked against the
1,250-cycle limit and the lanes only against each other. The timing
part of the second review's case S4 (a reset edge close to a clock edge) is
not visible in zero-delay simulation and rests on the SRAM input register
check.
