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
       foreground, empty and far-plane table codes.
   * - ``backpressure``
     - view_ready low for the stated allowance (no overrun), far beyond it (overrun counted, the stored line
       repeated), merged overruns, a lane disabled by a commit while stalled.
   * - ``ring``
     - Every register read and write, refused writes, SHIFT saturation, IDENT, table reads during a line and between
       frames, a full table queue and retries, beats to other blocks, one beat a cycle, the queue's drain rate.
   * - ``frames``
     - Table reloads and setting changes across frame boundaries, commits and table writes meeting a frame start,
       FRAME_LINES of 0, dropped lines and short frames.
   * - ``core_reset``
     - Core reset with table writes queued, core resets during a table load, uncommitted settings across a core
       reset.
   * - ``video_reset``
     - Video reset while a line is rendered, layer_sof in the first video cycle after the reset, a table load while
       the stream is stopped.
   * - ``ring_reset``
     - Ring reset among beats in flight, the first beat served after the reset, a core with no settings after a ring
       and a core reset.

Assertions in the RTL check what the bench cannot see at the ports: the
five-cycle distance from a line-buffer read to its window write, that no window
read meets a write on one address, that a write never reaches an unread slot,
and that both valid maps are empty after every line.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks pass on the eight runs (run
signoff-2, commit 7d82882): 100% of lines and 99.6% of branches, 27 of 30 mutants caught
over all modules and 18 of 20 in control logic, against bars of 90%, 90%, 26
and 14. These mutants survived and are open:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no run catches it yet
   * - ``mvr_ring_queue.sv:91``, settle_count stuck or inverted (two mutants)
     - The counter guards the table handshake against a late acknowledge after a one-sided core reset. No run
       resets the core in the few cycles where that acknowledge can arrive.
   * - ``mvr_lane_compositor.sv:168``, landed bit 3 inverted in its increment
     - It moves the finality count, which changes when a position is read but not what is read. The line time it
       costs stays within 1,250 on the present runs.
   * - ``mvr_lane.sv:151``, source_index never reset
     - The index is also cleared by pass_start before it is used, so only its value between a reset and the first
       pass changes.
   * - ``mvr_lane_queue.sv:54``, data loaded with data_valid stuck at 1
     - It changes view_data only while view_valid is low, which the specification leaves free.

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
so the frames run tries three offsets and accepts either outcome. The timing
part of the second review's case S4 (a reset edge close to a clock edge) is
not visible in zero-delay simulation and rests on the SRAM input register
check.
