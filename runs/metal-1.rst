metal-1: release 2.1's change routed on three layers, from 31 router violations to none
=======================================================================================

These runs built release 2.1 on run release-2.0's layout (final DEF 9acaf667)
in the working build, stage by stage, while the change's scripts were
written. Each trial ran the edit, the scratch routing on Metal1 to Metal3,
the splice and the final stage, about three minutes in all, and was judged by
the final stage's own router check on the joined DEF, since the scratch
session's count mixes real faults with the held wiring's own overlaps.

A first test on one net showed why a touched net cannot keep all its pins in
the scratch session: the router then routes every pin again, on top of the
old wiring that it holds as the net's own special wiring (three Cut Short
faults on the net's own vias). From then on a touched net keeps only its new
pins and an anchor on its old wiring.

Trials
------

=====  ==========  ======  =======  ===================================================================
Trial  Router      Wiring  Antenna  Cause of what was left, and the fix for the next trial
       violations  faults
=====  ==========  ======  =======  ===================================================================
1      31          8       1        Cut loads and the revision bits' old driver left dangling Metal2
                                    stubs (6 DeadEnd). The pins let go in the session were shorted by
                                    their own net's held vias (184 artifacts in the scratch count).
                                    Fix: prune a cut's dangling branch up to the last piece below
                                    Via3, and hold a released pin's via as a blockage.
2      23          2       1        Every short was with a used cluster's tie-low net: its trunk runs
                                    on Metal2 over the inputs it holds, so pruning the used inputs'
                                    branches left no access. Fix: route the four used tie nets again
                                    whole, inside their clusters on Metal1 to Metal3.
3      7           1       1        A 4.8 um Metal1 wire of ``u_control.overrun_count[12]`` crossed
                                    four cells' pins: the router does not see the pins of special
                                    nets. Fix: every such pin within 30 um of the change is a Metal1
                                    blockage in the session.
4      1           0       1        A spare MUX2's output lies under another net's Metal2 wire
                                    (``_0031_``), which no access avoids. The enable reaches only the
                                    OR's input now, and its 1 mm wire gives 224 on Metal4 against the
                                    antenna limit of 200. Fix: take no spare whose pins another net's
                                    Metal2 covers, and join a spare diode to the enable.
5      0           0       0        none
=====  ==========  ======  =======  ===================================================================

The anchors also changed once: a branch that joined its net at the nearest
kept pin could not reach a pin that a held via already covered
(``u_control._0919_/B1`` had no access point), so every branch now joins at the Metal2 or Metal3
wire or via nearest its new pins, and only a net left with no wire at all
(the set term) at its pin.

Trial 5's change: 35 spares (34 gates and a diode) in clusters c00, c01, c04
and c05, and 78 nets: 34 new, 4 tie nets, and 40 touched (the 32 count and
copy bits, the 2 qualifiers, the enable, the set term and 4 revision nets).
It removed 701 wire pieces, none on Via3 or above, and added 7,672 um of
wiring on Metal1 to Metal3. The final stage's own extraction gave func setup
0.793 ns and hold 0.083 ns as for release 2.0, and shift setup 14.008 ns
against 14.059 ns.

Sign-off of the change
----------------------

``signoff run signoff/mvr21.toml`` on trial 5's layout, in the working build:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mvr21: run once with --record, and commit it
   SIGNOFF FAIL mvr21 (not signed off): 30 passed; failed: record

Its figures: cells added, removed, resized and moved 0, nets rerouted 76
(goal 78), setup 0.718 ns and hold 0.083 ns as for release 2.0, router and
DRC violations 0. A partial ``--record`` run on the same layout wrote the
configuration's rows into ``runs/signoff.csv``, and one on the filled layout
those of ``mvr21_fill``.

One rerouted net in release 2.0's filled check
----------------------------------------------

Release 2.0's notes left open why ``mvr2_fill.toml``'s frozen check counts
one rerouted net although NETS and SPECIALNETS equal the start's. A frozen
run alone on release 2.0's filled layout gave ``nets_rerouted=1`` again. With
the DEF's FILLS section removed, sign-off refused the run because the layout
then is its start (``error run: frozen.start is the final layout itself``).
The one net is therefore the fill, which sign-off reads from FILLS as one
more net. ``mvr21_fill.toml``'s goal allows for it.

What was not run here
---------------------

The filled configuration's whole run was stopped in its DRC, to keep memory
for the clean run of ``make signoff-2`` (run release-2.1), which judges both
configurations. The mask check, the fill check and the timing with the fill
as VSS ran on the filled layout here and passed, and run release-2.1 repeats
them.
