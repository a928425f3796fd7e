release-1.4: release 1.4, make signoff under the release bars
==============================================================

Release 1.4 of the block. ``make signoff SIGNOFF_ARGS=--release`` ran once,
as one command, on a fresh clone of commit eed96da with an empty build folder
(four threads for each synthesis, layout and ECO stage; the two sign-off runs
side by side at six jobs each, and three threads for the own checks, 15
together). It built the eight databases: the frozen design, the kit-update
ECO, the reset ECO, the 1.0 GHz grade and the two port-reset ECO databases of
1.3, whose DEF MD5 sums it held to those of their releases, and the two
databases of the edge ECO, on the 1.3 database at 900 MHz (``make
port_edge_eco``) and on the grade's (``make grade_port_edge_eco``). It then
ran the sign-off command with ``--release`` on
``signoff/issue_queue_port_edge_eco.toml`` and
``signoff/issue_queue_1ghz_port_edge_eco.toml`` side by side, with the own
checks of each database beside them. Both ended in SIGNOFF PASS under the
release bars, every own check passed on each database, and make exited with 0
after 1 h 21 min (the databases took 6 min 35 s, 02:26:08 to 02:32:43; the
sign-off runs 61 min for the 900 MHz database and 75 min for the grade's)::

    issue_queue_1ghz_port_edge_eco: SIGNOFF PASS issue_queue_1ghz_port_edge_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    issue_queue_port_edge_eco: SIGNOFF PASS issue_queue_port_edge_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The sign-off command was version 1.6d. Under ``--release`` an open item fails,
and ``signoff/pending`` is empty; each report has the verdict PASS, the
release flag set and no check left unrun. The ``record`` check compared each
run's figures with the rows that run signoff-port-edge-1 wrote in
``runs/signoff.csv``: 24 of 24 passed on each. The memory in use, read once a
minute through the whole run, peaked at 31.5 GB of 47, at 02:35, while the own
checks' simulations ran beside both sign-off runs.

The lock check was not applicable in this run, because the clone stood in a
folder with no locked limits beside it, so the command compared nothing. In
the working tree of commit d021f20, ``signoff
lock`` printed ``LOCK PASS`` (0 of 7 locked files missing or changed) and
``signoff run --only lock`` passed 2 of 2 items on each 1.4 configuration.

The DEF MD5 sums of the run:

=======================  ====================================  =====================================
database                 DEF MD5                               as
=======================  ====================================  =====================================
frozen (1.0)             ``623de11b3379650b309ef533f674ba45``  release-1 to release-1.3
kit-update ECO (1.0)     ``6dbc621f2e753ff035bdaafbd7c22032``  release-1 to release-1.3
reset ECO (1.1)          ``3c4a7d375674a4b740df9142cdc777d6``  release-1.1 to release-1.3
1.0 GHz grade (1.2)      ``8bf6dc03a2f9e64e27b432da45409b47``  release-1.2, release-1.3
1.3 at 900 MHz           ``0463a4c871eb74ae5a4702d570a12155``  release-1.3
1.3 at 1.0 GHz           ``e442ec48498fd8cdf518710bad195056``  release-1.3
1.4 at 900 MHz           ``f3b2ee2b8cb9703d1640d6163cd41c6e``  port-edge-eco-1, signoff-port-edge-1
1.4 at 1.0 GHz           ``38e638772634a70725456709833f5f8f``  port-edge-eco-1, signoff-port-edge-1
=======================  ====================================  =====================================

The first six are the project's own released-sum check, which printed::

    PASS released_md5 build/layout/6_final.def 623de11b3379650b309ef533f674ba45
    PASS released_md5 build/eco/6_final.def 6dbc621f2e753ff035bdaafbd7c22032
    PASS released_md5 build/reset_eco/6_final.def 3c4a7d375674a4b740df9142cdc777d6
    PASS released_md5 build/grade_1ghz/layout/6_final.def 8bf6dc03a2f9e64e27b432da45409b47
    PASS released_md5 build/port_reset_eco/6_final.def 0463a4c871eb74ae5a4702d570a12155
    PASS released_md5 build/grade_port_reset_eco/6_final.def e442ec48498fd8cdf518710bad195056

So the six released databases rebuild exactly and the SIGNOFF PASS of their
releases stands; the sign-off command was not run on them here. The two 1.4
databases equal the layouts that run signoff-port-edge-1 judged.

Checks of the sign-off command
------------------------------

From each run's report (items passed of items), the same on both
configurations:

=============  ===================================
check          1.4 at 900 MHz and at 1.0 GHz
=============  ===================================
lock           not applicable (see above)
design         PASS, 14 of 14
bench          PASS, 16 of 16
coverage       PASS, 3 of 3
mutants        PASS, 2 of 2
gatesim        PASS, 24 of 24
size           PASS, 2 of 2
equiv          PASS, 6 of 6
rtl            PASS, 7 of 7
structure      PASS, 7 of 7
crossings      PASS, 8 of 8
frozen         PASS, 5 of 5
placement      PASS, 4 of 4
macros         PASS, 7 of 7
grid           PASS, 7 of 7
routing        PASS, 6 of 6
antenna        not applicable
power          PASS, 4 of 4
ir             PASS, 2 of 2
drc            PASS, 3 of 3
lvs            PASS, 7 of 7
corners        PASS, 14 of 14
parasitics     PASS, 3 of 3
slack          PASS, 42 of 42
clocks         PASS, 16 of 16
electrical     PASS, 13 of 13
sdc            PASS, 21 of 21
constrained    PASS, 19 of 19
exceptions     PASS, 3 of 3
rebuilt        not applicable
levels         not applicable
goals          PASS, 4 of 4
faults         not applicable
record         PASS, 24 of 24
=============  ===================================

The notes of the earlier releases hold here as well, as the consoles print
them: survivor 92 (``rtl/dispatch_buffer.sv`` line 177) in each control draw;
the rtl check rests 21 of 22,501 compare points, bits of the resize
controllers' sample counters, on 20,000 random cycles; DRC ran on 39 of the
die's 192 windows as the command draws them, and the markers of rules that
stock blocks break were not judged; paths through the payload memories, power
and drop rest on the memory's typical-only view (1.3 mW a memory at 900 MHz,
1.45 mW in the grade) and are estimates.

Figures
-------

From each run's report, and the own checks:

===========================  ==================  ==================
figure                       1.4 at 900 MHz      1.4 at 1.0 GHz
===========================  ==================  ==================
setup slack, SS              +31.4 ps            +19.2 ps
hold slack, FF               +10.6 ps            +9.2 ps
clock period, clk            1.111 ns            1.000 ns
port skew, SS                13.4 ps             15.0 ps
power at full load, SS       62.39 mW            69.66 mW
of it in the memories        50.20 mW            55.74 mW
static drop, SS              1.37% VDD,          1.51% VDD,
                             1.25% VSS           1.39% VSS
cells from synthesis         41,642              42,555
placed standard cells        49,337              49,324
changed instances            171 (0.35%)         184 (0.37%)
lines, branches covered      100%, 97.8%         100%, 97.8%
mutants, control draw        100%, 95%           100%, 95%
insertion, SS and FF         313.4, 188.6 ps     303.1, 181.9 ps
entry skew, SS and FF        25.9, 17.6 ps       25.1, 17.4 ps
utilization                  46.39%              46.81%
idle share of load, SS       13.5%               14.0%
scan                         8 of 8 chains       8 of 8 chains
routed netlist vs 1.4 RTL    EQUIVALENT          EQUIVALENT
===========================  ==================  ==================
