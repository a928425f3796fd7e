Edge ECO
========

Release 1.4 mends two edges of the 1.3 register port at which an
asynchronous reset could give wrong data. It is a functional ECO on the two
routed 1.3 databases, at 900 MHz and on the 1.0 GHz grade. The frozen RTL, the
earlier patched copies and every script that builds the earlier databases stay
as they are, so ``make`` still rebuilds those with the DEF of their releases,
and ``make port_edge_eco`` and ``make grade_port_edge_eco`` then derive the
two 1.4 databases.

The change
----------

Both resets are asserted asynchronously, so either can fall within the setup
and hold window of a clock edge, and flops that sample it through different
paths can see different values at that edge.

In 1.3 the register file's serve term took the core reset and fed the
acknowledge, the read data register's clock gate and its load select. A core
reset at the edge that served a read could raise the acknowledge and leave the
read data as it was, so the AXI side returned the previous read's value with
OKAY. From 1.4 the read data loads on the synchronized request, the inverted
acknowledge and the inverted write level alone, at every edge at which a read
request is up and the acknowledge is low. Every edge that can raise the
acknowledge loads the data, whose sources still hold their values from before
that edge.

In 1.3 the AXI side raised the request and loaded the 49 holding register bits
at the edge that took an access, from a take term formed of the master's
inputs. Those inputs change when the master's own reset acts, so an AXI reset
at that edge could raise the request with some holding bits left from the
previous access. From 1.4 the request rises one ``s_axi_aclk`` edge after the
take, from the ``owed`` flop, and only if that edge sees no AXI reset. An AXI
reset that disturbed the take is then asserted and settled, so the access is
dropped whole. The handshake comes one ``Ta`` later than in 1.3.

The rules are in *Issue queue interface*, sections Register access, Resets and
Core reset at the register port. The RTL patch is ``eco/port_edge/rtl.patch``,
applied after the port-reset ECO's, and the testbench patch
``eco/port_edge/tb.patch``. ``make`` applies them to a copy in
``build/port_edge_eco/src/``, and the 1.3 RTL with the 1.4 testbench to
``build/port_edge_eco/src_1_3/``, where every port run must fail.

How it is put in
----------------

The stages are those of the port-reset ECO (*Port-reset ECO*, section How it
is put in), called with the edge ECO's settings:

1. Synthesis of the 1.4 RTL on the kit update, at 900 MHz and with the grade's
   settings, gives the reference netlists. The register records of the 1.3 and
   1.4 syntheses must hold the same registers under the same names.
2. The cones of the request level, the ``owed`` flop, the 49 holding register
   bits and their clock gate are taken from the reference netlist and put into
   the routed 1.3 database in place of the old ones, with every other cell
   locked and only the touched nets routed again.
3. The read data load is no register or clock gate endpoint. In both layouts
   it is one AND of the serve net and the inverted write level, which drives
   the 32 load selects and, through an OR with the reset, the clock gate's
   enable. ``eco/port_edge/read_load.tcl`` finds that AND from the clock gate
   and puts an AND of the request, the acknowledge and the write level in its
   place.
4. Repair times every pin of the patch at SS and FF with every other net and
   cell held, and the kit update's routing and final stages and the GDS merge
   run unchanged.

Changed instances
-----------------

The goal is at most 1% of the 1.3 database's standard cells: 493 of 49,332 at
900 MHz and 493 of 49,320 on the grade (run port-edge-eco-1).

==================  ======================  ======================  ================================================
cause               900 MHz                 1.0 GHz grade           what
==================  ======================  ======================  ================================================
reset edge          134: 51 added,          147: 57 added,          the new cones (mostly ``AO32`` multiplexers of
                    83 removed              90 removed              the holding registers, their inverters and the
                                                                    take and request logic), the read load AND, and
                                                                    the old cones with their hold buffers
hold repair         37 added                37 added                hold buffers on the new paths from the input
                                                                    ports and register outputs
all                 171 (0.35%)             184 (0.37%)
==================  ======================  ======================  ================================================

Each routed netlist is equivalent to the 1.4 RTL with scan enable at 0.

Before and after
----------------

The 1.3 figures are those of run release-1.3 (commit df101b9), the 1.4 figures
those of run release-1.4 (commit eed96da). Timing is setup at SS and hold at
FF on parasitics that the sign-off command extracts on the kit update's rules,
and power is at SS.

========================  ============  ============  ============  ============
figure                    1.3, 900 MHz  1.4, 900 MHz  1.3, 1.0 GHz  1.4, 1.0 GHz
========================  ============  ============  ============  ============
worst setup slack, SS     +31.4 ps      +31.4 ps      +18.6 ps      +19.2 ps
worst hold slack, FF      +10.2 ps      +10.6 ps      +9.2 ps       +9.2 ps
port register skew, SS    13.4 ps       13.4 ps       15.0 ps       15.0 ps
power at full load, SS    62.39 mW      62.39 mW      69.66 mW      69.66 mW
static drop, SS           1.37%         1.37%         1.51%         1.51%
placed standard cells     49,332        49,337        49,320        49,324
wire length               359,148 um    359,175 um    358,939 um    358,951 um
========================  ============  ============  ============  ============

What was and wasn't checked
---------------------------

Checked, each in full on the 1.4 databases or RTL:

- the 1.4 bench runs at 2.222, 20 and 5 ns (``make port_edge_bench``), which
  pass on the 1.4 RTL and each fail on the 1.3 RTL, and the earlier runs with
  the 1.4 testbench (``make port_edge_bench_kept``);
- the unit bench of the register file and the AXI side with its new races
  (``make port_edge_race``), which fails on the 1.3 RTL and on a register file
  whose acknowledge the core reset clears;
- the reset edge benches in gates with delays (``make port_edge_unit`` and
  ``make port_edge_unit_1_3``);
- the sign-off command's checks of both configurations, with ``--record`` in
  run signoff-port-edge-1 and under the release bars in run release-1.4
  (SIGNOFF PASS on both, the record compared);
- every own check on both databases, and each routed netlist equivalent to the
  1.4 RTL with scan enable at 0.

Not checked, or checked only in part:

- The reset edge benches run on generic gates with ideal clocks, not on the
  routed netlists with their extracted delays, and show the 1.3 serve race
  under 1 of their 16 delay draws.
- The lock check had nothing to compare in the release run's folder, and was
  run in the working tree instead.
- DRC is sampled, 39 of 192 windows a draw.
