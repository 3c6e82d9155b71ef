base2-1: first whole sign-off of release 2.0
============================================

``signoff run signoff/mvr2.toml`` on the layout of run base2-trial-1 (commit
a895b90), with the kit's extra DRC rules. It took 3,886 s and 13.51 GiB at
its peak, beside other runs (run signoff-memory-1).

Verdict
-------

SIGNOFF FAIL with 30 checks passed and one failed, ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mvr2: run once with --record, and commit it

Every other check passed, among them DRC (0 markers), LVS, routing,
antennas, equivalence, the RTL check, electrical (the spare clusters' tie
nets of 58 loads draw no fanout limit), clocks, constrained and the frozen
check against release 1.1's ports, pins, pin order and outline (4 of 4). The
record row is left until the layout of the release is settled, since every
rebuild changes the figures that it holds.

Against release 1.1
-------------------

Release 1.1's figures are those of its run in signoff-memory-1 (the build of
run release-1.2), which equal run release-1.1's.

=================================  =============  =============
Figure (sign-off)                  Release 1.1    Release 2.0
=================================  =============  =============
Setup, func, slow                  0.759 ns       0.718 ns
Setup, func, typical and fast      2.370, 3.012   2.284, 2.955
Setup, shift, slow                 14.704 ns      13.794 ns
Hold, fast (func, shift)           0.0829 ns      0.0828 ns
Hold, slow                         0.342 ns       0.254 ns
Core clock arrival, slow mean      1.500 ns       1.585 ns
Core clock skew (sign-off's)       0.194 ns       0.173 ns
Port register skew, slow           0.118 ns       0.078 ns
IR drop (sign-off's, VDD, VSS)     0.40%          0.38%, 0.40%
Power, busiest line                79.12 mW       80.57 mW
Synthesized cells                  27,951         27,957
Placed cells                       38,567         41,461
Cell area                          657,822 um2    687,442 um2
Utilization                        52.2%          52.9%
Wire length                        2,852,276 um   2,784,954 um
=================================  =============  =============

Causes of the smaller margins
-----------------------------

Shift setup on the ring ports falls by 0.91 ns. The worst path runs from
``ring_in_data[23]`` through the ring node's address decode to
``u_ring.ring_out_data[6]``. Release 2.0 repairs every net to 7 loads, so the
decode's nets that release 1.1 drove with 8 now pass three fanout buffers
(``fanout15767``, ``fanout11156``, ``fanout15825``, 0.88 ns together), and
two ``nor3_1`` gates still drive 55 and 62 fF with slews over 1 ns. The
margin is 13.8 ns of a 40 ns period.

Functional setup falls by 41 ps on the same kind of path as release 1.1's
worst, a line buffer's read data into a table's address behind a hold
buffer (``u_reader.u_lb_bg_odd`` to ``u_reader.u_table_bg``, with a 0.80 ns
delay cell). Its cause within the new placement and tree has not been traced
yet. Hold at the fast corner is unchanged to 0.1 ps, and the slow corner's
hold falls with the new tree but keeps 0.25 ns.

Cell area grows by 4.5%: the 1,120 spares (14,352 um2), the buffers of the
load reserve and a scan-enable tree of groups of 7 instead of 8. Power rises
by 1.8%, most of it in the clock tree (12.6 against 11.4 mW).

Not yet done: the record row, release 2.0's fill and its filled sign-off,
and a rerun of the own checks on this layout other than the spare check.
