mvr5-rebuild-1: releases 1.0 to 2.1 rebuilt after the derivative's flow settings
================================================================================

The derivative changed shared scripts: the grid stage and its model (tap
rows by query, keep-outs, a moved workload map, rails held below their
share), the clock leaves, the repair after the tree and on the global
routes, the spare stage's settings and the floorplan check's limits. Each
change is a setting whose default is release 2.0's value (J3). To show that
the earlier releases do not move, a clean clone of each commit ran
``make gds eco fill base2-fill revision2-fill`` from an empty build folder,
with an empty HOME:

==============================  ==========  ==========  ==========  ==========
Final DEF                       Recorded    Clone of    Clone of    Clone of
                                            c9742c7     c9fc8fe     c44dc12
==============================  ==========  ==========  ==========  ==========
Release 1.0, ``9_final.def``    f8771c88    f8771c88    f8771c88    f8771c88
Release 1.1, ``10_final.def``   6dc3082f    6dc3082f    6dc3082f    6dc3082f
Release 1.2 filled              04cb044e    04cb044e    04cb044e    04cb044e
Release 2.0, ``9_final.def``    9acaf667    9acaf667    9acaf667    9acaf667
Release 2.0 filled              e34c9056    e34c9056    e34c9056    e34c9056
Release 2.1, ``12_final.def``   e1b0dd71    e1b0dd71    e1b0dd71    e1b0dd71
Release 2.1 filled              0018f20e    0018f20e    0018f20e    0018f20e
==============================  ==========  ==========  ==========  ==========

Commit c9742c7 added the flow settings, c9fc8fe is the derivative's frozen
outline, after the settings-file include and the rail target, and c44dc12
comes after the reset check's lane count, the SRAM hold guard's log line and
the Makefile's settings rule. Every clone passed release 2.1's base check
(BASE PASS) and gave every digest. The builds of c9fc8fe and c44dc12 took
1,031 s and 1,103 s beside a sign-off run of the derivative. No
sign-off ran on the rebuilt layouts, since their DEFs are the signed-off
ones.
