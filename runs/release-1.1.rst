release-1.1: release 1.1, commit aa86e0b
=========================================

Release 1.1 is commit aa86e0b. Two clean clones were built side by side, each
with an empty build folder, on 15 cores, beside the project's shared lock so
that sign-off compared it:

- clone A ran ``make signoff``: both releases to their GDS, release 1.0's
  whole sign-off and own checks, then release 1.1's. It started on commit
  009c444 and was brought to aa86e0b while release 1.0's DRC ran, before
  release 1.1's sign-off began. The two commits differ only in the records
  (``runs/``) and the tools' README, and aa86e0b renewed release 1.1's rows
  of ``runs/signoff.csv``, which the record check of that sign-off reads.
  A then ran ``make handoff`` and ``make handoff-compare-eco`` with the
  parasitics of its two sign-off runs.
- clone B ran ``make eco`` and then ``signoff run signoff/mvr_blank.toml
  --release`` on commit aa86e0b.

The clones were made before the message of commit 009c444 was reworded, so
in them the two commits are named bf57922 and 2627d58, with the same trees.

A first pair of clones, set outside the lock's reach, was stopped: sign-off
judged its lock not applicable. A first release run on clone B failed only its
record check (wire length 2.852e+06 against 2.956e+06 um recorded), since
``runs/signoff.csv`` still held the figures of the change's first layout
(run eco-1). Commit aa86e0b recorded the committed layout's figures.

===========================================  ============  ===============================
Run                                          Time          Verdict
===========================================  ============  ===============================
A: ``make signoff``, both releases           7,293 s       SIGNOFF PASS twice, own checks
                                                           pass on both
A: ``make handoff``, ``handoff-compare``     174 s         24 views, ports PASS for both
and ``handoff-compare-eco``
B: ``make eco``                              about 330 s   built, frozen table as committed
B: ``signoff run --release``                 1,190 s       SIGNOFF PASS
===========================================  ============  ===============================

Commits after aa86e0b change documents and records, and rewrite two scripts
without changing what they do: ``flow/eco_cones.py`` (one walk for both kinds
of net values) and ``tools/eco_compare.py`` (the job file's clock and reset
lines from ``tools/eqcheck_job.py``). On the committed change's compare points
the first writes the same patch data and report byte for byte, and both job
writers write the same job files as before.

Both clones and the working build gave the same final DEF of release 1.0, bit
for bit, as release 1.0's own run release-1 did, and the same final DEF of
release 1.1. ``make eco`` checks in each build that the cells added and
removed are those of the committed frozen table.

Sign-off of release 1.1
-----------------------

.. code-block:: text

   B: signoff run signoff/mvr_blank.toml --release
   PASS  lock         1 of 1 items passed
   PASS  crossings    10 of 10 items passed
           qualified/u_ring.u_committed.q: 104 crossings
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
           registers: 5675 of 5675 registers' next states proved equal to the synthesised netlist
   PASS  coverage     3 of 3 items passed
           lines 100 % (696 of 696); branches 99.625 % (266 of 267)
   PASS  mutants      2 of 2 items passed
           all 28 of 30 caught; control 18 of 20 caught
   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes beyond the listed ones
   PASS  ir           2 of 2 items passed
           drop/VDD 0.37358 %, drop/VSS 0.39767 % (at most 1.6)
   PASS  lvs          12 of 12 items passed
           top/mvr: compared 175328 instances, 39523 nets and 279 ports
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        8 of 8 items passed
           cells_added 2121 (at most 2500); cells_removed 1962 (at most 2300); nets_rerouted 5617 (at most 6500)
           cells_moved 0 (at most 0); cells_resized 0 (at most 0); bench_line_cycles 1234 (at most 1250)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mvr_blank: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   A: make signoff
   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
           drc deck: ran 862 KLayout rules (3,411 s)
   SIGNOFF PASS mvr_blank: 31 passed; not applicable: rebuilt, levels, faults
           drc deck: ran 862 KLayout rules (3,480 s)
           lvs top/mvr: compared 175328 instances, 39523 nets and 279 ports
           antenna: 0 nets break an antenna rule

Release 1.0's run in clone A read the figures of run release-1 again: the same
slack, 175,298 instances, 39,364 nets and 279 ports in LVS, and 0 DRC markers
over 862 rules.

Before and after
----------------

Sign-off's slack in ns, setup then hold, release 1.0 from run release-1 and
release 1.1 from this run. TNS is 0 everywhere.

========  =======  ===================  ===================
Mode      Corner   Release 1.0          Release 1.1
========  =======  ===================  ===================
func      slow     0.759 / 0.347        0.759 / 0.342
func      typical  2.373 / 0.203        2.370 / 0.203
func      fast     3.013 / 0.083        3.012 / 0.083
shift     slow     14.925 / 0.347       14.704 / 0.342
shift     typical  17.368 / 0.203       17.265 / 0.203
shift     fast     18.690 / 0.083       18.631 / 0.083
========  =======  ===================  ===================

The worst setup paths in func mode are release 1.0's: a line buffer's read
into a table's address at the slow corner, and lane 2's view_ready into its
queue's head register at the typical and fast ones, 0.003 and 0.001 ns
shorter of slack because the change copied that register's cone. The thinnest
hold, from the line writer's address
to a line buffer's write address at the fast corner, is 0.082922 ns in both.
The slow corner's hold falls by 5 ps, on a lane's background warp register
into its window's data input, a path that the change does not touch; the
router moved wires beside it. The ring ports lose up to 0.22 ns of setup in
shift mode, as ``runs/eco-1.rst`` explains.

Own checks of release 1.1
-------------------------

``make eco-checks`` in clone A, on the parasitics and drop output of its
sign-off run:

.. code-block:: text

   chain 0: length 421, first known value after 421 edges, 0 of 738 bits wrong
   chain 6: length 858, first known value after 858 edges, 0 of 301 bits wrong
   SCAN PASS: 8 chains
   RESET PASS: 19 outputs known after the reset
   slow   core_clk    5167     24   1.495   1.818   0.323   0.465  insertion 3, skew 0.6
   fast   core_clk    5167     24   0.669   0.832   0.163   0.226  insertion 3, skew 0.6
   slow   ring_clk     421      0   1.051   1.109   0.058   0.158
   clock skew: PASS
   VDD: worst drop 5.60 mV, 0.467% (limit 2%)
     Metal1       0.4097 mA/um (limit 0.700)
     Metal5       0.7131 mA/um (limit 1.400)
     TopVia1      0.2270 mA/cut (limit 0.980)
     TopMetal1    1.3538 mA/um (limit 10.500)
   VSS: worst drop 5.96 mV, 0.497% (limit 2%)
     Metal1       0.5111 mA/um (limit 0.700)
     Metal5       0.5966 mA/um (limit 1.400)
     TopVia1      0.1456 mA/cut (limit 0.980)
     TopMetal1    1.3961 mA/um (limit 10.500)
   power grid: PASS
   SRAM inputs: 14 SRAMs, 538 flip-flops or latches in their fan-in, 0 with a live asynchronous reset or set

=================================  ===================  ===================
Figure at 1.25 x peak              Release 1.0          Release 1.1
=================================  ===================  ===================
Drop, VDD / VSS                    0.464% / 0.494%      0.467% / 0.497%
Metal1, VDD / VSS (mA/um)          0.328 / 0.509        0.410 / 0.511
Metal5, VDD / VSS (mA/um)          0.710 / 0.596        0.713 / 0.597
TopVia1, VDD / VSS (mA/cut)        0.227 / 0.145        0.227 / 0.146
TopMetal1, VDD / VSS (mA/um)       1.344 / 1.387        1.354 / 1.396
Taps, worst (mA)                   21.85                21.98
Current a rail (mA)                82.1                 82.4
=================================  ===================  ===================

Via1 to Via4 stay below 0.05 mA/cut. ``runs/release-1.1-drop.png`` maps the
drop at 1.25 times the peak (``make handoff`` in clone A), and
``runs/release-1.1-eco.png`` the cells that the change added (red) over the
base's layout (``make eco-picture``): the five queues at the lanes' east ends,
the ring node's read logic in the north-west and a few cells of the core's
blank path. The VDD rail beside the tap at
x = 1,825.56 carries 25% more than before, because new cells of lane 2's
output queue sit in the rows beside it. The core clock's insertion and skew
did not change, and it gained one sink (5,167). The ring clock gained the
two new ring flip-flops, and its insertion rose by 15 ps.

The views of release 1.1 passed their port check, and its LEF equals release
1.0's but for the header line that names the DEF. The Liberty models agree
with the block's own timing as release 1.0's do: within 0.09 ns of slack for
every group but the resets, where the models carry the test bypass.

What was not run
----------------

The kit's density rules were not run on release 1.1; release 1.0 fails them
without fill (run density-1), and the change adds no fill. The SRAMs are black
boxes in DRC and LVS. The release run left out the kit's extra DRC rules, as
sign-off does for a release of over 10,000 cells, and ``make signoff`` ran
them.
