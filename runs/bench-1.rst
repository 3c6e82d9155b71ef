bench-1: the late review's cases T1 to T5, before and after the RTL fixes
=========================================================================

The bench gained a case for each fault of the review of the late
specification changes, folded into the existing runs, and sign-off's bench
check ran them first on the RTL frozen at commit b56f4ad and then on the RTL
with the fixes of commit 06e4f27 (bench of commit d3b01f6 in both). Sign-off's
bench check takes 34 s for the eight runs.

============  ================  ==================================================  ============
Case          Run               Failure on the frozen RTL                           Fixed RTL
============  ================  ==================================================  ============
T1            ``frames``        commit still pending 1 us into the next frame,      passes
                                table writes still queued, the frame after the
                                long one rendered with the old settings and table
T2            ``ring``          at 7 of 24 commit times, 21 to 112 ns before        passes
                                layer_eol: COMMIT and STATUS read nothing pending
                                but the frame used the settings before the commit
T3            ``video_reset``   layer_sof 10, 50 and 200 video cycles after the     passes
                                release: 3 view lines, FRAME_COUNT +2,
                                OVERRUN_COUNT +1, where 1, +1 and +0 are due
T4            ``ring_reset``    overrun seen set 18 ring cycles after a ring        passes
                                reset alone, with OVERRUN_COUNT still 1
T5            ``frames``        first line ending on pixel 958: view_sof 0 on the   passes
                                next line, FRAME_COUNT unchanged
============  ================  ==================================================  ============

.. code-block:: text

   frozen RTL:  FAIL  bench  9 of 13 items passed
   fixed RTL:   PASS  bench  13 of 13 items passed, 34 s
                PASS  coverage  lines 100 % (690 of 690), branches 99.624 % (265 of 266)
                PASS  mutants   all 28 of 30 caught, control 18 of 20 caught

The compositor's landed-bit mutant is now caught by a timed frame in
``directed``, whose lane start times come from the reference model. The two
settle-counter mutants of the ring's table queue and two others survive, with
the reasons in the verification document.
