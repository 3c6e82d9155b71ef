release-2.1-stopped: the first clean build for release 2.1's release run
========================================================================

A second clean clone of commit fb55d14, with ``build/`` a link to an empty
folder, ran ``make eco base2 revision2`` beside the third phase of run
release-2.1, to build release 2.1 for its release run. It built releases 1.0,
1.1 and 2.0 (whose final DEF came out 9acaf667) in 4.5 minutes and then
stopped::

    make: *** No rule to make target 'build/base2/fill/11_fill.def', needed by 'build/revision2/base_check.txt'.  Stop.

The change's base check reads release 2.0's filled DEF and GDS, but only the
targets ``base2-fill`` and ``make signoff-2`` built them, and no file rule
did. The release run that followed in the same command found no layout and
failed every check, so it decided nothing.

Commit 74bd61a gives the top make rules for release 2.0's final DEF and its
filled DEF and GDS, each made by release 2.0's own target when missing. A
fresh clone of 74bd61a then ran ``make revision2`` from an empty build folder
(533 s) and the release run, which passed (run release-2.1).
