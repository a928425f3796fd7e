eco-1: the frozen layout under the kit update
=============================================

The kit update bans buffers and inverters above x12 drive and AOI and OAI
cells of six or more inputs, in every Vt, and raises wire capacitance by 12%
on M1 to M3 and by 8% on M4 to M7. Before we change anything, we measure what
it does to the frozen layout of route-7.

The frozen database was first rebuilt in a fresh build folder with ``make
synth layout`` (4 threads, 4 min 2 s). Its ``6_final.def`` has the same MD5
sum as the frozen copy of route-7 (``623de11b3379650b309ef533f674ba45``), and
so do the synthesized and routed netlists, so the build repeats exactly. The
GDS differs only in the dates that the stream writer stamps into it, and
KLayout's comparison finds the same geometry in both.

Banned cells
------------

``eco/ban_list.py`` reads the kit's SS Liberty of every Vt (R, L, SL) and
classifies each cell by its output function and input pins. A buffer or an
inverter is banned when the drive in its name is over 12, and an AOI or OAI
cell when it has six inputs or more. The function decides the class, so that
an AND-OR cell (``AO333x2``) or a mixed cell (``A2O1A1Ixp33``) is not taken
for an AOI. This gives 60 banned cells, 20 in each Vt:

============  =====================================================
class         cells (each in R, L and SL)
============  =====================================================
buffer        ``BUFx16f``, ``BUFx24``
inverter      ``INVx13``, ``CKINVDCx14``, ``CKINVDCx16``, ``CKINVDCx20``
AOI           ``AOI222``, ``AOI321``, ``AOI322``, ``AOI331``, ``AOI332``, ``AOI333``, ``AOI33``
OAI           ``OAI222``, ``OAI321``, ``OAI322``, ``OAI331``, ``OAI332``, ``OAI333``, ``OAI33``
============  =====================================================

The frozen layout holds four banned instances, all of them buffers and
inverters that timing repair put on long nets (``make eco_frozen``):

==========  ===  ===  ====  =====================================================
class       RVT  LVT  SLVT  instances
==========  ===  ===  ====  =====================================================
buffer      1    1    0     ``rebuffer4033`` (``BUFx16f_R``), ``rebuffer2972`` (``BUFx16f_L``)
inverter    1    1    0     ``rebuffer2135`` (``INVx13_R``), ``rebuffer2045`` (``INVx13_L``)
AOI         0    0    0
OAI         0    0    0
==========  ===  ===  ====  =====================================================

No AOI or OAI cell of six inputs is in the layout, because the flow's repair
list bars the fractional drives (``*xp*``) and every such cell in the kit has
one. The frozen layout has 48,595 standard-cell instances, which leaves out
the 2,965 taps, 62,753 fillers and decap cells and the eight payload macros.
The ECO may therefore change at most 4,859 instances. Resizing the four
banned instances takes 4 of them, 0.08% of that budget.

Raised wire capacitance
-----------------------

``eco/scaled_rules.py`` writes the kit's extraction rules and layer RC into
``build/eco/kit/`` with the capacitance columns of M1 to M3 scaled by 1.12
and those of M4 to M7 by 1.08 (2,005 table rows, resistance untouched). The
mixed wire values of the layer RC file take 1.12, the larger factor, because
they blend every layer. Nothing of the kit is copied into the repository.

``eco/timing.tcl`` times a routed database at one corner a session, as the
sign-off command does: it extracts with the scaled rules (cut resistance as
the layer RC gives it), reads the functional constraints (``SIGNOFF_MODE``
``func``) and propagates the clocks. On the kit's own rules the same session
gives +33.0 ps of setup at SS and +8.5 ps of hold at FF. signoff-2 read
+46.4 ps and +8.5 ps, so our setup figure is 13 ps on the safe side. The
total net capacitance of the extracted layout rises from 63.05 pF to
69.28 pF (9.9%).

The frozen layout at the raised capacitance, with no edit (``make
eco_frozen``):

======  ================  ==================  =============  =================  ==================
corner  setup (ps)        failing setup ends  hold (ps)      failing hold ends  slew or cap misses
======  ================  ==================  =============  =================  ==================
SS      +18.7 (+33.0)     0                   +33.3 (+33.2)  0                  0
FF      +335.9 (+337.6)   0                   +7.5 (+8.5)    0                  0
======  ================  ==================  =============  =================  ==================

Figures on the kit's own rules are in parentheses. No path fails. The worst
setup path is the wakeup loop, from an entry's grant in queue 0 to a source
ready bit in queue 1, and it lost 14.3 ps to the wires. The worst hold path
at FF runs from a dispatch input into the dispatch buffer and lost 1.0 ps::

    Startpoint: u_queue0.gen_bank[0].u_bank.gen_entry[4].entry_granted$_SDFF_PP0_
    Endpoint: u_queue1.gen_bank[3].u_bank.gen_entry[3].entry_src1_ready$_DFF_P_
                                  18.7   slack (MET)
    Startpoint: disp_imm[121] (input port clocked by clk)
    Endpoint: u_dispatch.g_slot[0].g_lane[1].op[77]$_DFF_P_
                                   7.5   slack (MET)

The next setup ends are the ready bits of the same loop (+19.4 ps to
+22.2 ps). At FF the next hold ends are the dispatch buffer's other lanes
(+8.7 ps on) and the AXI write holding registers from ``s_axi_wdata``
(+10.8 ps on). The ECO therefore has to replace the four banned instances
and win back whatever their smaller stand-ins cost, while the raised
capacitance alone breaks no target. The hold figure at FF is below the
flow's repair margin of 12 ps, as it was in the frozen layout.

The scan shift mode was not timed here. Its setup slack is over 7 ns and its
hold paths are the functional mode's at the same corner.
