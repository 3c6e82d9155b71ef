handoff-1: hand-off views on the sign-off layout
================================================

The flow was rebuilt to the merged GDS with ``make gds THREADS=4`` (flow of
commit 9c24046, which routes the same layout as 7d82882). Sign-off's slack,
electrical, power and ir checks then ran into ``build/signoff/handoff`` in
8 min 32 s and passed all four, with the figures of signoff-2: setup slack
0.776 ns, hold slack 0.047 ns, 78.8 mW on the workload's busiest line. The
final stage's summary gives 38,111 cells with 660,615 um2 of standard-cell
area (2,148,390 um2 less the macros), no router violation and no antenna
fault.
``make handoff`` with the scripts of commit 0818323 built every view from
that layout and sign-off's parasitics in 36 s (``-j3``, four threads a
session), and ``make handoff-compare`` added 5 s.

=======================  ============================================================
View                     What it holds
=======================  ============================================================
``mvr.gds``              the merged and filled layout that sign-off read
``mvr.lef``              277 signal pins, VDD and VSS at the ten taps on TopMetal1,
                         obstructions over Metal1 to Metal5 and TopMetal1
``mvr_slow.lib``, typ,   Liberty models with 123 setup and 123 hold arcs each, written
fast                     from sign-off's SPEF of the corner, one session a corner
``mvr.v``,               the routed netlist, without and with VDD and VSS
``mvr_supplies.v``
``mvr_*.spef``           sign-off's parasitics of each corner
``mvr_func.sdc``,        each mode's constraints with the budgets counted from the
``mvr_shift.sdc``        clock ports
=======================  ============================================================

Port check
----------

.. code-block:: text

   277 signal bits on the edges east 116, north 92, west 69, supplies VDD VSS; LEF, 3 Liberty models and 2 netlists against the DEF
   handoff ports: PASS

On the small block of ``tests/cases/handoff`` the same check fails with six
faults, as ``make check-handoff-case`` expects:

.. code-block:: text

   FAIL Liberty tests/cases/handoff/block.lib gives data as [6:0], the DEF as [7:0]
   FAIL netlist tests/cases/handoff/block.v gives valid as INPUT, the DEF as OUTPUT
   FAIL LEF pin VDD is TopMetal1 36,25.13 44,34.87, the DEF's TopMetal1 26,25.13 34,34.87
   FAIL LEF pin ready is Metal2 99.28,30.14 100,30.34, the DEF's Metal2 60.14,59.28 60.34,60
   FAIL LEF pin ready is on the east edge, the DEF's on the north
   FAIL LEF pin VDD on TopMetal1 at 36,25.13 holds 0 taps

The layout tool's own abstract failed the same check at first, with every
signal pin under an obstruction of its layer, which is why the obstructions
are now written by ``scripts/handoff_lef.py``.

Models against the block
------------------------

Worst slack in ns, block (routed netlist with sign-off's parasitics) against
model (in a top of its own with ``mvr_func.sdc``), setup at the slow corner
and hold at the fast corner, functional mode. Shift mode gives the same
differences but at the resets.

==========  ===================  ===================  ===================  ===================
Group       Setup, block         Setup, model         Hold, block          Hold, model
==========  ===================  ===================  ===================  ===================
layer_*     3.424                3.427 (+0.003)       0.155                0.153 (-0.002)
view_ready  1.395                1.399 (+0.004)       0.229                0.226 (-0.003)
view_*      1.838                1.798 (-0.040)       0.160                0.146 (-0.014)
ring_in_*   13.611               13.620 (+0.009)      0.165                0.157 (-0.008)
ring_out_*  19.905               19.814 (-0.091)      0.189                0.153 (-0.036)
scan/test   4.570                4.573 (+0.003)       0.172                0.165 (-0.007)
scan_out    4.503                4.435 (-0.068)       0.248                0.206 (-0.042)
resets      7.496                2.831 (-4.665)       untimed              untimed
==========  ===================  ===================  ===================  ===================

Clock-to-output delays agree within 0.018 ns at every corner (view_* 4.519
against 4.524 ns at the slow corner, scan_out 3.195 against 3.213 ns). The
model is the more pessimistic view: of the 90 comparisons over both modes
and three corners, 63 read lower slack in the model and 27 higher, the
largest of these by 0.009 ns outside the resets.

Three choices brought the two views together. The first comparison added the
mean clock arrival to every budget and gave output slacks 2.4 to 2.8 ns off,
because an output budget must lose the arrival instead. Once that was
mended, the inputs were still 0.08 ns optimistic in the model until the
arrival took the block's derates, late for setup and early for hold. The
clock-to-output delays were 5% short in the model until the hand-off
constraints kept the derates, since the model is written with derated
checks but nominal delays.

The resets do not agree. Their bound ignores clock latency, which sits
inside the model's recovery tables, so the model reads 1.3 ns more slack in
shift mode at the slow corner (32.8 against 34.1 ns). In functional mode it
reads 4.7 ns less, because the model has no mode conditions and keeps the
path through the reset synchronizers' test bypass.

Grid at the peak workload
-------------------------

From ``build/handoff/power/grid_1.00.txt`` and ``grid_1.25.txt``:

.. code-block:: text

   figures at 1 times the workload's power, supply 1.2 V
   VDD: worst drop 5.34 mV, 0.445% (limit 2%), at FILLER_32_3194 (1543.4400, 136.0800)
     all taps: 65.69 mA, worst tap 17.16 mA at (1294.2, 1135.134)
   VSS: worst drop 5.47 mV, 0.456% (limit 2%), at FILLER_33_3152 (1524.0000, 139.8600)
     all taps: 65.68 mA, worst tap 17.25 mA at (1796.04, 1297.296)
   FAIL VDD Metal1 carries 0.7073 mA/um, over 0.700

   figures at 1.25 times the workload's power, supply 1.2 V
   VDD: worst drop 6.68 mV, 0.557% (limit 2%)
     all taps: 82.11 mA, worst tap 21.45 mA (limit 35 mA)
     Metal1     0.8841 mA/um (limit 0.700) at 756.8900,1073.5200 to 757.1500,1073.5200, 0.44 um wide
     Metal5     1.0088 mA/um (limit 1.400), slanted, 1.2 um wide
     TopVia1    0.3436 mA/cut (limit 0.980)
     TopMetal1  1.3791 mA/um (limit 10.500)
   VSS: worst drop 6.84 mV, 0.570% (limit 2%)
     all taps: 82.10 mA, worst tap 21.56 mA (limit 35 mA)
     Metal1     0.7469 mA/um (limit 0.700) at 1809.4700,1288.9800 to 1809.7050,1288.9800, 0.44 um wide
     Metal5     1.0221 mA/um (limit 1.400), slanted, 1.2 um wide
   FAIL VDD Metal1 carries 0.8841 mA/um, over 0.700
   FAIL VSS Metal1 carries 0.7469 mA/um, over 0.700

The figures at 1.25 times equal those of run grid-1. No via layer carries
more than 35% of its share of the limit (TopVia1 of VDD). At the peak
workload itself the VDD Metal1 rail next to the tap at x 762.84 um already
carries 0.707 mA/um, 1% over the 0.700 that the specification allows at
1.25 times.

.. image:: handoff-1.png

*Supply lost by the cells, VDD drop plus VSS rise, at 1.25 times the peak
workload (run handoff-1, drawn by scripts/drop_map.py), from none (blue) to
the worst, 13.5 mV (red). Black squares are the VDD taps, white squares the
VSS taps, and grey is area without cells.*

Not checked
-----------

The LEF was read back by the timer but not routed against in a chip, and no
DRC deck ran on it. The models and constraints were read by the project's
timer only. LVS of the netlist with supply ports was not run, since sign-off's
LVS covers the same layout. The own-extraction path for the parasitics was
run once on this layout, but no model from it was compared. The Metal1 rail
current stays open, as in ``signoff/pending``.
