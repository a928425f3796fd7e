place-2: placement with setup repair
====================================

Commit 789d83c: the synth-2 netlist, the same floorplan, power grid and scan
stitching as place-1, and setup repair after global placement.

Result
------

=================================  =========  ===========
figure                             place-1    place-2
=================================  =========  ===========
WNS (ideal clocks)                 -130.3 ps  0 (worst +61.1 ps)
TNS                                -14.28 ns  0
failing endpoints                  306        0
worst hold, before hold repair     not run    -8.5 ps
placed cells (taps left out)       not run    45,485
SLVT share                         0%         0%
design area                        7,799 um2  7,508 um2
utilization                        43.5%      43.4%
=================================  =========  ===========

The repair resized 21,767 instances (3,139 up, 2,365 down and 16,263 Vt
swaps between RVT and LVT), inserted 683 buffers and removed 483. The share
after it is 24.8% LVT and 75.2% RVT.

The worst paths are now the single-cycle loop across queues, at +61 ps::

    u_queue1...entry_src1_valid/QN -> select queue 1 -> broadcast
        -> u_queue0...entry_src0_ready/D                       slack +61.1

followed by the loop into the other queues (+64 to +68 ps) and a queue's
valid bits into its resize controller's sampled count (+66.6 ps).

This meets the trial netlist's target (placed slack within about 5% of the
period, no worse than -55 ps) with margin, before any SLVT. The worst hold
path is ``scan_in[7]`` into an AXI flop with ideal clocks; hold is repaired
after the clock tree.

Trial clock tree
----------------

A trial tree from the southwest corner on this placement (run cts-trial-2),
with clock wires estimated on M5 and LVT buffers, and each payload macro's
clock pin hung on a leaf of the register tree near it:

=========================================  ========  =====
figure at the entry arrays (4,128 flops)   measured  limit
=========================================  ========  =====
insertion, latest                          266.6 ps  350
insertion, earliest                        245.4 ps
skew                                       21.1 ps   80
=========================================  ========  =====

The macros' clock pins land from 236 to 280 ps against 254 to 259 ps at the
registers near them. With propagated clocks no endpoint fails setup.

Not checked in this run: routing, hold after repair, the fast corner.
