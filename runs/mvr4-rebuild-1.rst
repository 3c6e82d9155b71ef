mvr4-rebuild-1: releases 1.0 to 3.0 rebuilt after release 4.0
==============================================================

Release 4.0 changed files that the earlier releases build from: the spare
script ``flow/spares.py`` and the spare check ``scripts/check_spares.py``
gained a kind whose clock pin stays tied (``unclocked``), which no earlier
mix uses, and the Makefile gained release 4.0's include and the reset
check's gate checker. A clean clone of 4d0c8c3, with an empty build folder
and an empty HOME, ran
``make gds eco fill base2-fill revision2-fill mvr5-fill`` in 1,111 s beside
the release run's build and sign-off runs (run release-4.0). Every stage
whose inputs changed ran again, the spare stages of releases 2.0 and 3.0
among them:

================================  ==========  ===========
Final DEF                         Recorded    Clone of
                                              4d0c8c3
================================  ==========  ===========
Release 1.0, ``9_final.def``      f8771c88    f8771c88
Release 1.1, ``10_final.def``     6dc3082f    6dc3082f
Release 1.2 filled                04cb044e    04cb044e
Release 2.0, ``9_final.def``      9acaf667    9acaf667
Release 2.0 filled                e34c9056    e34c9056
Release 2.1, ``12_final.def``     e1b0dd71    e1b0dd71
Release 2.1 filled                0018f20e    0018f20e
Release 3.0, ``9_final.def``      d420a391    d420a391
Release 3.0 filled                39ba9774    39ba9774
================================  ==========  ===========

Release 2.1's base check passed (``BASE PASS``) and every digest is the
recorded one. No sign-off ran on the rebuilt layouts, since their DEFs are
the signed-off ones.
