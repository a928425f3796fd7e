cts-1: the clock tree below a drawn trunk
=========================================

The first real tree, on the placement of the netlist that synthesis gave for
commit 29e3274 (setup met with ideal clocks). The stage script draws the
trunk: a BUFx12f at the clock pin in the southwest corner, buffers at most
70 um apart north along the west edge and then east to a root buffer, and
from the root an H-tree of two branch buffers and four column taps. Each tap
sits at the centre of the clock sinks in its quarter of the core, each branch
midway between its two taps, and the root midway between the branches. Every
load of the ``clk`` port (343 clock gates, 134 ungated registers) moves to the
tap of its column.

First try: trees on a list of nets
----------------------------------

We first gave the tree builder an explicit list of nets to build on: the four
tap nets, the ``s_axi_aclk`` net and the 345 nets behind the clock gates, so
that it would leave the trunk alone. It then built every listed net on its
own, and the tap trees took the gates as plain sinks:

===========================================  =======  ==============
net                                          sinks    latency below
===========================================  =======  ==============
tap of column 0                              187      85.5-88.3 ps
behind a gate of 29 registers                29       28.4-29.8 ps
behind a gate of 118 registers               118      65.0-67.8 ps
===========================================  =======  ==============

So the 134 ungated registers were clocked a gate delay and a branch ahead of
the gated ones, and gated branches of one level ran 35 ps ahead of those of
two. A later pass that evens out a standing tree only took the builder's
estimate of the skew from 124 to 116 ps.

Fix
---

The trunk cells and the ``clk`` port net are now ``dont_touch``, and the tree
builder runs from the clock ports as usual. It keeps the trunk, builds from
the taps down, and balances the gated branches against the ungated registers.
Two more changes took 26 ps off the insertion delay: a trunk step of 70 um
instead of 60 (two trunk buffers before the root instead of three), and the
``dont_touch`` on the port net, which stops the builder from adding its own
root buffer at the pin.

The payload macros' clock pins are hung on the register tree afterwards. Their
first buffers were BUFx4f, and the memories came out 60 ps later than the
registers around them, because each clock pin loads 25 fF (0.025 pF in the
macro's Liberty). With a BUFx12f, and the feed chosen from the measured
buffer delay, every memory lands within 15 ps of the median of the registers
within 25 um.

Result
------

Slow corner (SS), placement estimates, clock wires on M5. The last column is
the tree of route-5, on the netlist of commit ea925df.

====================================  ================  ================  ================
figure                                list of nets      from ports,       final tree
                                                        3 trunk buffers
====================================  ================  ================  ================
insertion at the entry arrays         335.9 ps          323.4 ps          292.5 ps
skew at the entry arrays              41.9 ps           19.8 ps           29.9 ps
all clk registers, early to late (a)  202.1-353.2 ps    256.9-323.4 ps    217.5-292.5 ps
skew reported by the tree builder     not balanced      19.7 ps           26.6 ps
====================================  ================  ================  ================

(a) Early arrivals carry the 0.95 derate and late ones the 1.05 derate, so the
spread holds about 28 ps of derate.

The limits are 350 ps of insertion and 80 ps of skew. After the tree the
stage repairs setup and hold at both corners. In route-5 setup then met with
+34 ps at the slow corner and hold with the 12 ps margin at the fast corner,
for 1,855 hold buffers, most of them on the scan chains.

Not checked in this run: routed timing, and the clock slew and port-register
spread that the sign-off's clock check measures. route-1 has those.
