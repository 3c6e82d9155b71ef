spares-1: spare clusters on release 1.0's floorplan
===================================================

Release 2.0 places clusters of spare kit cells before global placement, so
that a later fix can go in by metal alone. Its RTL does not exist yet, so this
run tried the spare stage on release 1.0's grid database (``make pdn`` at
commit 02c09de, 4 threads). Release 1.0 lacks the revision wrapper, so
``tests/cases/spares/revision_cells.tcl`` first added its eight tie cells to
a copy of that database, with nets of no load on the value cells. The stage
then ran with the layout command of the flow's ``layout`` macro, and the
stage scripts of release 1.0 ran on its output through ``9_final``, each
reading a copy of the previous database under its usual name. The spare
code is that of commit d3bc7af. Every run used 4 threads.

What the stage built
--------------------

The sites cover sample points every 20 um along every fourth row with circles
of 235 um (the 250 um reach less 15 um for the spacing of the samples). A
lattice over each floorplan region gave 34 points (12 in the column, 2 in the
ring node's corner and 5 along each lane's logic channel), each moved to the
nearest site that fits. Sites for the samples that these left open (east of
the east windows and in the windows' rows) were added, and pruning dropped
the sites that others cover, which left 35 clusters. Each is 36.48 um wide
over three rows.

============================  ========  ======  ========================
Where                         Clusters  Clock   Registers within reach
============================  ========  ======  ========================
Lane strips                   22        core    1 to 667 a cluster
West column                   6         core    50 to 121
West column, west side        4         video   0 to 41
Ring node's corner            2         ring    140 and 353
East of lane 3's east window  1         core    107
============================  ========  ======  ========================

A cluster's clock is the one that most registers within reach use in a trial
placement, which the stage runs held to the regions and then undoes. c18 on
the column's west edge has no register within reach and takes the clock of
the nearest one (video). The revision pairs sit at (525.12, 1553.58), beside
the ring node's registers, whose centre lay at (527.0, 1555.1).

From ``reports/3_1_spares.rpt``::

    35 clusters, 1120 cells, 14351.9 um2

Each cluster holds the plan's 32 cells, so the block gains 140 each of
nand2, nor2 and inv, 70 each of and2, or2, xor2, mux2, a21oi, o21ai, buf_4,
sdfrbp_1 and antennanp, and 35 each of tielo and tiehi. The plan expected
about 28 clusters. Covering every row needs more, because the east ends of
the windows' rows and the core's corners lie beyond reach of the lattice
that the lane strips need.

Placement, repair and the tree
------------------------------

=============================  ==================  ==================
Figure                         Release 1.0         With spares
=============================  ==================  ==================
Placed utilization             51.9%               52.3%
Global placement HPWL          1,857,975 um        1,888,082 um
Repair buffers, resized cells  730, 148            785, 226
Cells after the final stage    38,422              38,657
Standard-cell area, no fill    655,670 um2         663,424 um2
core_clk sinks, slow skew      5,166, 0.304 ns     5,224, 0.366 ns
core_clk slow insertion        1.346 to 1.650 ns   1.340 to 1.705 ns
Functional setup, hold WNS     0.800, 0.120 ns     0.782, 0.002 ns
=============================  ==================  ==================

Timing is the final stage's own summary, not sign-off's. Global placement,
repair, detailed placement and the later stages left every spare and
revision cell where the stage put it, with its master and orientation, and
every pin on the net that the stage gave it, except the 70 spare clock pins,
which the tree builder moved onto its leaves.

The flow's scan stitching did not run through. It takes every cell with a
scan data pin, so it took the spare flip-flops too, and it stopped at the
first of them because its tie net is under dont_touch::

    Attempt to disconnect iterm spare_c01_flop_0/SCD of dont_touch net spare_c01_tie_low_0

Without dont_touch on the tie nets the stitching went through and put all 70
spare flip-flops on the chains (ring 419 to 423, video 107 to 115, core 857
to 866 or 867 each). Their scan enable is tied low, so each would break its
chain in shift. The rest of this run used a scratch copy of
``flow/scan_stitch.tcl`` that skips a flip-flop whose SCE is not on
``scan_en``. The chains then held the same 5,668 flip-flops as release 1.0's.

Repair warned that the 35 low tie nets, 58 loads each, hold too many pins,
and left them, since the tie cells are under dont_touch. The timer itself
reports no fanout limit on a tie net. ``tests/cases/spares/tie_fanout.tcl``
reads a netlist with a tie cell of 58 loads and an inverter of 12 with the
kit's slow Liberty (default fanout limit 8), and OpenROAD 26Q2 reports the
inverter alone::

    Pin                                   Limit Fanout  Slack
    ---------------------------------------------------------
    driver/Y                                  8     12     -4 (VIOLATED)

The tie cell has no timing arc, so the timer sets no limit on its pin, and
the layout tool's timer gives the same report. The clusters therefore keep
the plan's one tie cell of each polarity. A second try with eight loads a tie
cell gave no warning, and each cluster held 39 cells (eight tielo).

The clock trunk moves every core-clock load that is not a lane gate onto the
column branch, so the spare flip-flops of the lane strips, up to x = 2536 um,
hang on the column's tree. That is why the core clock's sinks now span the
core and its skew rose by 0.06 ns.

Spare check
-----------

``scripts/check_spares.py`` on the detailed placement and on the final DEF::

    PASS mix: 35 clusters of 32 cells, 1120 spare cells, 8 revision cells
    PASS ties: 2100 spare inputs tied, 1050 spare outputs open, 4 revision pairs abutted
    FAIL free loads: 16 clock leaf nets over 7 loads and 2 more; clock leaf clknet_leaf_12_clock_lane2_west
         8 loads (16 of 909 over), reset _0572_ 8 loads (392 of 1123 over), scan enable net10156 8 loads
         (415 of 951 over), at most 7
    PASS reach: 5668 registers, the farthest u_reader.foreground_even_color[21]$_DFF_PP0_ at 229.7 um from
         cluster c27 (at most 250)
    PASS placement: 1128 of 1128 cells FIXED, 1128 clear of halos, spine and taps

Release 1.0's own final DEF fails the free-load rule the same way (15 clock
leaves, 217 reset nets and 386 scan-enable nets at eight loads): the leaves
take an SRAM clock pin up to eight loads, the scan-enable tree groups eight
loads, and repair buffers the resets to the kit's limit of eight. On the
global placement alone the reach rule failed by 4.4 um on a register that
lay over a line buffer before legalization.

Not checked
-----------

The floorplan check and the scan chain trace both fail on the spare
flip-flops, which lie on no chain ("70 scan flip-flops lie on no chain"), and
the shift simulation, equivalence and sign-off were not run. The revision
cells were the stand-in's, with no load on the value nets.

.. image:: spares-1.png

*Clusters (red) and their 250 um reach, registers (grey), macros, tap pads
(black) and the revision cells (blue) on the final DEF of run spares-1.*
