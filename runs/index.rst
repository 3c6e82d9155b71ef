Runs
====

Every run of the flow that decided something, newest last. Timing is setup
WNS and TNS at the slow corner and hold WNS at the fast corner, in the
functional mode, in ns. Before the clock tree the clocks are ideal. Area is
the placed standard-cell area without fill. DRC is the router's count, or
the kit deck's markers for a sign-off run. Records of the runs are in this
folder, one file each; the scratch grids grid-2 to grid-5 are recorded
together in grid-1.rst, the grid check on signoff-2 that started them, and
grid-7 to grid-9 together in grid-7.rst.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 8 8 8 9 7 11

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 854e77d
     - synthesis
     - 0.448
     - 0
     - n/a
     - n/a
     - n/a
     - 480,016
   * - place-1
     - 854e77d
     - detailed placement
     - 1.111
     - 0
     - -0.268
     - n/a
     - n/a
     - 616,798
   * - cts-1
     - 7d82882
     - clock tree
     - 0.510
     - 0
     - 0.100
     - n/a
     - n/a
     - "650,195"
   * - route-1
     - 7d82882
     - GDS
     - 0.799
     - 0
     - 0.069
     - 0
     - 0
     - "660,624"
   * - signoff-1
     - 3435636
     - sign-off
     - 0.776
     - 0
     - 0.047
     - 0
     - 40
     - "660,624"
   * - signoff-2
     - 7d82882
     - sign-off
     - 0.776
     - 0
     - 0.047
     - 0
     - 0
     - "660,616"
   * - grid-2
     - scratch
     - power and drop
     - 0.785
     - 0
     - 0.121
     - 0
     - n/a
     - n/a
   * - grid-3
     - scratch
     - power and drop
     - 0.753
     - 0
     - 0.091
     - 0
     - n/a
     - n/a
   * - grid-4
     - scratch
     - power and drop
     - 0.803
     - 0
     - 0.043
     - 0
     - n/a
     - n/a
   * - grid-5
     - scratch
     - grid (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff-1
     - 0818323
     - hand-off views
     - 0.776
     - 0
     - 0.047
     - 0
     - 0
     - "660,615"
   * - ring-1
     - 28172ce
     - GDS
     - 0.773
     - 0
     - 0.081
     - 0
     - 0
     - "658,656"
   * - bench-1
     - d3b01f6
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - pre-1
     - 28172ce
     - sign-off, no bench or decks
     - 0.739
     - 0
     - 0.052
     - 0
     - n/a
     - "658,660"
   * - grid-6
     - acaba28
     - power and drop
     - 0.773
     - 0
     - 0.081
     - 0
     - 0
     - n/a
   * - grid-7
     - scratch
     - power and drop
     - 0.778
     - 0
     - 0.054
     - 0
     - 0
     - n/a
   * - grid-8
     - scratch
     - power and drop
     - 0.425
     - 0
     - 0.067
     - 0
     - 0
     - n/a
   * - grid-9
     - a275e89
     - GDS, power and drop
     - 0.800
     - 0
     - 0.120
     - 0
     - 0
     - "655,670"
   * - record-1
     - 026907b
     - sign-off, recorded figures
     - 0.759
     - 0
     - 0.083
     - 0
     - n/a
     - "655,670"
   * - release-1
     - 1fa5309
     - release sign-off and hand-off
     - 0.759
     - 0
     - 0.083
     - 0
     - 0
     - "655,670"
   * - density-1
     - 1fa5309
     - the kit's density rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 rules
     - n/a
   * - eco-1
     - 08b4612
     - release 1.1 change, sign-off slack, frozen and goals
     - 0.759
     - 0
     - 0.083
     - 0
     - 0
     - n/a
   * - release-1.1, B first
     - 4177bd3
     - release sign-off of release 1.1, failed its record check (wire length)
     - 0.759
     - 0
     - 0.083
     - 0
     - 0
     - "657,822"
   * - release-1.1
     - aa86e0b
     - release sign-off of both releases and hand-off
     - 0.759
     - 0
     - 0.083
     - 0
     - 0
     - "657,822"
   * - fill-1
     - a84333a
     - release 1.2 fill at the kit's spacing, whole sign-off and timing with the fill as VSS
     - 0.267
     - 0
     - 0.070
     - 0
     - 98 fill spacing, TM2.c
     - "657,822"
   * - fill-2
     - ed9e931
     - fill kept clear of clock nets and critical paths, timing with the fill as VSS
     - 0.682
     - 0
     - 0.083
     - 0
     - n/a
     - "657,822"
   * - fill-chip-1
     - 60b2371
     - the kit's filler over the filled block, inside a seal ring
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.2
     - 975a1db
     - sign-off of the three releases, release 1.2 with its fill; hand-off
     - 0.684
     - 0
     - 0.083
     - 0
     - 1 (TM2.c)
     - "657,822"
   * - spares-1
     - d3bc7af
     - release 1.0 with 35 spare clusters through the final stage, scan stitching patched (scratch)
     - 0.782
     - 0
     - 0.002
     - n/a
     - 0
     - "663,424"
   * - base2-trial-1
     - a895b90
     - release 2.0 with its spares placed and checked, then the flow to the GDS (flow's figures)
     - 0.793
     - 0
     - 0.083
     - 0
     - 0
     - "649,896"
   * - signoff-memory-1
     - 975a1db
     - each sign-off run of releases 1.0 to 1.2 timed and its memory measured, on run release-1.2's build
     - 0.759
     - 0
     - 0.083
     - 0
     - 1 (TM2.c)
     - "657,822"
   * - base2-1
     - a895b90
     - first whole sign-off of release 2.0: 30 passed, record row not yet written
     - 0.718
     - 0
     - 0.083
     - 0
     - 0
     - "687,442"
   * - base2-fill-1
     - 254577d
     - release 2.0 filled; its timing with the fill as VSS misses one capacitance limit
     - 0.698
     - 0
     - 0.115
     - 0
     - n/a
     - "687,442"
   * - line1-1
     - 72eb6b6
     - make signoff-1 from a clean checkout: releases 1.0 and 1.1 SIGNOFF PASS, 1.2 OPEN on TM2.c alone
     - 0.759
     - 0
     - 0.083
     - 0
     - 1 (TM2.c)
     - "657,822"
   * - base2-fill-2
     - f66b933
     - release 2.0 filled with near-limit nets kept clear; its timing with the fill as VSS passes
     - 0.699
     - 0
     - 0.115
     - 0
     - n/a
     - "687,442"
   * - release-2.0-stopped
     - 6f74f7d
     - make signoff-2 stopped in its builds: no record rows for the filled configuration; rows written (5fde748)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-2.0
     - 5fde748
     - make signoff-2 from a clean checkout: release 2.0 SIGNOFF PASS (and its release run), filled OPEN on TM2.c alone
     - 0.718
     - 0
     - 0.083
     - 0
     - 1 (TM2.c)
     - "687,442"
   * - metal-1
     - 3672ec0
     - release 2.1's change routed on three layers, from 31 router violations to none; sign-off passed all but its record rows
     - 0.718
     - 0
     - 0.083
     - n/a
     - 0
     - "687,442"
   * - release-2.1
     - fb55d14
     - make signoff-2 from a clean checkout: releases 2.0 and 2.1 SIGNOFF PASS, both filled OPEN on TM2.c alone; 2.1's release run on 74bd61a
     - 0.718
     - 0
     - 0.083
     - n/a
     - 1 (TM2.c)
     - "687,442"
   * - release-2.1-stopped
     - fb55d14
     - second clean clone for 2.1's release run: make eco base2 revision2 had no rule for release 2.0's filled DEF; fixed in 74bd61a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rebuild-1
     - ac47d1a
     - final stages rebuilt after their checks moved to one script: the four final and both filled DEFs unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mvr5-synth-1
     - 404f4c7
     - first synthesis of the five-view derivative: 34,380 cells against the estimate's 36,500
     - 0.09
     - 0
     - n/a
     - n/a
     - n/a
     - "587,759"
   * - mvr5-place-1
     - 404f4c7
     - derivative placed, ideal clocks: E2 fan-out and room gather met, no RTL change
     - 0.819
     - 0
     - -0.270
     - n/a
     - n/a
     - "791,262"
   * - mvr5-pass-1
     - 404f4c7
     - derivative to GDS, whole sign-off FAIL on record alone; J1 leaves and SRAM hold fixed before it, grid Metal1 0.636 over 0.63
     - 0.491
     - 0
     - 0.113
     - 0
     - 0
     - "840,310"
   * - mvr5-grid-1
     - 404f4c7
     - relief to 60 um (rail_target 0.9): Metal1 0.494 and 0.448 mA/um; its area froze the outline
     - 0.455
     - 0
     - 0.064
     - 0
     - n/a
     - "848,076"
   * - mvr5-pass-2
     - c9fc8fe
     - derivative on the frozen outline: SIGNOFF PASS, every own check passing, and make signoff-3 on a clean clone of c232125 gave the same
     - 0.713
     - 0
     - 0.087
     - 0
     - 0
     - "841,430"
   * - mvr5-rebuild-1
     - c9fc8fe
     - releases 1.0 to 2.1 built from clean clones of c9742c7, c9fc8fe and c44dc12: all seven final and filled DEFs at their digests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mvr5-fill-1
     - b75d7bb
     - derivative filled: SIGNOFF OPEN on TM2.c alone; timing with the fill as VSS; kit's filler and own checks passing
     - 0.680
     - 0
     - 0.087
     - n/a
     - 1
     - "841,430"
   * - release-3.0
     - 89dd932
     - make signoff-3 on a clean clone: mvr5 SIGNOFF PASS with the outline goal, mvr5_fill OPEN on TM2.c alone, release run PASS, hand-off views
     - 0.713
     - 0
     - 0.087
     - 0
     - 0
     - "841,430"
   * - mvr5-rebuild-2
     - 89dd932
     - releases 1.0 to 2.1 built from a clean clone after the spare check's new rule: all seven final and filled DEFs at their digests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-1
     - 5a3c7f7
     - release 2.1's final layout rebuilt and its power check alone: 80.572 mW split by unit and kind, registers that hold while clocked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mvr4-trial-1
     - 6bd627a
     - release 4.0's first synthesis (26,977 cells, 179 gates), placement, trial tree with SRAM-input hold 0.100 ns, power estimate 67.22 mW
     - 0.906
     - 0
     - n/a
     - 0
     - n/a
     - "643,914"
   * - mvr4-pass-1
     - 3c6198e
     - release 4.0's first full pass and sign-off run: 30 checks passed, record missing and SRAM-input hold 0.031 ns
     - 0.879
     - 0
     - 0.031
     - 0
     - 0
     - "687,140"
   * - mvr4-pass-2
     - 81fa297
     - SRAM inputs guarded on the global routes: mvr4 SIGNOFF PASS, 67.378 mW against 72.5, figures recorded; mvr4_fill fails TM2.c alone
     - 0.568
     - 0
     - 0.132
     - 0
     - 0
     - "690,621"
   * - mvr4-rebuild-1
     - 4d0c8c3
     - releases 1.0 to 3.0 built from a clean clone after release 4.0: all nine final and filled DEFs at their digests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-4.0
     - 4d0c8c3
     - make signoff-4 on a clean clone: mvr4 SIGNOFF PASS with the power goal (67.378 mW), mvr4_fill OPEN on TM2.c alone, release run PASS, hand-off views and LEF equal to release 2.1's
     - 0.567
     - 0
     - 0.132
     - 0
     - 0
     - "690,621"
   * - mvr4-mutants-1
     - 6bd627a
     - coverage and two mutant draws on release 4.0's RTL: 100% lines, 98.5% branches, 28 of 30 caught each; the load acknowledge survivor gets a unit bench step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - stream-check-1
     - 956644a
     - the line reader's stream check mended for short core resets: every release rebuilt from the mended sources to byte-equal netlists and its recorded DEFs, sign-off's design and bench checks passed on all 16 configurations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
