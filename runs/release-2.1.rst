release-2.1: releases 2.0 and 2.1 from a clean checkout
========================================================

A clean clone of commit fb55d14, with ``build/`` a link to an empty folder on
a newly started 15-core, 47 GiB machine, ran ``make signoff-2``. The target
built releases 1.0 and 1.1, release 2.0 and its fill, then release 2.1 on
release 2.0's layout and its fill. It ran the sign-off of ``mvr2.toml`` beside
``mvr2_fill.toml``, then ``mvr21.toml`` beside ``mvr21_fill.toml``, then the
timing with the fill as VSS and the kit's filler of both releases, and then
every own check on the four layouts. No run was stopped or repeated by hand,
and the target exited 0.

A second clean clone ran ``make revision2`` and then ``signoff run
signoff/mvr21.toml --release``. Its first try, at fb55d14, stopped in the
build: ``make eco base2 revision2`` had no rule for release 2.0's filled DEF,
which the change's base check reads, since only ``make signoff-2`` built
release 2.0's fill first (run release-2.1-stopped). Commit 74bd61a gives
``make revision2`` the rules for release 2.0's layouts, and a fresh clone of
it ran the build and the release run. That commit changes only make rules, in
``eco/revision2/layout.mk``.

Verdicts
--------

::

    == mvr2
    SIGNOFF PASS mvr2: 31 passed; not applicable: rebuilt, levels, faults
    == mvr2_fill
    OPEN  drc          3 of 4 items passed, 2391 s
    SIGNOFF OPEN mvr2_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    == mvr2_fill_grounded
    SIGNOFF PARTIAL mvr2_fill_grounded (not signed off): 4 passed; not run: ...
    == mvr21
    SIGNOFF PASS mvr21: 31 passed; not applicable: rebuilt, levels, faults
    == mvr21_fill
    OPEN  drc          3 of 4 items passed, 2451 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in mvr [open: ...]
    SIGNOFF OPEN mvr21_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    == mvr21_fill_grounded
    SIGNOFF PARTIAL mvr21_fill_grounded (not signed off): 4 passed; not run: ...
    signoff-2: exit 0, 6735 s, peak 29.95 GiB, least available 17.98 GiB

Release 2.1's filled layout is open on TM2.c alone, its row of
``signoff/pending``, with release 1.2's reason. Its timing with the fill as
VSS passed parasitics, slack, clocks and electrical. The kit's filler added
nothing inside either block on any layer but TopMetal2. Every own check
passed on all four layouts: scan shift through the 8 chains, the four-state
reset (19 outputs), insertion and skew, the grid at 1.25 times the peak, the
SRAM input registers, the spare check, the fill check and, on release 2.1's
filled layout, the mask check. The spare check of release 2.1 reads:

.. code-block:: text

   PASS mix: 35 clusters of 32 cells, 1120 spare cells, 8 revision cells
   PASS ties: 2032 spare inputs tied, 1016 spare outputs open, 4 revision pairs abutted
   PASS reach: 5671 registers, the farthest u_reader.foreground_even_color[21]$_DFF_PP0_ at 227.3 um from cluster c29 (at most 250)
   PASS placement: 1128 of 1128 cells FIXED, 1128 clear of halos, spine and taps
   PASS change: 35 spares used: 13 nand2, 9 nor2, 5 and2, 2 or2, 5 a21oi, 1 diode in clusters c00, c01, c04, c05, 2 of 4 revision bits moved
   SPARES PASS

The builds gave release 2.0's layouts bit for bit (the change's base check:
``BASE PASS``, final DEF 9acaf667 and filled DEF e34c9056, and all 50 layers
of the filled GDS equal to the committed digests), and releases 1.0 and 1.1
as before (f8771c88, 6dc3082f). Release 2.1's final DEF is e1b0dd71 and its
filled DEF 0018f20e (first eight hex digits of their SHA-256).

The change
----------

The change's report (``build/revision2/flow/reports/12_1_metal_edit.rpt``)
found the objects by query and gave the same change as run metal-1's fifth
trial:

.. code-block:: text

   increment enable: net12752 (loads u_control._0964_/A_N, u_control._0963_/B)
   set term: u_ring._0471_ (loads u_ring._0804_/B1)
   qualifiers: u_ring.counters_captured u_ring.counters_reference
   revision bit 0: u_ring.u_revision.u_value_0 -> u_ring.u_revision.u_other_0
   revision bit 1: u_ring.u_revision.u_value_1 -> u_ring.u_revision.u_other_1
   spare spare_c04_nand2_0 nand2 c04 nand A=u_control.overrun_count[3] B=u_control.overrun_count[4] Y=rev2_core_nand_0
   ...
   spare spare_c04_and2_1 and2 c04 and A=rev2_core_and_0 B=rev2_core_and_1 X=rev2_core_all_ones
   spare spare_c04_or2_0 or2 c04 or A=net12752 B=rev2_core_all_ones X=rev2_core_enable_gated
   ...
   spare spare_c00_nor2_0 nor2 c00 nor A=rev2_ring_not_all_ones B=rev2_ring_qualify Y=rev2_ring_all_ones
   spare spare_c00_or2_0 or2 c00 or A=u_ring._0471_ B=rev2_ring_all_ones X=rev2_ring_set_gated
   spare spare_c04_diode_0 diode c04 antenna A=net12752
   left in c00: 2 a21oi, 1 and2, 1 buf, 2 diode, 4 inv, 1 mux2, 3 nand2, 3 nor2, 1 o21ai, 2 xor2
   left in c01: 1 a21oi, 1 and2, 2 buf, 2 diode, 2 inv, 1 mux2, 2 nor2, 2 o21ai, 2 or2, 2 xor2
   left in c04: 1 diode, 3 inv, 1 mux2, 2 o21ai, 1 or2, 1 xor2
   left in c05: 2 buf, 2 diode, 3 inv, 2 mux2, 2 o21ai, 2 or2, 2 xor2
   35 spares used, 78 nets in the change (34 new), 701 wire pieces removed, none on Via3 or above

By cluster: c04 took 4 NAND2, 2 A21OI, 2 NOR2, 2 AND2, an OR2 and a diode,
c05 4 NAND2, 2 A21OI, 4 NOR2 and 2 AND2, c01 4 NAND2, an A21OI, 2 NOR2 and an
AND2, and c00 a NAND2, a NOR2 and an OR2. The scratch session routed the 76
nets that need wiring (the 78 less the two revision nets, whose new driver
abuts its pin) with 0 router violations. ``flow/metal_eco.py splice`` joined
1,324 wire pieces to them, and the final stage's check found 0 router
violations, 0 wiring faults and 0 antenna violations.

The new wiring, as the difference between release 2.0's and release 2.1's
final DEFs on the 76 nets: 7,672 um (Metal3 5,608, Metal2 2,058, Metal1 6 um)
and 367 vias (Via1 140, Via2 227). ``make revision2-pictures`` draws it over
the clusters (``release-2.1-change.png``, 1 um a pixel, x 141 to 1,000 um and
y 1,282 to 1,612 um). Metal2 is blue and Metal3 red, vias black, macros grey,
the clusters light orange with their used spares dark orange, and the tapped
registers dark grey. The core detector lies in the east group round c04 and
c05 and the count registers. The ring detector's two halves run west along
the ring node's rows to c01 and c00.

.. image:: release-2.1-change.png

Frozen and equivalence
----------------------

From sign-off's reports of ``mvr21.toml`` (the filled run's are the same but
for ``nets_rerouted=77``, which counts the fill as one net, against a goal
of 79):

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 329 s
   frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes each
   frozen: layer/Via3, layer/Metal4, layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1: 0 changes each
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76
   PASS  goals        8 of 8 items passed: cells_added 0 (at most 0), cells_removed 0 (at most 0),
                      cells_moved 0 (at most 0), cells_resized 0 (at most 0), nets_rerouted 76 (at most 78)
   PASS  equiv        6 of 6 items passed, 176 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          7 of 7 items passed, 589 s
           note: not a full proof: 64 of 21236 compare points rest on 20000 random cycles
                 (g_lane[0].u_lane.u_background_warp.scaled[0], ... and 61 more)

The lines under ``frozen`` and ``goals`` are the items of the report's JSON,
gathered here. Equivalence proves the layout's netlist against the patched
RTL's synthesis. The rtl check's 64 points resting on random cycles are the
lanes' warp scalers, as for every release.

Timing
------

Worst slack in ns from sign-off's runs. TNS is 0 in every mode and corner.

=============================  ====================  ====================  ====================  ====================
Mode, corner                   2.0, no fill          2.1, no fill          2.0, fill as VSS      2.1, fill as VSS
=============================  ====================  ====================  ====================  ====================
Setup, func, slow/typ/fast     0.718/2.284/2.955     0.718/2.284/2.955     0.699/2.187/2.899     0.699/2.187/2.899
Setup, shift, slow/typ/fast    13.794/16.648/18.272  13.739/16.617/18.255  13.530/16.506/18.191  13.483/16.479/18.176
Hold, func, slow/typ/fast      0.254/0.197/0.083     0.254/0.197/0.083     0.326/0.235/0.115     0.326/0.235/0.115
=============================  ====================  ====================  ====================  ====================

Hold in shift mode equals functional hold to 0.1 ps. Functional setup and
hold are release 2.0's to the picosecond: the worst paths do not pass the
change.

Shift setup falls by 55 ps unfilled and 47 ps filled, on the same path as
release 2.0's, from ``ring_in_data[23]`` to ``u_ring.ring_out_data[6]``. The
path's cells and wiring are unchanged. Its second-last net,
``u_ring._0366_`` (a ``nor3_1`` that drives one ``a21oi``), now runs beside the
new net ``rev2_ring_and_1``, the ring detector's 609 um branch from c05 to
c01. Sign-off's slow extraction gives the two nets 5.3 fF of coupling, and
the net's capacitance rises from 52.9 to 55.9 fF. The ``nor3_1`` is 48 ps
slower for it (1.067 to 1.115 ns) and the ``a21oi`` after it 6 ps. The margin
stays 13.7 ns of a 40 ns period.

The change's own paths, from ``make revision2-paths``: each layout in its
own session a corner, with the flow's extraction, the functional
constraints and sign-off's 5% derates, from every register. Slack in ns:

================================================  ===========  ===========
Endpoint or net passed                            Release 2.0  Release 2.1
================================================  ===========  ===========
Setup, slow: count registers' D                   4.835        4.647
Setup, slow: "overrun seen" D                     35.829       35.829
Setup, slow: through ``rev2_core_all_ones``       n/a          4.688
Setup, slow: through ``rev2_core_enable_gated``   n/a          4.647
Setup, slow: through ``rev2_ring_all_ones``       n/a          37.154
Setup, slow: through ``rev2_ring_set_gated``      n/a          36.810
Hold, fast: count registers' D                    0.187        0.235
Hold, fast: "overrun seen" D                      0.245        0.245
Hold, fast: through ``rev2_core_all_ones``        n/a          0.409
Hold, fast: through ``rev2_core_enable_gated``    n/a          0.235
Hold, fast: through ``rev2_ring_all_ones``        n/a          0.322
Hold, fast: through ``rev2_ring_set_gated``       n/a          0.322
================================================  ===========  ===========

The count's worst setup path, from ``u_control.frame_open`` to
``overrun_count[15]``, now passes the OR in front of the enable's loads and
loses 0.188 ns of its 4.835. The detector's own path, from the count back
into its enable, keeps 4.688 ns. On the ring clock's 40 ns period the ring
detector's paths keep over 36 ns, and "overrun seen"'s worst path is still
the one from the ring reset's synchronizer. Hold at the count rises by
48 ps, since the OR delays the enable, and the detectors' own hold paths keep
0.32 ns or more.

Clock insertion and skew of the core clock from the own clock check, in ns,
unfilled on sign-off's parasitics and filled on the grounded ones:

==========  ======================  ======================  ======================  ======================
Corner      2.0                     2.1                     2.0, filled             2.1, filled
==========  ======================  ======================  ======================  ======================
slow        1.568-1.857, 0.289      1.568-1.857, 0.289      1.594-1.899, 0.305      1.594-1.899, 0.305
typ         0.986-1.195, 0.209      0.986-1.195, 0.209      1.001-1.225, 0.224      1.001-1.225, 0.224
fast        0.664-0.826, 0.162      0.664-0.826, 0.162      0.673-0.845, 0.173      0.673-0.845, 0.173
==========  ======================  ======================  ======================  ======================

No clock net changed, so the insertion, the skew and the hand-off's clock
arrivals are release 2.0's.

Grid, density, DRC and LVS
--------------------------

The own grid check at 1.25 times the peak gives release 2.0's figures on
both of release 2.1's layouts: drop 0.470% on VDD and 0.501% on VSS, Metal1
0.422 and 0.614 mA/um (limit 0.700), worst tap 22.22 mA, 83.93 mA a rail.
Sign-off's own drop is 0.401%, and power 80.57 mW as for release 2.0.

Density from sign-off's density deck on the filled GDS, global, in percent:

=========  ===========  ===========  ========================
Layer      Release 2.0  Release 2.1  The kit's rule
=========  ===========  ===========  ========================
Activ      37.13        37.13        35 to 55
GatPoly    24.10        24.10        at least 15
Metal1     44.52        44.52        35 to 60
Metal2     37.95        37.95        35 to 60
Metal3     39.50        39.48        35 to 60
Metal4     40.04        40.04        35 to 60
Metal5     45.04        45.04        35 to 60
TopMetal1  45.75        45.75        25 to 70
TopMetal2  0            0            at least 25 (TM2.c, open)
=========  ===========  ===========  ========================

DRC ran 862 KLayout rules on both of release 2.1's layouts: 0 markers
unfilled and 1 (TM2.c) filled. LVS is clean on both, comparing 175,859
instances, 42,483 nets and 279 ports, with the SRAMs as black boxes.
Sign-off's antenna check finds 0 nets over a rule.

Masks
-----

The mask check (``make revision2-mask-check``, in the target's own checks)
compared release 2.1's filled GDS with release 2.0's and with the committed
digests in 201 s:

.. code-block:: text

   Masks that change
     Layer                GDS          XOR um2 XOR polygons  Texts Digest   May change Notes
     Metal1.drawing       8/0            1.102           57      0 differs  yes
     Metal1.filler        8/22           2.400            1      0 differs  yes
     Metal2.drawing       10/0         434.393         1550      0 differs  yes
     Metal2.filler        10/22       1715.122          735      0 differs  yes
     Via1                 19/0           3.727          293      0 differs  yes
     Via2                 29/0          10.452          581      0 differs  yes
     Metal3.drawing       30/0        1125.013          575      0 differs  yes
     Metal3.filler        30/22       4986.352         1421      0 differs  yes
   ...
   MASKS PASS

The other 42 layers and datatypes, from Activ to TopMetal1 with their fill,
no-fill, pin and text datatypes, are identical.

Time and memory
---------------

========================  =========  ========  ==================  ==============
Part                      Wall s     Peak GiB  Heaviest at peak    Least free GiB
========================  =========  ========  ==================  ==============
Builds to the four GDS    764
``mvr2.toml``             2,271      13.48     Python 6.05         18.34
``mvr2_fill.toml``        2,399      16.52     Python 8.34         18.34
``mvr21.toml``            2,301      13.68     Python 6.58         17.97
``mvr21_fill.toml``       2,459      16.48     Python 8.43         17.97
Grounded timing, each     206, 211   5.58      static timing 0.96  29.15
Kit's filler, each        648, 664   5.09      KLayout 3.63        29.16
Own checks, four layouts  about 450
Whole target              6,735      29.95                         17.98
========================  =========  ========  ==================  ==============

The line took 1 h 52 min, inside four and a half hours. Each phase's two
whole runs peaked at 29.95 GiB together, and the machine kept 17.98 GiB free
at the least, more than the quarter (11.75 GiB) that the schedule keeps.
Nothing else ran beside the first two phases. The second clone's builds ran
beside the third and fourth (12:18 to 12:37), and its release run began as
the target ended.

Release run
-----------

The second clean clone, of 74bd61a, ran ``make revision2`` (533 s, from
release 1.0's synthesis through release 2.0, its fill and the change) and
then ``signoff run signoff/mvr21.toml --release`` (678 s, while the first
clone built the hand-off)::

    PASS  frozen       13 of 13 items passed, 228 s
    PASS  drc          3 of 3 items passed, 672 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvr21: 31 passed; not applicable: rebuilt, levels, faults

Its report holds release true, so ``mvr21.toml`` is signed off. Its builds
gave the same final DEFs as the first clone (release 2.0 9acaf667 and
e34c9056, release 2.1 e1b0dd71). In a release run sign-off leaves out the
kit's extra DRC rules on a block of this size, and the run of ``make
signoff-2`` ran them (862 rules, 0 markers). Release 2.1 is handed over
filled, and the filled configuration ends SIGNOFF OPEN on TM2.c alone, so the
handed-over layout is not signed off, as for releases 1.2 and 2.0. A release
run of it cannot pass while TM2.c is open, and none was made.

Hand-off
--------

After ``make signoff-2``, the first clone ran ``make
handoff-signoff-revision2`` (281 s), ``handoff-revision2`` (51 s),
``handoff-revision2-lef`` and ``handoff-compare-revision2``. Release 2.1's
twelve views came from its filled layout, and their port check passed.
``make handoff-revision2-lef`` found the LEF equal to release 2.0's::

    obstructions equal: 481 shapes
    LEF PASS: build/handoff_revision2/mvr.lef keeps build/handoff_base2/mvr.lef's 279 pins, 10 supply pin shapes and the 2590.56 x 1621.62 um outline

The Liberty models, timed in a top of their own against the block, agree
within 0.053 ns of slack except at the reset inputs (4.21 ns lower to
1.33 ns higher) and at ``scan_out``'s slow-corner minimum delay (0.53 ns
longer), as release 2.0's models did. Each model is written in a session of
its own corner. The hand-off's drop map at 1.25 times the peak shows 11.64 mV
(0.97% of 1.2 V) at the worst, the loss of VDD and VSS together at one
place. The grid check gives 5.64 mV on VDD and 6.01 mV on VSS, each at its
own worst place.

Not run
-------

The filled layout's timing rests on the grounded copy, as for releases 1.2
and 2.0, since sign-off's extraction does not read fill. ``make signoff``,
both lines as one job, was not run: line 1's last clean run is line1-1.
