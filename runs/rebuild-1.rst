rebuild-1: the final stages after their shared checks moved to one script
=========================================================================

The final stages of releases 1.0, 1.1, 2.0 and 2.1 each ended with the same
wiring checks, views and stage report, written out three times in
``flow/9_final.tcl``, ``flow/10_4_eco_final.tcl`` and
``flow/12_3_metal_final.tcl``. They now source ``flow/final_checks.tcl``.
Since the stages' inputs changed, the clone of run release-2.1, updated to
c43ea97 with this change, ran ``make eco base2-fill revision2-fill`` (9 min).
The four final stages and both fill stages ran again, and release 2.1's base
check passed.

================================  ==========  ==========
Final DEF                         Before      Rebuilt
================================  ==========  ==========
Release 1.0, ``9_final.def``      f8771c88    f8771c88
Release 1.1, ``10_final.def``     6dc3082f    6dc3082f
Release 2.0, ``9_final.def``      9acaf667    9acaf667
Release 2.0 filled                e34c9056    e34c9056
Release 2.1, ``12_final.def``     e1b0dd71    e1b0dd71
Release 2.1 filled                0018f20e    0018f20e
================================  ==========  ==========

The four stage summaries (router violations, wiring faults, antennas,
slack, limits, clock insertion and cells) are identical line for line to
those of run release-2.1. The change was committed as ac47d1a. No sign-off
ran on the rebuilt layouts, since their DEFs are the signed-off ones.
