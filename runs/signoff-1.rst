signoff-1: first whole sign-off run
===================================

The first whole run of the sign-off command on the routed layout (run
route-1 before its tap fix, RTL of commit 68a4c2c) ended SIGNOFF FAIL on two
checks. Every other check passed, both modes at the slow and fast corners with
extracted parasitics.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/topmetal1_pin_Offgrid: 40 markers
   ERROR record       runs/signoff.csv has no row for mvr

The 40 drc markers sit on the edges of the ten tap pins, at y 1,130.264 and
1,140.004 um and the like. The pins were centred on 0.70 and 0.80 of the die
height and 8 by 9.74 um in size, which put their edges between the kit's
5 nm grid points. The grid script now rounds the tap centres and half heights
to the grid, and a scan of the top-level shapes found 30 off-grid edges before
and none after. The record check needs a run with ``--record``, which
signoff-2 is.

Figures of this run that the README and the integration notes use:

.. csv-table::
   :header: Figure, Value

   setup slack, +0.776 ns
   hold slack (fast corner), +0.047 ns
   clock skew (sign-off's own), 0.129 ns
   clock latency (sign-off's own), 1.46 ns
   clock slew at typical, 64 ps
   power on the workload's busy line, 78.8 mW
