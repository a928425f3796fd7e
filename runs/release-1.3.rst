release-1.3: release 1.3, make signoff under the release bars
==============================================================

Release 1.3 of the block. ``make signoff SIGNOFF_ARGS=--release`` ran once,
as one command, on a fresh clone of commit df101b9 with an empty build folder
(four threads for each synthesis, layout and ECO stage; the two sign-off runs
side by side at six jobs each, and three threads for the own checks, 15
together). It built the six databases: the frozen design, the kit-update ECO,
the reset ECO and the 1.0 GHz grade, whose DEF MD5 sums it held to those of
their releases, and the two databases of the port-reset ECO, on the reset
ECO's database at 900 MHz (``make port_reset_eco``) and on the grade's
(``make grade_port_reset_eco``). It then ran the sign-off command with
``--release`` on ``signoff/issue_queue_port_reset_eco.toml`` and
``signoff/issue_queue_1ghz_port_reset_eco.toml`` side by side, with the own
checks of each database beside them. Both ended in SIGNOFF PASS under the
release bars, every own check passed on each database, and make exited with 0
after 2 h 9 min (the databases took 9 min 24 s, 12:12:40 to 12:22:04; the
sign-off runs 110 min for the 900 MHz database and 119 min for the grade's)::

    issue_queue_1ghz_port_reset_eco: SIGNOFF PASS issue_queue_1ghz_port_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    issue_queue_port_reset_eco: SIGNOFF PASS issue_queue_port_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command was version 1.6d. Under ``--release`` an open item fails,
and ``signoff/pending`` is empty; each report has the verdict PASS, the
release flag set and no check left unrun. The ``record`` check compared each
run's figures with the rows that run signoff-port-reset-1 wrote in
``runs/signoff.csv``: 24 of 24 passed on each. The memory in use, read once a
minute through the whole run, peaked at 34.0 GB of 47, at 12:27, while the
own checks' simulations ran beside both sign-off runs.

The DEF MD5 sums of the run:

=======================  ====================================  ===================================
database                 DEF MD5                               as
=======================  ====================================  ===================================
frozen (1.0)             ``623de11b3379650b309ef533f674ba45``  release-1, release-1.1, release-1.2
kit-update ECO (1.0)     ``6dbc621f2e753ff035bdaafbd7c22032``  release-1, release-1.1, release-1.2
reset ECO (1.1)          ``3c4a7d375674a4b740df9142cdc777d6``  release-1.1, release-1.2
1.0 GHz grade (1.2)      ``8bf6dc03a2f9e64e27b432da45409b47``  release-1.2
1.3 at 900 MHz           ``0463a4c871eb74ae5a4702d570a12155``  port-reset-eco-1, release-1.3-1
1.3 at 1.0 GHz           ``e442ec48498fd8cdf518710bad195056``  port-reset-eco-1, release-1.3-1
=======================  ====================================  ===================================

The first four are the project's own released-sum check, which printed::

    PASS released_md5 build/layout/6_final.def 623de11b3379650b309ef533f674ba45
    PASS released_md5 build/eco/6_final.def 6dbc621f2e753ff035bdaafbd7c22032
    PASS released_md5 build/reset_eco/6_final.def 3c4a7d375674a4b740df9142cdc777d6
    PASS released_md5 build/grade_1ghz/layout/6_final.def 8bf6dc03a2f9e64e27b432da45409b47

So the four released databases rebuild exactly and their SIGNOFF PASS of
release-1.2 stands; the sign-off command was not run on them here. The two
1.3 databases equal the layouts that run signoff-port-reset-1 signed off.

Checks of the sign-off command
------------------------------

From each run's report (items passed of items):

=============  ==================  ==================
check          1.3 at 900 MHz      1.3 at 1.0 GHz
=============  ==================  ==================
lock           PASS, 2 of 2        PASS, 2 of 2
design         PASS, 14 of 14      PASS, 14 of 14
bench          PASS, 16 of 16      PASS, 16 of 16
coverage       PASS, 3 of 3        PASS, 3 of 3
mutants        PASS, 2 of 2        PASS, 2 of 2
gatesim        PASS, 24 of 24      PASS, 24 of 24
size           PASS, 2 of 2        PASS, 2 of 2
equiv          PASS, 6 of 6        PASS, 6 of 6
rtl            PASS, 7 of 7        PASS, 7 of 7
structure      PASS, 7 of 7        PASS, 7 of 7
crossings      PASS, 8 of 8        PASS, 8 of 8
frozen         PASS, 5 of 5        PASS, 5 of 5
placement      PASS, 4 of 4        PASS, 4 of 4
macros         PASS, 7 of 7        PASS, 7 of 7
grid           PASS, 7 of 7        PASS, 7 of 7
routing        PASS, 6 of 6        PASS, 6 of 6
antenna        not applicable      not applicable
power          PASS, 4 of 4        PASS, 4 of 4
ir             PASS, 2 of 2        PASS, 2 of 2
drc            PASS, 3 of 3        PASS, 3 of 3
lvs            PASS, 7 of 7        PASS, 7 of 7
corners        PASS, 14 of 14      PASS, 14 of 14
parasitics     PASS, 3 of 3        PASS, 3 of 3
slack          PASS, 42 of 42      PASS, 42 of 42
clocks         PASS, 16 of 16      PASS, 16 of 16
electrical     PASS, 13 of 13      PASS, 13 of 13
sdc            PASS, 21 of 21      PASS, 21 of 21
constrained    PASS, 19 of 19      PASS, 19 of 19
exceptions     PASS, 3 of 3        PASS, 3 of 3
rebuilt        not applicable      not applicable
levels         not applicable      not applicable
goals          PASS, 4 of 4        PASS, 4 of 4
faults         not applicable      not applicable
record         PASS, 24 of 24      PASS, 24 of 24
=============  ==================  ==================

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

From each run's report:

===========================  ==================  ==================
figure                       1.3 at 900 MHz      1.3 at 1.0 GHz
===========================  ==================  ==================
setup slack, SS              +31.4 ps            +18.6 ps
hold slack, FF               +10.2 ps            +9.2 ps
clock period, clk            1.111 ns            1.000 ns
port skew, SS                13.4 ps             15.0 ps
power at full load, SS       62.39 mW            69.66 mW
of it in the memories        50.20 mW            55.74 mW
static drop, SS              1.37%               1.51%
cells from synthesis         41,808              42,632
placed standard cells        49,332              49,320
registers                    7,031               7,031
crossings                    911                 911
timed endpoints              30,614              30,614
lines, branches covered      100%, 97.8%         100%, 97.8%
mutants caught, two draws    30/30, 19/20        30/30, 19/20
DRC in the windows           0                   0
stock-rule markers           33,897              32,864
utilization                  46.38%              46.81%
changed cells (sign-off)     328 (167 added,     333 (171 added,
                             161 removed)        162 removed)
===========================  ==================  ==================

These equal the figures of run signoff-port-reset-1 on the same DEF.

Own checks
----------

From the run's console log, which is not committed:

======================  ===============================  ===============================
own check               1.3 at 900 MHz                   1.3 at 1.0 GHz
======================  ===============================  ===============================
scan shift              8 of 8 chains; 993, 994, 994,    8 of 8 chains; 993, 994, 993,
                        991, 994, 994, 994, 73           993, 993, 994, 994, 73
unknown outputs         0 (RTL, synthesis, routed)       0 (RTL, synthesis, routed)
utilization             46.38%                           46.81%
SLVT share              0.00%                            0.00%
clock tree at SS        313.4 ps insertion, 25.9 skew    303.1 ps insertion, 25.1 skew
clock tree at FF        188.6 ps, 17.6 ps                181.9 ps, 17.4 ps
idle power at SS        13.5% (1.695 of 12.565 mW)       14.0% (2.005 of 14.332 mW)
idle power at TT        12.2%                            12.4%
banned instances        0 of 49,332                      0 of 49,320
changed instances       328 of 49,326 (0.66%): 281       333 of 49,311 (0.68%): 285
                        port handshake, 47 hold repair   port handshake, 48 hold repair
macros, pins and die    0 differences                    0 differences
routed netlist          EQUIVALENT to the 1.3 RTL,       EQUIVALENT to the 1.3 RTL,
                        scan enable 0                    scan enable 0
routed timing (own)     +15.03 ps SS, +9.45 ps FF        +9.09 ps SS, +9.24 ps FF
======================  ===============================  ===============================

Every own check passed on each database, with no change unexplained. The
own routed timing is the project's own report on its own extraction, the
figure that the ECO stages steer by; the sign-off figures above are the ones
that count.

Not run
-------

DRC beyond the sign-off command's 39 of 192 windows, the sign-off command on
the four released databases (held by their DEF MD5 sums instead), and a
timing simulation of the three asynchronous reset edges that *Issue queue
interface* lists as open.
