Port-reset ECO
==============

Release 1.3 changes the order in which the register port serves an access and
completes its handshake, so that no transfer is accepted while the register
file is in reset. It is a functional ECO on two routed databases: the reset
ECO's at 900 MHz (release 1.1) and the 1.0 GHz grade's (release 1.2). The
frozen RTL, the reset ECO's patched copy and every script that builds the
earlier databases stay as they are, so ``make`` still rebuilds them with the
DEF of their releases, and ``make port_reset_eco`` and ``make
grade_port_reset_eco`` then derive the two 1.3 databases.

The change
----------

Up to 1.2 the AXI side completed a handshake first and then passed the access
to the register file. It learned of a core reset only through a two-flop
synchronizer, so in the two or three ``s_axi_aclk`` edges after ``rst_n`` fell
it could still accept a transfer that the register file would never serve, and
answered it with SLVERR. From 1.3 the AXI side takes an access from the valid
inputs, whose address, data and strobes the master holds, passes it on, and
raises ``ready`` only once the register file has served it. A core reset
therefore only delays an access. The register file's acknowledge no longer
has a reset, so an access served just before a core reset is answered and not
served again, and the core's reset flag falls only on a grant from the AXI
side, which first withdraws any request that no transfer owns. The rules are in
*Issue queue interface*, sections Register access, Resets and Core reset at
the register port, and the review of the change in *Issue queue design
review*, section Review of the register port's order of service.

The RTL patch is ``eco/port_reset/rtl.patch``, applied after the reset ECO's,
and the testbench patch ``eco/port_reset/tb.patch``. ``make`` applies them to
a copy in ``build/port_reset_eco/src/``, and the 1.1 RTL with the 1.3
testbench to ``build/port_reset_eco/src_1_1/``, where every new bench run must
fail.

How it is put in
----------------

The same stages serve both databases:

1. Synthesis of the 1.3 RTL on the kit update, at 900 MHz for the reset ECO's
   database and with the grade's settings (``clk`` at 1.000 ns) for the
   grade's, gives the reference netlist.
2. ``eco/reset/difference.py`` reads the register records of the base's
   synthesis and of the new one: five registers removed (the last request
   level and the four response code flops), two added (the release grant and
   the registered AXI reset) and four renamed after their new reset or enable
   (the two ready flags, the request and the acknowledge).
3. ``eco/port_reset/cones.py`` takes from the reference netlist the logic cones
   of every register of the AXI side, its clock gate enables, the ready and
   response outputs, the acknowledge and the input of the grant's synchronizer,
   cut at registers and ports.
4. ``eco/port_reset/patch.tcl`` edits the routed database. It renames the four
   registers, moves the loads of the last request level to the acknowledge,
   gives each added register the site, clock, scan enable and chain position of
   a removed response flop, cuts the endpoints from their old cones, sweeps
   every cell that then drives nothing, and puts in the new cones, reusing an
   inverter that the layout already has on a register output or input port.
   Every other cell is locked for legalization, and only the touched nets are
   routed again.
5. ``eco/port_reset/repair.tcl`` times every pin of the patch at SS and FF with
   scan enable free and repairs with every other net and cell held, so no path
   that the patch did not touch changes. It stops if a pin still misses setup
   or the hold margin.
6. The kit update's routing and final stages and the GDS merge run unchanged
   on the ECO's folder.

Changed instances
-----------------

The goal is at most 1% of the base's standard cells: 493 of 49,326 at 900 MHz
and 493 of 49,311 on the grade. The change records of the stages, which
``eco/reset/frozen_table.py`` turns into each sign-off's ``[frozen]`` table,
give these counts (run port-reset-eco-1).

==================  ======================  ======================  ================================================
cause               900 MHz                 1.0 GHz grade           what
==================  ======================  ======================  ================================================
port handshake      281: 120 added,         285: 123 added,         the new cones (mostly ``AO32`` multiplexers of
                    161 removed             162 removed             the holding and read data registers, their
                                                                    inverters and the take and serve logic), the
                                                                    two added and four renamed registers, and the
                                                                    old cones with their hold buffers
hold repair         47 added                48 added                hold buffers on the new paths from the input
                                                                    ports and register outputs
all                 328 (0.66%)             333 (0.68%)
==================  ======================  ======================  ================================================

Electrical repair resized one inverter of the patch in each database, which
counts as added. A renamed register counts as one removed and one added instance.

Before and after
----------------

The base figures are those of release 1.2 (run release-1.2, commit d9046c1),
the 1.3 figures those of the release run release-1.3 (commit df101b9), whose
sign-off figures equal those of run signoff-port-reset-1 and whose own checks
equal those of run release-1.3-1, on the same databases (their DEF MD5 sums
are equal). Timing is setup at SS and hold at FF on parasitics that the sign-off
command extracts on the kit update's rules, and power is at SS.

========================  ============  ============  ============  ============
figure                    reset ECO     1.3, 900 MHz  grade (1.2)   1.3, 1.0 GHz
========================  ============  ============  ============  ============
worst setup slack, SS     +31.1 ps      +31.4 ps      +20.1 ps      +18.6 ps
worst hold slack, FF      +11.4 ps      +10.2 ps      +9.2 ps       +9.2 ps
port register skew, SS    13.4 ps       13.4 ps       15.0 ps       15.0 ps
power at full load, SS    62.39 mW      62.39 mW      69.66 mW      69.66 mW
static drop, SS           1.37%         1.37%         1.51%         1.51%
cells from synthesis      41,730        41,808        42,089        42,632
placed standard cells     49,326        49,332        49,311        49,320
registers                 7,034         7,031         7,034         7,031
timed endpoints           30,632        30,614        30,632        30,614
wire length               358,005 um    359,148 um    357,846 um    358,939 um
lines, branches covered   100%, 97.9%   100%, 97.8%   100%, 97.9%   100%, 97.8%
mutants, control draw     100%, 95%     100%, 95%     100%, 95%     100%, 95%
========================  ============  ============  ============  ============

What was and wasn't checked
---------------------------

Checked, each in full on the 1.3 databases or RTL:

- the new bench runs (``make port_reset_bench``) at 2.222, 20 and 5 ns, which
  pass on the 1.3 RTL and each fail on the 1.1 RTL (``make
  port_reset_bench_1_1``), and the locked bench's runs and the reset ECO's
  with the 1.3 testbench (``make port_reset_bench_kept``);
- the unit bench of the register file and the AXI side (``make
  port_reset_unit``), and its twin, which fails on an acknowledge that the
  core reset clears again;
- the sign-off command's checks of both configurations, each whole, with
  ``--record`` in run signoff-port-reset-1 and under the release bars in run
  release-1.3 (SIGNOFF PASS on both, 30 passed each, the record compared);
- every own check on both databases in runs release-1.3-1 and release-1.3,
  and each routed netlist equivalent to the 1.3 RTL with scan enable at 0;
- the four released databases rebuilt with their DEF MD5 sums, in runs
  release-1.3-1 and release-1.3 and again after the ECO scripts were shared.

Not checked, or checked only in part:

- Two edges of the 1.3 port give wrong data when a reset falls in their
  setup and hold window, which zero-delay simulation does not show. The edge
  ECO of 1.4 mends both (*Edge ECO*), and the AXI reset at the core's release
  is a rule for the top (*Issue queue interface*, section Resets).
- DRC is sampled, 39 of 192 windows a draw.
- A mutant that raises the release grant one edge early survives, since no
  order of edges that the interface allows can show it.
