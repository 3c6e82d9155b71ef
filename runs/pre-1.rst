pre-1: sign-off's logic, layout and timing checks on the re-frozen RTL
======================================================================

After the late review's RTL fixes (commit 06e4f27) and the ring node's region
(commit 28172ce), the flow was run to the GDS and sign-off ran every check
that needs no simulation and no deck, to find early what the new handshake
signals and the new placement change. It took 5 min 35 s.

.. code-block:: text

   PASS  size         note: the design has 25042 of the 62000 cells planned
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   ERROR goals        2 of 3 items passed
           error bench_line_cycles: this run measured no figure bench_line_cycles
   figures: synth_cells=28047 die_area_um2=4.2009e+06 cell_area_um2=6.5866e+05
            setup_slack_ns=0.73892 hold_slack_ns=0.051732

Every check passed but goals, which needs the bench's figure and so cannot
pass in a run without the bench. Its die_area_um2 item passed: 4,200,900 um2,
within the goal of 4,190,000 to 4,223,000 um2. The crossings check accepted
the two new levels, the frame-start level from the writer and the load's
taken level from the core, as two-flop synchronizers. Setup slack is 0.739 ns
at the slow corner and hold 0.052 ns at the fast one, both in the
functional mode; the hold path ends at an SRAM data pin.
