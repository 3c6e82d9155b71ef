release-1.2: release 1.2, commit 975a1db
=========================================

Release 1.2 is commit 975a1db. A clean clone of it, beside the project's
shared lock so that sign-off compared it, with an empty build folder, ran
``make signoff`` on 15 cores: the three releases to their GDS (base, change
and fill), then the sign-off runs of ``signoff/mvr.toml``,
``signoff/mvr_blank.toml`` and ``signoff/mvr_fill.toml`` and the timing run of
``signoff/mvr_fill_grounded.toml`` side by side, then the own checks of each
release. The same clone then ran ``make handoff``.

Three DRC runs with the kit's extra rules at once left the machine with 4 GB
of its 48 GB, so release 1.0's run was stopped during its DRC (it had passed
every check before it) and run again alone on the same build into a folder of
its own (``build/signoff/mvr_rerun``). Release 1.0's own checks in
``make signoff`` read the stopped run's parasitics and drop output, which it
had written before it was stopped.

=============================================  ==========  =====================================
Run                                            Time        Verdict
=============================================  ==========  =====================================
``make signoff``: builds, four sign-off runs   5,325 s     exit 1, because release 1.0's run
side by side, own checks of all three                      was stopped; release 1.1 SIGNOFF
                                                           PASS (31 checks); release 1.2
                                                           SIGNOFF OPEN (30 passed, TM2.c
                                                           open); fill as VSS 4 of 4 timing
                                                           checks; every own check passes on
                                                           all three releases
``signoff run signoff/mvr.toml``, again        3,586 s     release 1.0 SIGNOFF PASS (30 checks)
``make check-fill`` on release 1.2             41 s        FILL PASS
``make handoff`` for the three releases        226 s       36 views, ports PASS for each
``make handoff-compare-fill``                  24 s        models within 0.06 ns of the block
                                                           but at the reset inputs (up to
                                                           5.09 ns lower setup slack, 1.39 ns
                                                           higher)
``make -j2 fill-chip-check``                   1,117 s     PASS on the metal run and 8 tiles
=============================================  ==========  =====================================

The clean checkout was commit 975a1db. ``make check-fill`` joined
``make fill-checks`` and ``make fill-picture`` was added after it, so both
were run by hand on the same build. The building took about 16 minutes of
the 5,325 s, and release 1.2's sign-off run about 73 minutes.

The base's final DEF equals release 1.0's bit for bit (sha256 f8771c88...), and
the change's final DEF equals release 1.1's (6dc3082f...), as in run
release-1.1. A second build of the fill stage, in another clone at commit
a053829, whose fill scripts are those of 975a1db, gave the same fill DEF
(04cb044e...) and a GDS that ``strmcmp`` finds identical. ``make fill`` found the DEF equal to release 1.1's but for its
675,504 fill shapes.

Sign-off of release 1.2
-----------------------

.. code-block:: text

   signoff run signoff/mvr_fill.toml (in make signoff)
   PASS  frozen       7 of 7 items passed, 842 s
   PASS  routing      6 of 6 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  lvs          12 of 12 items passed, 1760 s
   OPEN  drc          3 of 4 items passed, 4367 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in mvr [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN mvr_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The DRC ran 862 KLayout rules with the density deck, and the one marker is
TM2.c, the row of ``signoff/pending``. The GDS holds every shape of the
database and the same cells. LVS compared 175,328 instances, 39,523 nets and
279 ports with 0 opens, shorts and port faults, as for release 1.1. Routing
found 0 violations and 0 shorts over 39,525 signal nets with the fill in the
database, and the antenna check passed. The frozen check's nets_rerouted
figure reads 1 while ``make fill`` finds the DEF outside its fill section
identical to release 1.1's, so the one is the fill.

The frozen check holds release 1.2 to release 1.1's final DEF with ports,
netlist, pins, pin order, outline, placement and clock tree kept and no
exception, and it passes. Routing, which traces the fill with the wires, and
LVS find no short to the fill or the macro grid.

Density
-------

The kit's density deck in sign-off's drc item, on the filled GDS. Before is
release 1.0's GDS run through the same deck on its own (run density-1) and
the fill script's estimate for release 1.1, which read within 0.4 points of
it on every layer. Least and greatest window are the fill script's estimate over
800 um windows stepped by 400 um; the deck found no window outside the kit's
bounds on any layer.

=========  ==============  ==============  =========  =========  =========  ================
Layer      Before,         Before,         After,     Least      Greatest   Kit's limits,
           release 1.0     release 1.1     deck       window     window     global, window
           (density-1)     (estimate)
=========  ==============  ==============  =========  =========  =========  ================
Activ      32.7%           32.6%           37.03%     33.8%      39.5%      35-55%, 25-65%
GatPoly    not failed      23.6%           24.25%     20.9%      28.3%      15% global
Metal1     24.7%           24.6%           44.69%     40.2%      49.0%      35-60%, 25-75%
Metal2     17.6%           17.7%           38.21%     27.8%      43.0%      35-60%, 25-75%
Metal3     20.5%           20.7%           39.53%     30.9%      43.6%      35-60%, 25-75%
Metal4     19.5%           19.9%           40.36%     31.9%      44.8%      35-60%, 25-75%
Metal5     9.1%            9.2%            45.11%     39.4%      50.9%      35-60%, 25-75%
TopMetal1  26.9%           26.9%           45.94%     44.2%      47.3%      25-70% global
TopMetal2  0%              0%              0%                               25-70% global
=========  ==============  ==============  =========  =========  =========  ================

The fill adds 675,504 metal fill shapes (Metal1 86,888, Metal2 122,654,
Metal3 110,615, Metal4 123,599, Metal5 199,691, TopMetal1 32,057) and 4,274
Activ rectangles with their GatPoly strips. Metal2 has the least margin,
3.2 points above 35% over the die and 2.8 points above 25% in its least
window.

Timing with the fill
--------------------

Sign-off's own timing of the filled layout sees no fill: its parasitics equal
release 1.1's extraction of the same layout (a ``--only parasitics`` run of
``signoff/mvr_blank.toml`` on the working clone gave the same three SPEF files
but for their date line, run fill-2). The grounded copy gives the fill's
effect. In ns, TNS 0 in every mode and corner:

==================  =============  =============  =============  =============
Mode, corner        Release 1.1    Release 1.2,   Release 1.2,   Release 1.2,
                                   no fill        fill as VSS    signed off
==================  =============  =============  =============  =============
Setup, func, slow   0.759          0.759          0.684          0.684
Setup, func, typ    2.370          2.370          2.255          2.255
Setup, func, fast   3.012          3.012          2.945          2.945
Setup, shift, slow  14.704         14.704         14.195         14.195
Setup, shift, typ   17.265         17.265         16.986         16.986
Setup, shift, fast  18.631         18.631         18.470         18.470
Hold, func, slow    0.342          0.342          0.364          0.342
Hold, func, typ     0.203          0.203          0.235          0.203
Hold, func, fast    0.083          0.083          0.101          0.083
Hold, shift, fast   0.083          0.083          0.101          0.083
==================  =============  =============  =============  =============

The last column takes setup from the run with the fill as VSS and hold as
the worse of the two. Every slack stays positive, and TNS is 0 throughout.
The worst setup path with the fill is the core's load path (lane done flag
to ``u_control.frame_lines[4]``), which had 0.766 ns without fill. The E1
path from a line buffer to its table's address goes from 0.759 to 0.755 ns.
With the fill, the worst hold is a scan data input in a lane (0.101 ns) and
hold into the SRAM inputs rises from 0.083 to 0.131 ns, because the data
paths gain more than the clock nets, which the fill keeps clear of. The hold
that counts is the one without fill.

Over all nets the grounded fill adds 9.7% of capacitance at every corner, the
median net 4.8% and the 90th percentile 19.5%. Sign-off's wire capacitance
figure at the slow corner goes from 473.07 pF without fill to 519.09 pF.

Core-clock insertion and skew from the own clock check (``make fill-checks``
on the parasitics with the fill as VSS, and ``make eco-checks`` on sign-off's
own, which are release 1.1's), in ns:

=======  =======================  =======================  =====
Corner   Without fill             Fill as VSS              Limit
=======  =======================  =======================  =====
slow     1.495 to 1.818, 0.323    1.522 to 1.860, 0.338    3.0, 0.6
typ      0.968 to 1.192, 0.224    0.984 to 1.219, 0.235
fast     0.669 to 0.832, 0.163    0.679 to 0.849, 0.170
=======  =======================  =======================  =====

ring_clk moves from 1.051 to 1.109 ns at the slow corner to 1.058 to 1.115 ns.
Sign-off's clocks item passed in both runs, with a mean core-clock arrival of
1.500 ns and 1.523 ns.

Own checks
----------

All of them passed on release 1.2 in ``make signoff`` (and ``make
check-fill`` by hand):

- Scan shift through 8 chains, 5,671 flip-flops, the ring chain 421 long.
- The four-state reset of the patched RTL: 19 outputs known after reset.
- Clock insertion and skew, above.
- The SRAM input registers: 538 flip-flops in the fan-in of the 14 SRAMs,
  none with a live asynchronous reset.
- The grid from sign-off's drop analysis at 1.25 times the peak: 0.467% on
  VDD and 0.497% on VSS, Metal1 0.410 and 0.511 mA/um, Metal5 0.713 and 0.597
  mA/um, TopVia1 0.227 and 0.146 mA/cut, worst tap 21.98 and 21.92 mA, 82.41
  mA a rail, exactly release 1.1's.
- The fill check: every keep-out, size and marker rule on 675,504 metal
  shapes and 4,274 front-end pieces.

The grid's figures do not move. The fill is floating, so it joins neither
VDD nor VSS, the drop analysis sees the same supply wires, cells and
currents. Sign-off's power and ir items on the filled layout give release
1.1's figures: 79.12 mW on the busiest line, and a drop of 0.374% on VDD and
0.398% on VSS at the workload's power (4.48 and 4.77 mV, both at
``clkbuf_2_1_0_clock_lane0_east``).

The kit's filler over the filled block
--------------------------------------

``make fill-chip-check`` on this build's GDS (sha256 84193cb5...), at two
jobs, 1,117 s: nothing was added inside the block but TopMetal2, and fill was
added in the gap on every layer.

=============  ======  ==========
Layer          Inside  In the gap
=============  ======  ==========
Activ          0       23,050
GatPoly        0       23,050
Metal1         0       11,925
Metal2         0       11,925
Metal3         0       8,672
Metal4         0       8,533
Metal5         0       8,530
TopMetal1      0       1,492
TopMetal2      40,250  1,724
=============  ======  ==========

The Activ and GatPoly counts add up the eight tiles, whose cut edges count as
the gap (run fill-chip-1). The case with the markers stripped was run on the
first filled layout only (run fill-chip-1).

Picture
-------

``runs/release-1.2-fill.png`` (``make fill-picture``) shows 90 by 60 um at
the south-west corner of lane 0's foreground window: Metal1 fill (blue)
between the rails over the filler cells, none over the logic cells, and
Activ fill (green) with its GatPoly strips (red) in the channel round the
macro.

Not checked
-----------

The kit's DRC does not look inside the SRAMs, and LVS takes them as black
boxes. The release run of release 1.2 was not made: with TM2.c open it cannot
pass. The fill's capacitance as floating fill lies between the runs without
fill and with grounded fill, and no extraction of floating fill was made.
