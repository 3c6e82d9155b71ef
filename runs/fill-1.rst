fill-1 and fill-2: the first filled layouts
===========================================

Runs fill-1 and fill-2 built the fill of release 1.2 on the release 1.1
database of the working build, with ``flow/fill.py`` and the two fill stages
run by hand into scratch folders, and judged it by sign-off's timing checks on
the copy in which every fill shape is VSS (``signoff/mvr_fill_grounded.toml``)
and by a whole sign-off run of ``signoff/mvr_fill.toml`` on fill-1.

What sign-off's extraction sees
-------------------------------

Before any fill was placed, sign-off's extraction was run by hand, with its
own rules and via resistances, on a copy of release 1.1's database with 310
Metal5 fill shapes of 5 x 2 um placed 0.5 um above and below a 967 um Metal5
segment of net9813, once as fill shapes and once as part of VSS:

===========================  ==================
Copy                         net9813 (pF)
===========================  ==================
No fill                      0.148486
Fill shapes                  0.148486
The same shapes as VSS       0.188825
===========================  ==================

The two SPEF files without fill and with fill shapes differed only in their
date line. Sign-off's extraction does not read fill, so the fill's timing is
taken from the VSS copy.

fill-1: the kit's spacing everywhere
------------------------------------

The first fill kept every layer at the kit's spacing to drawn metal (0.42 um,
3 um on TopMetal1) and placed 781,045 metal fill shapes. The metal density
estimates all passed with room, and Activ reached about 35.9% against 35%.
With the fill as VSS, sign-off's timing read:

.. code-block:: text

   figures: period_ns=8.695 setup_slack_ns=0.26725 hold_slack_ns=0.070194
   setup_slack_func_slow_1p08V_125C_ns 0.267254    (release 1.1: 0.758601)
   hold_slack_func_fast_1p32V_m40C_ns  0.070194    (release 1.1: 0.082922)

The worst path became the core's load path, from a lane's done flag through
a nor4_1 and the core control's and gates to ``u_control.frame_lines[4]``,
0.766 ns in release 1.1. Its nets are long and their drivers small, and the
grounded fill added 10 to 20% to their capacitance (net5445 from 0.1419 to
0.1655 pF). Over the whole layout the nets' capacitance grew by 13.6%, the
median net by 8.5%. Hold into the SRAMs fell by 13 ps because the clock nets
grew as well.

The whole sign-off run of ``signoff/mvr_fill.toml`` on this layout (69
minutes) passed 29 checks, its frozen, routing and LVS checks among them with
the fill in the database, so the fill shorts nothing and the DEF's cells, nets
and wiring are release 1.1's. Of the kit's density rules only TM2.c failed.
DRC failed on the fill's own spacing, and the record check had no row yet:

.. code-block:: text

   FAIL  drc          3 of 10 items passed, 4138 s
           fail rule/GFil.c: 3 of 'Min. GatPoly:filler space = 0.80' at (1922.38, 654.87) in mvr, ...
           fail rule/M1Fil.b: 4 of 'Min. Metal1:filler space = 0.42' at (1491.34, 802.89) in mvr, ...
           fail rule/M2Fil.b: 39 of 'Min. Metal2:filler space = 0.42' at (1180.16, 496.68) in mvr, ...
           fail rule/M3Fil.b: 25 of 'Min. Metal3:filler space = 0.42' at (1648.40, 1049.13) in mvr, ...
           fail rule/M4Fil.b: 23 of 'Min. Metal4:filler space = 0.42' at (1112.96, 973.26) in mvr, ...
           fail rule/M5Fil.b: 4 of 'Min. Metal5:filler space = 0.42' at (943.12, 260.66) in mvr, ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in mvr
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mvr_fill (not signed off): 29 passed; failed: drc, record

Each pass of the fill places its shapes per polygon of the open area, with
the pass's spacing inside the polygon, but two polygons can lie closer than
that. At (1491.34, 802.89) two Metal1 shapes of neighbouring polygons stood
0.28 um apart. ``flow/fill.py`` now drops every shape that lies closer than
its layer's fill spacing to an earlier one (416 of 676,000 metal shapes on
the release layout, none of Activ).

fill-2: clock nets and critical paths kept clear
------------------------------------------------

The keep-out stage now times the unfilled layout with the flow's own
extraction and lists every clock net and every net of a functional path with
less than 2 ns of setup slack at the slow corner (304 path ends, 2,005 nets,
30,681 wire shapes). The fill keeps 2 um from these wires on their layer and
1 um clear of them on the layers above and below.

==================================  ==========  ==========  ==========
Slack (ns), VSS copy                Release     fill-1      fill-2
                                    1.1
==================================  ==========  ==========  ==========
Setup, func, slow / typ / fast      0.759 /     0.267 /     0.683 /
                                    2.370 /     2.234 /     2.254 /
                                    3.012       2.932       2.945
Setup, shift, slow                  14.704      14.150      14.193
Hold, func, slow / typ / fast       0.342 /     0.348 /     0.364 /
                                    0.203 /     0.190 /     0.235 /
                                    0.083       0.070       0.100
Clock latency, skew (sign-off)      1.50, 0.19  1.60, 0.25  1.52, 0.21
Net capacitance, all nets           1           +13.6%      +9.7%
==================================  ==========  ==========  ==========

The load path's nets now gain 1 to 5% and the path 0.08 ns. The shift-mode
setup loss is on the ring ports, 14 ns inside their limit, and was left. The
metal fill dropped to 677,164 shapes, and the estimated densities stayed
above the minimums (Metal2 38.2% global and 27.8% in its least window,
against 35% and 25%).

A whole sign-off run of ``signoff/mvr_fill.toml`` on the fill-2 layout, in
a clean clone of ed9e931, passed every check up to LVS and was stopped in its
DRC once the spacing fault of fill-1 was understood, since its fill still had
it and the release run would judge the fix. A ``--only parasitics`` run of
``signoff/mvr_blank.toml`` on the same clone gave SPEF files equal to those of
the filled layout but for their date line, at all three corners, and a
partial ``--record`` run wrote release 1.2's rows of ``runs/signoff.csv``.

A further change took the cell outlines for the front-end keep-out only from
placed cells and macros, not from the router's via cells in the top cell,
which raised the Activ fill from 0.137 to 0.182 mm2 (about 37% global against
35%). The release builds with these settings (run release-1.2).
