base2-trial-1: release 2.0 placed with its spares, before the full flow
=========================================================================

Release 2.0 adds cells that its RTL does not have: 35 spare clusters and the
IDENT revision's eight tie cells. Before the full flow we placed the patched
copy with them and asked sign-off and our own equivalence run what they make
of it. The database was built by ``make base2-place`` from the scripts of
commit a895b90 (8 threads), and every check ran into its own folder under
``build/signoff/trial``.

What was placed
---------------

Synthesis of the patched copy gave 27,957 cells (release 1.1: 27,951), with
the revision wrapper's eight tie cells kept and two clock gates inferred in
the ring node, which the floorplan gives the scan enable like every other
gate. The spare stage then placed 35 clusters of 32 cells (1,120 cells) and
the four revision pairs beside the ring node, all fixed. Global placement,
scan stitching and repair ran with one load in reserve (``FLOW_MAX_FANOUT=7``).

The map shows the clusters (red), their 250 um reach, the revision cells
(blue, north-west) and the taps (black) over the final layout of the same
build:

.. image:: base2-trial-1.png

What each check said
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Verdict
     - What it said about the spares
   * - ``--early`` on the placed DEF
     - PASS
     - constrained 19 of 19, sdc 22 of 22, exceptions 3 of 3; 34,221 timed endpoints (release 1.0's CI run: 34,201)
   * - structure
     - PASS
     - 6 of 6 items
   * - equiv (synthesis against the RTL)
     - PASS
     - 6 of 6 items
   * - rtl
     - PASS
     - 7 of 7 items; 64 of 21,236 compare points rest on random cycles, the same lane multipliers as release 1.0 (64 of 21,227)
   * - constrained, whole-run form
     - ERROR
     - "extraction found no routed net": this form needs a routed layout, so on a placed database only the early form can judge it
   * - own equivalence (``make equivalence``)
     - EQUIVALENT
     - "cells of the candidate that only load a net let off: 70", the spare flip-flops
   * - spare check on the placed DEF
     - FAIL
     - free loads only, as expected before the tree: 25 clock nets over 7 loads; resets and scan enable at most 7 (1,585 and 814 nets)

Every spare flip-flop's clock pin is on a clock before the tree is built, so
the constrained check finds no unclocked register (review item G1). None of
the checks needed an entry for the spares: the configuration has no
``[[allow]]`` for them and ``signoff/pending`` no row.

What the trial changed in the flow
----------------------------------

The first attempts stopped or went wrong in the shared scripts, and each was
mended so that release 1.0 still rebuilds bit for bit (final DEF f8771c88,
and after the last two changes an identical clock-tree database):

- The floorplan's clean-up removed tie cells that drive nothing, which took
  away the revision cells of the other polarity. Tie cells that drove nothing
  in the synthesized netlist now stay.
- Scan stitching took every cell with a scan data pin, spares included.
  Fixed flip-flops now stay off the chains, and the chain trace and the
  floorplan check list them as spares (70) and fail a spare on a chain.
- With seven loads a net, the clock tree's leaves of seven registers left no
  room for the SRAM clock pins (``no leaf of clock_lane2_west has room``). The
  leaves now take one register fewer than the limit.
- The trunk hung every ungated core-clock load on the column's tree, so the
  strips' spare flip-flops stretched it across the die (skew 0.366 ns in run
  spares-1). Spare flip-flops east of the column now get a branch beside
  their lane's gate.

The flow through the final stage
--------------------------------

``make base2`` then ran to the GDS. The flow's own final summary, beside
release 1.0's build:

==============================  ===============  ===============
Figure (flow's summary)         Release 1.0      Release 2.0
==============================  ===============  ===============
Functional setup, slow          0.800 ns         0.793 ns
Shift setup, slow               15.226 ns        14.059 ns
Hold, fast                      0.120 ns         0.083 ns
core_clk slow insertion         1.346-1.650 ns   1.472-1.771 ns
core_clk slow skew              0.304 ns         0.299 ns
core_clk sinks                  5,166            5,225
Router violations, antennas     0, 0             0, 0
==============================  ===============  ===============

The spare check passes on the final DEF::

    PASS mix: 35 clusters of 32 cells, 1120 spare cells, 8 revision cells
    PASS ties: 2100 spare inputs tied, 1050 spare outputs open, 4 revision pairs abutted
    PASS free loads: clock leaf clknet_leaf_16_clock_lane2_west 7 loads (0 of 1039 over), reset
         g_lane[2].u_lane.u_background_window._047_ 7 loads (0 of 1511 over), scan enable net12181
         7 loads (0 of 1380 over), at most 7
    PASS reach: 5671 registers, the farthest u_reader.foreground_even_color[21]$_DFF_PP0_ at 227.3 um
         from cluster c29 (at most 250)
    PASS placement: 1128 of 1128 cells FIXED, 1128 clear of halos, spine and taps

Open after the trial
--------------------

- Shift setup on the ring ports reads 1.17 ns lower than release 1.0's in
  the flow's summary (path ``ring_in_data[23]`` to ``u_ring.ring_out_data[6]``),
  against the plan's expectation of a return to release 1.0's figure. Its
  cause is not yet found.
- Hold reads 0.083 ns in the flow's summary, against 0.120 ns for release
  1.0's build; sign-off's figure is release 1.0's 0.083 ns.
- 35 clusters, not the plan's 28: covering every row needs more (run
  spares-1).
- Sign-off of the whole layout had not been run when this was written.
