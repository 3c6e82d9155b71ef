mvr5-rebuild-2: releases 1.0 to 2.1 rebuilt after the spare check's leaf rule
==============================================================================

Release 3.0's filled hand-off changed two files that the earlier releases
build from: ``scripts/check_spares.py``, which release 2.1's metal edit
imports and whose stamp therefore changes, and ``flow/fill.mk``, whose fill
picture's window became a setting with release 1.2's value as default. A
clean clone of 89dd932, with an empty build folder and an empty HOME, ran
``make gds eco fill base2-fill revision2-fill`` in 1,290 s beside the
release run's build and its first sign-off runs (run release-3.0):

==============================  ==========  ===========
Final DEF                       Recorded    Clone of
                                            89dd932
==============================  ==========  ===========
Release 1.0, ``9_final.def``    f8771c88    f8771c88
Release 1.1, ``10_final.def``   6dc3082f    6dc3082f
Release 1.2 filled              04cb044e    04cb044e
Release 2.0, ``9_final.def``    9acaf667    9acaf667
Release 2.0 filled              e34c9056    e34c9056
Release 2.1, ``12_final.def``   e1b0dd71    e1b0dd71
Release 2.1 filled              0018f20e    0018f20e
==============================  ==========  ===========

Release 2.1's base check passed (``BASE PASS``) and every digest is the
recorded one. No sign-off ran on the rebuilt layouts, since their DEFs are
the signed-off ones.
