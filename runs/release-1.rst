release-1: release 1.0, make signoff under the release bars
===========================================================

Release 1.0 of the block. ``make signoff SIGNOFF_ARGS=--release`` ran once,
as one command, on a fresh clone of commit 0c2fc1a with an empty build folder
(eight jobs for the sign-off command, four threads for each synthesis, layout
and ECO stage). It synthesized the frozen RTL, built the frozen layout through
the GDS, ran the sign-off command with ``--release`` on
``signoff/issue_queue.toml`` and every own check on the frozen database, then
derived the ECO database from the frozen one (``make eco``), ran the sign-off
command with ``--release`` on ``signoff/issue_queue_eco.toml`` and every own
check on the ECO database. Both configurations ended in SIGNOFF PASS under the
release bars, every own check passed on both databases, and make exited with 0
after 3 h 19 min (the two runs of the sign-off command took 98 and 88
minutes, most of it in the constraint audit)::

    SIGNOFF PASS issue_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS issue_queue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under ``--release`` an open item fails, and ``signoff/pending`` is empty. The
``record`` check compares the run's figures with ``runs/signoff.csv``, which
signoff-3 and signoff-eco-1 wrote: 21 of 21 figures of the frozen design and
22 of 22 of the ECO passed. The frozen DEF has the MD5 sum of route-7 and
signoff-3 (``623de11b3379650b309ef533f674ba45``), the ECO DEF that of eco-2
and signoff-eco-1 (``6dbc621f2e753ff035bdaafbd7c22032``), and the synthesized
netlist is unchanged. Of the 106 figures in the frozen report and the 112 in
the ECO's, each equals the figure of signoff-3 and signoff-eco-1, except the
bench's own simulation time (``rtl_simulation_s``). The README's table of
targets and results therefore holds for this run.

Checks of the sign-off command
------------------------------

From the console output of the run (seconds from the start of each sign-off
run in the last column):

=============  ======================  ======================  ======
check          ``issue_queue``         ``issue_queue_eco``     note
=============  ======================  ======================  ======
lock           PASS, 2 of 2            PASS, 1 of 1
design         PASS, 14 of 14          PASS, 14 of 14
bench          PASS, 15 of 15          PASS, 15 of 15
coverage       PASS, 3 of 3            PASS, 3 of 3
mutants        PASS, 2 of 2            PASS, 2 of 2            (a)
gatesim        PASS, 22 of 22          PASS, 22 of 22
size           PASS, 2 of 2            PASS, 2 of 2
equiv          PASS, 6 of 6            PASS, 6 of 6
rtl            PASS, 7 of 7            PASS, 7 of 7            (b)
structure      PASS, 7 of 7            PASS, 7 of 7
crossings      PASS, 7 of 7            PASS, 7 of 7
frozen         not applicable          PASS, 5 of 5            (c)
placement      PASS, 4 of 4            PASS, 4 of 4
macros         PASS, 7 of 7            PASS, 7 of 7
grid           PASS, 7 of 7            PASS, 7 of 7
routing        PASS, 6 of 6            PASS, 6 of 6
antenna        not applicable          not applicable          (d)
power          PASS, 4 of 4            PASS, 4 of 4            (e)
ir             PASS, 2 of 2            PASS, 2 of 2            (e)
drc            PASS, 3 of 3            PASS, 3 of 3            (f)
lvs            PASS, 7 of 7            PASS, 7 of 7            (g)
corners        PASS, 11 of 11          PASS, 14 of 14
parasitics     PASS, 3 of 3            PASS, 3 of 3
slack          PASS, 42 of 42          PASS, 42 of 42          (e)
clocks         PASS, 16 of 16          PASS, 16 of 16
electrical     PASS, 13 of 13          PASS, 13 of 13
sdc            PASS, 21 of 21          PASS, 21 of 21
constrained    PASS, 19 of 19          PASS, 19 of 19
exceptions     PASS, 3 of 3            PASS, 3 of 3
rebuilt        not applicable          not applicable          (h)
levels         not applicable          not applicable          (i)
goals          PASS, 3 of 3            PASS, 4 of 4
faults         not applicable          not applicable          (j)
record         PASS, 21 of 21          PASS, 22 of 22
=============  ======================  ======================  ======

(a) Survivor 92 (``rtl/dispatch_buffer.sv`` line 177) in the control draw of
both runs; 30 of 30 and 19 of 20 caught, against bars of 26 and 14.

(b) Not a full proof: 21 of 22,513 compare points (bits of the resize
controllers' sample counters) rest on 20,000 random cycles.

(c) The frozen design's configuration freezes nothing. The ECO's holds macros,
pins, pin order, outline and the placement of every unchanged cell; 17 cells
are listed by name as allowed moves.

(d) The kit has no antenna rules.

(e) Paths through the payload memories, power and drop rest on the memory's
typical-only view and the specification's 1.3 mW a memory, and are estimates.
Activity comes from a run without cell delays, so glitch power is left out.

(f) The deck ran on 39 of the die's 192 windows, as the command draws them;
34,101 (frozen) and 33,896 (ECO) markers in the rules that stock blocks break
were not judged.

(g) The kit has no LVS deck: the GDS's metal and vias were traced to the
cells' pins, and no device was extracted.

(h) No committed view is listed for a rebuild comparison; the views are
written by ``make views`` and ``make views_eco`` and are not committed.

(i) No macro is a hardened block with a GDS and no netlist.

(j) No fault is listed for the run.

Own checks
----------

=====================  ==============================  ======================================
check                  frozen database                 ECO database
=====================  ==============================  ======================================
scan shift             PASS, 8 of 8 chains             PASS, 8 of 8 chains
unknown outputs        PASS, 0 (RTL, synth., routed)   PASS, 0 (RTL, synth., routed)
utilization            PASS, 46.07%                    PASS, 46.39%
SLVT share             PASS, 0.00%                     PASS, 0.00%
clock tree at SS       PASS, 306.6 ps, skew 24.5 ps    PASS, 312.4 ps, skew 25.9 ps
idle power             PASS, 13.7% at SS (12.4% TT)    PASS, 13.5% at SS (12.2% TT)
banned instances       not applicable                  PASS, 0 of 49,331
changed instances      not applicable                  PASS, 780 of 48,595 (1.61%)
macros and pins        not applicable                  PASS, 0 differences (8 macros, 1,156
                                                       pins, the die)
equivalence with RTL   not an own check here (b)       EQUIVALENT (exit 0), scan enable
                                                       held at 0
=====================  ==============================  ======================================

The own timing session on the ECO database, which ``make eco`` prints, read
+15.0 ps setup at SS and +9.6 ps hold at FF with no limit violation; the
sign-off command's figures (+30.1 and +11.4 ps) are the ones of record.

More DRC draws on the ECO
-------------------------

After the run, ``signoff run signoff/issue_queue_eco.toml --only drc --seed N``
drew other windows of the same ECO GDS (the build of commit 0c2fc1a, with the
same DEF MD5 sum), with N from 3 to 10, each with its own output folder and
four jobs. The deck passed on each of the eight draws, with 31,576 to 34,762
markers in the rules that stock blocks break, not judged. With the draws of
signoff-eco-1 and seed 2, ten draws of 39 windows each have passed on the ECO
GDS and two on the frozen GDS. The command does not report how the draws
overlap, so the part of the die that the deck has read is not known, and the
rest of the die is unchecked by the deck.
