Runs
====

Every run of the flow that decided something, newest last. Timing is setup
WNS and TNS at the slow corner and hold WNS at the fast corner, in the
functional mode, in ns. Before the clock tree the clocks are ideal. Area is
the placed standard-cell area without fill. Records of the runs are in this
folder, one file each.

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
