release-1.2: release 1.2, make signoff under the release bars
==============================================================

Release 1.2 of the block. ``make signoff SIGNOFF_ARGS=--release`` ran once,
as one command, on a fresh clone of commit d9046c1 with an empty build folder
(four threads for each synthesis, layout and ECO stage; the four sign-off runs
two at a time at six jobs each, the grade first, and three threads for the own
checks, 15 together). It synthesized the frozen RTL and built the frozen
layout through the GDS, derived the kit-update ECO database from it (``make
eco``), applied the reset ECO's patches to copies of the RTL and testbench and
derived the reset ECO database from the kit update's (``make reset_eco``), and
built the 1.0 GHz grade (``make grade_1ghz``): the 1.1 RTL synthesized at
1.000 ns without the kit update's banned cells and laid out anew on the kit
update with the 1.1 layout's pins. The databases took 11 minutes. The runs of
the sign-off command then went two at a time, with ``--release``, on
``signoff/issue_queue_1ghz.toml`` and ``signoff/issue_queue_reset_eco.toml``
first and ``signoff/issue_queue_eco.toml`` and ``signoff/issue_queue.toml``
as slots came free, while the own checks ran in turn on each database. All
four ended in SIGNOFF PASS under the release bars, every own check passed on
each database, and make exited with 0 after 231 min 43 s (the databases took
11 minutes; the sign-off runs took 125 minutes for the grade, 105 for the reset
ECO, 98 for the kit-update ECO and 98 for the frozen design, most of it in the
constraint audits)::

    issue_queue_1ghz: SIGNOFF PASS issue_queue_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    issue_queue_reset_eco: SIGNOFF PASS issue_queue_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    issue_queue_eco: SIGNOFF PASS issue_queue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    issue_queue: SIGNOFF PASS issue_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` an open item fails, and ``signoff/pending`` is empty. The
``record`` check compared each run's figures with ``runs/signoff.csv``: 21 of
21 for the frozen design, 22 of 22 for the kit-update ECO, 24 of 24 for the
reset ECO and 23 of 23 for the grade passed. The memory in use, read every
20 s from six minutes into the sign-off runs to their end, peaked at 27.8 GB
of 47.

The DEF MD5 sums of the run:

======================  ====================================  ===========================
database                DEF MD5                               as
======================  ====================================  ===========================
frozen (1.0)            ``623de11b3379650b309ef533f674ba45``  release-1, release-1.1
kit-update ECO (1.0)    ``6dbc621f2e753ff035bdaafbd7c22032``  release-1, release-1.1
reset ECO (1.1)         ``3c4a7d375674a4b740df9142cdc777d6``  release-1.1
1.0 GHz grade (1.2)     ``8bf6dc03a2f9e64e27b432da45409b47``  grade-1ghz-1, signoff-1ghz-1
======================  ====================================  ===========================

So the three released databases rebuild exactly, and the grade equals the
layout of runs grade-1ghz-1 and signoff-1ghz-1.

Checks of the sign-off command
------------------------------

From the console output of the run (items passed of items):

=============  ================  ================  ================  ================
check          frozen            kit-update ECO    reset ECO         1.0 GHz grade
=============  ================  ================  ================  ================
lock           PASS, 3 of 3      PASS, 2 of 2      PASS, 2 of 2      PASS, 3 of 3
design         PASS, 14 of 14    PASS, 14 of 14    PASS, 14 of 14    PASS, 14 of 14
bench          PASS, 15 of 15    PASS, 15 of 15    PASS, 16 of 16    PASS, 16 of 16
coverage       PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
mutants        PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2
gatesim        PASS, 22 of 22    PASS, 22 of 22    PASS, 24 of 24    PASS, 24 of 24
size           PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2
equiv          PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6
rtl            PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
structure      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
crossings      PASS, 7 of 7      PASS, 7 of 7      PASS, 8 of 8      PASS, 8 of 8
frozen         not applicable    PASS, 5 of 5      PASS, 5 of 5      PASS, 3 of 3
placement      PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4
macros         PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
grid           PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
routing        PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6      PASS, 6 of 6
antenna        not applicable    not applicable    not applicable    not applicable
power          PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4      PASS, 4 of 4
ir             PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2      PASS, 2 of 2
drc            PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
lvs            PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7      PASS, 7 of 7
corners        PASS, 11 of 11    PASS, 14 of 14    PASS, 14 of 14    PASS, 14 of 14
parasitics     PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
slack          PASS, 42 of 42    PASS, 42 of 42    PASS, 42 of 42    PASS, 42 of 42
clocks         PASS, 16 of 16    PASS, 16 of 16    PASS, 16 of 16    PASS, 16 of 16
electrical     PASS, 13 of 13    PASS, 13 of 13    PASS, 13 of 13    PASS, 13 of 13
sdc            PASS, 21 of 21    PASS, 21 of 21    PASS, 21 of 21    PASS, 21 of 21
constrained    PASS, 19 of 19    PASS, 19 of 19    PASS, 19 of 19    PASS, 19 of 19
exceptions     PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3      PASS, 3 of 3
rebuilt        not applicable    not applicable    not applicable    not applicable
levels         not applicable    not applicable    not applicable    not applicable
goals          PASS, 3 of 3      PASS, 4 of 4      PASS, 4 of 4      PASS, 3 of 3
faults         not applicable    not applicable    not applicable    not applicable
record         PASS, 21 of 21    PASS, 22 of 22    PASS, 24 of 24    PASS, 23 of 23
=============  ================  ================  ================  ================

The notes of release-1.1's record hold here as well: survivor 92
(``rtl/dispatch_buffer.sv`` line 177) in each control draw; the rtl check
rests 21 compare points, bits of the resize controllers' sample counters, on
20,000 random cycles; DRC ran on 39 of the die's 192 windows as the command
draws them, and the markers of rules that stock blocks break were not judged;
the kit has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted; the kit has no antenna rules; paths through
the payload memories, power and drop rest on the memory's typical-only view
(1.3 mW a memory at 900 MHz, 1.45 mW in the grade) and are estimates. The
grade's ``frozen`` check holds pins, pin order and outline against the 1.1
DEF (3 items); placement is new.

Figures
-------

From each run's report:

===========================  ================  ================  ================  ================
figure                       frozen            kit-update ECO    reset ECO         1.0 GHz grade
===========================  ================  ================  ================  ================
setup slack, SS              +46.4 ps          +30.1 ps          +31.1 ps          +20.1 ps
hold slack, FF               +8.5 ps           +11.4 ps          +11.4 ps          +9.2 ps
clock period, clk            1.111 ns          1.111 ns          1.111 ns          1.000 ns
port skew, SS                13.3 ps           13.4 ps           13.4 ps           15.0 ps
power at full load, SS       62.10 mW          62.39 mW          62.39 mW          69.66 mW
of it in the memories        50.20 mW          50.20 mW          50.20 mW          55.74 mW
static drop, SS              1.37%             1.37%             1.37%             1.51%
cells from synthesis         41,632            41,632            41,730            42,089
placed standard cells        48,595            49,331            49,326            49,311
registers                    7,035             7,035             7,034             7,034
crossings                    910               910               911               911
timed endpoints              30,636            30,636            30,632            30,632
lines, branches covered      100%, 97.8%       100%, 97.8%       100%, 97.9%       100%, 97.9%
mutants caught, two draws    30/30, 19/20      30/30, 19/20      30/30, 19/20      30/30, 19/20
DRC in the windows           0                 0                 0                 0
stock-rule markers           34,101            33,896            33,895            32,863
utilization                  46.07%            46.39%            46.38%            46.80%
===========================  ================  ================  ================  ================

The grade's figures equal those of run signoff-1ghz-1, and those of the three
earlier databases equal release-1.1's. The changes as the sign-off command
counts them: the kit-update ECO 791 (736 added, 38 resized, 17 moved; the own
check's figure of record is 780 changed instances), the reset ECO 19 (7 added,
12 removed). The grade is laid out anew, so it has no change count.

Own checks
----------

=================  ================  ================  ================  ==================
check              frozen            kit-update ECO    reset ECO         1.0 GHz grade
=================  ================  ================  ================  ==================
scan shift         8 of 8 chains     8 of 8 chains     8 of 8 chains     8 of 8 chains
unknown outputs    0                 0                 0                 0
utilization        46.07%            46.39%            46.38%            46.80%
SLVT share         0.00%             0.00%             0.00%             0.00%
clock tree at SS   306.6 ps, 24.5    312.4 ps, 25.9    312.4 ps, 25.9    302.4 ps, 25.1
idle power, SS     13.7%             13.5%             13.5%             14.0% (clock
                                                                         1.0 ns)
banned instances   not applicable    0 of 49,331       0 of 49,326       0 of 49,311
changed instances  not applicable    780 (1.61%)       19 (0.04%)        not applicable
macros and pins    not applicable    0 differences     0 differences     0 differences
                                                                         against 1.1
equivalence        (sign-off's       EQUIVALENT        EQUIVALENT        EQUIVALENT to
                   equiv)                                                the 1.1 RTL
=================  ================  ================  ================  ==================

Every own check passed. The clock tree figures are insertion and skew at the
entry arrays; equivalence holds with scan enable at 0. The own checks' summary
lines come from the run's console log, which is not committed.

Not run
-------

DRC beyond the sign-off command's 39 of 192 windows, a second draw of windows
on the grade's GDS, and the test command on this commit (see the release
notes, section Release 1.2).
