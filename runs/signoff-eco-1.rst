signoff-eco-1: sign-off of the kit-update ECO
=============================================

``make signoff_eco SIGNOFF_ARGS=--record`` ran once on a fresh clone of commit
80a78c3 with an empty build folder (eight jobs for the sign-off command, four
threads for each layout and ECO stage). It synthesized the frozen RTL, rebuilt
the frozen layout, derived the ECO database from it (``make eco``), ran the
whole sign-off command with ``signoff/issue_queue_eco.toml`` and then every own
check on the ECO database. It ended in SIGNOFF PASS, every own check passed,
and make exited with 0 after 1 h 39 min::

    SIGNOFF PASS issue_queue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen DEF equals route-7's and signoff-3's, and the ECO DEF
(``6dbc621f2e753ff035bdaafbd7c22032``) equals that of eco-2 and of a second
build in another folder, so the ECO repeats exactly. The configuration
includes the same locked limits as the frozen design's, times every corner on
the extraction rules scaled for the kit update, and freezes the placement of
every unchanged cell, the pins, their order and the outline against the frozen
DEF. ``runs/signoff.csv`` holds the 20 figures that the run wrote under the
name ``issue_queue_eco``.

Figures
-------

====================================  ==================  ==================
figure                                signoff-3 (frozen)  signoff-eco-1
====================================  ==================  ==================
setup, ``func`` at SS                 +46.4 ps            +30.1 ps
hold, both modes at FF                +8.5 ps             +11.4 ps
setup, ``shift`` at SS                +7,410.8 ps         +7,364.1 ps
register skew at the ports (SS)       13.3 ps             13.4 ps
clock latency of ``clk`` (SS)         265.2 ps            270.1 ps
clock slew                            30.8 ps             35.9 ps
wire capacitance                      56.99 pF            62.97 pF
power on the workload at SS           62.10 mW            62.39 mW
static drop at SS, VDD and VSS        1.37%, 1.25%        1.37%, 1.25%
placed standard cells                 48,595              49,331
frozen check                          not applicable      pass, 17 listed moves
``eco_changed_cells`` (goal 4,859)    not applicable      791
DRC markers in stock-block rules      34,101              33,896
====================================  ==================  ==================

The worst setup paths are now four dispatch inputs into the dispatch buffer's
ready bits (+30.1 to +31.0 ps), which the ECO's hold buffers lengthened, and
then the wakeup loop (+31.4 ps). The worst hold path at FF is still a
dispatch input into the dispatch buffer, now +11.4 ps after hold repair to the
flow's 12 ps margin.

Own checks
----------

=====================  ==============================================================
check                  result on the ECO database
=====================  ==============================================================
scan shift             PASS, 8 of 8 chains, lengths 993 to 994 and 75
unknown outputs        PASS, 0 (RTL, synthesized, routed)
utilization            PASS, 46.39%
clock tree             PASS, insertion 312.4 ps and skew 25.9 ps at SS (188.0, 17.6 at FF)
idle power             PASS, 13.5% at SS (1.698 of 12.567 mW); 12.2% at TT
eco_banned             PASS, 0 banned instances
eco_changed            PASS, 780 of 48,595 (1.61%): 4 ban swaps, 776 hold repair
eco_fixed              PASS, 8 macros, 1,156 pins and the die unmoved
equivalence with RTL   EQUIVALENT (exit 0), scan enable held at 0
=====================  ==============================================================

The SLVT share of the ECO netlist is 0% (``make slvt_share`` on the same
database, added to the own checks after this commit).

Not checked
-----------

The DRC deck ran on 39 of 192 windows. The release run of the sign-off command
was not made on either configuration, and ``make signoff`` was not run as one
call over both designs. The rtl check rests 21 of 22,513 compare points on
random cycles, as for the frozen design, and mutant 92 survives.

After the run, ``signoff run ... --only drc --seed 2`` drew another 39
windows of the same GDS, and the deck passed there too (34,058 markers in 13
stock-block rules, not judged). The command does not report how far the two
draws overlap, so at most 78 of the 192 windows have been checked.
