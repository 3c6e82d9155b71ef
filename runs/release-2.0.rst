release-2.0: release 2.0 from a clean checkout
==============================================

A clean clone of commit 5fde748, beside the lock, with ``build/`` a link to
an empty folder, ran ``make signoff-2`` on the 15-core, 47 GiB machine. The
target built releases 1.0 and 1.1 (whose final DEF release 2.0's frozen
check reads), release 2.0 and its fill, ran the sign-off of ``mvr2.toml``
beside ``mvr2_fill.toml``, then the timing with the fill as VSS beside the
kit's filler, and then every own check on both layouts. No run was stopped
or repeated by hand, and the target exited 0. A second clean clone of the
same commit ran ``signoff run signoff/mvr2.toml --release`` after ``make eco
base2``. An earlier clean run, of 6f74f7d, was stopped in its builds because
the filled configuration had no record rows yet (run release-2.0-stopped).

Verdicts
--------

::

    == mvr2
    SIGNOFF PASS mvr2: 31 passed; not applicable: rebuilt, levels, faults
    == mvr2_fill
    OPEN  drc          3 of 4 items passed, 2337 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in mvr [open: ...]
    SIGNOFF OPEN mvr2_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    == mvr2_fill_grounded
    SIGNOFF PARTIAL mvr2_fill_grounded (not signed off): 4 passed; not run: ...

Release 2.0's one open item is TM2.c, its row of ``signoff/pending``, with
the reason of release 1.2's. The timing with the fill as VSS passed
parasitics, slack, clocks and electrical (19 of 19 items, the worst load an
SRAM output at 48.9 fF of 64 at the slow corner). The kit's filler added
nothing inside the block on any layer but TopMetal2, on the metal run and
all eight front-end tiles. Every own check passed on both layouts:

.. code-block:: text

   scan chains: 70 spare flip-flops on no chain
   scan chains: 5671 flip-flops on 8 chains, 0 on none
   SCAN PASS: 8 chains
   RESET PASS: 19 outputs known after the reset
   clock skew: PASS
   power grid: PASS
   SRAM inputs: 14 SRAMs, 538 flip-flops or latches in their fan-in, 0 with a live asynchronous reset or set
   PASS mix: 35 clusters of 32 cells, 1120 spare cells, 8 revision cells
   PASS ties: 2100 spare inputs tied, 1050 spare outputs open, 4 revision pairs abutted
   PASS free loads: clock leaf clknet_leaf_16_clock_lane2_west 7 loads (0 of 1039 over), reset
        g_lane[2].u_lane.u_background_window._047_ 7 loads (0 of 1511 over), scan enable net12181 7 loads
        (0 of 1380 over), at most 7
   PASS reach: 5671 registers, the farthest u_reader.foreground_even_color[21]$_DFF_PP0_ at 227.3 um from
        cluster c29 (at most 250)
   PASS placement: 1128 of 1128 cells FIXED, 1128 clear of halos, spine and taps
   SPARES PASS
   FILL PASS

The builds gave the layouts of the working build bit for bit: final DEFs
f8771c88 (release 1.0), 6dc3082f (release 1.1), 9acaf667 (release 2.0) and
e34c9056 (release 2.0 filled).

Time and memory
---------------

========================  =========  ========  ==================  ==============
Part                      Wall s     Peak GiB  Heaviest at peak    Least free GiB
========================  =========  ========  ==================  ==============
Builds to both GDS        507
``mvr2.toml``             2,235      13.80     Python 5.92         17.41
``mvr2_fill.toml``        2,347      16.84     Python 7.85         17.41
Grounded timing           219        5.51      static timing 5.37  38.10
Kit's filler, ``-j2``     697        5.72      KLayout 5.22        35.53
Own checks, both layouts  about 140
Whole target              3,691      30.49                         17.41
========================  =========  ========  ==================  ==============

The line took 1 h 2 min, far inside four and a half hours. Its two whole runs
peaked at 30.49 GiB together, inside the 35 GiB that the schedule allows,
and the machine kept 17.41 GiB free at the least. Little else ran beside
them: the second clone's builds during the first three minutes of phase 1,
and its release run during the filler and the checks.

Spares
------

=============================  ==============================================================
Figure                         Release 2.0
=============================  ==============================================================
Clusters                       35, of 32 cells each (1,120 cells), plus 8 revision cells
Cells by kind, per cluster     4 nand2, 4 nor2, 4 inv, 2 each of and2, or2, xor2, mux2, a21oi,
                               o21ai, buf_4, scan flip-flop and antenna diode, 1 tie cell of
                               each polarity
Area                           14,352 um2, 0.35% of the core; utilization 52.9% (1.1: 52.2%)
Farthest register              227.3 um from its nearest cluster (limit 250)
Fullest nets                   7 loads on the fullest clock leaf, reset and scan-enable net
=============================  ==============================================================

The map of the clusters and their 250 um reach over the final DEF is
``release-2.0-spares.png`` (``make base2-pictures``).

.. image:: release-2.0-spares.png

Timing
------

Worst slack in ns from sign-off's runs. TNS is 0 in every mode and corner of
every column. Release 1.1's and 1.2's are from runs release-1.1 and
release-1.2.

=============================  ====================  ====================  ====================  ====================
Mode, corner                   1.1, no fill          2.0, no fill          1.2, fill as VSS      2.0, fill as VSS
=============================  ====================  ====================  ====================  ====================
Setup, func, slow/typ/fast     0.759/2.370/3.012     0.718/2.284/2.955     0.684/2.255/2.945     0.699/2.187/2.899
Setup, shift, slow/typ/fast    14.704/17.265/18.631  13.794/16.648/18.272  14.195/16.986/18.470  13.530/16.506/18.191
Hold, func, slow/typ/fast      0.342/0.203/0.083     0.254/0.197/0.083     0.364/0.235/0.101     0.326/0.235/0.115
=============================  ====================  ====================  ====================  ====================

Hold in shift mode equals functional hold to 0.1 ps in both releases. The
filled release's hold is signed off as the worse of its two columns (0.254,
0.197 and 0.083 ns).

Clock insertion and skew of the core clock from ``make check-clocks``, in
ns, without fill on sign-off's parasitics and with fill on the grounded ones:

==========  ======================  ======================  ======================  ======================
Corner      1.1                     2.0                     1.2, filled             2.0, filled
==========  ======================  ======================  ======================  ======================
slow        1.495-1.818, 0.323      1.568-1.857, 0.289      1.522-1.860, 0.338      1.594-1.899, 0.305
typ         0.968-1.192, 0.224      0.986-1.195, 0.209      0.984-1.219, 0.235      1.001-1.225, 0.224
fast        0.669-0.832, 0.163      0.664-0.826, 0.162      0.679-0.849, 0.170      0.673-0.845, 0.173
==========  ======================  ======================  ======================  ======================

The ring clock reaches its 425 sinks in 1.109 to 1.177 ns at the slow
corner (1.118 to 1.186 filled), and the video clock its 119 in 0.514 to
0.672 ns (0.521 to 0.687).

Grid, density, DRC and LVS
--------------------------

The metal fill floats, so both layouts share the drop and the currents. At
1.25 times the peak (``make base2-checks``):

=============================  ====================  ====================
Figure                         1.1 and 1.2           2.0 and 2.0 filled
=============================  ====================  ====================
Drop, VDD / VSS                0.467% / 0.497%       0.470% / 0.501%
Metal1, VDD / VSS (mA/um)      0.410 / 0.511         0.422 / 0.614
Metal5, VDD / VSS (mA/um)      0.713 / 0.597         0.721 / 0.607
TopVia1, VDD / VSS (mA/cut)    0.227 / 0.146         0.228 / 0.148
TopMetal1, VDD / VSS (mA/um)   1.354 / 1.396         1.373 / 1.388
Worst tap                      22.0 mA               22.2 mA
Current a rail                 82.4 mA               83.9 mA
=============================  ====================  ====================

Sign-off's own drop is 0.376% on VDD and 0.401% on VSS (limit 1.6%), and
power 80.57 mW against release 1.1's 79.12.

Density from sign-off's density deck on the filled GDS, global, in percent:

=========  ===========  ===========  ========================
Layer      Release 1.2  Release 2.0  The kit's rule
=========  ===========  ===========  ========================
Activ      37.03        37.13        35 to 55
GatPoly    24.25        24.10        at least 15
Metal1     44.69        44.52        35 to 60
Metal2     38.21        37.95        35 to 60
Metal3     39.53        39.50        35 to 60
Metal4     40.36        40.04        35 to 60
Metal5     45.11        45.04        35 to 60
TopMetal1  45.94        45.75        25 to 70
TopMetal2  0            0            at least 25 (TM2.c, open)
=========  ===========  ===========  ========================

DRC ran 862 KLayout rules on both layouts: 0 markers on release 2.0 and 1
(TM2.c) on the filled layout. LVS is clean on both, comparing 175,859
instances, 42,484 nets and 279 ports, with the SRAMs as black boxes. The
router left 0 violations, 0 shorts and 0 antenna violations on 41,366
signal nets.

Cells: 27,957 after synthesis (release 1.1: 27,951) and 41,461 placed
(38,567).

Margins against releases 1.1 and 1.2
------------------------------------

Most figures stay within a few picoseconds or a few percent, and the filled
functional setup is better than release 1.2's. These are lower, with their
causes:

- **Shift setup on the ring ports** falls by 0.91 ns unfilled and 0.67 ns
  filled. Release 2.0 repairs every net to 7 loads, so the ring node's
  decode nets that release 1.1 drove with 8 now pass three fanout buffers
  (0.88 ns together) on the path from ``ring_in_data[23]`` to
  ``u_ring.ring_out_data[6]`` (run base2-1). The margin is 13.5 ns of a
  40 ns period.
- **Functional setup** falls by 41 ps unfilled. The worst path is of the
  same kind in both releases: line buffer ``u_reader.u_lb_bg_odd``'s read
  data into the address of ``u_reader.u_table_bg``, behind a 0.80 ns delay
  cell that hold repair put there for the SRAM's hold window. Release 2.0's
  data path is 0.25 ns slower, because timing repair left a ``buf_1``
  (``rebuffer1458``) on the read data where release 1.1 has a ``buf_4``, and
  its slower edge slows the two ``nand2`` after it. The new tree launches
  0.10 ns earlier and captures 0.21 ns later, which wins most of it back.
  Sign-off's reports of both (an own ``--only parasitics,slack`` run of
  ``mvr_blank.toml`` for release 1.1's path) were read.
- **Hold at the slow corner** falls from 0.342 to 0.254 ns with the new
  tree. The fast corner's, which signs off hold, is unchanged to 0.1 ps.
- **Core-clock insertion** at the slow corner ends 39 ps later (1.857 ns).
  A leaf takes 6 registers instead of 7, so that an SRAM clock pin still
  fits within the 7 loads, and the 70 spare flip-flops are sinks too, so the
  tree has more leaves. Its skew is lower, 0.289 ns against 0.323.
- **Drop, tap and rail currents** rise by about 1.8% with the power: the
  spare flip-flops' clock pins and the extra leaf buffers add 1.2 mW of
  clock power.
- **VSS Metal1 current density** is 0.614 mA/um against 0.511, on a 0.26 um
  piece of the rail row at y = 1,288.98 um, 15 um east of the third VSS tap.
  That row, just below the VSS taps, always carries the worst VSS rail, and
  its reading follows the cells placed on it: earlier layouts with the same
  grid read 0.747 and 0.813 mA/um there (runs signoff-2 and grid-6). The
  limit is 0.700.
- **Metal1 and Metal2 density** are 0.17 and 0.26 points lower, since their
  fill keeps 2 um off the 35 clusters.

Release run
-----------

The second clean clone of 5fde748 ran ``make eco base2`` (331 s) and then
``signoff run signoff/mvr2.toml --release`` (829 s, beside the first clone's
filler and checks)::

    PASS  frozen       4 of 4 items passed, 305 s
    PASS  drc          3 of 3 items passed, 820 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvr2: 31 passed; not applicable: rebuilt, levels, faults

Its report holds release true, so ``mvr2.toml`` is signed off at commit
5fde748. Release 2.0 is handed over filled, and the filled configuration ends
SIGNOFF OPEN on TM2.c alone, so the handed-over layout is not signed off, as
for release 1.2. A release run of it cannot pass while TM2.c is open, and
none was made.

Hand-off
--------

After ``make signoff-2``, the first clean clone ran ``make
handoff-signoff-base2``, ``handoff-base2``, ``handoff-base2-lef`` and
``handoff-compare-base2`` (607 s, building release 1.2's fill for the LEF
comparison, whose DEF came out 04cb044e again). Release 2.0's twelve views
came from the filled layout, and their port check passed: 277 signal bits and both supplies in the LEF, the three Liberty
models and both netlists agree with the DEF. ``make handoff-base2-lef`` found
the LEF equal to release 1.2's in outline, all 279 pins and the ten tap pads,
with the same 481 obstruction shapes; only the pins' antenna figures differ.
The mean core-clock arrival that the hand-off constraints count from is
1.607 / 1.027 / 0.703 ns at the slow, typical and fast corners (release 1.2:
1.524 / 0.980 / 0.672). ``make handoff-compare-base2`` timed the Liberty
models in a top of their own against the block. They agree within 0.11 ns of
slack except at the reset inputs (4.21 ns lower to 1.37 ns higher) and at
``scan_out``'s slow-corner delays (up to 1.07 ns longer), as release 1.2's
models did at the resets. The working build, on the same DEFs, gave
identical views, and there ``make handoff`` built the views of all four
releases (167 s after their hand-off sign-off runs), with the port check
passing on each.

Not run
-------

The frozen check of ``mvr2_fill.toml`` passed its seven items with no change,
and the layout text that it wrote of both DEFs is identical, yet its figures
count one rerouted net. A script comparing the NETS and SPECIALNETS sections
of the two DEFs that the check wrote found them equal net for net (41,366 and
2 nets), so the count is no change of a signal or supply net's wiring. What
the check counts there was not found.

The filled layout's timing rests on the grounded copy, as for release 1.2,
since sign-off's extraction does not read fill.
