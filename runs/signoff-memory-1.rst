signoff-memory-1: time and memory of each sign-off run of release line 1
========================================================================

Run release-1.2 started the three whole sign-off runs, release 1.2's timing
with the fill as VSS and the kit's filler side by side, and left 4 GB of the
machine's 47 GiB free, so release 1.0's run was stopped. Before choosing a
schedule we measured each run alone on the build of run release-1.2 (a clean
checkout of 975a1db), with ``scripts/usage.py`` wrapped round the command. It
samples every 2 s the resident memory of the run's whole process tree and the
machine's available memory, and keeps the peak and the processes that made
it. The resident figures of a tree count shared pages once in each process,
so they err on the high side.

How the runs went
-----------------

The runs went two at a time: ``mvr.toml`` beside ``mvr_fill.toml``, then
``mvr_blank.toml`` from the moment ``mvr.toml`` ended, and the grounded
timing and the kit's filler (``make -j2 fill-chip-check``) from the moment
``mvr_fill.toml`` ended. Other work shared the machine: the flow and trial
of release 2.0 (run base2-trial-1), two rebuilds of release 1.0 and, beside
the second pair, release 2.0's first whole sign-off run. The wall times are
therefore times under load, and the least free memory includes that work.

Each whole run failed its lock item and nothing else new: the lock gained
release 2.0's two limits files after 975a1db, and an old checkout lacks
them. Otherwise the verdicts were those of run release-1.2 (release 1.2 open
on TM2.c alone).

========================  =======  ==========  ===========  ================================================  ===========
Run                       Wall s   Peak GiB    Peak at s    Heaviest at the peak, GiB                         Largest
                                                                                                              process
========================  =======  ==========  ===========  ================================================  ===========
``mvr.toml``              3,676    12.44       1,888        DRC decks 7.76, sign-off's Python 4.69            5.09
``mvr_blank.toml``        3,914    13.49       1,310        Python 5.62, DRC decks 6.8, extraction 1.08       6.03
``mvr_fill.toml``         4,053    15.79       1,503        DRC decks 7.99, Python 6.76, extraction 1.04      7.61
``mvr_fill_grounded``     351      5.36        214          static timing 5.21                                0.95
kit's filler, 2 tiles     1,199    5.82        90           KLayout filler 5.33                               3.72
========================  =======  ==========  ===========  ================================================  ===========

The machine's least available memory was 19.71 GiB during the first pair and
16.31 GiB during the second, with release 2.0's sign-off run (13.51 GiB at
its peak) beside it.

Schedule
--------

All five at once add up to 52.9 GiB, more than the machine holds, which is
what run release-1.2 met. We keep a quarter of the machine (12 GiB) in hand,
so the runs of one phase may peak at 35 GiB together, and the thread counts
stay those of the flow (8) and of the filler (``-j2``):

- Phase 1: ``mvr.toml`` and ``mvr_blank.toml`` side by side, 25.9 GiB if
  their peaks meet.
- Phase 2: ``mvr_fill.toml``, the grounded timing and the kit's filler side
  by side, 27.0 GiB if their peaks meet.
- Then the own checks of the three releases, one after another.

From the wall times above, with about 16 minutes of builds (run
release-1.2), the line should take about two and a half hours, well inside
four and a half. ``make signoff-1`` runs it so and keeps a usage record of
each part and of the whole in ``build/signoff/usage``.

Release 2.0's first whole run took 3,886 s and 13.51 GiB, about what
``mvr_blank.toml`` takes, so its line can run its two configurations in the
same way.
