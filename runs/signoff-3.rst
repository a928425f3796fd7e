signoff-3: make signoff from a clean checkout
=============================================

The design's sign-off of record. ``make signoff`` ran once, as one command, on
a fresh clone of commit b666995 with an empty build folder (``make signoff
SIGNOFF_ARGS=--record``, eight jobs for the sign-off command and four threads
for each layout stage). It synthesized the frozen RTL, built the layout
through the GDS, ran the whole sign-off command with the locked limits of
this commit (power and static drop judged at SS, the die area as a goal) and
the testbench with the one-op-a-queue assertion, and then ran every own check.
It ended in SIGNOFF PASS, every own check passed, and make exited with 0 after
1 h 58 min::

    SIGNOFF PASS issue_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEF has the same MD5 sum as route-7's
(``623de11b3379650b309ef533f674ba45``), and so has the synthesized netlist, so
the build repeats exactly and every layout figure equals route-7's. About 90
minutes went to the constraint audit of the two modes at SS.
``runs/signoff.csv`` holds the 19 figures that the run wrote with
``--record``. At commit b666995 the make target ran the frozen design only;
the ECO was added to it later.

Figures
-------

====================================  =============================  =============================
figure                                signoff-2 (route-7, TT power)  signoff-3
====================================  =============================  =============================
setup, ``func`` at SS                 +46.4 ps                       +46.4 ps
hold, ``func`` and ``shift`` at FF    +8.5 ps                        +8.5 ps
setup, ``shift`` at SS                +7,410.8 ps                    +7,410.8 ps
register skew at the ports (SS)       13.3 ps                        13.3 ps
clock slew                            30.8 ps                        30.8 ps
power on the workload                 65.02 mW at TT                 62.10 mW at SS
of it in the payload memories         50.20 mW                       50.20 mW
leakage                               1.05 mW (TT)                   1.19 mW (SS)
static drop, VDD                      1.15% at TT                    1.37% at SS (8.6 mV)
static drop, VSS                      1.04% at TT                    1.25% at SS (7.9 mV)
die area (goal 18,175.0 to 18,175.6)  not a goal                     18,175.3 um2
crossings                             910                            910
mutants                               30 of 30, 19 of 20 (bench-4)   30 of 30, 19 of 20
coverage, lines and branches          100%, 97.8%                    100%, 97.8%
====================================  =============================  =============================

The worst drop at SS lies at the middle of the payload memories of queue 2
(VDD) and queue 0 (VSS), as before. At SS the cells draw less dynamic power
and more leakage, so the total falls by 2.9 mW while the drop, now a share of
0.63 V, rises by 0.2 points.

Own checks
----------

=====================  ==================================================================
check                  result
=====================  ==================================================================
scan shift             PASS, 8 of 8 chains, lengths 993 to 994 and 75 (``aclk``)
unknown outputs        PASS, 0 (RTL, synthesized, routed)
utilization            PASS, 46.07% (45 to 47)
clock tree             PASS, insertion 306.6 ps and skew 24.5 ps at SS (184.1 and 16.2 at FF)
idle power             PASS, 13.7% at SS (1.682 of 12.247 mW); 12.4% at TT, printed only
=====================  ==================================================================

Idle power is now judged at SS, where the specification states it. Before
this run the check judged TT only (12.4% on route-7). At SS the share is
1.3 points higher, because leakage is eleven times larger there and nearly
equal in both windows:

======  ============  =============  ==================  ==================
corner  idle share    idle leakage   idle clock network  full-load leakage
======  ============  =============  ==================  ==================
TT      12.4%         0.017 mW       1.456 mW            0.014 mW
SS      13.7%         0.192 mW       1.187 mW            0.158 mW
======  ============  =============  ==================  ==================

The figure is under 15% at SS, so no threshold-voltage recovery was needed.

Worst paths and the kit update
------------------------------

The five worst setup paths at SS and the five worst hold paths at FF, both in
the ``func`` mode (the ``shift`` mode has the same hold paths and over 7 ns of
setup slack). The sign-off slack is this run's. The columns "own kit" and
"own raised" time the same routed layout in a timing session of our own, one
corner at a time, on parasitics extracted with the kit's rules and with the
kit update's (+12% capacitance on M1 to M3, +8% on M4 to M7, the parasitics of
``make eco_frozen``). Our session reads setup about 13 ps below the sign-off
command and hold within 0.5 ps, so the change between those two columns is
what counts. In the setup table, q1 b3 e3 is entry 3 of bank 3
of ``u_queue1``.

==========================================================  ========  =======  ==========  ======
setup at SS, start to end                                   sign-off  own kit  own raised  change
==========================================================  ========  =======  ==========  ======
grant q0 b0 e4 to source 1 ready q1 b3 e3                   +46.4     +33.0    +18.7       -14.3
grant q3 b3 e2 to source 1 ready q1 b0 e4                   +47.4     +35.6    +22.2       -13.4
grant q0 b0 e4 to source 1 ready q1 b3 e0                   +50.1     +36.8    +22.6       -14.2
``u_resize_timer`` fetch sum to its ratio flag              +50.2     +35.8    +29.0       -6.8
valid q1 b2 e1 to source 0 ready q1 b0 e5                   +50.6     +39.2    +26.9       -12.3
==========================================================  ========  =======  ==========  ======

==========================================================  ========  =======  ==========  ======
hold at FF, start to end                                    sign-off  own kit  own raised  change
==========================================================  ========  =======  ==========  ======
``disp_imm[121]`` to dispatch slot 0 lane 1 bit 77          +8.5      +8.5     +7.5        -1.0
``disp_src1_tag[10]`` to dispatch slot 1 lane 1 bit 103     +9.0      +9.4     +9.1        -0.3
``disp_opcode[34]`` to dispatch slot 0 lane 1 bit 14        +9.5      +9.5     +9.9        +0.4
``disp_imm[100]`` to dispatch slot 0 lane 1 bit 56          +9.7      +9.7     +8.8        -0.9
``disp_opcode[30]`` to dispatch slot 0 lane 1 bit 10        +9.7      +9.5     +8.7        -0.8
==========================================================  ========  =======  ==========  ======

Four of the five setup paths are the wakeup loop: a grant in one queue, the
tag broadcast across the block, and the compare that sets a source ready bit
in another queue. They lose 12 to 14 ps to the raised capacitance, because the
broadcast crosses the block to the comparators of every entry, so wire
capacitance is a large part of their load. The resize timer's path is short and
loses 7 ps. The hold paths run from dispatch inputs into the dispatch buffer
over a few microns of wire and lose at most 1 ps. None of the ten is broken
by the kit update alone: by the change in our own session, the wakeup loop
would keep about +32 ps in sign-off and the worst hold path about +7.5 ps.

The wakeup loop is the one to watch. If a later change broke it, the first
thing to try is to resize the drivers of the tag buses and the grant
multiplexers in place, on the routed database, and only then to move the
buses to wider spacing on M5 to M7. Hold at the dispatch inputs has less than
the flow's 12 ps repair margin, so any ECO that runs hold repair with that
margin will buffer those inputs, as the ECO of the kit update did.

Not checked, or estimated
-------------------------

The DRC deck ran on 39 of the die's 192 windows, which the command draws, and
the 34,101 markers of the 15 rules that stock blocks break were not judged.
Power, drop and the paths through the payload memories rest on the memory's
typical-only view and the specification's 1.3 mW. The rtl check proved 22,492
of 22,513 compare points; 21 bits of the resize controllers' sample counters
rest on 20,000 random cycles. Mutant 92 survives (``rtl/dispatch_buffer.sv``
line 177). It changes no output, since the steer never places two lanes in
one queue, which ``make steer_rule`` proves over all 65,536 steer inputs, but
no test kills it and the command counts it as a survivor.

After the run, ``signoff run ... --only drc --seed 2`` drew another 39
windows of the same GDS, and the deck passed there too (34,275 markers in 13
stock-block rules, not judged). The command does not report how far the two
draws overlap, so at most 78 of the 192 windows have been checked.
