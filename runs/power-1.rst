power-1: where release 2.1's power goes
=======================================

Release 4.0 must bring the workload's busiest line from release 2.1's
80.57 mW to at most 72.5 mW, so we first split that figure by unit and by
kind of cell. Release 2.1's final layout was rebuilt from the committed
scripts (DEF e1b0dd71, as recorded) and sign-off's power check was run on it
alone (``make power-breakdown-mvr21``). It read 80.572 mW, the recorded
figure, in 80 s. ``scripts/power_breakdown.py`` then read the check's
per-instance power and the activity that it was computed with. Cells that
the layout added at the top (clock and repair buffers) count to the unit
that they drive, and those driving several units count as shared.

.. image:: power-1.png
   :alt: Power density of release 2.1 in the workload's busiest line

The map shows power density in 10 um squares, blue to red, with each
macro's power spread over its outline. The lanes' logic between the window
columns and the line reader's column on the west edge are the hot spots.

Power by kind, in mW:

.. csv-table::
   :header: Kind, Release 2.1

   SRAM macros, 35.460
   clock-tree buffers, 12.591
   clock gates, 0.032
   registers, 26.695
   combinational cells, 4.927
   hold delay cells, 0.549
   spare cells, 0.317
   total, 80.572

By unit, each lane takes 13.86 to 14.50 mW (macros 5.0 to 5.5, registers 5.4
to 5.9, clock buffers 2.1 to 2.5), the line reader 18.47 mW (14.30 of it in
its six macros), the core control 1.65, the line writer 0.52 and the ring
node 0.30. The trunk and other cells shared by several units take 1.78 mW,
and the spare clusters 0.82 with the clock buffers that feed their
flip-flops.

Of the 5,671 register bits, 984 are clocked in the window but never change
(4.45 mW), and 2,675 more change on fewer than one clock in sixteen
(10.40 mW). The largest groups, from ``build/power/mvr21.txt``::

    register                                              bits  held  mostly  clock MHz  held mW  with mostly mW
    g_lane[0].u_lane.u_compositor.u_foreground_map.valid   256     8     248      114.2   0.0398          1.0611
    g_lane[1].u_lane.u_compositor.u_foreground_map.valid   256     1     255      114.2   0.0049          1.0474
    ...  (six more maps, 0.91 to 1.05 mW each)
    u_control.lane_shift                                    32    32       0      115.0   0.1621          0.1621
    u_control.lane_offset                                   32    32       0      115.0   0.1615          0.1615
    g_lane[1].u_lane.u_queue.entry[2]                       26    26       0      114.2   0.1383          0.1383
    ...  (entries 1 to 4 of every lane, 0.11 to 0.14 mW each)
    u_control.lane_border                                   24    24       0      115.0   0.1229          0.1229
    u_control.table_write_data                              16    16       0      115.0   0.0874          0.0874
    u_control.snapshot_frame_count                          16    16       0      115.0   0.0811          0.0811
    u_control.frame_count                                   16    16       0      115.0   0.0792          0.0792
    u_control.overrun_count                                 16    16       0      115.0   0.0791          0.0791
    g_lane[0].u_lane.scan_shift                              8     8       0      114.2   0.0426          0.0426

The eight valid maps (2,048 flip-flops, 7.87 mW) are the largest item: each
bit is set once and cleared once a line, but every bit is clocked on every
cycle. Queue entries 1 to 4 of each lane (416 bits, 2.00 mW) never change,
since with view ready high every pixel is written at the tail and the tail
stays. The core control's copies of the settings and its counters (202 bits,
1.03 mW) and the lanes' pass settings (84 bits, 0.41 mW) hold for the whole
line. The macros' 35.46 mW are accesses that the line needs, and nothing
found here changes them. The budget that follows from these figures is in
the plan, section "Release 4.0: the four-view block at lower power".
