release-1: release 1.0, commit 1fa5309
=======================================

Release 1.0 is commit 1fa5309. Two clean clones of it were built side by
side, each with an empty build folder, on 15 cores:

- clone A ran ``make signoff`` (every stage to the GDS, the whole sign-off
  run into ``build/signoff/mvr`` and the own checks), then ``make handoff``
  and ``make handoff-compare`` with ``HANDOFF_SIGNOFF=build/signoff/mvr``,
  so that the views come from that run's parasitics and drop analysis;
- clone B ran ``make gds`` and then ``signoff run signoff/mvr.toml
  --release``.

Both clones built the same final DEF, bit for bit, as did the working build
of commit 026907b, on which run record-1 recorded ``runs/signoff.csv`` with
sign-off's bench, size, placement, routing, power, ir, slack, exceptions,
constrained and goals checks (``--record``, 7 min 41 s). The release runs'
record check compares against those figures.

===========================================  ============  ===============================
Run                                          Time          Verdict
===========================================  ============  ===============================
A: ``make signoff``                          4,128 s       SIGNOFF PASS, own checks pass
A: ``make handoff``                          101 s         12 views, ports PASS
A: ``make handoff-compare``                  13 s          compared
B: ``make gds``                              155 s         built
B: ``signoff run --release``                 1,550 s       SIGNOFF PASS
===========================================  ============  ===============================

Sign-off
--------

.. code-block:: text

   B: signoff run signoff/mvr.toml --release
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
           lvs top/mvr: compared 175298 instances, 39364 nets and 279 ports
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed
           bench_line_cycles 1234 (at most 1250); die_area_um2 4.2009e+06 (4.19e+06 to 4.223e+06)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   A: make signoff
   PASS  drc          3 of 3 items passed, 3897 s
           deck: ran 862 KLayout rules (the kit's extra rules included)
           note: density was not checked
   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two sign-off runs read the same figures. The release run left out the
kit's extra DRC rules, as sign-off does for a release of over 10,000 cells,
while ``make signoff`` ran them (862 rules against 590) and found nothing.
Neither checked metal density, and the SRAMs are black boxes in DRC and LVS.
Every check that ``make signoff`` runs on its own bad inputs rejected them.

Slack in ns, functional and shift modes, from the release run. TNS is 0 in
every mode and corner, since no endpoint has negative slack.

========  ==============  ==============  ==============
Mode      Slow, 1.08 V    Typical         Fast, 1.32 V
========  ==============  ==============  ==============
func      0.759 / 0.347   2.373 / 0.203   3.013 / 0.083
shift     14.925 / 0.347  17.368 / 0.203  18.690 / 0.083
========  ==============  ==============  ==============

Each cell gives setup / hold. The worst setup path in the functional mode is
the E1 path, background odd line buffer's data to its table's address; the
worst hold path ends at the foreground even line buffer's write address.

Own checks
----------

.. code-block:: text

   SCAN PASS: 8 chains (419, 107 and 6 x 857 flip-flops)
   RESET PASS: 19 outputs known after the reset
   SRAM inputs: 14 SRAMs, 538 flip-flops or latches in their fan-in, 0 with a live asynchronous reset or set
   corner clock      sinks macros  min ns  max ns skew ns
   slow   core_clk    5166     24   1.495   1.818   0.323
   typ    core_clk    5166     24   0.968   1.192   0.224
   fast   core_clk    5166     24   0.669   0.832   0.163
   clock skew: PASS
   VDD: worst drop 5.57 mV, 0.464% (limit 2%)
     Metal1       0.3276 mA/um (limit 0.700)
     Metal5       0.7095 mA/um (limit 1.400)
     TopVia1      0.2265 mA/cut (limit 0.980)
     TopMetal1    1.3444 mA/um (limit 10.500)
   VSS: worst drop 5.92 mV, 0.494% (limit 2%)
     Metal1       0.5094 mA/um (limit 0.700)
     Metal5       0.5958 mA/um (limit 1.400)
     TopVia1      0.1454 mA/cut (limit 0.980)
     TopMetal1    1.3873 mA/um (limit 10.500)
   power grid: PASS

The grid figures are at 1.25 times the workload's power. Via1 to Via4 stay
below 0.05 mA/cut against 0.28.

Hand-off
--------

.. code-block:: text

   hand-off views in build/handoff: mvr.gds mvr.lef mvr.v mvr_supplies.v mvr_slow.lib mvr_typ.lib
       mvr_fast.lib mvr_slow.spef mvr_typ.spef mvr_fast.spef mvr_func.sdc mvr_shift.sdc
   277 signal bits on the edges east 116, north 92, west 69, supplies VDD VSS; LEF, 3 Liberty models
       and 2 netlists against the DEF
   handoff ports: PASS
   model slack lower (more pessimistic) in 62, higher in 26, equal in 2, timed in one view only in 0
       of the comparisons
   largest optimism of the model: +1.373 ns, shift resets setup at slow

Outside the resets the model is at most 0.007 ns optimistic, and the
clock-to-output delays agree within 0.011 ns. The integration notes give the
comparison by port group and each tap's current at the peak and at 1.25
times it.

The drop map at 1.25 times the peak, VDD drop plus VSS rise, with the taps
marked (VDD white, VSS black), is ``release-1-drop.png``.

Before and after
----------------

=================================  ====================  ==================
Figure                             signoff-2, 7d82882    release-1, 1fa5309
=================================  ====================  ==================
Setup, func slow (ns)              0.776                 0.759
Hold, fast (ns)                    0.047                 0.083
Metal1 at 1.25 x peak, VDD / VSS   0.884 / 0.747         0.328 / 0.509
Metal5 at 1.25 x peak (mA/um)      1.009                 0.710
Drop at 1.25 x peak, VDD / VSS     0.557% / 0.570%       0.464% / 0.494%
Worst tap at 1.25 x peak (mA)      21.6                  21.9
ring_clk pins, x (um)              329 to 1,954          18 to 783
Standard cells after layout        38,097                38,408
Standard-cell area (um2)           660,616               655,670
Mutants caught, all / control      27 of 30 / 18 of 20    28 of 30 / 18 of 20
=================================  ====================  ==================

What stays open is listed in the README.
