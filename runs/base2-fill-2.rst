base2-fill-2: release 2.0 filled, with the fill kept off nets near their capacitance limit
==========================================================================================

Run base2-fill-1 left one electrical miss in release 2.0's timing with the
fill as VSS: ``rebuffer1118/X``, a ``sg13g2_buf_1`` of timing repair, drove
302.9 fF against its 300 fF limit, since the fill added 38 fF to the wire of
``net1118``. Its margin was gone before the fill: the fill's keep-outs held
clock nets and the nets of the least setup slack clear, but not nets loaded
close to their driver's limit.

The change
----------

The fill's keep-out stage now also reads the timer's report of every driver
against its capacitance limit (``report_check_types -max_capacitance`` on
the flow's own extraction of the unfilled layout, read back line by line; a
line it cannot read stops the stage). Each net loaded to ``FILL_CAP_RATIO``
of its limit or more joins the kept-clear nets as kind ``load``, so the fill
keeps 2 um off its wires on their layer and 1 um clear across them on the
layers above and below, as for the clock and critical nets.

The ratio is 0.7, from these figures:

- The flow's own extraction reads ``rebuffer1118/X`` at 234.2 fF of 300
  (0.78), where sign-off's read 265 fF without fill: the flow's figure is
  about 12% low on this net.
- The fill as VSS adds a fifth to many nets (run fill-2: median +4.8%, 90th
  percentile +19.5%), and 17% to this one.
- A net at 0.7 of its limit on the flow's figure is thus at about 0.79 on
  sign-off's, and stays under the limit with up to 26% added by the fill.

On release 1.1's final layout no net reaches 0.7 (the highest,
``eco_max_cap13582``, is at 0.68), so release 1.2's keep-outs and fill are
unchanged. ``make fill`` on this build gave release 1.2's final DEF again
(sha256 04cb044e). On release 2.0 one net joins, ``net1118``, with 66 wire
shapes. The fill check reads the new kind too, since its net-margin rule
covers the ``load`` nets. The fill case in ``tests/cases/fill`` gained a
near-limit wire and a bad input that puts a Metal2 rectangle under it
(``load_net``), which the check rejects.

The fill
--------

``make base2-fill`` on run base2-1's layout (final DEF 9acaf667, rebuilt
bit for bit by the committed scripts) gave a filled DEF of sha256 e34c9056
with 666,043 metal shapes (base2-fill-1: 666,560) and 4,274 Activ
rectangles. Densities moved by at most 0.1 point; from the fill script's
estimate, in percent:

=========  ======  ======  =============  ================
Layer      Before  After   Least window   Greatest window
=========  ======  ======  =============  ================
Activ      32.8    37.1    34.0           39.7
GatPoly    23.5    24.1    20.7           28.0
Metal1     24.8    44.5    40.3           48.5
Metal2     17.6    37.9    27.6           42.5
Metal3     20.5    39.5    30.6           43.5
Metal4     19.9    40.3    31.9           44.6
Metal5     9.2     45.0    39.3           50.2
TopMetal1  26.9    45.8    43.8           46.9
=========  ======  ======  =============  ================

Timing with the fill as VSS
---------------------------

``make base2-fill-timing`` (sign-off's parasitics, slack, clocks and
electrical checks on the copy with the fill as VSS) passed electrical (19 of
19 items), parasitics (3 of 3) and slack (39 of 39). The worst capacitance
is now an SRAM output, ``u_reader.u_table_fg.u_macro/A_DOUT[10]``, at
49.8 fF of 64 fF; ``rebuffer1118/X`` is below that ratio. Worst slack from
the run's setup and hold reports, in ns, TNS 0 throughout:

==============  ==================  ==================  =================  =================
Mode, corner    Setup, fill-1       Setup, fill-2       Hold, fill-1       Hold, fill-2
==============  ==================  ==================  =================  =================
func slow       0.698               0.699               n/r                0.326
func typ        n/r                 2.187               n/r                0.235
func fast       n/r                 2.899               0.115              0.115
shift slow      13.530              13.530              n/r                0.326
shift typ       n/r                 16.506              n/r                0.235
shift fast      n/r                 18.191              n/r                0.115
==============  ==================  ==================  =================  =================

"n/r" marks a figure that run base2-fill-1 did not record. The keep-out
changed the timing by at most 1 ps where both runs have a figure.
