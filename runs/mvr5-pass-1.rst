mvr5-pass-1: first full pass of the derivative
==============================================

The derivative was built from synthesis to GDS on the die that the
floorplan script sized from the synthesized area, 2,785.92 by 1,742.58 um
(``make mvr5``, commit 404f4c7), and signed off in one whole run of
``signoff/mvr5.toml`` in both modes. Its own checks ran on the same layout
(``make mvr5-checks``). The run decided three fixes, one of them after it.

Before the whole run
--------------------

Two faults showed in the first builds of this pass, both found in the
flow's logs and in a sign-off run of the layout and timing checks alone
(``--only``, without DRC, LVS and the bench):

* **J1.** The clock stage hung both ports of lane 0's foreground window on
  one leaf (``clknet_leaf_15_clock_lane0_west``) and both ports of the
  background table on another (``clknet_leaf_6_clock_column``). A leaf with
  fewer than 6 registers still had room for two SRAM pins. The clock leaf
  script now skips a leaf that already carries an SRAM pin when the build
  asks for it (``FLOW_SRAM_LEAF_ALONE=1``), and each of the 32 SRAM clock
  pins then had a leaf or a buffer of its own.
* **Hold at the SRAM inputs.** Sign-off read 0.061 ns of hold at the fast
  corner into ``u_reader.u_lb_bg_odd.u_macro/B_REN``, under release 2.0's
  0.083. Raising the route stage's hold margin from 0.17 to 0.22 ns fixed it
  in the flow but grew the design from 46,246 to 50,846 cells, since every
  endpoint got the margin. The margin went back to 0.17, and the route
  stage's repair now sees 0.1 ns more hold uncertainty on the SRAMs' clock
  pins alone (``FLOW_SRAM_HOLD_GUARD=0.1``). That added about 210 hold
  buffers, and sign-off's worst hold into an SRAM became 0.113 ns.

The whole run
-------------

::

   PASS  slack        39 of 39 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 344 s
   PASS  drc          3 of 3 items passed, 2075 s
           note: density was not checked
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mvr5: run once with --record, and commit it
   SIGNOFF FAIL mvr5 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The verdict is SIGNOFF FAIL on one item of the project class, record, since
``runs/signoff.csv`` had no row for the new level. No design check failed:
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc (862 rules), lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals passed. Frozen, rebuilt, levels and faults
had nothing to judge. The run took 2,083 s and 16.39 GiB at its peak.

=============================  ====================
Figure                         Run mvr5-pass-1
=============================  ====================
Setup, func, slow corner       0.491 ns
Setup, shift, slow corner      14.588 ns
Hold, func and shift, fast     0.113 ns, into an SRAM
Line time                      1,234 core cycles
Power, workload                96.39 mW
Cells after layout             50,601
Utilization                    53.0%
=============================  ====================

The own checks passed but one. Scan shifted through all 8 chains with the
88 spare flip-flops off them, the four-state reset left no output unknown,
insertion was 1.468 to 1.850 ns at the slow corner and 0.609 to 0.784 ns at
the fast one (skew 0.382 and 0.176 ns), no SRAM input register had a live
reset, and the spare check passed with 45 clusters and every register
within 243.1 um of one. The grid at 1.25 times the peak dropped 0.421% on
VDD and 0.540% on VSS, with 100.4 mA a rail and a worst tap of 25.08 mA,
but its worst Metal1 segment read 0.6355 mA/um on VSS, at (2,307.3,
1,530.9), 45 um above the tap at x = 2,327.40 and just beyond the 40 um
relief. That is under the 0.70 limit and over the derivative's 0.63. The
grid check now holds the rails to 0.63 (``rail_target`` in
``mvr5/floorplan.toml``) and fails this layout. Run mvr5-grid-1 took the
relief to 60 um.

The reset check ran with four lanes here, so lane 4's outputs were not
checked. It now takes the lane count from the build (``RESET_LANES``) and
checks 23 outputs on the derivative.

This layout was built again on the frozen outline before a picture of it was
kept, so the only picture of the derivative is run mvr5-pass-2's.
