Reset ECO
=========

Release 1.1 changes how the register port sees a core reset. It is a
functional ECO on the kit-update ECO database: the frozen RTL, testbench,
constraints and layout scripts and the kit update's scripts stay as they are,
so ``make`` still rebuilds both 1.0 databases, and ``make reset_eco`` then
derives the 1.1 database from the kit update's.

The fault
---------

In 1.0 the register file holds ``core_reset_flag`` for eight ``clk`` cycles
after the core leaves reset, and the AXI side samples it through a two-flop
synchronizer on ``s_axi_aclk``. A one-cycle ``rst_n`` pulse sets the flag for
about 12 ns, so at an ``s_axi_aclk`` period above about 4.4 ns the AXI side
can miss the core reset. A write accepted around the pulse then has its request
high through the core reset, the register file never serves it, and the AXI
side waits for an acknowledge that never comes. The new bench run
``core_pulse`` at 20 ns shows it on the 1.0 RTL with the patched testbench
(``make reset_bench_1_0``, run reset-eco-1):

.. code-block:: text

   pulse 0: a write taken before the core reset was still open when the port let go of it
   a write to 0x010 taken while the core reset flag was set was answered 0, not SLVERR
   pulse 0: the access offered in the first cycle after the port let go of the core
     reset was taken 5 aclk edges after, expected 2

At 5 ns a write accepted 9.7 ns after ``rst_n`` fell was answered SLVERR and
still took effect (``read of 0x010 returned 0x00000050, expected 0x000000c0``).
At 2.222 ns the 1.0 RTL sees every pulse but lets go of the port two edges
later than the new rules (``taken 4 aclk edges after, expected 2``), so that
run fails on 1.0 as well.

The change
----------

The flag is now held until the AXI side's copy of it, ``core_in_reset``, has
come back to the core domain through a two-flop synchronizer on ``clk`` that
the core reset clears. The register file's last request level is held high
while the flag is set, so a request that the AXI side raised before it saw the
flag is never served and is answered with SLVERR. The eight-cycle counter is
gone. Nothing outside the register file and the register port reads the flag,
so dispatch, wakeup, select and issue never wait on ``s_axi_aclk``. The cycle
rules are in *Issue queue interface*, section Core reset at the register port,
and the five faults that the review of the change found are in
*Issue queue design review*, section Review of the reset change.

The patch is ``eco/reset/rtl.patch``, with the testbench and model change in
``eco/reset/tb.patch``. ``make`` applies both to a copy in
``build/reset_eco/src/``, and the 1.0 RTL with the testbench patch alone to
``build/reset_eco/src_1_0/``.

How it was put in
-----------------

The patched RTL is synthesized as the block is, into a reference netlist.
``eco/reset/difference.py`` reads the two synthesis register records and
finds three registers removed (the counter), two added (the synchronizer) and
one renamed (the flag, named after its new enable). ``eco/reset/patch.tcl``
stops unless exactly these differ, then edits the routed database of the kit
update:

- the counter's three flops go, and every gate that then drives nothing is
  swept (eight cells);
- the two synchronizer flops take the first two counter flops' sites, clock
  leaf, scan enable and places in scan chain 3, whose length falls from 993 to
  992 since the chain steps over the third;
- the flag's next state is an ``AO21`` on the old ``OR4``'s site, the last
  request level's an ``OR3`` on the old ``OR2``'s site, and the synchronizer's
  two ``NOR2`` clear gates stand on the third counter flop's site;
- every other cell is locked for legalization, which moved nothing, and only
  the 16 touched nets are routed again.

``eco/reset/repair.tcl`` then times every pin that the patch touched at both
corners, with scan enable free, and stops if one misses setup or the hold
margin of 12 ps. None did, so nothing was repaired, and every other path keeps
the kit update's slack. The kit update's routing and final stages then run
unchanged on this folder: fill, detailed route, extraction on the kit update's
rules, and the GDS merge. The whole ECO takes about two minutes.

Changed instances
-----------------

The start is the kit update's layout, with 49,331 standard cells. The goal is
at most 1% of the frozen layout's 48,595, that is 486.

==================  =====  ==========================================================
cause               count  what
==================  =====  ==========================================================
reset handshake     19     7 added (two ``SDFHx1``, two ``NOR2x1``, ``AO21x1``,
                           ``OR3x1``, and the flag under its new name), 12 removed
                           (three counter flops, eight gates, the flag's old name)
hold repair         0
legalization move   0
all                 19     0.04% of the start's standard cells
==================  =====  ==========================================================

``eco/reset/frozen_table.py`` writes the sign-off's ``[frozen]`` table from
these change records, naming the 12 removed cells.

Before and after
----------------

The kit update's figures are those of release 1.0 (run release-1), the reset
ECO's those of run reset-eco-1, which release 1.1 (run release-1.1, commit
8ed11b2) gave again, from the sign-off command's checks and the own
checks on each database. Timing is setup at SS and hold at FF on parasitics
that the sign-off command extracts on the kit update's rules; power at SS.

==============================  ======================  ======================
figure                          kit-update ECO (1.0)    reset ECO (1.1)
==============================  ======================  ======================
worst setup slack, SS           +30.1 ps                +31.1 ps
worst hold slack, FF            +11.4 ps                +11.4 ps
power at full load, SS          62.39 mW                62.39 mW
idle cell power, SS             13.5% of load           13.5% of load
clock insertion, skew, SS       312.4 ps, 25.9 ps       312.4 ps, 25.9 ps
utilization                     46.39%                  46.38%
cells from synthesis            41,632                  41,730
timed endpoints                 30,636                  30,632
wire length                     358,013 um              358,005 um
changed instances               780 of 48,595           19 of 49,331
                                (against the frozen     (against the kit
                                layout)                 update's layout)
scan chain 3                    993 flops               992 flops
==============================  ======================  ======================

The worst setup path was not read for the cause of its 1 ps gain.

What was and wasn't checked
---------------------------

Checked, each run in full on the 1.1 database or RTL:

- the four new bench runs (``make reset_bench``): pass on the patched RTL, and
  each fails on the 1.0 RTL (``make reset_bench_1_0``), with the failing lines
  above; the 11 earlier runs pass with the patched testbench;
- the race of review fault 1 on the register file alone (``make
  reset_request_race``), and its twin, which fails without the hold of the
  last request level;
- the sign-off command's checks of the configuration ``issue_queue_reset_eco``
  (the same locked limits, the kit update's corners, a ``[frozen]`` table
  against the kit update's DEF, the goal of at most 486 changed instances and
  the crossing entry of the returned copy), run in parts in reset-eco-1 and
  whole, under the release bars, in release-1.1: SIGNOFF PASS;
- every own check on the new database (scan shift through the eight chains,
  unknown outputs after reset, utilization, clock insertion and skew at SS,
  SLVT share, idle power at SS, no banned cell, the changed-instance count,
  macros and pins unmoved) and the ECO netlist equivalent to the patched RTL
  with scan enable at 0;
- both 1.0 databases rebuilt with the DEF MD5 sums of release 1.0.

Not checked, or checked only in part:

- DRC is sampled: the deck runs on the 39 of 192 windows that the sign-off
  command draws.
- Review fault 1 is shown only by the register file's own bench, since the
  block's bench cannot place a request edge against ``clk`` at will.
- The bound after a long reset (7 Tc + 5 Ta after ``rst_n`` rises) was never
  seen to fail on the 1.0 RTL; the one-cycle pulses are what fail there.
- The renamed flag is counted as one removed and one added instance.
- The 1.0 databases keep the restriction to ``s_axi_aclk`` periods up to
  about 4.4 ns; only the 1.1 database lifts it.
