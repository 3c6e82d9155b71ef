release-2.0-stopped: a first clean run of make signoff-2, stopped in its builds
===============================================================================

A clean clone of commit 6f74f7d started ``make signoff-2``. Six minutes in,
while it was building release 2.0's fill, we found that ``runs/signoff.csv``
held no rows for ``mvr2_fill``. The filled configuration's record check would
then have failed, as release 2.0's did in run base2-1::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mvr2: run once with --record, and commit it

We stopped the run before any sign-off run began, since a clean run must be
of one commit. A partial record run on the filled layout of the working build
(final DEF e34c9056, the same as the clean build gives) wrote the rows::

    signoff run signoff/mvr2_fill.toml --record --only bench,size,placement,routing,power,ir,slack,exceptions,constrained,goals
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL mvr2_fill (not signed off): 10 passed; not applicable: record; ...

The rows equal release 2.0's (setup 0.718 ns, hold 0.083 ns, cell area
687,442 um2, power 80.57 mW), since the fill adds no cell, net or wire. They
were committed as 5fde748, and run release-2.0 started again from a clean
clone of that commit. Its record check passed (18 of 18 items).
