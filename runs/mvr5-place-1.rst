mvr5-place-1: trial placement of the derivative
===============================================

The derivative was placed with its own settings (``make mvr5-place``,
commit 404f4c7): the die of 2,785.92 by 1,742.58 um that the floorplan
script sized from the synthesized area, five strips of 343.98 um, the spare
clusters, scan flip-flops and chains, the taps in the logic channels of
strips 3 and 4 with their keep-outs, and each lane held to its strip for the
first placement. Timing is at the placed stage with ideal clocks, OCV
derates and the setup uncertainty of 3%, from ``make mvr5-stage-reports``:

======================  =========  ================================================
Check                   Slack ns   Worst path
======================  =========  ================================================
func setup, slow        0.819      core reset synchronizer to lane 0's compositor
func hold, fast         -0.270     lane 3's warp color to its window's A_DIN,
                                   before hold repair
shift setup, slow       14.459     ring_in_data[17] to ring_out_data[0]
======================  =========  ================================================

Setup is met by 9% of the period before the tree, so the full pass could go
ahead without an RTL change. The placement holds 46,435 cells at 52.0%
utilization of the core.

The two paths that a fifth lane stretches were measured first
(``make mvr5-trial-paths``, ``scripts/trial_paths.tcl``). The E2 stream
registers along the column's east side fan out to the E3 registers of all
five lanes, and each lane's room flag comes back to the reader's issue
logic:

======  ===========================  ===========================
Lane    E2 stream to the lane, ns    Room flag to the reader, ns
======  ===========================  ===========================
0       3.126                        4.043
1       3.448                        4.588
2       3.094                        4.478
3       3.132                        4.800
4       3.598                        3.813
======  ===========================  ===========================

Every path on the line buffer to window route keeps over 3 ns, so the
five-cycle pipeline stays as it is, with no copied E2 registers. The room
gather keeps 3.8 ns, so it takes no register either, and the test with every
view_ready held low that a register would need was not written. In lanes 0
to 3 the worst E2 path is the stream valid bit into the lane's source
counter. In lane 4, the farthest strip, it is a data bit into its E3
register (stream_backward[64] to source_word[64]).

A first trial on the same netlist, with the tap rows still at fixed fractions
and no keep-outs, gave 0.558 ns of setup and 2.510 to 3.098 ns on the E2
paths. The later floorplan settings moved the cells but did not change the
conclusion.
