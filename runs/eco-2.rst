eco-2: first ECO database of the kit update
===========================================

The first database that ``make eco`` builds from the frozen layout of route-7
under the kit update (commit 3277475). eco-1 found four banned instances and
no failing path at the raised capacitance, so this ECO replaces those four
cells and then holds the frozen flow's own repair margins at the new wire
capacitance. The whole ECO, from the copy of the frozen database to the GDS,
took 65 s on four threads.

Stages
------

=========  ================================================================  =====================
stage      work                                                              database
=========  ================================================================  =====================
copy       the frozen ``6_final.odb``, untouched                              ``0_frozen.odb``
swap       each banned cell for its stand-in from the ban list, legalized    ``1_swap.odb``
           with the unchanged cells LOCKED, its nets routed again
repair     slew, capacitance, setup and hold repair on the scaled RC,        ``2_repair.odb``
           legalization with the unchanged cells LOCKED, incremental
           global route of the touched nets
route      fillers, detailed route of the nets without wires                 ``3_route.odb``
final      database, DEF, netlist and parasitics from the scaled rules       ``6_final.*``
=========  ================================================================  =====================

A complex cell would be split into an outer AOI or OAI cell, which keeps the
instance name and output net, and an inner AND-OR or OR-AND cell that drives
its link pin. No such cell is in this layout, so the split ran only on a
scratch copy with an ``AOI33xp33`` added by hand, where it gave ``AOI31xp33``
and ``AND3x1`` with the right pins. The four banned buffers and inverters took
the strongest allowed cell of their kind in place (``BUFx16f`` to
``BUFx12f``, ``INVx13`` to ``INVx11``).

The repair times every net with wires on its parasitics extracted by the
scaled rules, and the nets that it changes on their global routes. A first
try on global-route estimates alone was stopped before routing: those read
setup 16 ps worse than extraction does, showed two ends failing by 0.5 ps, and
setup repair then resized 7,345 cells, mostly between LVT and RVT, for 2,920
changed instances and 5,873 nets to route again. On extracted wires the
swapped layout reads +19.1 ps of setup at SS, so setup repair finds nothing
to do.

Hold repair found 135 ends under the flow's margin of 12 ps. Nearly all of
them are fed straight from input ports: of the 94 ends that our own timing of
the swapped layout puts under 12 ps at FF, 84 start at a dispatch input
(``disp_imm`` alone 48), 8 at ``s_axi_wdata`` and 2 at a register. It added
736 ``BUFx2`` cells, resized 34 cells and pushed 6 aside::

    [INFO RSZ-0046] Found 135 endpoints with hold violations.
    [INFO RSZ-0132] Resized 34 instances.
    [INFO RSZ-0032] Inserted 736 hold buffers.
    [INFO GRT-0009] rerouting 1410 nets.
    Total          1887578         51250            2.72%             0 /  0 /  0

The incremental global route of the 1,410 touched nets ended with no
overflow (tightest gcell 54%). The detailed route of the swap stage took
2.5 s (2 violations, none after two passes), and that of the route stage
5.4 s (402 violations at the start, none after eight passes). Neither left a
violation or an antenna fault.

Results
-------

Timing is at the raised capacitance. "Own" figures come from ``eco/timing.tcl``
(one corner a session, ``make eco``), which reads setup about 13 ps below the
sign-off command (see eco-1). "Sign-off" figures come from the partial
sign-off run below.

====================================  ================  ================
figure                                frozen (route-7)  ECO (eco-2)
====================================  ================  ================
banned instances                      4                 0
changed instances, ban swap           (none)            4 (resized)
changed instances, setup repair       (none)            0
changed instances, hold repair        (none)            776 (736 added, 34 resized, 6 moved)
changed instances, electrical repair  (none)            0
changed instances, legalization move  (none)            0
changed instances, all                (none)            780 of 48,595 (1.61%, limit 4,859)
setup at SS, own                      +18.7 ps          +15.0 ps
setup at SS, sign-off                 not run (a)       +30.1 ps
hold at FF, own                       +7.5 ps           +9.6 ps
hold at FF, sign-off                  not run (a)       +11.4 ps
setup at FF, own                      +335.9 ps         +332.3 ps
hold at SS, own                       +33.3 ps          +39.3 ps
slew or capacitance misses            0                 0
global route overflow                 0                 0
routing violations                    0                 0
standard cells                        48,595            49,331
cell area                             6,933.6 um2       6,988.0 um2
====================================  ================  ================

(a) signoff-2 timed the frozen layout on the kit's own rules only (+46.4 ps
and +8.5 ps).

The counts come from ``make eco_checks``, which compares the ECO's DEF with
the frozen one: an instance is changed when it is added, removed, given
another master or moved, and taps, fillers, decap cells and macros are left
out. Every change is named with its cause in ``build/eco/1_swap_changes.tsv``
and ``build/eco/2_repair_changes.tsv``, and the check fails on a change that
no stage recorded. Cells that only got a new net on a pin (714 loads behind
new hold buffers) are not counted. The hold buffers cost the wakeup loop 4 ps
of setup, and the sign-off's worst setup path is now a dispatch input into
the dispatch buffer (``disp_src0_tag[3]`` to ``ready0_bits[0]``).

Checks
------

================================  ============================================================
check                             result
================================  ============================================================
``eco_banned``                    PASS, 0 banned instances of 49,331 standard cells
``eco_changed``                   PASS, 780 changed (1.61%, at most 4,859)
``eco_fixed``                     PASS, 8 macros, 1,156 pins and the die as frozen
scan shift on the ECO netlist     PASS, 8 of 8 chains (993 to 994 flops, 75 on ``aclk``)
``*_fails`` twins                 each ends in its check's own FAIL line
equivalence with the RTL          EQUIVALENT (exit 0), 8 macros compared at their pins
================================  ============================================================

The equivalence run (``make equivalence EQ_NETLIST=build/eco/6_final.v
EQ_NAME=eco EQ_LAYOUT=1``) holds scan enable at 0, so the scan shift check
covers the scan paths that hold repair buffered.

Partial sign-off
----------------

``signoff run signoff/issue_queue_eco.toml --only
corners,parasitics,slack,electrical,placement,frozen -j 4`` took 13 min and
ended in::

    SIGNOFF FAIL issue_queue_eco (not signed off): 5 passed; failed: frozen
    fail placement: 17 changes: _43716_ (was 90.612 105.84 R0, is 90.666 105.84 R0), ...
    fail listed: 1 frozen.except names that match no change: FILLER_*

corners, parasitics, slack (42 items, both modes, three corners), electrical
and placement passed. The wire capacitance at every corner is 62.97 pF,
against 56.99 pF in signoff-2. The frozen check failed because the
configuration listed the fillers, which it does not compare, and not the 17
cells that the ECO moved: the three mirrored banned cells, whose outline
shifts with their smaller width, eight hold buffers of the frozen layout that
hold repair resized and moved, and the six cells it pushed aside. Those 17
are now listed under ``except`` with their reason. ``--only frozen,goals``
then passed the frozen check (5 of 5, "frozen.except allows 17 changes") and
gave ``eco_changed_cells`` = 791 against 4,859, the sum of 736 added, 38
resized and 17 moved cells, in which a cell both resized and moved counts
twice. In that run the goals check stopped on the bench figure, which a
partial run does not measure. The same six checks as before, run again on
the corrected configuration (14 min), ended in::

    SIGNOFF PARTIAL issue_queue_eco (not signed off): 6 passed; not run: lock, design, ...

with the same figures (setup +30.1 ps at SS, hold +11.4 ps at FF).

The sign-off command cannot read the own checks' figures. Its own frozen
figures stand in for the changed count under ``[[goal]]``, its frozen check
covers macros and pins, and ``eco_banned`` alone shows that no banned cell is
left.

Not run
-------

The whole sign-off was not run, so lock, design, bench, gatesim, equiv, rtl,
structure, crossings, macros, grid, routing, antenna, power, ir, DRC, LVS,
clocks, sdc, constrained and exceptions are unchecked on this database. Of
the own checks, only scan shift was repeated on the ECO netlist. Control
outputs after reset, utilization, the clock tree at the entry arrays and idle
power were not. The clock tree is unchanged by the ECO. No cell of the split
kind is in the layout, so the split was tried on a scratch copy only.
