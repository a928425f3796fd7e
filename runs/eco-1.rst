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
GDS differs in its bytes, since the stream writer stamps the date into it.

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
