line1-1: make signoff-1 from a clean checkout
=============================================

A clean clone of commit 72eb6b6, beside the lock, with ``build/`` a link to
an empty folder, ran ``make signoff-1`` on the 15-core, 47 GiB machine. The
target built releases 1.0, 1.1 and 1.2, ran their sign-off in the two phases
of run signoff-memory-1, and then every own check. No run was stopped or
repeated by hand.

Verdicts
--------

::

    == mvr
    SIGNOFF PASS mvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == mvr_blank
    SIGNOFF PASS mvr_blank: 31 passed; not applicable: rebuilt, levels, faults
    == mvr_fill
    OPEN  drc          3 of 4 items passed, 3837 s
    SIGNOFF OPEN mvr_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

Release 1.2's one open item is ``rule/TM2.c``, the row of ``signoff/pending``.
The timing with the fill as VSS passed its four checks, the kit's filler
added nothing inside the block on any layer but TopMetal2 (metal step and
all eight front-end tiles), and every own check passed on all three
releases: scan shift through the eight chains, the four-state reset, clock
insertion and skew, the grid at 1.25 times the peak, the SRAM input
registers, the fill check and every bad-input case. The target exited 0.

The builds gave the released layouts bit for bit: final DEFs f8771c88
(release 1.0), 6dc3082f (release 1.1) and 04cb044e (release 1.2).

Time and memory
---------------

============================  =======  =========  ==========================
Part                          Wall s   Peak GiB   Least free memory, GiB
============================  =======  =========  ==========================
Builds to the three GDS       670
Phase 1: ``mvr.toml``         3,493    12.29      18.57
Phase 1: ``mvr_blank.toml``   3,507    13.57      18.49
Phase 2: ``mvr_fill.toml``    3,848    15.97      30.30
Phase 2: grounded timing      343      5.36       31.00
Phase 2: kit's filler         1,142    5.52       30.30
Own checks                    168
Whole target                  8,195    25.85      18.56
============================  =======  =========  ==========================

The whole line took 2 h 17 min, inside the four and a half hours allowed.
The machine's least free memory, 18.56 GiB of 47, came in phase 1 and
counts other work beside the run: the release 2.0 flow, its fill and two
timing runs of about 5.5 GiB each (runs base2-fill-1). Phase 1's two runs
together peaked at 25.85 GiB, 55% of the machine, against the 35 GiB that
the schedule allows.

The wall times are 5 to 10% below those of run signoff-memory-1, which ran
beside more work.
