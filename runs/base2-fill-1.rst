base2-fill-1: release 2.0 filled, and its timing with the fill as VSS
======================================================================

``make base2-fill`` ran release 1.2's fill stage on run base2-1's layout
(scripts of commit 254577d, 6 min 23 s, 1.0 GiB at most), with Metal1 and
Metal2 fill kept 2 um off the 35 clusters and the revision cells. The same
stage rebuilt release 1.2's fill with the same DEF (04cb044e) before this
run, so the spare keep-out changes nothing where there are no spares.

The fill
--------

The fill holds 666,560 metal shapes (release 1.2: 675,504) and 4,274 Activ
rectangles. The fill check passes (``make check-fill`` on this build, FILL
PASS), and so does the spare check on the filled DEF. Densities from the fill
script's estimate, in percent:

=========  ======  ======  =============
Layer      Before  After   Least window
=========  ======  ======  =============
Activ      32.8    37.1    34.0
GatPoly    23.5    24.1    20.7
Metal1     24.8    44.5    40.3
Metal2     17.6    37.9    27.6
Metal3     20.5    39.5    30.6
Metal4     19.9    40.4    32.1
Metal5     9.2     45.1    39.3
TopMetal1  26.9    45.8    43.9
=========  ======  ======  =============

Timing with the fill as VSS
---------------------------

``make base2-fill-timing`` ran sign-off's parasitics, slack, clocks and
electrical checks on the copy with the fill as VSS (273 s, 5.5 GiB). Slack
and clocks pass. Electrical fails on one pin::

    capacitance/func/slow_1p08V_125C 1 pins over; worst rebuffer1118/X 302.9 fF (at most 300)

``rebuffer1118`` is a ``sg13g2_buf_1`` that repair left driving a long net,
``net1118``. Its wire capacitance is 225 fF without fill and 263 fF with the
fill as VSS, so the net sat near its limit already. Release 1.2's grounded
run had no such net. The fill keeps off clock nets and the nets of the least
slack, but not off nets close to their capacitance limit.

=================================  =============  ===============
Figure (slow corner unless noted)  No fill        Fill as VSS
=================================  =============  ===============
Setup, func                        0.718 ns       0.698 ns
Setup, shift                       13.794 ns      13.530 ns
Hold, fast                         0.083 ns       0.115 ns
Core clock arrival, mean           1.585 ns       1.607 ns
Wire capacitance                   457.6 pF       501.8 pF
=================================  =============  ===============

A second try left more margin in the flow: repair on the global routes kept
30% of each capacitance limit free instead of 20% (a scratch setting, not
committed), and the whole flow and fill ran again. It did not mend the net,
since ``rebuffer1118`` is a buffer of timing repair, which that margin does
not govern, and it cost hold:

=================================  ==============  ==============
Sign-off's timing checks           Margin 20%      Margin 30%
=================================  ==============  ==============
``rebuffer1118``, fill as VSS      302.9 fF        306.1 fF
Setup, func, no fill               0.718 ns        0.779 ns
Setup, shift, no fill              13.794 ns       14.174 ns
Hold, fast, no fill                0.083 ns        0.057 ns
=================================  ==============  ==============

The setting was dropped and the layout built again with the committed
scripts. The miss stays open. The next try is to keep the fill off nets
within a margin of their capacitance limit, or to mend the net on the routed
layout, and the filled configuration's whole sign-off has not been run.
