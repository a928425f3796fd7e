Releases
========

``issue_queue`` is released as a set of routed databases, each built and
signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
with an empty build folder. That run rebuilds the databases of the release and
of every release before it, and runs the sign-off command under its release
bars and every own check on each. The README's table gives the targets against
the two databases of release 1.0. The columns of the later databases are
below, with what each release closed and left open. The run records are in
``../runs/``.

RTL freeze
----------

The RTL is frozen at commit ea925df and unchanged since. The routed layout of
that RTL holds 7,839.9 um2 of cells, taps and memories (6,935.8 um2 of
standard cells, 86.9 um2 of taps and 817.2 um2 for the eight payload
macros). At 46% utilization that needs a core of 17,043 um2, so the outline is
fixed at a die of 159.516 x 113.940 um (18,175.3 um2, 1.4 to 1) with a core of
155.196 x 109.620 um (17,012.6 um2). Later RTL changes need a reason from a
report, a review or a failing test.

Release 1.0
-----------

Release 1.0 is made from commit 0c2fc1a. ``make signoff
SIGNOFF_ARGS=--release``, run once as one command on a clean checkout with an
empty build folder (run release-1, 3 h 19 min, record
``../runs/release-1.rst``), rebuilt the frozen design and then the ECO of the
kit update on its routed database, and ran the sign-off command under its
release bars and every own check on each. Both ended in SIGNOFF PASS, the
frozen design (``issue_queue``) and the ECO (``issue_queue_eco``), with no
item pending, and every own check passed on both databases.

A kit update after sign-off banned large buffers, inverters and AOI and OAI
cells of six inputs and raised wire capacitance. The ECO (``../eco/``,
summarized in ``eco.rst``) swaps the banned cells, repairs at the new
capacitance and changes 780 of 48,595 standard-cell instances (1.61%). Its
configuration has the same locked limits, its corners on the raised wire
capacitance and a ``[frozen]`` table.

The figures of both databases are the frozen design and kit-update ECO
columns of the README's table. Every figure of the sign-off command in
release-1 equals the one of the earlier runs signoff-3 (frozen, commit
b666995) and signoff-eco-1 (ECO, commit 80a78c3), whose records
``../runs/signoff.csv`` holds, and the layouts have the same DEF. The frozen
layout is the one in the README's picture.

Closed in this release:

- Every target of the specification, on the frozen design and on the ECO of
  the kit update, as the README's table gives it: SIGNOFF PASS of both
  configurations under the release bars, with nothing pending, and every own
  check passing on both databases (scan shift, unknown outputs after reset,
  utilization, SLVT share, clock insertion and skew, idle power at SS).
- The kit update: no banned instance in the ECO database, 780 changed
  instances (1.61%, at most 10%) listed by cause, macros and pins unmoved,
  and the ECO netlist equivalent to the RTL.
- The hand-off views of both databases (``make views``, ``make views_eco``),
  the integration notes (``integration.rst``) and the ECO note
  (``eco.rst``).

Open, estimated or unchecked, and listed:

- DRC is sampled. The deck runs on the 39 of 192 windows of the die that the
  sign-off command draws. After release-1, eight more draws on the ECO's GDS
  (``--seed`` 3 to 10) passed, so ten draws passed on the ECO and two on the
  frozen layout, but the command does not report how they overlap, and the
  rest of the die is unchecked by the deck. Markers in the rules that stock
  blocks break are not judged.
- Power, static drop and the paths through the payload memories are estimates:
  the memory has a typical-only timing view and the specification's 1.3 mW.
  Glitch power is left out. The drop is fed at the block's M9 pins.
- The rtl check rests 21 of 22,513 compare points (bits of the resize
  controllers' sample counters) on 20,000 random cycles.
- Mutant 92 (``../rtl/dispatch_buffer.sv`` line 177) survives. It changes no
  output, because the steer never places two lanes in one queue (``make
  steer_rule`` proves this over all of the steer's inputs, see
  ``../runs/signoff-2.rst``), but no test kills it and the sign-off command
  could not prove it in its time.
- The short core reset is seen by the AXI side only for ``s_axi_aclk``
  periods up to about 4.4 ns. The bench runs the specified 2.222 ns only.
- The ECO's ``[frozen]`` table names its 17 moved cells by hand, and must be
  renewed if the ECO changes. The sign-off command's changed-cell count (791)
  counts a cell both resized and moved twice, so the own count (780) is the
  figure of record. The split of a six-input AOI or OAI cell ran only on a
  scratch copy, since the frozen layout holds none. The ECO's hold repair
  keeps the frozen flow's 12 ps margin, which costs 776 of the 780 changes
  where hold already passed at +7.5 ps.
- The timing views leave out the exceptions that name a ``-through`` or
  ``-to`` point, so they can be tighter than the block.

Release 1.1
-----------

Release 1.1 adds a functional ECO on the kit update's routed database. The
register port now sees every core reset, of any pulse width, at any
``s_axi_aclk`` period from 2.222 ns up, where 1.0 saw a short pulse only up to
about 4.4 ns. The change (``../eco/reset/``, summarized in ``reset_eco.rst``)
holds the core reset flag until the register port's copy of it has come back
through a synchronizer in the core domain, and changes 19 of the kit update's
49,331 standard-cell instances.

Release 1.1 is built from commit 8ed11b2 by ``make signoff
SIGNOFF_ARGS=--release`` (run release-1.1, 76 min on a clean checkout with an
empty build folder, the three sign-off runs side by side, record
``../runs/release-1.1.rst``). Its database is the reset ECO's
(``build/reset_eco/``). The two 1.0 databases are rebuilt with release-1's DEF
MD5 sums and signed off again in the same run, which gave the same figures for
them. The reset ECO's figures, from run release-1.1 (commit 8ed11b2):

====================================  ====================  =====================================
target                                specification         reset ECO (release-1.1, 8ed11b2)
====================================  ====================  =====================================
core clock, setup                     1.111 ns at SS        +31.1 ps worst slack, both modes
hold                                  no violation at FF    +11.4 ps worst slack
sustained issue rate                  4,000 per 1,000       4,000 (testbench run ``workload``)
                                      cycles
register skew at the ports            at most 55.6 ps       13.4 ps (SS)
clock insertion at entries            at most 350 ps        312.4 ps (SS), 188.0 ps (FF)
clock skew at entries                 at most 80 ps         25.9 ps (SS), 17.6 ps (FF)
SLVT share                            at most 25% of cells  0% (LVT 15.3%, RVT 84.7%)
utilization                           46%                   46.38%
idle cell power                       at most 15% of load   13.5% at SS (1.697 of 12.566 mW);
                                                            12.2% at TT
power at full load                    none stated           62.39 mW at SS (50.20 mW in the
                                                            memories)
static IR drop                        at most 2% a rail     1.37% VDD, 1.25% VSS at SS
scan                                  eight chains, aclk    8 of 8 shift clean; 992 to 994
                                      on its own            flops, 75 on the aclk chain
control outputs after reset           none unknown          0 unknown (RTL, synthesis, routed)
routing, DRC, LVS                     clean                 pass (DRC: no marker beyond the
                                                            stock block rules, 39 of 192
                                                            windows)
coverage                              90% lines, branches   100% lines, 97.9% branches
mutants                               26 of 30, 14 of 20    30 of 30, 19 of 20
cells                                 about 52,000          41,730 synthesized, 49,326 routed
                                      (estimate)
banned cells (kit update)             none                  0
changed instances (kit update)        at most 10%           not applicable (kit update as
                                                            in 1.0)
changed instances (reset ECO)         none stated (goal:    19 of 49,331 (0.04%)
                                      at most 1%, 486)
core reset seen by the register port  every reset, aclk     any pulse, aclk from 2.222 ns up
                                      from 2.222 ns         (bench runs ``core_pulse`` at 20,
                                                            2.222 and 5 ns)
====================================  ====================  =====================================

Closed in this release:

- The core reset at the register port: every core reset, of any pulse width,
  is seen at any ``s_axi_aclk`` period from 2.222 ns up, with either reset
  released first, and a transfer taken while the core reset flag is set is
  answered SLVERR and never served (*Issue queue interface*, section Core
  reset at the register port). Four bench runs (``core_pulse`` at 20, 2.222
  and 5 ns and ``core_pulse_sweep``) fail on the 1.0 RTL and pass on 1.1.
- SIGNOFF PASS of all three configurations under the release bars, with
  nothing pending, and every own check passing on each database, the reset
  ECO's included: 19 changed instances (0.04%, goal at most 486), no banned
  cell, macros and pins unmoved, scan shift through all eight chains, and the
  ECO netlist equivalent to the patched RTL.
- The hand-off views of the 1.1 database (``make views_reset_eco``) and the
  ECO note (``reset_eco.rst``).

Open, estimated or unchecked, and listed (beyond those of release 1.0 above,
which still hold, except the short core reset):

- The 1.0 databases keep the restriction of the short core reset to
  ``s_axi_aclk`` periods up to about 4.4 ns. Only the 1.1 database lifts it.
- Review fault 1 (a request and the flag's returned copy resolving one
  ``clk`` edge apart) is shown only by the register file's own bench, since
  the block's bench cannot place a request edge against ``clk`` at will.
- The bound after a long reset (7 Tc + 5 Ta after ``rst_n`` rises) was never
  seen to fail on the 1.0 RTL.
- The flag, renamed by synthesis after its new enable, counts as one removed
  and one added instance.
- DRC stays sampled (39 of 192 windows), power, drop and the memory paths
  stay estimates, and mutant 92 survives, as in release 1.0.

Release 1.2
-----------

Release 1.2 adds a speed grade, the 1.1 RTL laid out afresh at 1.0 GHz on the
kit update. It keeps the 1.1 outline with every pin in the same place, so that
it drops into the same slot of the core's floorplan. The grade (``../grade/``,
planned in *Issue queue plan*, section Speed grade 1.0 GHz) closes with the
core-side port budgets at the same shares of the shorter cycle, no banned cell
and no SLVT cell.

Release 1.2 is built from commit d9046c1 by ``make signoff
SIGNOFF_ARGS=--release`` (run release-1.2, 232 min on a clean checkout with
an empty build folder, the four sign-off runs two at a time, record
``../runs/release-1.2.rst``). Its database is the 1.0 GHz grade's
(``build/grade_1ghz/layout/``). The three databases of 1.0 and 1.1 are rebuilt
with release 1.1's DEF MD5 sums and signed off again in the same run, which
gave their figures again. Two earlier release runs did not end. Run
release-1.2-1 was stopped for lack of time, and in run release-1.2-2 the
out-of-memory killer stopped the router of the grade's routing check while
four sign-off runs went side by side, which is why they now go two at a time.

The grade is held to the grade's limits: ``clk`` at 1.000 ns, core-side port
budgets of 400, 450 and 550 ps, and 1.45 mW a memory. Its figures, from run
release-1.2 (commit d9046c1):

====================================  ====================  =====================================
target                                specification         1.0 GHz grade (release-1.2, d9046c1)
====================================  ====================  =====================================
core clock, setup                     1.111 ns at SS        +20.1 ps worst slack at 1.000 ns,
                                                            both modes
hold                                  no violation at FF    +9.2 ps worst slack
sustained issue rate                  4,000 per 1,000       4,000 (run ``workload``, clk 1.0 ns)
                                      cycles
register skew at the ports            at most 55.6 ps       15.0 ps (SS; at most 50 ps at
                                                            1.0 GHz)
clock insertion at entries            at most 350 ps        302.4 ps (SS), 181.4 ps (FF)
clock skew at entries                 at most 80 ps         25.1 ps (SS), 17.4 ps (FF)
SLVT share                            at most 25% of cells  0% (LVT 23.4%, RVT 76.6%)
utilization                           46%                   46.80%
idle cell power                       at most 15% of load   14.0% at SS (2.006 of 14.334 mW);
                                                            12.5% at TT
power at full load                    none stated           69.66 mW at SS (55.74 mW in the
                                                            memories, 1.45 mW each)
static IR drop                        at most 2% a rail     1.51% VDD, 1.39% VSS at SS
scan                                  eight chains, aclk    8 of 8 shift clean; 993 to 994
                                      on its own            flops, 75 on the aclk chain
control outputs after reset           none unknown          0 unknown (RTL, synthesis, routed)
routing, DRC, LVS                     clean                 pass (DRC: no marker beyond the
                                                            stock block rules, 39 of 192
                                                            windows)
coverage                              90% lines, branches   100% lines, 97.9% branches
mutants                               26 of 30, 14 of 20    30 of 30, 19 of 20
cells                                 about 52,000          42,089 synthesized, 49,311 routed
                                      (estimate)
banned cells (kit update)             none                  0 (barred from synthesis on)
changed instances (kit update)        at most 10%           not applicable (laid out anew on
                                                            the updated kit)
changed instances (reset ECO)         none stated (goal:    not applicable (the 1.1 RTL, laid
                                      at most 1%, 486)      out anew)
core reset seen by the register port  every reset, aclk     as 1.1 (the same RTL)
                                      from 2.222 ns
====================================  ====================  =====================================

.. image:: layout_1ghz.png
   :width: 480
   :alt: routed layout of the 1.0 GHz grade, with the same outline, pins and macro places as 1.1

The picture is the grade's routed layout from run grade-1ghz-1 (commit
814bc90), drawn by ``make doc/layout_1ghz.png``. Release 1.2 (run
release-1.2) rebuilt the same layout, with the same DEF.

Closed in this release:

- The 1.0 GHz grade: every target of the specification at 1.0 GHz with the
  grade's budgets, as the table above gives it, SIGNOFF PASS under the
  release bars with nothing pending, and every own check passing on its
  database (scan shift, unknown outputs, utilization, clock insertion and
  skew, SLVT share, idle power at SS with the testbench clock at 1.0 ns, no
  banned cell, macros, pins and die equal to 1.1's, and the routed netlist
  equivalent to the 1.1 RTL with scan enable at 0).
- SIGNOFF PASS of the frozen design, the kit-update ECO and the reset ECO
  again under the release bars, in the same run, with every own check
  passing on each and the DEF MD5 sums of release 1.1.
- The grade in the 1.1 slot: the same die, core and pins (place, layer and
  order) as the 1.1 layout, which the sign-off command's ``[frozen]`` table
  and the own check both compare. The macros stand where 1.1 has them.
- The Vt plan (*Issue queue plan*, section Threshold voltage at 1.0 GHz): SLVT
  was allowed only for a second setup repair pass where ends still missed, and
  none was needed. The grade's review and its six findings are in
  ``design_review.rst``.
- The hand-off views of the grade (``make views_1ghz``), one timing view a
  corner, each in a session of its own, and its integration notes
  (``integration.rst``, section 1.0 GHz grade).
- The sections Resets and Core reset at the register port of *Issue queue
  interface* now agree with each other and with the RTL.
- The test command: on a clean checkout of commit 1aee2e3, the project's
  continuous integration ran ``.ci/run`` in 1,019 s (17 min), within the aim
  of 20 minutes, with the grade's placement and early sign-off run in it.
  Later commits change only the ``signoff`` target, which the test command
  does not run, and the records. A clean-clone run of ``.ci/run`` on this
  machine, idle but for it, at four threads (commit cbc6f95) had passed 10
  of its 11 steps after 20 minutes, with the sign-off command's RTL checks
  still running, and was not waited for. Here the command does not keep
  within 20 minutes, and that stays open.

Open, estimated or unchecked, and listed (beyond those of releases 1.0 and
1.1 above, which still hold):

- The register port can still accept a transfer after ``rst_n`` falls, up to
  the second or third ``s_axi_aclk`` edge after the core reset flag rises,
  although the core domain is already in reset. The specification says that
  no port takes a transfer while the logic behind it is in reset. The window
  exists because the AXI side learns of the core reset only through a
  two-flop synchronizer on ``s_axi_aclk``. Such a transfer is answered with
  SLVERR and, in 1.1 and the grade, never served.
- In 1.0 a write taken in that window after a short ``rst_n`` pulse can still
  take effect, at ``s_axi_aclk`` periods above about 2.6 ns when both
  synchronizers resolve late (above about 4.4 ns when neither does). The
  2.6 ns figure rests on counting edges only, since simulation does not model
  a late-resolving synchronizer.
- The grade's utilization is 46.80%, 0.2 points under the own check's upper
  bound of 47%, and its idle ratio at SS is 14.0% against 15%, so a later
  change to the grade has little room in either.
- The grade's power, drop and memory paths are estimates, on the memories'
  typical-only view and 1.45 mW a memory, as in 1.0.
- ``make signoff`` needs about 30 GB of memory with two sign-off runs at a
  time (peak 27.8 GB read in run release-1.2). Four at a time overran 47 GB.

Release 1.3
-----------

Release 1.3 adds a functional ECO on both speed bins, the reset ECO's
database at 900 MHz and the 1.0 GHz grade's (``../eco/port_reset/``,
summarized in ``port_reset_eco.rst``). The register port serves an access
before it completes the handshake, so it accepts no transfer while the
register file is in reset and answers none with SLVERR. An access that a core
reset catches waits and is served once after the core leaves reset.

Release 1.3 is run release-1.3 (commit df101b9): ``make signoff
SIGNOFF_ARGS=--release`` once, as one command, on a clean checkout with an
empty build folder. It built all six databases in 9 min 24 s, held the four
released ones to the DEF MD5 sums of their releases, and ran the sign-off
command on the two 1.3 configurations side by side under the release bars:
SIGNOFF PASS on both, 30 checks passed each (not applicable: antenna, rebuilt,
levels, faults), the record check comparing 24 of 24 figures with the rows
that run signoff-port-reset-1 wrote. Every own check passed on each database,
and make exited with 0 after 2 h 9 min. The SIGNOFF PASS of release-1.2
stands for the four unchanged databases, whose DEF is the same.

The first release run, release-1.3-1 (commit cd23b35), was refused by the
sign-off command because it was asked to write the new configurations' record
under the release bars. The record was then written by the sign-off runs of
signoff-port-reset-1 and committed before release-1.3.

The two 1.3 databases against the specification, from run release-1.3
(commit df101b9):

====================================  ====================  =====================================  =====================================
target                                specification         1.3 at 900 MHz (release-1.3, df101b9)  1.3 at 1.0 GHz (release-1.3, df101b9)
====================================  ====================  =====================================  =====================================
core clock, setup                     1.111 ns at SS        +31.4 ps worst slack at 1.111 ns,      +18.6 ps worst slack at 1.000 ns,
                                                            both modes                             both modes
hold                                  no violation at FF    +10.2 ps worst slack                   +9.2 ps worst slack
sustained issue rate                  4,000 per 1,000       4,000 (testbench run ``workload``)     4,000 (testbench run ``workload``)
                                      cycles
register skew at the ports            at most 55.6 ps       13.4 ps (SS)                           15.0 ps (SS)
clock insertion at entries            at most 350 ps        313.4 ps (SS), 188.6 ps (FF)           303.1 ps (SS), 181.9 ps (FF)
clock skew at entries                 at most 80 ps         25.9 ps (SS), 17.6 ps (FF)             25.1 ps (SS), 17.4 ps (FF)
SLVT share                            at most 25% of cells  0% (LVT 15.3%, RVT 84.7%)              0% (LVT 23.4%, RVT 76.6%)
utilization                           46%                   46.38%                                 46.81%
idle cell power                       at most 15% of load   13.5% at SS (1.695 of 12.565 mW);      14.0% at SS (2.005 of 14.332 mW);
                                                            12.2% at TT                            12.4% at TT
power at full load                    none stated           62.39 mW at SS (50.20 mW in the        69.66 mW at SS (55.74 mW in the
                                                            memories)                              memories)
static IR drop                        at most 2% a rail     1.37% VDD, 1.25% VSS at SS             1.51% VDD, 1.39% VSS at SS
scan                                  eight chains, aclk    8 of 8 shift clean; 991 to 994         8 of 8 shift clean; 993 to 994
                                      on its own            flops, 73 on the aclk chain            flops, 73 on the aclk chain
control outputs after reset           none unknown          0 unknown (RTL, synthesis, routed)     0 unknown (RTL, synthesis, routed)
routing, DRC, LVS                     clean                 pass (DRC: no marker beyond the        pass (DRC: no marker beyond the
                                                            stock block rules, 39 of 192 windows)  stock block rules, 39 of 192 windows)
coverage                              90% lines, branches   100% lines, 97.8% branches             100% lines, 97.8% branches
mutants                               26 of 30, 14 of 20    30 of 30, 19 of 20                     30 of 30, 19 of 20
cells                                 about 52,000          41,808 synthesized, 49,332 routed      42,632 synthesized, 49,320 routed
                                      (estimate)
banned cells (kit update)             none                  0                                      0
changed instances (kit update)        at most 10%           not applicable                         not applicable
changed instances (1.1, 1.3 ECOs)     none stated (goal:    328 of 49,326 (0.66%) of the base      333 of 49,311 (0.68%) of the base
                                      at most 1% of base)
register port in a core reset         no transfer accepted  none accepted in reset; a read at      none accepted in reset; a read at
                                                            the edge at which ``rst_n`` falls and  the edge at which ``rst_n`` falls and
                                                            a take at the edge at which the AXI    a take at the edge at which the AXI
                                                            reset falls can give wrong data        reset falls can give wrong data
====================================  ====================  =====================================  =====================================

Closed in this release:

- The register port's window before it sees a core reset, on both databases,
  with the cycle rules and the outcome of every reset case in *Issue queue
  interface*, sections Register access, Resets and Core reset at the register
  port, and the seven findings of the change's review in
  ``design_review.rst``.
- The 1.1 checks whose outcome the interface changed (SLVERR in the window,
  the counter-read window, the old ready-again bounds) are brought to the 1.3
  rules by the testbench patch, and no check was dropped. The new bench runs
  pass on the 1.3 RTL and fail on the 1.1 RTL, and the unit bench of the
  register file and the AXI side fails on its twin.
- Both ECO databases within 1% of their base's standard cells (328 and 333),
  with no banned cell, macros, pins and die unmoved, the scan chains whole, and
  each routed netlist equivalent to the 1.3 RTL with scan enable at 0.
- The hand-off views of both (``make views_port_reset_eco`` and ``make
  views_1ghz_port_reset_eco``), one timing view a corner, each in a session of
  its own, and what changes for the top in ``integration.rst``.
- ``make signoff`` rebuilds all six databases and holds the four released
  ones to their DEF MD5 sums, a check of ours that a wrong sum in
  ``tests/cases`` fails. ``make signoff_all`` runs all six configurations.
- The test command runs its steps in lanes side by side: 509 s (8 min 29 s)
  on this machine for a clean clone of commit df101b9 with nothing else
  running, and 776 s for commit df21bce with two sign-off runs beside it,
  against 27 min 52 s before the lanes.
- Release 1.3 under the release bars, run release-1.3, with the DEF MD5 sums
  of all six databases in ``../runs/release-1.3.rst``.

Open, estimated or unchecked, and listed:

- Three edges of the 1.3 register port, listed with their windows in *Issue
  queue interface*, section Core reset at the register port: a read served at
  the ``clk`` edge at which ``rst_n`` falls can return the previous read's
  value; an AXI reset that begins in the 2 ``Tc`` + 3 ``Ta`` before the AXI
  side sees the core leave reset can let a withdrawn access be served and the
  next access be answered unserved; an AXI reset in the setup and hold window
  of a take edge can let a write of mixed address and data through, as in 1.0
  and 1.1. Zero-delay simulation cannot show any of them.
- A mutant that raises the release grant at the edge that withdraws a request
  survives the benches. It takes away one edge of margin, and no order of
  edges that the interface allows can show it.
- The twin of the unit bench (an acknowledge that the core reset clears again)
  fails the block's bench only at 20 and 5 ns, since at 2.222 ns the reset
  undoes the first service, and the unit bench fails it at every period.
- A register access waits for as long as a core reset lasts, which a top with
  an interconnect time-out must allow for.
- The grade's port-reset ECO keeps the grade's little room: 46.81%
  utilization against the own check's 47%, and an idle ratio of 14.0% at SS
  against 15%.
- The records of ``runs/signoff.csv`` for the two new configurations were
  written by the sign-off runs of signoff-port-reset-1, not by a release run,
  since the sign-off command writes no record under the release bars; the
  release run compared its figures with them.
- ``make signoff`` peaked at 34.0 GB of memory (read once a minute) in run
  release-1.3.

Release 1.4
-----------

Release 1.4 adds the edge ECO on both 1.3 databases, at 900 MHz and on the
1.0 GHz grade (``../eco/port_edge/``, summarized in *Edge ECO*). It mends two
edges of the 1.3 register port at which an asynchronous reset could give
wrong data. A read served at the ``clk`` edge at which the core reset begins
returns its own value, because the read data loads on flops alone at every
edge that can raise the acknowledge. An AXI reset at the edge that takes an
access drops the access whole, because the request rises one ``s_axi_aclk``
edge after the take and only out of AXI reset. The handshake comes one ``Ta``
later than in 1.3.

Release 1.4 is run release-1.4 (commit eed96da): ``make signoff
SIGNOFF_ARGS=--release`` once, as one command, on a clean checkout with an
empty build folder. It built all eight databases in 6 min 35 s, held the six
released ones to the DEF MD5 sums of their releases, and ran the sign-off
command on the two 1.4 configurations side by side under the release bars:
SIGNOFF PASS on both, 29 checks passed each (not applicable: lock, antenna,
rebuilt, levels, faults), the record check comparing 24 of 24 figures with the
rows that run signoff-port-edge-1 wrote. The lock had nothing to compare in
the clone's folder, and ``signoff lock`` passed in the working tree. Every own
check passed on each database, and make exited with 0 after 1 h 21 min. The
SIGNOFF PASS of their releases stands for the six unchanged databases, whose
DEF is the same.

The two 1.4 databases are the README's last two columns. Their figures are
those of 1.3 but for these, from run release-1.4:

=========================  ==============  ==============  ==============  ==============
figure                     1.3, 900 MHz    1.4, 900 MHz    1.3, 1.0 GHz    1.4, 1.0 GHz
=========================  ==============  ==============  ==============  ==============
worst setup slack, SS      +31.4 ps        +31.4 ps        +18.6 ps        +19.2 ps
worst hold slack, FF       +10.2 ps        +10.6 ps        +9.2 ps         +9.2 ps
cells from synthesis       41,808          41,642          42,632          42,555
placed standard cells      49,332          49,337          49,320          49,324
utilization                46.38%          46.39%          46.81%          46.81%
changed instances          328             171             333             184
=========================  ==============  ==============  ==============  ==============

The changed instances count against each ECO's own base, the 1.1 and 1.2
databases for 1.3 and the 1.3 databases for 1.4.

Closed in this release:

- The two reset edges of 1.3, with their outcomes in *Issue queue interface*,
  sections Register access, Resets and Core reset at the register port, and
  the fixes in findings 5 and 6 of the port review in *Issue queue design
  review*.
- The AXI reset at the core's release, which 1.3 listed as open, is a rule for
  the top from 1.3 on: *Issue queue interface*, section Resets, gives the
  window in which ``s_axi_aresetn`` must not fall, and the integration notes
  repeat it.
- The 1.3 checks whose timing the change moved are brought to the 1.4 rules by
  the testbench patch, and none was dropped. New checks cover an access taken
  at or just before an AXI reset. The port runs pass on the 1.4 RTL and each
  fails on the 1.3 RTL, and the unit bench fails on the 1.3 RTL and on its
  twin.
- Gate-level benches of each unit, in generic gates with seeded delays, step
  each reset across the serve, take, request, acknowledge, grant and flag
  edges in 1 ps steps: 32,000 trials pass on the 1.4 RTL, and on the 1.3 RTL
  the serve race and the take race each fail.
- Both ECO databases within 1% of the 1.3 databases' standard cells (171 and
  184), with no banned cell, macros, pins and die unmoved, the scan chains
  whole, and each routed netlist equivalent to the 1.4 RTL with scan enable at
  0.
- The hand-off views of both (``make views_port_edge_eco`` and ``make
  views_1ghz_port_edge_eco``).
- ``make signoff`` rebuilds all eight databases and holds the six released
  ones to their DEF MD5 sums.

Open, estimated or unchecked, and listed:

- The gate-level bench shows the 1.3 serve race under 1 of its 16 delay
  draws, since synthesis shares most of the serve term between the
  acknowledge and the read data, so the bench's failure on 1.3 rests on that
  draw. The benches run on generic gates with ideal clocks and no setup or
  hold time, not on the routed netlist with its extracted delays.
- The bench does not show that the extra ``Ta`` in the bounds for an access
  offered in a core reset is needed: the handshakes it measured also fit the
  1.3 bounds.
- A mutant that raises the release grant at the edge that withdraws a request
  survives the benches, as in 1.3.
- A register access waits for as long as a core reset lasts, which a top with
  an interconnect time-out must allow for.
- The grade's edge ECO keeps the grade's little room: 46.81% utilization against the own check's 47%, and an idle ratio of
  14.0% at SS against 15%.
- The records of ``runs/signoff.csv`` for the two new configurations were
  written by the sign-off runs of signoff-port-edge-1, not by a release run.
- ``make signoff`` peaked at 31.5 GB of memory (read once a minute) in run
  release-1.4.
