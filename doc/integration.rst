Integration notes for issue_queue
=================================

``issue_queue`` is one flat hard block of 159.516 by 113.940 um with eight
payload memories inside it. The core's top level places it between the rename
block, which drives its dispatch and load-return ports from the north and
east, and the integer register-file and execution blocks, which take its four
issue ports on the south edge. The register port is an AXI4-Lite slave on the
west edge. This note gives what the top needs to place, clock, power and time
the block. The ports and their behaviour are specified in the interface
document (Lavenham-IQ interface, sections "Ports" and "Resets").

Views
-----

``make views`` writes the hand-off views of the frozen routed block into
``build/views``, and ``make views_eco`` writes the same set for the ECO
database into ``build/views_eco``, with its parasitics extracted on the kit
update's wire capacitance. The 1.3 databases have theirs from ``make
views_port_reset_eco`` (900 MHz, ``build/views_port_reset_eco``) and ``make
views_1ghz_port_reset_eco`` (1.0 GHz grade, ``build/views_1ghz_port_reset_eco``),
and the 1.4 databases from ``make views_port_edge_eco`` and ``make
views_1ghz_port_edge_eco``, into folders of the same names.

=============================  ===============================================
file                           contents
=============================  ===============================================
``issue_queue.gds``            the layout, with the payload memories as empty
                               cells to be filled from the memory's own GDS
``issue_queue.lef``            abstract: outline, pins, supply straps on M9
                               and obstructions on the layers the block uses
``issue_queue_slow.lib``       timing model at SS, 0.63 V, 100 C
``issue_queue_typical.lib``    timing model at TT, 0.7 V, 25 C
``issue_queue_fast.lib``       timing model at FF, 0.77 V, 0 C
``issue_queue.v``              routed netlist
``issue_queue.spef``           parasitics extracted with the kit's rules
``issue_queue.sdc``            the functional constraints as applied, with
                               the port delays resolved to numbers
=============================  ===============================================

The SDC sources nothing. Its port delays count from the clock pin of the
register that sits at the mean clock arrival (``-reference_pin``), which is a
pin of the routed netlist, so it serves timing of the block with its netlist
and parasitics. The top's own constraints take the budgets below instead.

Pins by edge
------------

Signal pins on the west and east edges are on M4, and those on the north and
south edges on M5. The router placed each group inside its region, so the
order within a group follows the routed block and is read from the LEF.

=============  ========================================================
edge           ports
=============  ========================================================
north          ``disp_*`` and ``disp_ready``, ``wake_valid``, ``wake_tag``
south          ``iss0_*`` to ``iss3_*``, each group under its own queue
               column, queue 0 in the west
east           ``ld_valid`` and ``ld_tag`` within 6 um of the middle of the
               edge, ``flush``, ``ctr_commit``, ``ctr_fetch``
west           ``s_axi_*``, ``scan_en``, ``test_mode``, ``scan_in`` and
               ``scan_out`` (each chain's pair at the middle of its band)
southwest      ``clk`` on M5, 3.0 um from the corner on the south edge,
corner         and ``rst_n`` on M4, 3.0 um from the corner on the west edge
=============  ========================================================

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) and ``s_axi_aclk`` at 450 MHz (2.222 ns).
The two are asynchronous. Every crossing between them is a four-phase
handshake through two-flop synchronizers, so the top needs no relation between
them and must not time one against the other.

The block's clock tree starts at the ``clk`` pin in the southwest corner. The
port budgets below count from the mean clock arrival at the registers that
drive or take the ports, so the top balances the rename and register-file
blocks' clocks to these arrivals rather than to the pin.

==============  =========  =========  =========
clock           SS         TT         FF
==============  =========  =========  =========
``clk``         265.2 ps   198.0 ps   160.5 ps
``s_axi_aclk``  78.2 ps    56.5 ps    44.7 ps
==============  =========  =========  =========

The arrivals at the port registers spread by at most 13.3 ps around the mean
at SS. Inside the block the entry arrays see 306.6 ps of insertion and 24.5 ps
of skew at SS (184.1 and 16.2 ps at FF). These figures come from the sign-off
run signoff-2 and the own checks of route-7 on the frozen layout.

Port budgets
------------

The budgets are the share of the cycle left outside the block, at SS with 5%
OCV and 33 ps of setup uncertainty. Inputs are driven by a BUFx4 and outputs
carry 5 fF in the block's constraints. The hand-off SDC holds the same budgets
as numbers.

==========================================  =====================================
ports                                       budget outside the block
==========================================  =====================================
``disp_*`` inputs, ``flush``, ``ctr_*``     arrive up to 445 ps after the clock
``ld_valid``, ``ld_tag``                    arrive up to 610 ps after the clock
``disp_ready``, ``wake_*``, ``iss*``        500 ps before the next clock
AXI inputs and outputs                      1,110 ps on the ``s_axi_aclk`` side
``scan_*``, ``test_mode``                   as the core inputs; the shift mode
                                            runs both clocks at 100 MHz
==========================================  =====================================

Every output comes straight from a register, except ``disp_ready`` and the
AXI ready and valid outputs, which also pass one AND gate with their domain's
reset. No input reaches an output in the same cycle, so the block adds no
combinational path to the top.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain, so the logic leaves reset two or
three cycles of its own clock after the pin rises. Each clock must run for the
release to take effect. The top can release the two resets in either order.
The block holds ``disp_ready`` and the AXI ready outputs low until the logic
behind them has left reset, so a request offered early waits rather than being
lost.

How long ``rst_n`` must be held depends on the database:

==================================  =============================================
database                            ``rst_n`` at the register port
==================================  =============================================
1.0 (frozen and kit-update)         A short pulse is stretched to eight core
                                    cycles, which the AXI side sees only while
                                    ``s_axi_aclk`` is at most about 4.4 ns. A top
                                    that slows the register clock below 227 MHz
                                    must hold ``rst_n`` low for at least three
                                    ``s_axi_aclk`` cycles.
1.1 (reset ECO)                     Any pulse is seen at any ``s_axi_aclk``
                                    period from 2.222 ns up, because the core
                                    holds its flag until the AXI side has
                                    acknowledged it. The top may also stop
                                    ``s_axi_aclk``; only register accesses
                                    then wait.
1.3 and 1.4 (both speeds)           As 1.1. At power-up ``rst_n`` must also be
                                    held until both clocks have run for four
                                    ``s_axi_aclk`` cycles.
==================================  =============================================

From 1.3 on a register access waits through a core reset instead of being
answered SLVERR. The AXI side raises ``s_axi_awready``, ``s_axi_wready`` or
``s_axi_arready`` only after the register file has served the access, so a
master that offers an access while the core is in reset simply waits with its
valid held, for as long as ``rst_n`` is held low. A bus whose interconnect
times out waiting for ``ready`` must allow for the longest core reset that the
top applies. In 1.4, for any core reset the handshake comes by the later of
11 ``Tc`` + 10 ``Ta`` after ``rst_n`` rises (34.4 ns at 900 MHz and 450 MHz,
33.2 ns with the 1.0 GHz grade) and 10 ``Tc`` + 14 ``Ta`` after it falls
(42.2 ns and 41.1 ns). With the core out of reset the handshake comes at most
4 ``Tc`` + 6 ``Ta`` after the access is taken (17.8 ns and 17.3 ns), and the
response is always OKAY. 1.3 takes one ``Ta`` less in each of these. A read
returns the value that the register held in the cycle that ends at the
``clk`` edge that serves it, before the address handshake, also when ``rst_n``
falls at that edge. An AXI reset at the edge that takes an access drops it
whole. 1.3 gets these two edges wrong, as the interface document gives in
section "Core reset at the register port".

From 1.3 on ``s_axi_aresetn`` must not fall from 2 ``Tc`` - ``Ta`` after ``rst_n``
rises until the later of 6 ``Tc`` + 3 ``Ta`` after ``rst_n`` rises and
6 ``Tc`` + 7 ``Ta`` after it falls. An AXI reset that begins while the core leaves reset can
let the core serve an access that the register port has withdrawn, and the
next access can then be answered without being served. At 900 MHz and 450 MHz
the window runs from the rise of ``rst_n`` to 13.3 ns after it, and with the
1.0 GHz grade from 0.2 ns before the rise to 12.7 ns after it. After a
one-cycle pulse it runs from 1.1 ns to 22.2 ns after ``rst_n`` falls (0.8 ns
to 21.6 ns with the grade).

``test_mode`` must be tied low in the product. It bypasses both reset
synchronizers for the tester.

Supply
------

The block has one supply domain, VDD and VSS at the core voltage. Each rail
has 14 vertical pins on M9, 1.6 um wide on a 10.8 um pitch, which run the
whole height of the core. The top's grid must connect to every strap of both
rails. The grid inside the
block runs from M9 down through M8, M7, M6 and M5 to the cell rails on M1 and
M2, with denser straps on M5 and M7 over each payload memory.

The static IR drop inside the block, with the M9 pins taken as ideal sources,
is 1.37% on VDD and 1.25% on VSS at SS (0.63 V, 100 C), on the specification's
limit of 2% a rail. Since the drops of the two levels add, the top's grid has
0.63% (4.0 mV) on VDD and 0.75% (4.7 mV) on VSS left for its drop to the
block's pins. These figures come from the sign-off command's static analysis
on the frozen layout at the workload's power.

Timing model
------------

Each Liberty view was written in a session with only its own corner's
libraries loaded, because with several corners loaded the fast view took the
slow clock-to-output and would hide hold misses at the top. The views were
written from the block's constraints without the input driving cell, so that
the top's own drivers are not counted twice.

The models hold the port-to-register and register-to-port arcs with the clock
insertion inside them, and nothing of the paths inside the block. Use them for
the top's port timing at each corner, and read hold at the top from the fast
view. They do not model crosstalk or the top's wires above the block, and they
are valid only at the constraints' clock periods. The models leave out the
block's exceptions that name a ``-through`` or ``-to`` point, so they can be
tighter than the block itself.

Estimates
---------

The payload memory ``fakeregfile_32x46`` has a typical view only. Its arcs in
the SS and FF views therefore rest on its typical delays, which the block's
constraints derate by 10%, not on characterized corners. The memory's power is the specification's 1.3 mW each,
so the block's power and the IR figures above are estimates where they include
the memories. The block draws 62.1 mW at SS on the workload, 50.2 mW of it in
the memories.

1.0 GHz grade
-------------

Release 1.2 adds a second database of the 1.1 RTL, closed with ``clk`` at
1.000 ns on the kit update. It has the same outline, the same pins on the same
layers and in the same order, the same supply pins and the same macro places
as 1.1, so its abstract drops into the slot that the 1.0 and 1.1 blocks take.
``make views_1ghz`` writes its views into ``build/views_1ghz``, the same set as
above, with the grade's constraints (``clk`` at 1.000 ns) in the hand-off SDC
and its parasitics extracted on the kit update's wire capacitance. Function,
resets and the register port's cycle rules are those of 1.1, and those of the
grade's port-reset ECO in 1.3 and its edge ECO in 1.4 are those of 1.3 and
1.4.

What differs for the top:

===========================================  ======================  ======================
item                                         900 MHz                 1.0 GHz grade
===========================================  ======================  ======================
``clk`` period                               1.111 ns                1.000 ns
``disp_*``, ``flush``, ``ctr_*`` inputs      445 ps                  400 ps
``ld_valid``, ``ld_tag``                     610 ps                  550 ps
``disp_ready``, ``wake_*``, ``iss*``         500 ps                  450 ps
AXI inputs and outputs                       1,110 ps                1,110 ps
insertion at the entry arrays, SS            312.4 ps                302.4 ps
skew at the entry arrays, SS                 25.9 ps                 25.1 ps
mean ``clk`` arrival, SS                     265.2 ps                265.8 ps
mean ``clk`` arrival, TT                     198.0 ps                198.5 ps
mean ``clk`` arrival, FF                     160.5 ps                160.8 ps
skew at the port registers, SS               13.4 ps                 15.0 ps
power at full load, SS (estimate)            62.4 mW                 69.7 mW
static drop in the block, SS (estimate)      1.37% VDD, 1.25% VSS    1.51% VDD, 1.39% VSS
drop left for the top's grid                 0.63% VDD, 0.75% VSS    0.49% VDD, 0.61% VSS
===========================================  ======================  ======================

In the 900 MHz column the mean arrivals are the frozen layout's (run
signoff-2) and the other figures the 1.1 layout's (run release-1.1).
The budgets are the same shares of the cycle as at 900 MHz, so a top that
scales its own budgets with the clock meets the grade unchanged. The power and
drop figures come from the sign-off run signoff-1ghz-1 of the grade at the workload's
activity with the testbench clock at 1.0 ns, and rest on the memories'
typical-only view and 1.45 mW a memory, so they are estimates. The grade
uses no SLVT cell, and about 23% of its cells are LVT against 15% in 1.1, so
its standby leakage at SS is about a third higher (0.26 mW against 0.19 mW in
the idle window).
