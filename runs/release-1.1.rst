release-1.1: release 1.1, make signoff under the release bars
==============================================================

Release 1.1 of the block. ``make signoff SIGNOFF_ARGS=--release`` ran once,
as one command, on a fresh clone of commit 8ed11b2 with an empty build folder
(four threads for each synthesis, layout and ECO stage; four jobs for each of
the three sign-off runs and three threads for the own checks, 15 together). It
synthesized the frozen RTL and built the frozen layout through the GDS, derived
the kit-update ECO database from it (``make eco``), then applied the reset
ECO's patches to copies of the RTL and testbench, synthesized the patched RTL
and derived the reset ECO database from the kit update's (``make reset_eco``).
The three runs of the sign-off command then went side by side, with
``--release``, on ``signoff/issue_queue.toml``, ``signoff/issue_queue_eco.toml``
and ``signoff/issue_queue_reset_eco.toml``, while the own checks ran in turn on
each database. All three ended in SIGNOFF PASS under the release bars, every own
check passed on each database, and make exited with 0 after 76 min 6 s (the
databases took 3 minutes, the sign-off runs 54, 58 and 73 minutes, most of it
in the constraint audit)::

    issue_queue: SIGNOFF PASS issue_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    issue_queue_eco: SIGNOFF PASS issue_queue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    issue_queue_reset_eco: SIGNOFF PASS issue_queue_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under ``--release`` an open item fails, and ``signoff/pending`` is empty. The
``record`` check compared each run's figures with ``runs/signoff.csv``: 21 of
21 for the frozen design, 22 of 22 for the kit-update ECO and 24 of 24 for the
reset ECO passed.

The DEF MD5 sums of the run:

======================  ====================================  ==========================
database                DEF MD5                               as
======================  ====================================  ==========================
frozen (1.0)            ``623de11b3379650b309ef533f674ba45``  release-1, signoff-3
kit-update ECO (1.0)    ``6dbc621f2e753ff035bdaafbd7c22032``  release-1, signoff-eco-1
reset ECO (1.1)         ``3c4a7d375674a4b740df9142cdc777d6``  reset-eco-1
======================  ====================================  ==========================

So both 1.0 databases rebuild exactly. Their reports were compared with
release-1's through the record check above and through the figures that the
README gives for release-1, which the table below repeats unchanged; release-1's
full reports are not on this machine, so no other figure was compared.
After the run, ``make views_reset_eco`` on its build folder wrote the hand-off
views of the 1.1 database in 16 s (abstract, a Liberty view for each corner in
a session of its own, netlist, parasitics, constraints and GDS).

Checks of the sign-off command
------------------------------

From the console output of the run (items passed of items):

=============  ===============  ====================  ======================  ======
check          ``issue_queue``  ``issue_queue_eco``   ``issue_queue_reset_``  note
                                                      ``eco``
=============  ===============  ====================  ======================  ======
lock           PASS, 2 of 2     PASS, 1 of 1          PASS, 1 of 1
design         PASS, 14 of 14   PASS, 14 of 14        PASS, 14 of 14
bench          PASS, 15 of 15   PASS, 15 of 15        PASS, 16 of 16          (a)
coverage       PASS, 3 of 3     PASS, 3 of 3          PASS, 3 of 3
mutants        PASS, 2 of 2     PASS, 2 of 2          PASS, 2 of 2            (b)
gatesim        PASS, 22 of 22   PASS, 22 of 22        PASS, 24 of 24
size           PASS, 2 of 2     PASS, 2 of 2          PASS, 2 of 2
equiv          PASS, 6 of 6     PASS, 6 of 6          PASS, 6 of 6
rtl            PASS, 7 of 7     PASS, 7 of 7          PASS, 7 of 7            (c)
structure      PASS, 7 of 7     PASS, 7 of 7          PASS, 7 of 7
crossings      PASS, 7 of 7     PASS, 7 of 7          PASS, 8 of 8            (d)
frozen         not applicable   PASS, 5 of 5          PASS, 5 of 5            (e)
placement      PASS, 4 of 4     PASS, 4 of 4          PASS, 4 of 4
macros         PASS, 7 of 7     PASS, 7 of 7          PASS, 7 of 7
grid           PASS, 7 of 7     PASS, 7 of 7          PASS, 7 of 7
routing        PASS, 6 of 6     PASS, 6 of 6          PASS, 6 of 6
antenna        not applicable   not applicable        not applicable          (f)
power          PASS, 4 of 4     PASS, 4 of 4          PASS, 4 of 4            (g)
ir             PASS, 2 of 2     PASS, 2 of 2          PASS, 2 of 2            (g)
drc            PASS, 3 of 3     PASS, 3 of 3          PASS, 3 of 3            (h)
lvs            PASS, 7 of 7     PASS, 7 of 7          PASS, 7 of 7            (i)
corners        PASS, 11 of 11   PASS, 14 of 14        PASS, 14 of 14
parasitics     PASS, 3 of 3     PASS, 3 of 3          PASS, 3 of 3
slack          PASS, 42 of 42   PASS, 42 of 42        PASS, 42 of 42          (g)
clocks         PASS, 16 of 16   PASS, 16 of 16        PASS, 16 of 16
electrical     PASS, 13 of 13   PASS, 13 of 13        PASS, 13 of 13
sdc            PASS, 21 of 21   PASS, 21 of 21        PASS, 21 of 21
constrained    PASS, 19 of 19   PASS, 19 of 19        PASS, 19 of 19
exceptions     PASS, 3 of 3     PASS, 3 of 3          PASS, 3 of 3
rebuilt        not applicable   not applicable        not applicable          (j)
levels         not applicable   not applicable        not applicable          (k)
goals          PASS, 3 of 3     PASS, 4 of 4          PASS, 4 of 4
faults         not applicable   not applicable        not applicable          (l)
record         PASS, 21 of 21   PASS, 22 of 22        PASS, 24 of 24
=============  ===============  ====================  ======================  ======

(a) The reset ECO's bench has the 11 runs of 1.0 and ``core_pulse_sweep``,
which runs one-cycle core reset pulses in mid-traffic with ``s_axi_aclk`` at
20, 2.222 and 5 ns (39 pulses, 18 transfers taken while the flag was set and
answered SLVERR). The three single-period runs and the register file's race
bench run in the test command.

(b) Survivor 92 (``rtl/dispatch_buffer.sv`` line 177) in the control draw of
each run; 30 of 30 and 19 of 20 caught, against bars of 26 and 14.

(c) Not a full proof: 21 of 22,513 compare points (bits of the resize
controllers' sample counters) rest on 20,000 random cycles.

(d) The reset ECO adds one crossing, the register port's copy of the core
reset flag returned to ``clk`` through ``u_core_reset_flag_sync``, matched by
its entry (a two-flop synchronizer, gated by the core reset's own
synchronizer).

(e) The frozen design's configuration freezes nothing. The kit update's holds
macros, pins, pin order, outline and the placement of every unchanged cell
against the frozen DEF, with 17 moved cells listed by name; the reset ECO's
holds the same against the kit update's DEF, with the 12 removed cells listed
by ``eco/reset/frozen_table.py`` from the change records.

(f) The kit has no antenna rules.

(g) Paths through the payload memories, power and drop rest on the memory's
typical-only view and the specification's 1.3 mW a memory, and are estimates.
Activity comes from a run without cell delays, so glitch power is left out.

(h) The deck ran on 39 of the die's 192 windows, as the command draws them;
34,101 (frozen), 33,896 (kit update) and 33,895 (reset ECO) markers in the
rules that stock blocks break were not judged.

(i) The kit has no LVS deck: the GDS's metal and vias were traced to the
cells' pins, and no device was extracted.

(j) No committed view is listed for a rebuild comparison.

(k) No macro is a hardened block with a GDS and no netlist.

(l) No fault is listed for the run.

Figures
-------

===========================  ================  ================  ================
figure                       frozen            kit-update ECO    reset ECO
===========================  ================  ================  ================
setup slack, SS              +46.4 ps          +30.1 ps          +31.1 ps
hold slack, FF               +8.5 ps           +11.4 ps          +11.4 ps
port skew, SS                13.3 ps           13.4 ps           13.4 ps
power at full load, SS       62.10 mW          62.39 mW          62.39 mW
static drop, SS              1.37%             1.37%             1.37%
cells from synthesis         41,632            41,632            41,730
placed standard cells        48,595            49,331            49,326
registers                    7,035             7,035             7,034
crossings                    910               910               911
changed cells (command)      not applicable    791               19
timed endpoints              30,636            30,636            30,632
lines, branches covered      100%, 97.8%       100%, 97.8%       100%, 97.9%
===========================  ================  ================  ================

The reset ECO's changes as the sign-off command counts them: 7 added, 12
removed, none resized or moved, 27 nets routed again.

Own checks
----------

=================  ============================  ============================  ============================
check              frozen database               kit-update ECO                reset ECO
=================  ============================  ============================  ============================
scan shift         PASS, 8 of 8 chains           PASS, 8 of 8 chains           PASS, 8 of 8 chains (chain
                                                                               3 at 992 flops)
unknown outputs    PASS, 0 (RTL, synth.,         PASS, 0 (RTL, synth.,         PASS, 0 (patched RTL,
                   routed)                       routed)                       synth., routed)
utilization        PASS, 46.07%                  PASS, 46.39%                  PASS, 46.38%
SLVT share         PASS, 0.00%                   PASS, 0.00%                   PASS, 0.00% (LVT 15.29%)
clock tree at SS   PASS, 306.6 ps, skew 24.5 ps  PASS, 312.4 ps, skew 25.9 ps  PASS, 312.4 ps, skew 25.9 ps
idle power         PASS, 13.7% at SS             PASS, 13.5% at SS             PASS, 13.5% at SS
banned instances   not applicable                PASS, 0 of 49,331             PASS, 0 of 49,326
changed instances  not applicable                PASS, 780 of 48,595 (1.61%,   PASS, 19 of 49,331 (0.04%,
                                                 at most 10%)                  at most 486)
macros and pins    not applicable                PASS, 0 differences           PASS, 0 differences
equivalence        (sign-off's equiv)            EQUIVALENT to the RTL         EQUIVALENT to the patched
                                                                               RTL
=================  ============================  ============================  ============================

Equivalence holds with scan enable at 0. The own checks' summary lines come
from the run's console log, which is not committed.

Test command
------------

``.ci/run`` on a fresh clone of commit 8ed11b2, with an empty home and four
threads, while the three sign-off runs went on: 8 of its 9 steps passed in
14 min 45 s, among them the reset bench on the patched copy, its failure on
the 1.0 RTL and the race bench with its twin. The step ``signoff_early``
failed at once, because a test run started earlier in the same folder and then
stopped had left files in its output folder (the sign-off command refuses an
output folder that holds files it did not write). Run again in the same clone
with that folder removed, the step passed in 3 min (5 of 5 items).
