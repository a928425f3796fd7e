Runs
====

Every run that decided something, newest last. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps of setup uncertainty; before
the clock tree they use ideal clocks. "Not run" means that the stage was not
reached, so the figure does not exist yet.

==============  =======  ==============  ========  =========  ==========  ========  =======  ============  ========================
run             commit   stage reached   WNS (ps)  TNS (ns)   hold (ps)   overflow  DRC      area (um2)    record
==============  =======  ==============  ========  =========  ==========  ========  =======  ============  ========================
synth-1         (a)      synthesis       +4 (b)    0 (b)      not run     not run   not run  6,730 cells   `synth-1`_
place-1         (a)      placement       -130.3    -14.28     not run     not run   not run  7,799 design  `place-1`_
cts-trial-1     (a)      trial tree      -166.7    -25.64     not run     not run   not run  7,945 design  `place-1`_
synth-2         14fb610  synthesis       +12 (b)   0 (b)      not run     not run   not run  6,500 cells   `synth-2`_
place-2         789d83c  placement       +61.1     0          -8.5        not run   not run  7,508 design  `place-2`_
cts-trial-2     789d83c  trial tree      0 (c)     0          not run     not run   not run  7,637 design  `place-2`_
cts-1           (d)      clock tree (e)  +33.2     0          +12.0       not run   not run  7,810 design  `cts-1`_
route-1         (d)      GDS             +25.4     0          +11.6       0         0 (f)    7,917 design  `route-1`_
route-2         (g)      GDS             +55.2     0          +8.2        0         0 (f)    7,853 design  `route-1`_
route-3         (h)      GDS             +35.7     0          +10.4       0         0 (i)    7,894 design  `route-1`_
route-4         (j)      GDS             +49.7     0          +10.1       0         0 (f)    7,762 design  `route-1`_
route-5         (k)      GDS             +33.8     0          +10.4       0         0 (f)    7,840 design  `signoff-1`_
signoff-1       (l)      sign-off (m)    +33.8     0          +10.4       0         0        7,840 design  `signoff-1`_
route-6         53b914c  GDS             +39.9     0          +10.9       1 (n)     0 (f)    7,847 design  `signoff-1`_
route-7         5506bd9  GDS             +33.0     0          +9.4        0         0 (f)    7,837 design  `route-7`_
signoff-2       (o)      sign-off        +46.4     0          +8.5        0         0        7,837 design  `signoff-2`_
bench-4         994f153  bench (p)       not run   not run    not run     not run   not run  not run       `signoff-2`_
eco-1           2a85740  timing (q)      +18.7     0          +7.5        0         0        7,837 design  `eco-1`_
eco-2           3277475  GDS (r)         +30.1     0          +11.4       0         0        7,892 design  `eco-2`_
signoff-3       b666995  sign-off (s)    +46.4     0          +8.5        0         0        7,837 design  `signoff-3`_
signoff-eco-1   80a78c3  sign-off (t)    +30.1     0          +11.4       0         0        7,892 design  `signoff-eco-1`_
release-1       0c2fc1a  release (u)     +46.4     0          +8.5        0         0        7,837 design  `release-1`_
release-1-eco   0c2fc1a  release (u)     +30.1     0          +11.4       0         0        7,892 design  `release-1`_
reset-eco-1     f69ab9a  GDS (v)         +31.1     0          +11.4       0         0        7,891 design  `reset-eco-1`_
release-1.1     8ed11b2  release (w)     +46.4     0          +8.5        0         0        7,837 design  `release-1.1`_
release-1.1-k   8ed11b2  release (w)     +30.1     0          +11.4       0         0        7,892 design  `release-1.1`_
release-1.1-r   8ed11b2  release (w)     +31.1     0          +11.4       0         0        7,891 design  `release-1.1`_
timing-1ghz-0   6ceb809  timing (x)      -96.0     -22.66     +39.3 (x)   not run   not run  7,891 design  `grade-1ghz-1`_
grade-1ghz-1    814bc90  GDS (y)         +9.1      0          +9.2        0         0        7,962 design  `grade-1ghz-1`_
signoff-1ghz-1  3866b34  sign-off (z)    +20.1     0          +9.2        0         0        7,962 design  `signoff-1ghz-1`_
release-1.2-1   ae949f1  stopped (aa)    not run   not run    not run     not run   not run  7,962 design  `release-1.2-1`_
release-1.2-2   1aee2e3  stopped (ab)    not run   not run    not run     not run   not run  7,962 design  `release-1.2-2`_
release-1.2     d9046c1  release (ac)    +46.4     0          +8.5        0         0        7,837 design  `release-1.2`_
release-1.2-k   d9046c1  release (ac)    +30.1     0          +11.4       0         0        7,892 design  `release-1.2`_
release-1.2-r   d9046c1  release (ac)    +31.1     0          +11.4       0         0        7,891 design  `release-1.2`_
release-1.2-g   d9046c1  release (ac)    +20.1     0          +9.2        0         0        7,962 design  `release-1.2`_
port-reset-1    bb9a678  GDS (ad)        +15.0     0          +9.5        0         0        7,891 design  `port-reset-eco-1`_
port-reset-1-g  bb9a678  GDS (ad)        +9.1      0          +9.2        0         0        7,963 design  `port-reset-eco-1`_
release-1.3-1   cd23b35  stopped (ae)    not run   not run    not run     not run   not run  7,891 design  `release-1.3-1`_
signoff-pr-1    17b3300  sign-off (af)   +31.4     0          +10.2       0         0        7,891 design  `signoff-port-reset-1`_
signoff-pr-1-g  4df4e0b  sign-off (af)   +18.6     0          +9.2        0         0        7,963 design  `signoff-port-reset-1`_
release-1.3     df101b9  release (ag)    +31.4     0          +10.2       0         0        7,891 design  `release-1.3`_
release-1.3-g   df101b9  release (ag)    +18.6     0          +9.2        0         0        7,963 design  `release-1.3`_
port-edge-1     5cbbad2  GDS (ah)        +15.0     0          +9.6        0         0        7,892 design  `port-edge-eco-1`_
port-edge-1-g   5cbbad2  GDS (ah)        +9.1      0          +9.2        0         0        7,964 design  `port-edge-eco-1`_
signoff-pe-1    5cbbad2  sign-off (ai)   +31.4     0          +10.6       0         0        7,892 design  `signoff-port-edge-1`_
signoff-pe-1-g  5cbbad2  sign-off (ai)   +19.2     0          +9.2        0         0        7,964 design  `signoff-port-edge-1`_
release-1.4     eed96da  release (aj)    +31.4     0          +10.6       0         0        7,892 design  `release-1.4`_
release-1.4-g   eed96da  release (aj)    +19.2     0          +9.2        0         0        7,964 design  `release-1.4`_
==============  =======  ==============  ========  =========  ==========  ========  =======  ============  ========================

(a) The working tree before commit 14fb610, whose dispatch buffer still compared
against two history stages and whose resize decision still took the ratio
multiplier and the occupancy adder in the decision cycle.

(b) The synthesis estimate of the layout (wires by fan-out, buffers left to
layout), not a placed figure.

(c) No failing endpoint with the trial tree's propagated clocks; the tree is a
measurement of insertion and skew, not the final tree.

(d) The working tree after commit 29e3274, with the clock-tree, routing and
final stages not yet committed.

(e) The flow's own figures on placement estimates after the tree: setup at the
slow corner, hold at the fast corner. The routed rows give the sign-off's
figures on parasitics extracted afresh, setup at SS and hold at FF.

(f) The detailed router's own check and the sign-off's routing check. The
KLayout DRC deck was not run on this run's GDS.

(g) The working tree after commit 94b52bc, on the same netlist as route-1.

(h) The working tree after commit 4ef8bda, with the netlist synthesized again
from that commit's constraints.

(i) The router's check, and the sign-off's DRC on the GDS: no marker beyond the
rules that stock blocks break (41 of the die's 204 windows), with LVS clean.

(j) The working tree after commit ea925df, with the netlist synthesized again
from that commit's RTL.

(k) On route-4's netlist (RTL of commit ea925df), with the stage scripts held
to OpenROAD's commands, as committed in 628a907 after the run.

(l) route-5's layout, read from a frozen copy; route-5's slack figures are
this run's.

(m) Stopped in the constraint audit when the session ended; every other check
finished, and only the static IR drop failed. Setup at SS and hold at FF as
the sign-off reports them.

(n) One M6 gcell edge one track over the global router's adjusted capacity,
with free tracks left; the detailed route ended with no violation. route-6 is
the frozen outline (die 159.516 x 113.940 um) with chains ending on reset
flops; its own checks all pass (see the README). Its flow figures are the
layout tool's on its own extraction, not the sign-off's.

route-7 is the first layout with the stronger supply grid over the payload
memories, built on a new machine from a clean build folder. Its flow figures
are the layout tool's on its own extraction.

(o) route-7's layout, read from a frozen copy, with the testbench of commit
74a72eb. SIGNOFF PASS; setup at SS and hold at FF as the sign-off reports them.
The run wrote ``runs/signoff.csv`` (the sign-off command's ``--record``).

(p) The sign-off command's bench, coverage, gate-level and mutant checks alone,
on route-7's layout with the later testbench. All passed.

(q) The frozen layout of route-7 under the kit update, with no edit: the
ECO's own timing session on parasitics extracted with the wire capacitance
raised by 12% on M1 to M3 and by 8% on M4 to M7. That session reads setup
about 13 ps below the sign-off command.

(r) The first ECO database of the kit update, on the same raised capacitance,
with the sign-off command's figures from a partial run (corners, parasitics,
slack, electrical, placement, frozen).

(s) ``make signoff`` as one command on a clean checkout with an empty build
folder: synthesis, layout to GDS, the whole sign-off (power and drop at SS)
and every own check. SIGNOFF PASS, all own checks pass. The layout equals
route-7's. The run wrote ``runs/signoff.csv``.

(t) ``make signoff_eco`` on a clean checkout: the frozen layout rebuilt, the
ECO derived from it, the whole sign-off of the ECO's configuration on the
raised wire capacitance, and every own check on the ECO database. SIGNOFF
PASS, all own checks pass. The ECO database equals eco-2's. The run wrote the
``issue_queue_eco`` rows of ``runs/signoff.csv``.

(u) Release 1.0: ``make signoff SIGNOFF_ARGS=--release`` as one command on a
clean checkout with an empty build folder. It rebuilt the frozen layout and
then the ECO, and ran the sign-off command under the release bars and every
own check on each. SIGNOFF PASS for both configurations, all own checks pass,
and both records in ``runs/signoff.csv`` are met. Both layouts equal those of
signoff-3 and signoff-eco-1. The row ``release-1`` is the frozen design,
``release-1-eco`` the ECO.

(v) The reset ECO on the kit update's routed database, built by ``make
reset_eco`` from the code of commit f69ab9a, with the sign-off command's checks
of ``issue_queue_reset_eco`` run in parts (``--only``) and every own check on
its database; all passed. Its area is the utilization check's sum of cells,
taps and macros.

(w) Release 1.1: ``make signoff SIGNOFF_ARGS=--release`` as one command on a
clean checkout with an empty build folder. It rebuilt the frozen layout, the
kit-update ECO and the reset ECO, ran the sign-off command under the release
bars on the three side by side, and every own check on each. The row
``release-1.1`` is the frozen design, ``release-1.1-k`` the kit-update ECO and
``release-1.1-r`` the reset ECO. The first two layouts have the DEF of
release-1.

(x) The routed 1.1 layout timed at 1.000 ns on the kit update's extraction at
SS, as the first step of the 1.0 GHz grade. Hold is the slow corner's.

(y) The 1.0 GHz grade, ``make grade_1ghz``: the 1.1 RTL synthesized and laid
out anew at 1.000 ns on the kit update, with the 1.1 layout's pins. Setup at
SS and hold at FF from ``make grade_timing``, one corner a session.

(z) The sign-off command on the grade's database, all checks, with
``--record``.

(aa) The first release run of 1.2, ``make signoff SIGNOFF_ARGS=--release`` on a
clean checkout with the four configurations side by side, stopped before its
sign-off runs had ended. Its four databases (the first three with the DEF of
release 1.1, the grade with that of grade-1ghz-1) and its own checks were
complete; its figures are in its record.

(ab) The second release run of 1.2, the same command on a clean checkout, with
the four sign-off runs side by side. The out-of-memory killer stopped the
router of the grade's routing check, which ended in ERROR, and the run was
stopped. Its databases and own checks equalled release-1.2-1's. Since commit
d9046c1 the sign-off runs go two at a time.

(ac) Release 1.2: ``make signoff SIGNOFF_ARGS=--release`` as one command on a
clean checkout with an empty build folder. It rebuilt the three databases of
1.0 and 1.1 and the 1.0 GHz grade, ran the sign-off command under the release
bars on the four, two at a time, and every own check on each. SIGNOFF PASS for
all four configurations, all own checks pass, and every record in
``runs/signoff.csv`` is met. The rows ``release-1.2``, ``release-1.2-k``,
``release-1.2-r`` and ``release-1.2-g`` are the frozen design, the kit-update
ECO, the reset ECO and the grade; all four layouts have the DEF of earlier
runs (release-1.1 and grade-1ghz-1). The grade's setup is at 1.000 ns.

(ad) The port-reset ECO of 1.3 on the reset ECO's database at 900 MHz (the first
row) and on the 1.0 GHz grade's (``-g``), from the working tree that commit
bb9a678 holds. Setup and hold are the project's own routed timing at the kit
update's capacitance, since the sign-off command was not run on them here.

(ae) The first release run of 1.3, stopped by the sign-off command because it
was asked to write the new configurations' record under the release bars. The
six databases were built, the four released ones with their DEF MD5 sums, and
every own check passed on both 1.3 databases.

(af) The sign-off command's whole runs of the two 1.3 configurations with
``--record``: SIGNOFF PASS on both, 29 passed each. The grade's setup is at
1.000 ns.

(ag) Release 1.3: ``make signoff SIGNOFF_ARGS=--release`` once on a clean
checkout, SIGNOFF PASS under the release bars on both 1.3 databases (30
passed each, the record compared), every own check passing on each, and the
four released databases rebuilt with their DEF MD5 sums. The ``-g`` row is the
1.0 GHz grade's, with setup at 1.000 ns.

(ah) The edge ECO of 1.4 on the 1.3 database at 900 MHz (the first row) and
on the grade's 1.3 database (``-g``), from the working tree of commit 5cbbad2.
Setup and hold are the project's own routed timing at the kit update's
capacitance, since the sign-off command was not run on them here.

(ai) The sign-off command's runs of the two 1.4 configurations with
``--record``, each in two parts side by side (the checks of the layout, then
the function checks, power and drop with the finished testbench). Every check
that ran passed but goals, which lacked the bench figure in the first part and
did not run in the second. The grade's setup is at 1.000 ns.

(aj) Release 1.4: ``make signoff SIGNOFF_ARGS=--release`` once on a clean
checkout, SIGNOFF PASS under the release bars on both 1.4 databases (29
passed each, the record compared, the lock not applicable in that folder),
every own check passing on each, and the six released databases rebuilt with
their DEF MD5 sums. The ``-g`` row is the 1.0 GHz grade's, with setup at
1.000 ns.

Areas: "cells" is the standard-cell area of the synthesized netlist;
"design" is the placed cell and macro area that the placer reports.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _synth-2: synth-2.rst
.. _place-2: place-2.rst
.. _signoff-1: signoff-1.rst
.. _cts-1: cts-1.rst
.. _route-1: route-1.rst
.. _route-7: route-7.rst
.. _signoff-2: signoff-2.rst
.. _eco-1: eco-1.rst
.. _eco-2: eco-2.rst
.. _signoff-3: signoff-3.rst
.. _signoff-eco-1: signoff-eco-1.rst
.. _release-1: release-1.rst
.. _reset-eco-1: reset-eco-1.rst
.. _release-1.1: release-1.1.rst
.. _grade-1ghz-1: grade-1ghz-1.rst
.. _signoff-1ghz-1: signoff-1ghz-1.rst
.. _release-1.2-1: release-1.2-1.rst
.. _release-1.2-2: release-1.2-2.rst
.. _release-1.2: release-1.2.rst
.. _port-reset-eco-1: port-reset-eco-1.rst
.. _release-1.3-1: release-1.3-1.rst
.. _signoff-port-reset-1: signoff-port-reset-1.rst
.. _release-1.3: release-1.3.rst
.. _port-edge-eco-1: port-edge-eco-1.rst
.. _signoff-port-edge-1: signoff-port-edge-1.rst
.. _release-1.4: release-1.4.rst
