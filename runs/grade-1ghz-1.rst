grade-1ghz-1: the 1.1 RTL at 1.0 GHz on the kit update
======================================================

Commit 814bc90. The grade's synthesis of the 1.1 RTL at 1.000 ns without the
kit update's banned cells, the floorplan with the 1.1 layout's pins, the same
power grid, placement, clock tree, routing and extraction on the raised wire
capacitance, as ``make grade_1ghz`` runs them. A clean clone of 814bc90 rebuilt
the four databases with the same DEF (grade 8bf6dc03a2f9e64e27b432da45409b47),
and the released ones with their release-1.1 MD5 sums.

Starting point
--------------

The routed 1.1 layout, timed at 1.000 ns on the kit update's extraction at SS
(``CLOCK_GRADE=1ghz``, commit 6ceb809), misses by 96.0 ps on 413 ends, with a
total of -22.66 ns. All 256 ready bits fail, and the other 157 ends (resize
controllers, payload write data, age flops, gate enables) miss by up to
82.1 ps. The worst path is the single-cycle loop from a ready flop of queue 2
to one of queue 1, with an RVT launch flop (107 ps from the clock) and 350 ps
of its 990 ps in RVT cells. *Issue queue plan*, section Speed grade 1.0 GHz,
gives the grouped ends and the path.

Result
------

======================================  ==========  ==========  ============  ===========
figure                                  placement   tree        global route  extracted
======================================  ==========  ==========  ============  ===========
worst setup slack, SS                   +62.5 (a)   +4.1        +5.4          +8.4
worst hold slack, FF                    not run     +12.0       +12.1         +9.2
SLVT share                              0%          0%          0%            0%
design area (um2)                       7,533       7,904       7,962         7,962
======================================  ==========  ==========  ============  ===========

(a) Ideal clocks.

The first setup pass in LVT and RVT closed every stage, so the second pass,
which may take SLVT, never ran. At placement it resized 37,047 cells (26,134 of
them Vt swaps, 6,953 up and 3,960 down), added 890 buffers and removed 1,035.
The loop's launch flops became LVT, and the worst placed path moved from the
loop to the resize controller's sampled count (+62.5 ps). Hold repair after
the tree added about 3,300 buffers, and on the global routes 741 more.

On the routed layout the worst setup path is a dispatch source tag into the
dispatch buffer's ready bits, +8.4 ps, with two hold buffers on the input
(84 ps) that the zero minimum input delay asks for at FF. Global routing ended
with no overflow, and detailed routing with no violation. Timing of the
routed database in sessions of one corner, with the sign-off's via resistance
(``make grade_timing``): setup +9.12 ps at SS, hold +9.24 ps at FF, no failing
end and no slew or capacitance violation at either corner.

The own checks on this database (``make grade_own_checks``):

==================================  ===============================================
check                               result
==================================  ===============================================
scan shift                          8 of 8 chains (993 to 994 flops, 75 on aclk)
control outputs after reset         0 unknown (RTL, synthesized, routed)
utilization                         46.80% (45 to 47)
clock insertion and skew, SS        302.4 ps and 25.1 ps at the entry arrays
SLVT share                          0% (LVT 23.4%, RVT 76.6% of 49,311 cells)
idle power, SS, clock at 1.0 ns     14.0% (2.006 of 14.334 mW), idle leakage
                                    0.260 mW
banned cells                        0 of 49,311
macros, pins and die against 1.1    0 differences (8 macros, 1,156 pins)
equivalence with the 1.1 RTL        EQUIVALENT, scan enable at 0
==================================  ===============================================

The idle ratio is 14.0% against 13.5% for 1.1, and the idle leakage at SS
rose from 0.19 to 0.26 mW with the move of about 8% of the cells from RVT to
LVT. Utilization rose from 46.38% to 46.80%, 0.2 points under the own check's
upper bound.

The sign-off command on this database, by parts (``--only``): ``--early`` on
the placed DEF passed (lock, placement, exceptions, constrained, sdc) in
4 min, and ``slack``, ``electrical`` and ``frozen`` passed on the routed
layout. Its ``power`` check failed first because the workload ran the
bench's clock at 1.111 ns. The configuration now names the workload with
``+period_ns=1.0``.

Not checked in this run: DRC, LVS, the testbench on the netlists, and the
sign-off command's record, which come with the full sign-off run.
