mvr4-mutants-1: coverage and mutants on release 4.0's RTL
=========================================================

Sign-off's lock, design, bench, coverage and mutant checks ran on the
patched RTL of commit 6bd627a twice: with the configuration's own draw, as
every sign-off run of ``signoff/mvr4.toml`` repeats it, and with a second
draw (``--seed 2``) to reach more of the gated logic. No layout is involved.

.. code-block:: text

   coverage lines     pass 100 % (at least 90), 697 of 697 covered
   coverage branches  pass 98.496 % (at least 90), 262 of 266 covered; not mvr_core_control.sv:247 (else), ...
   mutants all        pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   mutants control    pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Three of the four missed branches are new: the hold arms of the core
control's settings copy, counters and snapshot, which run only while
scan_en opens every gate. The fourth is the reset synchronizer's test-mode
arm. The first draw's survivors are the four known since releases 1.0 and
1.1. Its mutant that holds a valid-map row gate's enable at 1 was proved
equivalent, since the row's data path then keeps the same value.

The second draw also caught 28 of 30 and 18 of 20. Its survivors:

.. code-block:: text

   3,all,survived      mvr_lane_queue.sv:56: view_sof stuck at 1 in '{view_sof, view_eol, view_data} <= ...'
   10,all,survived     mvr_reset_sync.sv:24: u_vid_reset.rst_n stuck at 1 in 'test_mode ? rst_n : sync'
   108,control,survived  mvr_lane_compositor.sv:329: data_eol is never reset
   110,control,survived  mvr_ring_node.sv:353: u_ring.load_acknowledge is never reset

The first changes view_sof only while view_valid is low, where the
interface leaves it free, and the third leaves data_eol unreset, which
reloads during the reset flush and is not read while data_valid is low, so
no output shows either. The second is the test-mode arm. The fourth holds
the ring node's load acknowledge high through a ring reset, which the
interface's reset rules forbid. A new step of the pair's unit bench, "ring
reset during a load" (commit 8360ea9), now fails on it: a COMMIT at the
third ring edge after the release is refused. The case
``load_acknowledge_unreset`` in ``make unit-benches-cases`` (CI) plants it in
release 2.1's RTL and requires that failure. Sign-off's mutant check does
not run the unit benches, so a new draw would still count it as surviving.
