eco-1: building the display blank change on release 1.0's layout
=================================================================

Run eco-1 covers the development of ``make eco`` (commits 5a4be78 to
08b4612), each step built on the release 1.0 database of the working build
and judged by sign-off's slack, frozen and goals checks, run with ``--only``
into folders of their own. The build of release 1.0 underneath never changed:
its final DEF is bit for bit release 1.0's.

First layout
------------

The first version matched the patched synthesis to the base gate for gate
only, and placed each new cell at the mean of all its neighbours. Four rounds
of equivalence settled the change at 578 register inputs (480 queue entry
bits, 96 head register bits and ring_out_data[1] and [4]), with 2,133 gates
and 3 flip-flops copied and 2,105 base gates swept. The router finished
clean. The flow's own report then read 0.578 ns of func setup slack against
the base's 0.800, on the core's frame_lines load path:

.. code-block:: text

   u_reader.read_enable$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)       1.834
   _0710_/Y (sg13g2_nor3_1)                            1.111   3.527
   ...
   u_control.frame_lines[4]$_DFFE_PP0P_/D                      8.830
   slack (MET)                                                 0.578

The copy of the core's load condition, which feeds the new blank bit, read
three base nets of that path from about 500 um away, because the blank
register had been pulled to the middle of the lanes by its 96 loads. Repair
with a setup margin above the base's worst slack (0.9 ns) buffered the flow's
figure back to 0.800 ns, but sign-off's own extraction still read 0.696 ns on
the same path (partial run with ``--record``). The same run's frozen check
failed twice:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: eco_*
   figures: cells_added=2274 cells_removed=2105 cells_resized=0 cells_moved=5 nets_rerouted=5870

The placement item counts only base cells that move or go, so the pattern for
new cells matched nothing, and repair had moved five base cells off sagging
rails although they were held. The frozen table now lists only the new
flip-flops and the removed gates, and the base cells are locked while repair
runs.

Placement and matching
----------------------

Three further layouts were judged by sign-off's slack check alone.

- Logic matched by function as well as by gates (random patterns, with the
  equivalence rounds as the proof), and new cells placed beside their
  fan-in. The copy shrank to 1,842 gates, but the lanes' select gates now sat
  beside the core's blank register, and the blank path became the worst
  (0.698 ns in the flow's report, 0.653 ns at sign-off). Four rounds had 50
  points still different after a wrong match by function; the fifth round
  copied those cones gate for gate.
- Each net weighted by one over its pin count in the placement, and the
  complement of a base net taken through one inverter beside that net's
  driver. The blank bit now reads the core's own load condition, and func
  setup at the slow corner came back to 0.759 ns, release 1.0's figure, on
  release 1.0's own worst path.
- A buffer beside each ring input port's buffer, to keep the copied read
  cones off the ports' nets. Shift setup fell further (14.603 against
  14.704 ns), because the slack goes on the ring node's decode nets that the
  cones share, not on the ports' buffers. It was dropped.

========================  ===========  ===========  ===========  ===========
Sign-off slack (ns)       Release 1.0  First        Fan-in       Weighted
========================  ===========  ===========  ===========  ===========
func setup, slow          0.759        0.696        0.653        0.759
func setup, typical       2.373        2.341        2.299        2.370
func setup, fast          3.013        3.000        2.974        3.012
shift setup, slow         14.925       14.700       14.666       14.704
func hold, fast           0.083        0.083        0.083        0.083
Cells added               n/a          2,274        n/a          2,121
Cells removed             n/a          2,105        n/a          1,962
========================  ===========  ===========  ===========  ===========

The weighted layout is the one committed. It gives 2,121 cells added, 1,962
removed, none moved or resized and 5,617 nets rerouted (frozen and goals
checks, partial run). Three builds of it, in the working folder, a scratch
clone and a clean clone, gave the same frozen table.

Still open
----------

The ring-port paths lose 0.22 ns of shift setup at the slow corner (14.704
against 14.925 ns), and 0.10 and 0.06 ns at the typical and fast corners.
These paths run from ring_in through the ring node's address decode into
ring_out_data, and the copied read cones of ring_out_data[1] and [4] load the
decode nets that they share with the unchanged bits. Repair cannot buffer
them off, since the router's estimate reads these paths 0.3 ns better than
sign-off does, above any margin it acts on. The slack left is 14.7 ns of a
40 ns period.
