mvr4-trial-1: first synthesis, trial placement and trial tree of release 4.0
============================================================================

Release 4.0's RTL (commit 6bd627a) puts the register groups that hold
through the busiest line behind gates of the clock-gate wrapper: each row of
16 bits of the eight valid maps, each entry of the four output queues, each
lane's pass settings, and in the core control the settings copy, the
counters and the counter snapshot. The flow ran with release 2.0's stages
and the settings of ``mvr4/mvr4.mk`` (``make mvr4``).

Synthesis
^^^^^^^^^

Synthesis against the slow-corner Liberty gave 26,977 standard cells
(release 2.1: 27,951), 5,671 registers as before, and 179 clock gates
(release 2.1: 24). Its own estimate met the clock with 0.18 ns to spare,
with the latest path ending at a valid-map row gate's enable.

.. csv-table::
   :header: Unit, Cells 2.1, Cells 4.0, Gates 2.1, Gates 4.0

   each lane (4), "6,150 to 6,200", "5,901 to 5,967", 1, 39
   core control, 798, 805, 0, 3
   line reader, 933, 926, 1, 1
   ring node, "1,009", "1,017", 19, 19
   line writer, 403, 403, 0, 0
   total, "27,951", "26,977", 24, 179

A lane's 39 gates are its own gate, 32 map rows, 5 queue entries and its
pass settings. The gates were accepted on the way through the flow. The
equivalence of the placed netlist with the RTL passed (``make equivalence``
on ``build/mvr4/flow``, EQUIVALENT, exit 0, 7.6 s). The scan swap gave all
179 gates a test enable on the buffered ``scan_en`` tree, checked in the
final netlist, and the 35 spare gates have theirs tied low. Sign-off's
equivalence and crossings checks are judged in run mvr4-pass-1.

Placement and tree
^^^^^^^^^^^^^^^^^^

Placed with ideal clocks, scan flip-flops, gates, OCV and uncertainty, the
functional setup slack at the slow corner is +0.906 ns (10% of the period),
from the core reset synchronizer to the reader's E0 flag. Utilization is
51.9%. After the tree the slack is +0.707 ns. The trial tree's hold into
every SRAM input at the fast corner (``make mvr4-sram-hold``, K3) is::

    == func
    SRAM hold: 698 of 698 macro input pins timed, 0 under 0.083 ns, 3318 held by tie cells
        0.101 ns  g_lane[0].u_lane.u_background_window.u_macro/A_DIN[7] from g_lane[0].u_lane.u_background_warp.color[7]$_SDFF_PP0_/Q
        ...
        0.100 ns  u_reader.u_table_bg.u_macro/A_DIN[13] from u_control.table_write_data[13]$_SDFFE_PP0P_/Q
    SRAM hold: worst 0.100 ns, floor 0.083 ns

and the same in shift mode. The pin registers stayed on their macro's clock,
so the repair's 0.1 ns margin stands at every macro.

Power estimate
^^^^^^^^^^^^^^

Sign-off's power check on the trial's detailed route
(``make mvr4-power-estimate``) gives 67.22 mW. It is an estimate: the layout
is not the final one. The picture is its power density in 10 um squares, on
the colour scale of run power-1's map, so that the two compare directly.

.. image:: mvr4-trial-1.png
   :alt: Power density of release 4.0's trial in the workload's busiest line

.. csv-table::
   :header: Kind, Release 2.1 (mW), Trial (mW)

   SRAM macros, 35.460, 35.460
   clock-tree buffers, 12.591, 8.511
   clock gates, 0.032, 0.343
   registers, 26.695, 16.936
   combinational cells, 4.927, 5.073
   hold delay cells, 0.549, 0.586
   spare cells, 0.317, 0.310
   total, 80.572, 67.219

The 13.35 mW saved are more than the budget's 10.9 mW. The registers gave
9.76 mW and the clock buffers 4.08, since the leaves below the row gates now
run only when a row opens. The gates cost 0.31 mW. Nothing in the trial
called for an RTL change, so the full pass followed on the same RTL.
