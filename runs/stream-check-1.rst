stream-check-1: the line reader's stream check after a short core reset
=======================================================================

The line reader's assertion ``a_stream_after_read`` compared stream_valid
with read_enable three samples back, and was disabled only while the
domain reset was low. After a core_rst_n pulse over two edges or fewer the
check is enabled again at the edge where the synchronizer releases the
domain reset, while three samples back still holds a read enable that the
synchronous reset cancelled at that same edge. stream_valid was cleared
asynchronously, so the check failed two or three cycles after the release.
The data path was right: the cancelled read never reaches the stream. The
check now holds only when the three samples before were out of reset
(commit 956644a). The property is not synthesized.

The new unit bench ``tests/unit/line_reader_tb.sv`` puts two lanes of
opposite scan direction behind the reader. It runs a plain pass, a pass
with a stalling view_ready, and core reset pulses that fall 3 ns after a
clock edge and span zero to three edges, each followed by a pass of the
same stored line requested in the first cycle after the release. The later
pulses strike while the lanes still send. Its data and pixel checks pass
on both versions of the property. Assertion failures, all of them the
stream check's:

=============================  ===================  ==============
Pulse                          Old property         Mended
=============================  ===================  ==============
One edge, 10 cycles in         2                    0
One edge, 300 cycles in        2                    0
One edge, 700, stalls          0                    0
No edge, 10 cycles in          3                    0
No edge, 300, stalls           3                    0
No edge, 700 cycles in         3                    0
Two edges, 300 cycles in       1                    0
Three edges, 500, stalls       0                    0
One edge, 1,100, stalls        2                    0
No edge, 1,050, stalls         3                    0
Two edges, 1,000 cycles in     0                    0
=============================  ===================  ==============

A two-edge pulse fails too, because this simulator reads the disable
condition after the edge's updates, so the check is enabled at the
releasing edge itself. A three-edge pulse leaves the cancelled read four
samples back, out of the window. A pulse that meets no read (the reader
paused by a full lane at 700 cycles, or done at 1,000) leaves nothing to
compare. ``make line-reader-case`` keeps the old property as its bad input
and fails with 19 assertion failures and every data check passed.

The other properties were read for the same fault. ``a_stream_color`` and
the lane's window write checks are guarded by a stream or stage valid that
the reset clears before they are enabled again. The lane's read checks look
back one sample, to a read that the reset clears at its first edge, and a
read issued at that edge is a real one whose word is valid. The bench runs
all of them, in the reader, the lanes, the compositors, the queues and the
valid maps, and none fails, on release 1.0's sources and on release 4.0's
copy with its gated lanes (``make mvr4-unit-gated``). Hand-made faults were
seen to fail the bench's own checks: a wrong mirror address (data), E1's
valid without its reset (abandon) and a queue head without its reset
(unknown view_valid).

Rebuild
-------

A clean clone of 9e31e9f, before the change, built every release
(``make gds eco fill base2-fill revision2-fill mvr5-fill mvr4-fill``) in
1,257 s into an empty build folder. Every final and filled DEF came out at
its recorded digest: f8771c88, 6dc3082f, 04cb044e, 9acaf667, e34c9056,
e1b0dd71, 0018f20e, d420a391, 39ba9774, 5b85c92a and 7af4b902.

The same command then ran on commit 956644a's sources in that folder, in
51 s. The six syntheses ran again and wrote netlists equal byte for byte to
the ones before, so no later stage ran:

=================  ==========
Synthesis          Netlist
=================  ==========
Release 1.0        9b30de51
Release 1.1        a6588150
Release 2.0        fe108a5c
Release 2.1        5ba92f12
Release 3.0        e6f87efb
Release 4.0        d940912d
=================  ==========

All 430 netlists, DEFs, databases and GDS files in the build folder had
the same sha256 before and after.

Sign-off's design and bench checks ran on all 16 configurations, each from
the mended sources: every one passed, 14 of 14 design items and 13 of 13
bench items. Because a mutant could have been caught only by the old
check's false failures, sign-off's coverage and mutant checks also ran on
the six configurations with RTL of their own. The filled configurations
take their base's RTL and were not run again. Each figure is the one its
release recorded:

=============  ===========  ==============  ===============
Configuration  Lines        Branches        Mutants caught
=============  ===========  ==============  ===============
mvr            100%         99.6%           28 of 30
mvr_blank      100%         99.6%           28 of 30
mvr2           100%         99.6%           28 of 30
mvr21          100%         99.6%           28 of 30
mvr5           100%         99.6%           27 of 30
mvr4           100%         98.5%           28 of 30
=============  ===========  ==============  ===============

Control logic: 18 of 20 in each. No other check ran, and no layout picture
or sign-off excerpt beyond these is recorded, since no netlist or layout
changed.

CI on a clean clone of f7c20e8, which adds the gated unit benches, their
cases and the equivalence case to ``make ci-mvr4``, passed 14 of 14 steps
in 665 s, beside the rebuild above. ``mvr4-unit-gated`` passed both
benches, ``mvr4-unit-gated-case`` saw both faults rejected by their
benches, ``mvr4-rtl-equivalence-case`` found the K1 copy not proved equal
with 16 differing points, all in ``u_control.overrun_count``, and
``line-reader-case`` saw the old property fail that commit's bench 15
times on its line alone.
