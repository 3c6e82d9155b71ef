Integration notes
=================

These notes are for the team that places nemesia-mvr in the chip as a hard
macro. Unless a figure names another run, it comes from run release-1, which
built release 1.0 (commit 1fa5309) from a clean checkout and ran the whole
sign-off, the project's own checks and ``make handoff`` on it. Release 1.1
adds the display blank and release 1.2 the block's fill. Release 2.0 is a new
implementation of release 1.2 with spare cells, for the chip's next
tape-out, and release 2.1 changes it by metal alone. Their sections below
give what changes for the chip. Release 3.0 is a block of its own with five
view lanes, for a chip with a five-view panel, and its section gives
everything in which it differs from the four-view block.

Release 1.1
-----------

Release 1.1 is release 1.0 with the display blank (CONTROL bit 1) added as a
functional change on the same routed layout. For the chip it changes:

- the IDENT register, which reads 0x4D14 in place of 0x4D04, so that a host
  can tell that CONTROL bit 1 exists;
- CONTROL bit 1, which blanks every enabled lane to the border color from the
  next frame on, with the view streams' timing and handshake unchanged (the
  interface specification, Blank);
- the views, which ``make handoff`` builds for both releases, release 1.1's in
  ``build/handoff_blank`` under the same file names.

Ports, pins, their order and shapes, the outline, the supply taps and the LEF
are unchanged: the frozen check of release 1.1's sign-off passes for ports,
pins, pin order, outline, placement and clock tree, and the two LEF views
differ only in their header. The figures in the rest of these notes are
release 1.0's. Release 1.1's, from run release-1.1, are within a few
picoseconds of them or as below.

==================================  ==========================  ==========================
Figure                              Release 1.0                 Release 1.1
==================================  ==========================  ==========================
Setup, func, slow / typ / fast      0.759 / 2.373 / 3.013       0.759 / 2.370 / 3.012
Setup, shift, slow / typ / fast     14.925 / 17.368 / 18.690    14.704 / 17.265 / 18.631
Hold, func, slow / typ / fast       0.347 / 0.203 / 0.083       0.342 / 0.203 / 0.083
ring_in / ring_out setup, slow      14.925 / 19.743             14.703 / 19.798
Drop at 1.25 x peak, VDD / VSS      0.464% / 0.494%             0.467% / 0.497%
Metal1 at 1.25 x peak, VDD / VSS    0.328 / 0.509 mA/um         0.410 / 0.511 mA/um
Worst tap at 1.25 x peak            21.85 mA                    21.98 mA
Current a rail at 1.25 x peak       82.1 mA                     82.4 mA
Power on the busiest line           78.8 mW                     79.1 mW
core_clk insertion, slow            1.495 to 1.818 ns           1.495 to 1.818 ns
ring_clk insertion, slow            1.038 to 1.094 ns           1.051 to 1.109 ns
==================================  ==========================  ==========================

The ring ports lose up to 0.22 ns of setup, because the change's new read
logic for CONTROL and IDENT loads the ring node's address decode. The VDD
rail beside the tap at x = 1,825.56 carries more current, since new cells of
lane 2's output queue sit near it. Hold into the SRAM inputs at the fast
corner, the block's thinnest margin, is 0.083 ns in both releases.

Release 1.2
-----------

Release 1.2 is release 1.1 with the block's own fill, so that it meets the
kit's density rules on the layers that it owns and its timing is signed off
with the fill in place. Function, ports, pins, outline, taps, cells, nets and
wiring are release 1.1's: the fill stage's DEF equals release 1.1's but for
its fill, and the frozen check of release 1.2's sign-off holds it to release
1.1's DEF. The views are built into ``build/handoff_fill`` under the same file
names, and the LEF equals release 1.1's.

The block fills these layers, and carries the kit's no-fill marker over its
outline for each, so that the chip's fill step leaves it as signed off:

==========  ==================  ============================================
Layer       Fill (datatype 22)  No-fill marker (datatype 23)
==========  ==================  ============================================
Activ       1/22                1/23 over the block
GatPoly     5/22                5/23 in 35 tiles of at most 400 um square,
                                0.5 um apart (the kit's limit, GFil.i)
Metal1      8/22                8/23 over the block
Metal2      10/22               10/23 over the block
Metal3      30/22               30/23 over the block
Metal4      50/22               50/23 over the block
Metal5      67/22               67/23 over the block
TopMetal1   126/22              126/23 over the block
TopMetal2   none                none
==========  ==================  ============================================

TopMetal2 and its density remain the chip's. The block draws nothing on it and
carries neither a TopMetal2 marker nor the general metal marker (160/0), so
the chip's TopMetal2 fill may go over the block, away from the ten tap pads.
The kit's global TopMetal2 rule fails on the block alone at 0% and is met by
the chip. The fill keeps 5 um from the tap pads on TopMetal1 and 2 um from the
signal pins on their layer and the layers next to it. The metal fill is
floating, and the grid, the drop and the tap currents are release 1.1's.

With the fill as VSS the block's timing reads as below (run release-1.2, in
ns). Without fill, as sign-off's own extraction sees it, it is release
1.1's.

==================================  ==========================  ==========================
Figure                              Release 1.1, no fill        Release 1.2, fill as VSS
==================================  ==========================  ==========================
Setup, func, slow / typ / fast      0.759 / 2.370 / 3.012       0.684 / 2.255 / 2.945
Setup, shift, slow / typ / fast     14.704 / 17.265 / 18.631    14.195 / 16.986 / 18.470
Hold, func, slow / typ / fast       0.342 / 0.203 / 0.083       0.364 / 0.235 / 0.101
core_clk insertion, slow            1.495 to 1.818 ns           1.522 to 1.860 ns
core_clk insertion, fast            0.669 to 0.832 ns           0.679 to 0.849 ns
ring_clk insertion, slow            1.051 to 1.109 ns           1.058 to 1.115 ns
==================================  ==========================  ==========================

The hand-off parasitics and Liberty models of release 1.2 come from sign-off's
extraction of a copy of the layout in which every fill shape is part of VSS,
because sign-off's extraction does not read fill shapes. Grounded fill bounds
the delays, so these views are the slower ones. For hold, the chip should also
time the block with release 1.1's views, which equal the block without fill.
The densities that the kit's rules measure on the filled block are in
``runs/release-1.2.rst``.

Release 2.0
-----------

Release 2.0 has release 1.1's function, built again from the RTL through the
whole flow with 35 clusters of spare cells, and it is handed over filled like
release 1.2. It is a drop-in for release 1.2. Ports, pin order, pin shapes,
the outline, the ten tap pads and the grid design are the same, the frozen
check of its sign-off holds ports, pins, pin order and outline to release
1.1's DEF, and ``make handoff-base2-lef`` finds its LEF equal to release
1.2's in outline, every pin and every tap pad, with the same 481 obstruction
shapes. Only the pins' antenna figures differ, since the routing is new. The
views are built into ``build/handoff_base2`` under the same file names.

The clock tree is new, so the chip must balance the interleaver's tree
against release 2.0's core-clock insertion. The mean arrival at the block's
sinks, which the hand-off constraints count the port budgets from, is from
the hand-off timing with the fill as VSS (run release-2.0, in ns):

========  =====================  =====================  =========================
Clock     Release 1.2            Release 2.0            Release 2.0, min to max
          slow / typ / fast      slow / typ / fast      slow (skew)
========  =====================  =====================  =========================
core_clk  1.524 / 0.980 / 0.672  1.607 / 1.027 / 0.703  1.594 to 1.899 (0.305)
ring_clk  1.031 / 0.653 / 0.435  1.098 / 0.689 / 0.451  1.118 to 1.186 (0.068)
vid_clk   0.527 / 0.334 / 0.225  0.517 / 0.328 / 0.223  0.521 to 0.687 (0.165)
========  =====================  =====================  =========================

The core clock arrives 0.083 ns later at the slow corner and 0.031 ns later
at the fast one. Its skew stays well inside the specification's 0.6 ns.

The block also contains cells that the chip's netlist and ECO flows must keep:

- 35 spare clusters of 32 cells each, named ``spare_cNN_<kind>_<n>`` and
  placed fixed under ``dont_touch``. Each holds four ``nand2``, ``nor2`` and
  ``inv``, two each of ``and2``, ``or2``, ``xor2``, ``mux2``, ``a21oi``,
  ``o21ai``, ``buf_4``, scan flip-flops and antenna diodes, and one tie cell
  of each polarity. Their inputs are tied and their outputs open. The spare
  flip-flops sit on their region's core-clock leaf with data, scan input and
  scan enable low and reset high, and they are not on a scan chain.
- The IDENT revision field comes from four tie cells in
  ``u_ring.u_revision``, each beside a tie cell of the other polarity, so
  that a metal-only release can change the revision.
- Every clock leaf, reset and scan-enable net drives at most 7 loads, one
  below the library limit, so that a new flip-flop can join it by metal.

The scan chains are stitched again, so the chip's test patterns must be
generated from release 2.0's netlist. The chain count and the scan ports are
unchanged.

With the fill as VSS the block's timing reads as below (run release-2.0, in
ns, TNS 0 throughout):

==================================  ==========================  ==========================
Figure                              Release 1.2                 Release 2.0
==================================  ==========================  ==========================
Setup, func, slow / typ / fast      0.684 / 2.255 / 2.945       0.699 / 2.187 / 2.899
Setup, shift, slow / typ / fast     14.195 / 16.986 / 18.470    13.530 / 16.506 / 18.191
Hold, func, slow / typ / fast       0.342 / 0.203 / 0.083       0.254 / 0.197 / 0.083
Power on the busiest line           79.1 mW                     80.6 mW
Current a rail at 1.25 x peak       82.4 mA                     83.9 mA
Worst tap at 1.25 x peak            22.0 mA                     22.2 mA
==================================  ==========================  ==========================

Hold in this table is the worse of the runs with and without fill, as for
release 1.2. The ring ports' shift setup is 0.67 ns lower, because the
reserved load splits the ring node's decode nets and adds buffers on the path
from ``ring_in_data``. As for release 1.2, the hand-off parasitics and models
come from the extraction with the fill as VSS.

Release 2.1
-----------

Release 2.1 is revision 2 (IDENT 0x4D24), made by metal alone on release
2.0's layout, and it drops into the chip in place of release 2.0. Every
cell, every placement, the clock tree, the pins, the outline and the ten taps
are release 2.0's, and so is every mask but five. ``make handoff-revision2-lef``
finds its LEF equal to release 2.0's in outline, every pin, every tap pad and
the obstructions. The views are built into ``build/handoff_revision2``.

For the mask order, the mask check (``make revision2-mask-check``, run
release-2.1) compares the filled GDS with release 2.0's layer by layer:

==============================  ===========================================================
Masks                           Layers (GDS layer/datatype)
==============================  ===========================================================
New                             Metal1 (8/0, fill 8/22), Via1 (19/0), Metal2 (10/0, fill
                                10/22), Via2 (29/0), Metal3 (30/0, fill 30/22)
Reused from release 2.0         every other layer and datatype: Activ, GatPoly, Cont, pSD,
                                NWell, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, their
                                fill and no-fill markers, and the pin and text layers
==============================  ===========================================================

The core clock's insertion is release 2.0's, since no clock net changed, so
the interleaver's tree stays balanced against the figures of section
"Release 2.0". Run release-2.1 gives 1.568 to 1.857 ns at the slow corner
and 0.664 to 0.826 ns at the fast one unfilled, and 1.594 to 1.899 and 0.673
to 0.845 ns with the fill as VSS, each equal to release 2.0's. Setup in
functional mode and hold are release 2.0's. The ring ports' shift setup is
13.483 ns at the slow corner with the fill as VSS, 47 ps less than release
2.0's, and their budgets do not change.

The change uses 35 of release 2.0's spare cells, named in the change's report
(``build/revision2/flow/reports/12_1_metal_edit.rpt``), and leaves 1,085
spares for later fixes. No spare flip-flop is used, so the scan chains are
release 2.0's. The chip's test patterns must still come from release 2.1's
netlist, since 34 gates now join the logic.

Release 3.0, the five-view derivative
-------------------------------------

Release 3.0 is revision 2 (release 2.1's function) with five view lanes
instead of four, built from the same sources and scripts. IDENT reads
0x4D25, lane 4's OFFSET, SHIFT and ENABLE are at 0x220 to 0x222, and its
stream is ``view_*[4]``. Everything else in the interface specification
holds for it, port timing and the line time of at most 1,250 core cycles
included. It is a new tape-out, so every mask is new, and it shares no view
with the four-view releases. ``make handoff-mvr5`` (part of ``make
handoff``) builds its views into ``build/handoff_mvr5`` under the same file
names, from the filled layout, with the parasitics and models of the
extraction with the fill as VSS, as for release 2.0. The figures in this
section come from run release-3.0 (commit 89dd932).

Outline and pins
^^^^^^^^^^^^^^^^

The die is 2,817.60 by 1,761.48 um (4.963 mm2), with the origin at its
south-west corner and the core inset by 10.08 um on the east and west and
11.34 um on the north and south. It holds 16 SRAMs. The pins keep the
four-view block's edges, layers and budgets, and the east edge carries five
lanes of 29 pins each, each lane at the height of its strip:

=====================  ======================================================  ====================
Edge                   Pins                                                    Span (um)
=====================  ======================================================  ====================
west, Metal3           layer_valid, layer_sof, layer_eol, layer_data[63:0],    y 242 to 1,414
                       vid_clk, vid_rst_n (69)
east, Metal3, lane 0   view_ready[0], view_valid[0], view_sof[0],              y 21 to 202
                       view_eol[0], view_reverse[0], view_data[23:0]
east, Metal3, lane 1   the same for lane 1, view_data[47:24]                   y 369 to 549
east, Metal3, lane 2   the same for lane 2, view_data[71:48]                   y 717 to 897
east, Metal3, lane 3   the same for lane 3, view_data[95:72]                   y 1,065 to 1,245
east, Metal3, lane 4   the same for lane 4, view_data[119:96]                  y 1,412 to 1,593
north, Metal2          ring_clk, ring_rst_n, ring_in_*, ring_out_*,            x 30 to 1,525
                       test_mode, scan_en, scan_in, scan_out, core_rst_n,
                       core_clk (92)
=====================  ======================================================  ====================

The hand-off's port check finds the 306 signal pins of the LEF, the three
Liberty models and both netlists equal to the DEF's, each LEF pin on its
edge (``build/handoff_mvr5/ports.txt``). The full table of release 3.0's
pins, with their layers and centres, is at the end of these notes (``make
mvr5-pin-table``).

Taps and their currents
^^^^^^^^^^^^^^^^^^^^^^^

The ten taps have moved. Each rail's five sit on the middle of the logic
channel of one strip of the north half, VDD on lane 3's and VSS on lane 4's,
at x positions spaced again for the wider die. Each is a TopMetal1 pin of 10
by 9.74 um on a strap of its rail, and the chip's TopMetal2 must land on
these pins and nowhere else on the block.

A TopVia2 cut is rated 10 mA DC, so 70% of it is 7 mA. The worst tap draws
26.33 mA at 1.25 times the peak, which four cuts (28 mA) would carry. The
chip must land at least five cuts on every tap (35 mA at 70%), the count
that the grid's sizing current of 140 mA a rail needs. A tap pin holds up to
25 cuts (5 by 5 at the kit's pitch).

The currents come from sign-off's static drop analysis of the peak workload
(every lane, lane 4 included, warping full-motion, full-depth content, the
busiest line of the bench's workload run, 97.25 mW) on the filled layout,
fed only at the taps:

====  ===========  ===========  ============  ================
Rail  x (um)       y (um)       Peak (mA)     1.25 x peak (mA)
====  ===========  ===========  ============  ================
VDD   349.56       1,154.79     14.21         17.76
VDD   880.92       1,154.79     15.21         19.02
VDD   1,412.28     1,154.79     17.20         21.50
VDD   1,825.56     1,154.79     20.01         25.01
VDD   2,356.92     1,154.79     14.41         18.01
VSS   320.04       1,502.55     15.75         19.69
VSS   910.44       1,502.55     14.42         18.03
VSS   1,382.76     1,502.55     16.28         20.35
VSS   1,855.08     1,502.55     21.06         26.33
VSS   2,386.44     1,502.55     13.53         16.91
====  ===========  ===========  ============  ================

Each rail draws 81.0 mA at the peak and 101.3 mA at 1.25 times it. At 1.25
times the peak the worst drop is 0.406% on VDD and 0.611% on VSS, so 1.389%
of the supply (16.7 mV) is left for the chip's grid. The worst Metal1
segment carries 0.491 mA/um against 0.70 (a VSS rail in the row of the VSS
taps), Metal5
0.494 mA/um against 1.40 and TopVia1 0.140 mA/cut against 0.98. The report
of ``make handoff-mvr5`` at 1.25 times the peak reads, in part:

.. code-block:: text

   VDD: worst drop 4.87 mV, 0.406% (limit 2%), at FILLER_22_4095 (1977.6000, 98.2800)
     tap TopMetal1 (1825.56, 1154.79): 25.01 mA (limit 35 mA)
     all taps: 101.30 mA
     Metal1       0.4045 mA/um (limit 0.630) at 2221.6450,1202.0400 to 2221.9050,1202.0400, 0.44 um wide
     Metal5       0.4597 mA/um (limit 1.400) at 352.0800,1135.8900 to 355.1800,1135.8900, 1.2 um wide
     TopVia1      0.1186 mA/cut (limit 0.980) at via5_6_10000_1200_1_11_840_840 at 349.56,1135.89, 11 cuts
     TopMetal1    1.2268 mA/um (limit 10.500) at 1825.5600,1145.0000 to 1825.5600,1151.0100, 10 um wide
   VSS: worst drop 7.33 mV, 0.611% (limit 2%), at clkbuf_0_clock_lane0_east (1980.7200, 101.6700)
     tap TopMetal1 (1855.08, 1502.55): 26.33 mA (limit 35 mA)
     all taps: 101.31 mA
     Metal1       0.4912 mA/um (limit 0.630) at 1467.7700,1493.1000 to 1468.0300,1493.1000, 0.44 um wide
     Metal5       0.4935 mA/um (limit 1.400) at 320.8800,1544.1300 to 323.4000,1544.1300, 1.26 um wide
     TopVia1      0.1401 mA/cut (limit 0.980) at via5_6_10000_1200_1_11_840_840 at 320.04,1544.13, 11 cuts
     TopMetal1    1.3225 mA/um (limit 10.500) at 1855.0800,1500.6600 to 1855.0800,1508.2200, 10 um wide

The Metal1 limit in the report is the derivative's own target, 90% of the
0.70 mA/um share. Every other layer and via is further within its limit,
and the full reports are in ``runs/release-3.0.rst``.

Clock
^^^^^

The core clock reaches five strips, so its tree is longer than the four-view
block's. The interleaver's tree should be balanced to its mean arrival at
the block's registers, which the hand-off constraints count the port
budgets from (hand-off timing with the fill as VSS, in ns):

========  =====================  ==========================  ==========================
Clock     Mean, slow / typ /     Slow, min to max (skew)     Fast, min to max (skew)
          fast
========  =====================  ==========================  ==========================
core_clk  1.645 / 1.047 / 0.711  1.628 to 1.962 (0.335)      0.700 to 0.860 (0.161)
ring_clk  0.994 / 0.629 / 0.420  1.030 to 1.084 (0.054)      0.429 to 0.460 (0.031)
vid_clk   0.728 / 0.461 / 0.309  0.747 to 0.903 (0.156)      0.318 to 0.386 (0.068)
========  =====================  ==========================  ==========================

The ranges are the clock check's late arrivals, with the constraints' 5%
derate, at every sink, the 28 SRAM clock pins of the core clock included,
so they need not contain the mean. Against the four-view release 2.0, the
core clock's mean arrives 0.038 ns later at the slow corner and 0.008 ns
later at the fast one, and its skew stays well inside the specification's
0.6 ns. Each of the 32 SRAM clock
pins has a leaf of its own, on the clock that the RTL gives it (the spare
check's ``sram leaves`` rule).

Timing with the fill as VSS
^^^^^^^^^^^^^^^^^^^^^^^^^^^

==================================  ==========================
Figure                              Release 3.0 (ns)
==================================  ==========================
Setup, func, slow / typ / fast      0.680 / 2.290 / 2.962
Setup, shift, slow / typ / fast     14.983 / 17.376 / 18.679
Hold, slow / typ / fast             0.368 / 0.191 / 0.087
==================================  ==========================

Hold is the worse of the runs with and without fill, which is without fill
at every corner. The thinnest hold margin is again into the SRAM inputs at
the fast corner: 0.087 ns from the line writer's address register to the
foreground odd line buffer's write address without fill, and 0.184 ns with
the fill as VSS. TNS is 0 throughout.

Spares and revision cells
^^^^^^^^^^^^^^^^^^^^^^^^^

The block carries release 2.0's spare scheme: 45 clusters of 32 cells (1,440
spares) with release 2.0's names and mix, every register within 240.4 um of
a cluster, and every clock leaf, reset and scan-enable net at 7 loads or
fewer. The revision field comes from release 2.1's wrapper, which gives
revision 2 from the second tie cell of bits 0 and 1, so the other cell of
every pair is free for a later metal-only change. The scan chains are the
derivative's own (8 chains), so the chip's test patterns must be generated
from release 3.0's netlist.

Release 4.0, the four-view block at lower power
-----------------------------------------------

Release 4.0 drops into the chip in place of release 2.1. It keeps release
2.1's function (revision 2, IDENT 0x4D24) and release 2.0's outline, ports,
pin shapes and order, the ten taps and the grid's design, so nothing changes
at the chip's wiring or its power pads. ``make handoff-mvr4-lef`` finds its
LEF equal to release 2.1's in outline, all 279 pins, the 10 tap pads and
the 481 obstruction shapes. Placement, netlist and clock tree are new, so
every mask is new and the chip's test patterns must come from release 4.0's
netlist (8 chains). ``make handoff-mvr4`` builds the views into
``build/handoff_mvr4`` under the same file names, from the filled layout,
with the parasitics and models of the extraction with the fill as VSS. The
figures in this section come from run release-4.0 (commit 4d0c8c3).

Power
^^^^^

The workload's busiest line takes 67.38 mW at the typical corner, against
release 2.1's 80.57 mW (runs release-4.0 and power-1). The chip's power
budget and thermal model should take the new figure.

===================  ============  ============
Kind (mW)            Release 2.1   Release 4.0
===================  ============  ============
SRAM macros          35.460        35.460
Clock-tree buffers   12.591        8.512
Clock gates          0.032         0.343
Registers            26.695        16.930
Combinational cells  4.927         5.043
Hold delay cells     0.549         0.781
Spare cells          0.317         0.310
Total                80.572        67.378
===================  ============  ============

Clock
^^^^^

The clock tree is new, and the core clock passes more gates on its way to
the lanes, so the chip must balance the interleaver's tree against the new
insertion. The mean arrival at the block's sinks, which the hand-off
constraints count the port budgets from, is from the hand-off timing with
the fill as VSS (in ns):

========  =====================  =====================  ==========================
Clock     Release 2.1            Release 4.0            Release 4.0, min to max
          slow / typ / fast      slow / typ / fast      slow / fast (skew)
========  =====================  =====================  ==========================
core_clk  1.607 / 1.027 / 0.703  1.702 / 1.075 / 0.720  1.679 to 2.029 (0.350) /
                                                        0.709 to 0.871 (0.161)
ring_clk  1.098 / 0.689 / 0.451  1.087 / 0.684 / 0.454  1.119 to 1.181 (0.061) /
                                                        0.457 to 0.497 (0.040)
vid_clk   0.517 / 0.328 / 0.223  0.589 / 0.375 / 0.254  0.583 to 0.824 (0.242) /
                                                        0.239 to 0.356 (0.117)
========  =====================  =====================  ==========================

The core clock arrives 0.095 ns later than release 2.1's at the slow corner
and 0.017 ns later at the fast one. The ranges are the clock check's late
arrivals at every sink, the 24 SRAM clock pins of the core clock included,
and stay within the specification's 3.0 ns of insertion and 0.6 ns of skew.
Each SRAM clock pin has a leaf of its own.

Taps, drop and current density
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The taps are release 2.0's, and the chip's TopMetal2 lands on them as before.
At 1.25 times the new peak each rail draws 70.19 mA, against 83.9 mA for
release 2.1, and the worst tap 16.95 mA against 22.2, so the five TopVia2 cuts that the
chip lands on every tap (35 mA at 70% of their rating) have more room than
before. The currents come from sign-off's static drop analysis of the
busiest line on the filled layout, fed only at the taps:

====  ===========  ===========  ================
Rail  x (um)       y (um)       1.25 x peak (mA)
====  ===========  ===========  ================
VDD   231.48       1,135.135    14.03
VDD   762.84       1,135.135    13.00
VDD   1,294.20     1,135.135    16.95
VDD   1,825.56     1,135.135    16.50
VDD   2,356.92     1,135.135    9.71
VSS   261.00       1,297.295    15.31
VSS   792.36       1,297.295    13.13
VSS   1,323.72     1,297.295    15.76
VSS   1,796.04     1,297.295    16.24
VSS   2,327.40     1,297.295    9.75
====  ===========  ===========  ================

At 1.25 times the peak the worst drop is 0.347% on VDD and 0.378% on VSS,
so 1.6% of the supply is left for the chip's grid. The report of ``make
handoff-mvr4`` at 1.25 times the peak reads, in part:

.. code-block:: text

   VDD: worst drop 4.16 mV, 0.347% (limit 2%), at FILLER_32_3944 (1903.6800, 136.0800)
     tap TopMetal1 (1294.2, 1135.135): 16.95 mA (limit 35 mA)
     all taps: 70.19 mA
     Metal1       0.3858 mA/um (limit 0.700) at 757.1500,1073.0200 to 757.2900,1073.5200
     Metal5       0.5432 mA/um (limit 1.400) at 1807.1550,1173.4500 to 1822.2000,1173.6900
     TopVia1      0.1878 mA/cut (limit 0.980) at via5_6_8000_1200_1_9_840_840 at 1294.2,1105.65, 9 cuts
   VSS: worst drop 4.53 mV, 0.378% (limit 2%), at clkbuf_leaf_0_clock_lane0_east (1884.4370, 200.0370)
     tap TopMetal1 (1796.04, 1297.295): 16.24 mA (limit 35 mA)
     all taps: 70.19 mA
     Metal1       0.3634 mA/um (limit 0.700) at 247.6100,1258.7400 to 247.8700,1258.7400
     Metal5       0.5750 mA/um (limit 1.400) at 262.6800,1283.3100 to 265.2750,1283.0700
     TopVia1      0.1403 mA/cut (limit 0.980) at via5_6_8000_1200_1_9_840_840 at 261,1283.31, 9 cuts

Every other layer and via is further within its limit. The drop map is
``runs/release-4.0-drop.png``.

Timing with the fill as VSS
^^^^^^^^^^^^^^^^^^^^^^^^^^^

==================================  ==========================
Figure                              Release 4.0 (ns)
==================================  ==========================
Setup, func, slow / typ / fast      0.567 / 2.286 / 2.958
Setup, shift, slow / typ / fast     14.343 / 17.112 / 18.585
Hold, slow / typ / fast             0.389 / 0.225 / 0.132
==================================  ==========================

Hold is the worse of the runs with and without fill, which is without fill
at every corner. Hold into the SRAM inputs at the fast corner is 0.194 ns
without fill and 0.224 ns with the fill as VSS, both into the foreground
table's write data. TNS is 0 throughout.

The Liberty models are more pessimistic than the block's own timing in 61 of
90 comparisons (``make handoff-compare-mvr4``). Their slacks agree within
0.085 ns but at the resets, where they are up to 1.652 ns optimistic in
shift mode for release 1.0's reason.

Spares and revision cells
^^^^^^^^^^^^^^^^^^^^^^^^^

The block has 35 spare clusters of 33 cells (1,155 spares), release 2.0's
mix and names with one ``sg13g2_slgcp_1`` more in each, named
``spare_cNN_gate_0``. Its clock pin is tied low with its other inputs, so a
fix that uses it joins the clock pin to a clock leaf's free load. Every
register lies within 229.6 um of a cluster. The revision cells are release
2.1's.

Outline and pins
----------------

The die is 2,590.56 by 1,621.62 um with the origin at its south-west corner,
and the core is inset by 10.08 um on the east and west and 11.34 um on the
north and south. Signal pins sit on the die edge, on Metal3 on the east and
west edges and on Metal2 on the north edge. The south edge has no pin.

=====  ====================================================================  ==================
Edge   Pins                                                                  Span (um)
=====  ====================================================================  ==================
west   layer_valid, layer_sof, layer_eol, layer_data[63:0], vid_clk,         y 242 to 1,274
       vid_rst_n
east   each lane's view_valid, view_sof, view_eol, view_reverse, view_data   y 62 to 1,453
       and view_ready, at the height of its strip
north  ring_clk, ring_rst_n, ring_in_*, ring_out_*, test_mode, scan_en,      x 30 to 1,525
       scan_in, scan_out, core_rst_n, core_clk
=====  ====================================================================  ==================

The layer inputs are meant for the stream decoder abutting on the west and the
view outputs for the interleaver on the east. Every port is budgeted against
a sg13g2_buf_4 driver and a 10 fF load. The full table of pins with their
layers and centres is at the end of these notes.

Supply taps
-----------

The block's grid is on Metal5 and TopMetal1, and the chip's TopMetal2 reaches
it only at ten taps, five a rail, in the north half. Each tap is a TopMetal1
pin of 8 by 9.74 um on a strap of its rail. A tap pin holds up to 20 TopVia2
cuts (4 by 5 at the kit's pitch). The chip must land at least five there,
which carry the worst tap's current at 1.25 times the peak within 70% of
their DC limit, and must not land TopMetal2 vias anywhere else on the block.

The currents below come from sign-off's static drop analysis of the peak
workload (every lane warping full-motion, full-depth content, the busiest
line of the bench's workload run, 78.8 mW), fed only at the taps, and read by
``make handoff`` at the peak and at 1.25 times it.

====  ===========  ===========  ============  ===============
Rail  x (um)       y (um)       Peak (mA)     1.25 x peak (mA)
====  ===========  ===========  ============  ===============
VDD   231.48       1,135.135    11.61         14.51
VDD   762.84       1,135.135    11.44         14.30
VDD   1,294.20     1,135.135    16.52         20.66
VDD   1,825.56     1,135.135    17.48         21.85
VDD   2,356.92     1,135.135    8.65          10.81
VSS   261.00       1,297.295    12.64         15.80
VSS   792.36       1,297.295    11.84         14.80
VSS   1,323.72     1,297.295    15.20         19.00
VSS   1,796.04     1,297.295    17.43         21.79
VSS   2,327.40     1,297.295    8.60          10.75
====  ===========  ===========  ============  ===============

Each rail draws 65.7 mA at the peak and 82.1 mA at 1.25 times it.

Drop and current density
------------------------

============================  ==================  ==================
Figure                        Peak                1.25 x peak
============================  ==================  ==================
Worst drop, VDD               4.45 mV (0.371%)    5.57 mV (0.464%)
Worst rise, VSS               4.74 mV (0.395%)    5.92 mV (0.494%)
Metal1, VDD / VSS (mA/um)     0.262 / 0.408       0.328 / 0.509
Metal5, VDD / VSS (mA/um)     0.568 / 0.477       0.710 / 0.596
TopVia1, VDD / VSS (mA/cut)   0.181 / 0.116       0.227 / 0.145
TopMetal1 (mA/um)             1.11                1.39
============================  ==================  ==================

The limits are 70% of the technology's DC limits: 0.70 mA/um on Metal1,
1.40 on Metal2 to Metal5, 0.28 mA/cut on Via1 to Via4, 0.98 on TopVia1 and
10.5 mA/um on TopMetal1. Every layer and via is within its limit at 1.25
times the peak; the full report lines are in ``runs/release-1.rst``. The
worst drop lies in the south-east, farthest from the taps, and the picture
``runs/release-1-drop.png`` maps it.

The requirements give each rail 2% of the supply at 1.25 times the peak, and
the drops of the block and of the chip's grid add. The block uses 0.49% on
its worse rail, so 1.51% (18.1 mV) is left for the chip's grid from its
supply to the taps' TopMetal2 landings.

Clocks
------

The insertion delay from each clock pin to the block's sinks, registers and
SRAM clock pins included, as ``make check-clocks`` reports it with the
parasitics of release-1:

============  =========  =====================  =====================  =====================
Clock         Frequency  Slow                   Typical                Fast
============  =========  =====================  =====================  =====================
core_clk      115 MHz    1.495 to 1.818 ns      0.968 to 1.192 ns      0.669 to 0.832 ns
vid_clk       74.25 MHz  0.520 to 0.673 ns      0.332 to 0.431 ns      0.223 to 0.297 ns
ring_clk      25 MHz     1.038 to 1.094 ns      0.653 to 0.697 ns      0.435 to 0.470 ns
============  =========  =====================  =====================  =====================

The interleaver's tree should be balanced to the core clock's mean
insertion, 1.66 ns at the slow corner and 0.75 ns at the fast one. The skew
of the core clock is 0.32 ns at the slow corner and 0.16 ns at the fast one,
against the specification's 0.6 ns. The three clocks are asynchronous to
each other, and the block synchronizes every crossing itself.

Resets and bring-up
-------------------

core_rst_n, vid_rst_n and ring_rst_n are asserted asynchronously and released
inside the block through a synchronizer in each domain. They may be driven
from any source, released in any order, and each may be asserted alone. The
interface specification says what each does, and its Bring-up section gives
the order in which a host loads the tables and settings and starts the
stream.

Fill and density
----------------

Releases 1.0 and 1.1 carry no Activ or metal fill. The kit's density rules,
run on release 1.0 alone (run density-1), find Activ (32.7%) and Metal1 to
Metal5 (24.7%, 17.6%, 20.5%, 19.5% and 9.1%) below the kit's global minimum of
35%, and 6 to 24 windows of 800 um a layer below 25% on Metal1 to Metal5. With
either release, the chip's fill step must fill the block's area as well. The
LEF's obstructions are for routing, not for fill. Release 1.2 carries its own
fill (see its section).

Hold margins
------------

The thinnest hold margin in the block is into the SRAM input pins at the fast
corner: 0.083 ns, from the line writer's address register to a line buffer's
write address (release-1, both modes). It rests on the delay cells that
timing repair puts on these paths, and detailed routing takes some of it
back, so any change to the layout must be timed again at the fast corner.
The path lies inside the block, with launch and capture on the same tree,
so the chip's clock arrival at the block does not change it.

Views handed over
-----------------

``make handoff`` builds every view into ``build/handoff`` from the routed
database of the last flow stage (``9_final``) and from the parasitics of a
sign-off run of its slack, electrical, power and ir checks
(``make handoff-signoff``, which writes ``build/signoff/handoff``). Each view
is a make target of its own on the stage's files, so the same command builds
the views of the final layout.

==================  ==========================  ================================================
View                File                        Built from
==================  ==========================  ================================================
GDS                 ``mvr.gds``                 the merged and filled layout that sign-off reads
LEF abstract        ``mvr.lef``                 the routed database and the DEF
Liberty             ``mvr_slow.lib``,           the routed database and each corner's SPEF,
                    ``mvr_typ.lib``,            one timing session a corner
                    ``mvr_fast.lib``
Netlist             ``mvr.v``,                  the routed database, without and with the
                    ``mvr_supplies.v``          VDD and VSS ports
SPEF                ``mvr_slow.spef``, typ,     sign-off's extraction of each corner
                    fast
SDC                 ``mvr_func.sdc``,           ``constraints/`` and the mean clock arrival
                    ``mvr_shift.sdc``           at each corner
==================  ==========================  ================================================

The GDS is a copy of the flow's merged stream, fill cells included, which is
the file that sign-off checks. The netlists are written from the same
database and hold the fill cells too.

LEF abstract
^^^^^^^^^^^^

The place-and-route tool writes a first abstract with every signal pin as
placed, with its antenna figures, but it blocks each layer in use over the
whole die, pins and taps included. ``scripts/handoff_lef.py`` keeps its signal
pins and writes the rest anew from the DEF:

- the outline, 2,590.56 by 1,621.62 um, as ``SIZE`` with the origin at the
  south-west corner,
- one obstruction over the die on each of Metal1 to Metal5, with every signal
  pin cut out together with its layer's minimum spacing on the inner sides, so
  that a wire of the chip reaches the pin from outside the die,
- the pins VDD and VSS, each as five TopMetal1 rectangles at the taps of the
  sign-off configuration's ``[power]`` sources, and nowhere else,
- an obstruction over the die on TopMetal1 with only the ten tap pins cut out.

The chip may therefore route TopMetal2 across the block, and it connects to
the grid only through TopVia2 on a tap pin. The script refuses a tap pin that
holds no source point, holds more than one, or is smaller than the TopMetal1
landing of a column of five TopVia2 cuts (1.9 by 9.74 um).

Liberty models
^^^^^^^^^^^^^^

Each model is one cell ``mvr`` with buses for the vector ports, written by
the timer from the routed netlist with that corner's sign-off parasitics.
Every corner is written in a session of its own, because with several
corners loaded the fast model gets the slow corner's delays.

=======  ====================  =====================  =======================
Corner   Cells                 SRAMs                  Parasitics
=======  ====================  =====================  =======================
slow     1.08 V, 125 C         1.08 V, 125 C          sign-off, maximum RC
typ      1.20 V, 25 C          1.20 V, 25 C           sign-off, typical RC
fast     1.32 V, -40 C         1.32 V, -55 C          sign-off, minimum RC
=======  ====================  =====================  =======================

The model is written with the three clocks at their functional periods,
propagated, and with the block's derates of 0.95 and 1.05 on cells and nets.
No budget, uncertainty, driving cell or case analysis is set. The clock ports
therefore take the slew that the chip's tree gives them, and every port keeps
its arcs in both modes. Note that the model has no mode conditions: the arcs
of scan_en, test_mode and the reset bypass are always there, which the timer
warns about when the model's test pins are tied.

The timer keeps the derates in the setup, hold and pulse-width tables, and
writes the clock-to-output delays without them. A chip that times the model
with its own 5% derates on cell delays therefore gets the block's own
clock-to-output figures. The models also give the clock insertion of each
clock (``min_clock_tree_path`` and ``max_clock_tree_path``) and hold no power
data.

Constraints
^^^^^^^^^^^

``scripts/handoff_sdc.py`` runs the block's SDC of each mode with recording
commands and writes the same clocks, uncertainties, derates, case analysis,
drivers, loads, budgets, reset bounds and crossing bounds for a top that
holds the model. The budgets in ``constraints/`` count from the mean clock
arrival at the block's registers, which a Liberty model cannot show, so each
is given against the clock port instead. The mean arrival of that corner is
added to an input budget and taken from an output budget, late (times 1.05)
for an input's setup and an output's hold and early (times 0.95) otherwise,
as sign-off derates the arrival that the budgets count from. The arrivals
are measured in the block's own timing session of each corner, and the file
holds all three. The reader sets ``mvr_corner`` to slow, typ or fast before
reading it.

Checks on the views
-------------------

``make handoff`` runs ``scripts/check_handoff.py``, which holds the LEF, the
three models and both netlists to the DEF: the same port names, directions
and bus widths, each LEF pin on the DEF's layer, rectangle and die edge and
outside every obstruction of its layer, and each supply pin on one tap.
``make check-handoff-case`` shows it rejecting a small block with a short
bus, a wrong direction, a pin on the wrong edge and a supply pin off its tap.

``make handoff-compare`` puts each model in a top of its own
(``mvr_wrapper``) with the hand-off constraints and compares the port timing
with the block's own timing of the routed netlist with sign-off's
parasitics, both modes at all three corners. On release-1 the two agree
within 0.052 ns on the slack of every port group other than the resets, and
within 0.011 ns on every clock-to-output delay. The model is at most 0.007 ns
optimistic (ring_in setup) and up to 0.052 ns pessimistic (scan_out setup),
and of the 90 comparisons 62 read lower slack in the model, 26 higher and 2
equal. Apart from the resets, the model is therefore the more pessimistic
view.

=============  ====================  ====================
Port group     Setup, slow (ns)      Hold, fast (ns)
=============  ====================  ====================
layer_*        3.530 / 3.530         0.148 / 0.146
view_ready     1.261 / 1.265         0.191 / 0.188
view_*         1.782 / 1.743         0.165 / 0.148
ring_in_*      14.925 / 14.932       0.156 / 0.149
ring_out_*     19.743 / 19.705       0.169 / 0.158
scan and test  3.745 / 3.750         0.124 / 0.121
scan_out       4.728 / 4.677         0.206 / 0.194
=============  ====================  ====================

Each cell gives block / model slack in the functional mode. The full table,
both modes and all corners with the clock-to-output delays, is written to
``build/handoff/timing/compare.txt``.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``, and
the model holds the clock insertion inside its recovery tables, where that
option cannot take it out. In shift mode the model is therefore up to 1.4 ns
optimistic at the slow corner, against a slack of 32.5 ns. In functional mode
it is up to 4.9 ns pessimistic, because its arcs include the test bypass of
the reset synchronizers. The chip should treat the resets as asynchronous
inputs, as the block does.

What was not run on the views: a router or a DRC deck on the LEF abstract in
a chip, a timer other than the project's, LVS of the netlist with supply
ports against the GDS (sign-off's LVS covers the same layout), and any
check of noise or crosstalk at the chip level.

Supply grid at the peak workload
--------------------------------

``make handoff`` also reads the drop analysis of the sign-off run with
``scripts/power_grid.py`` at the peak workload and at 1.25 times it, and
writes the worst drop, each tap's current and the densest place of each
layer and via against 70% of its DC limit, which gives the tables above.
``scripts/drop_map.py`` draws the supply that the cells lose, VDD drop plus
VSS rise, at 1.25 times the peak, with the taps marked.

.. include:: pins.rst

.. include:: pins_mvr5.rst
