place-1: first placement at the real clock
==========================================

Floorplan, power grid, scan swap and stitching, timing-driven global
placement and design-rule repair, with no setup repair, on the synth-1
netlist. Die 163.674 x 116.910 um (1.40 to 1), core 159.354 x 112.590 um,
placed utilization 43.5%.

Result
------

=========  ===========
figure     value
=========  ===========
WNS        -130.3 ps
TNS        -14.28 ns
endpoints  306 failing
=========  ===========

Of the 306 failing endpoints, 113 started at the wakeup history registers and
ended at entry ready bits, 113 were the single-cycle loop (ready bit, select,
grant multiplexer, broadcast, compare), 30 came from ``flush`` and 50 ended in
the resize controllers. The worst path::

    u_wakeup.g_history[0].tag1[5]/QN (SDFHx1)        151.7
    ... history compare in the dispatch buffer        661.4
    ... steer multiplexer, fan-out to the queue       871.7
    u_queue0...entry_src0_ready/D                    1177.6   slack -130.3

Diagnosis
---------

- The dispatch buffer compared every waiting source against two history
  stages in the steer cycle, so twelve bus compares and their OR sat in front
  of the steer multiplexer and the fan-out to 32 entries.
- ``flush`` gated the write strobe of the queues, and the write strobe selects
  each entry's ready-bit input, so a 445 ps input reached 128 entries' ready
  multiplexers.
- The resize decision added the occupancy count and ran the 19 x 8 ratio
  multiplier in the decision cycle, ahead of the close timer.
- No setup repair had run, so weak drivers (an SDFHx1 with 184 ps slew, an
  INVx1 driving 15 loads) were left as synthesis made them.

Fix
---

Commit 14fb610: each source is compared against one history stage when it is
captured, in every cycle that it waits and once more in the steer cycle, which
gives the same coverage with half the compares; the write strobe ignores
``flush`` (the entry's valid bit is cleared by the flush anyway, and the
allocation state is held); the ratio and the sampled occupancy are registered
and the interface's window definitions follow. The placement stage now
repairs setup. See place-2.

Not checked in this run: hold, clock tree, routing.
