release-1.2-2: the second release run of 1.2, out of memory
=============================================================

The second release run of 1.2: ``make signoff SIGNOFF_ARGS=--release`` once,
as one command, on a fresh clone of commit 1aee2e3 with an empty build folder,
with the four runs of the sign-off command side by side at three jobs each, as
the target then had them. It was stopped by hand after 70 minutes, because the
grade's run had already lost a check and could not end in SIGNOFF PASS.

What it did
-----------

The four databases were built again in about 11 minutes with the DEF MD5 sums
of release 1.1 and of the grade (frozen ``623de11b3379650b309ef533f674ba45``,
kit-update ECO ``6dbc621f2e753ff035bdaafbd7c22032``, reset ECO
``3c4a7d375674a4b740df9142cdc777d6``, grade
``8bf6dc03a2f9e64e27b432da45409b47``), and every own check passed on all four,
with the figures of run release-1.2-1 (for the grade: scan 8 of 8, unknown
outputs 0, utilization 46.80%, SLVT 0.00%, insertion 302.4 ps and skew 25.1 ps
at SS, idle 14.0% at SS, banned 0 of 49,311, 0 differences against the 1.1
DEF, routed netlist EQUIVALENT with scan enable at 0).

What failed
-----------

About 58 minutes into the sign-off runs, the grade's ``routing`` check ended
in ERROR, 5 of 6 items passed::

    ERROR routing      5 of 6 items passed, 3595 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 46 STEP 2428 ;

The kernel log of the machine names the cause, the out-of-memory killer::

    Out of memory: Killed process 863 (openroad.bin) total-vm:7673532kB, anon-rss:7276008kB, ...

Read from the process table a minute later: each of the four sign-off runs held
4.2 to 5.3 GB itself, the routing check of each starts a router of 5 to 7.3 GB
for a tile, and each constraint audit and timing session held about 2 GB,
against 47 GB in the machine and no swap. Four runs side by side, all reaching
their routing check at about the same time, overran it. The other three runs
had passed every check that had ended by then (the frozen design's routing
check among them).

Fix
---

``make signoff`` now runs the four configurations two at a time, at six jobs
each, the grade first since its run is the longest, while the own checks take
the other three threads (commit d9046c1). Two runs with a router each and
their audits stay under about 30 GB. The sign-off command and its checks are
unchanged. The next release run is the same command on the new commit.
