release-1.2-1: the first release run of 1.2, stopped
=====================================================

The first release run of 1.2. ``make signoff SIGNOFF_ARGS=--release`` ran once,
as one command, on a fresh clone of commit ae949f1 with an empty build folder
(four threads for each synthesis, layout and ECO stage; three jobs for each of
the four sign-off runs and three threads for the own checks, 15 together). It
built the frozen layout, the kit-update ECO and the reset ECO as release 1.1
did, and then the 1.0 GHz grade (``make grade_1ghz``): the 1.1 RTL synthesized
at 1.000 ns without the kit update's banned cells, and laid out anew on the
kit update with the 1.1 layout's pins. The databases took 11 minutes. The four
runs of the sign-off command then went side by side, with ``--release``, while
the own checks ran in turn on each database. The run was stopped for lack of
time, about 2 h 15 min after it began and before its sign-off runs had ended,
so it is no release.

The DEF MD5 sums of the run:

======================  ====================================  ==========================
database                DEF MD5                               as
======================  ====================================  ==========================
frozen (1.0)            ``623de11b3379650b309ef533f674ba45``  release-1, release-1.1
kit-update ECO (1.0)    ``6dbc621f2e753ff035bdaafbd7c22032``  release-1, release-1.1
reset ECO (1.1)         ``3c4a7d375674a4b740df9142cdc777d6``  release-1.1
1.0 GHz grade (1.2)     ``8bf6dc03a2f9e64e27b432da45409b47``  grade-1ghz-1
======================  ====================================  ==========================

So the three released databases rebuild exactly, and the grade equals the
layout of runs grade-1ghz-1 and signoff-1ghz-1.

Own checks
----------

From the same run, every own check passed on every database:

==================================  ==============================================
check on the grade                  result
==================================  ==============================================
scan shift                          8 of 8 chains (993 to 994 flops, 75 on aclk)
control outputs after reset         0 unknown (RTL, synthesized, routed)
utilization                         46.80% (45 to 47)
clock insertion and skew, SS        302.4 ps and 25.1 ps at the entry arrays
SLVT share                          0% of 49,311 cells
idle power, SS, clock at 1.0 ns     14.0% (2.006 of 14.334 mW)
banned cells                        0 of 49,311
macros, pins and die against 1.1    0 differences (8 macros, 1,156 pins)
equivalence with the 1.1 RTL        EQUIVALENT, scan enable at 0
==================================  ==============================================

The frozen design, the kit-update ECO and the reset ECO gave the figures of
release 1.1 in every own check (utilization 46.07%, 46.39% and 46.38%; idle
13.7%, 13.5% and 13.5% at SS; changed instances 780 and 19; no banned cell in
either ECO; every netlist EQUIVALENT).

Checks of the sign-off command
------------------------------

When the run was stopped, no check of any configuration had failed:

============  ================  ================  ================  ================
check         frozen            kit-update ECO    reset ECO         1.0 GHz grade
============  ================  ================  ================  ================
rebuilt       N/A               N/A               N/A               N/A
frozen        N/A               PASS, 5 of 5      PASS, 5 of 5      PASS, 3 of 3
lock          PASS, 3 of 3      PASS, 2 of 2      PASS, 2 of 2      PASS, 3 of 3
antenna       N/A               N/A               N/A               N/A
placement     PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4
size          PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2
design        PASS, 14 of 14    PASS, 14 of 14    PASS, 14 of 14    PASS, 14 of 14
structure     PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
grid          PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
crossings     PASS, 7 of 7      PASS, 7 of 7      PASS, 8 of 8      PASS, 8 of 8
lvs           PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
equiv         PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6
macros        PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
power         PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4
routing       PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6
ir            PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2
bench         PASS, 15 of 15    PASS, 15 of 15    PASS, 16 of 16    PASS, 16 of 16
coverage      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
electrical    PASS, 13 of 13    PASS, 13 of 13    PASS, 13 of 13    PASS, 13 of 13
parasitics    PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
slack         PASS, 42 of 42    PASS, 42 of 42    PASS, 42 of 42    PASS, 42 of 42
corners       PASS, 11 of 11    PASS, 14 of 14    PASS, 14 of 14    PASS, 14 of 14
rtl           PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
drc           PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
gatesim       PASS, 22 of 22    PASS, 22 of 22    PASS, 24 of 24    PASS, 24 of 24
mutants       PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2
============  ================  ================  ================  ================

Not ended in any configuration: exceptions, constrained, sdc and clocks, which
wait for the constraint audit, and goals and record after them.

Each configuration's constraint audit, which searches from each of about
1,100 input bits and took about 85 minutes a mode in run signoff-1ghz-1,
started only after about 70 minutes of the other checks in the ``func`` mode,
and had not started in the ``shift`` mode, because each run had three job
slots. So the side-by-side run at three jobs each needs about three and a half
hours, within the four hours that a release may take but beyond what was left
of the session. The next release run is the same command, started first.

Not run: the checks above that had not ended, DRC beyond the sign-off
command's 39 of 192 windows, and a second draw of windows on the grade's GDS.
