Issue queue plan
================

The issue queue holds renamed integer ops until their sources are ready, and
then sends the oldest ready op of each of its four queues to an execution
port. It sits between rename and the integer execution units of a big core,
and each of the two big cores of the phone processor carries one. We build it
on ASAP7 at 900 MHz as one flat level, ``issue_queue``, of about 41,600 cells
after synthesis (the first estimate was 52,000) and eight payload SRAMs. A resize controller closes the banks that a program
leaves unused and stops their clocks.

We keep the block flat because the wakeup loop crosses all four queues in one
cycle. A partition boundary inside that loop would need a budget on each side
of a path that has little slack to share.

What is seen at the ports and registers is specified cycle by cycle in *Issue
queue interface*. Where that document settles a rule, we refer to it here
rather than repeat it. At full size with ready sources the block sustains four
issues a cycle, which the testbench run ``workload`` measures.

Queues and ops
--------------

Each queue feeds one execution port. Queues 0 and 1 take ALU ops only, queue 2
also takes multiplies and queue 3 also takes branches. A queue holds four banks
of eight entries, 32 in all, so the block holds 128 entries. The number of
entries in a bank is the parameter ``ENTRIES_PER_BANK``, which may be 6 to 8
(see `Cells`_).

An op carries a kind (ALU, multiply or branch), two sources and a destination.
Each source has a valid bit, a 7-bit physical tag and a ready bit, and the
destination has a valid bit and a tag. The queue looks only at these fields.
The 92-bit payload (a 20-bit opcode, a 64-bit immediate and an 8-bit
reorder-buffer index) is written into the payload SRAMs at dispatch and read
back when the op issues.

Pipeline
--------

An op whose sources are ready takes five cycles from the dispatch port to its
issue port.

=====  ========  ===========================================================
cycle  stage     work
=====  ========  ===========================================================
0      dispatch  the bundle is captured into the dispatch buffer
1      steer     each op gets a queue and an entry, and the entry and the
                 payload row are written
2      select    the oldest ready op of each queue is granted, and its
                 destination tag is broadcast and compared with all sources
3      read      the registered grant reads both payload SRAMs of the queue
4      issue     the SRAM data and the entry's tags are loaded into the issue
                 register
=====  ========  ===========================================================

The op is on its issue port in cycle 5, one cycle inside the limit of six.
Cycle 2 holds the single-cycle loop. Select, the grant multiplexer, the
broadcast across the block and the compare must all fit in one period, so that
an op granted in cycle S wakes a dependent op that is granted in cycle S+1. A
granted entry stops requesting at once but stays allocated through its read
cycle, so a new op never writes the row that is being read.

Take a bundle that transfers in cycle 0 with two ALU ops. Lane 0 (op A) has
ready sources and writes p20, and lane 1 (op B) reads p20. The steer stage puts
A into queue 0 and B into queue 1.

=====  ===================================  ===================================
cycle  op A                                 op B
=====  ===================================  ===================================
0      transfers with its bundle            transfers with its bundle
1      written into queue 0                 written into queue 1, p20 not ready
2      granted, p20 goes out on bus 0       matches bus 0, ready at the end of
                                            the cycle
3      payload read                         granted (``wake_valid[0]`` reports
                                            p20 to rename)
4      issue register loaded                payload read
5      on ``iss0_``                         issue register loaded
6                                           on ``iss1_``
=====  ===================================  ===================================

A multiply broadcasts two cycles after its grant, since it takes three cycles to
execute. Here lane 0 is a multiply M that writes p30 and lane 1 is an ALU op C
that reads p30. M goes to queue 2 and C to queue 0.

=====  ===================================  ===================================
cycle  multiply M                           op C
=====  ===================================  ===================================
0      transfers with its bundle            transfers with its bundle
1      written into queue 2                 written into queue 0, p30 not ready
2      granted, bus 2 booked for cycle 4    waits
3      payload read                         waits
4      issue register loaded, p30 goes out  matches bus 2, ready at the end of
       on bus 2                             the cycle
5      on ``iss2_`` with ``iss2_mul`` high  granted
6                                           payload read
7                                           issue register loaded
8                                           on ``iss0_``
=====  ===================================  ===================================

M executes in cycles 5 to 7 and C reaches its port in cycle 8, when the
product can be forwarded to it. Had the oldest ready op of queue 2 in cycle 4
been an ALU op with a destination, queue 2 would have granted nothing in that
cycle and granted the op in cycle 5 (see `Wakeup`_).

Dispatch and steering
---------------------

Rename offers one bundle of four lanes a cycle, in program order, on a valid
and ready handshake. ``disp_ready`` comes straight from a register and is high
while the dispatch buffer has room for a whole bundle, so no input reaches an
output in the same cycle. The buffer holds two bundles. The head bundle is
steered while the next one is captured, and a registered ready cannot know in
advance whether the head will leave, so two slots are needed to accept a bundle
every cycle.

The steer stage places the lanes of the head bundle in order. Multiplies go to
queue 2 and branches to queue 3. An ALU op goes to the first of queues 0, 1, 3
and 2 that has room and has not yet taken an op in this cycle. Queue 2 comes
last because an ALU op there can be held back by a booked multiply broadcast.
The first lane that cannot be placed waits, together with the lanes behind it,
so each queue receives its ops in program order. A bundle of four ALU ops, or
of one op of each kind, is placed in one cycle, and the buffer then drains at
four ops a cycle. The exact rules are in *Issue queue interface*, section
Dispatch.

Entries, banks and age order
----------------------------

An entry requests issue when it is valid, not yet granted, and all its valid
sources are ready. Age is kept at two levels. Inside a bank an 8 by 8 age
matrix, with one flop for each pair of entries, orders the entries, and across
the four banks of a queue a 4 by 4 matrix orders the banks. Select grants the
oldest request of the oldest bank that has one. Both matrices are flat AND-OR
terms with no priority chain.

That grant is the true oldest only if every op of an older bank is older than
every op of a younger bank. We keep this by writing new ops only into the
youngest bank, the allocation bank, in any free slot. When it fills,
allocation moves to an open bank that is empty, and that bank becomes the
youngest. Free slots in older banks wait until their bank has emptied, so a
queue can refuse an op while it still has free entries. In the worst case a
queue is full with 11 ops, eight in the allocation bank and one in each of the
others. We accept this loss of capacity for a select that is exact and flat.
The allocation rules are in *Issue queue interface*, section Banks and
allocation.

Wakeup
------

Six 7-bit buses carry the tags that wake waiting sources.

======  ======================  =============================================
bus     source                  cycle of the broadcast
======  ======================  =============================================
0 to 3  issue ports 0 to 3      the grant cycle, or two cycles after the grant
                                for a multiply on port 2
4, 5    load returns 0 and 1    the cycle after the return is sampled
======  ======================  =============================================

Each bus is compared with both sources of all 128 entries, so each bus bit
drives 256 comparators spread over the whole block. Each bank passes the buses
through AND gates with its not-dark signal, so the comparators of a dark bank
see zeros and do not switch.

**Multiply booking.** Port 2 books bus 2 for the cycle in which a granted
multiply will broadcast. Queue 2 still selects its oldest ready op. If that op
is an ALU op with a destination and the bus is booked in this cycle, queue 2
grants nothing, and the op is selected again in the next cycle. Choosing a
younger op instead would let a stream of multiplies hold an older ALU op back
indefinitely.

**Load-return register.** Load tags arrive 610 ps into the cycle, too late to
reach 256 comparators across the block in the time left (see `Load returns`_).
We capture them in flops beside the east pins and broadcast them in the next
cycle. Load-to-use grows by one cycle, and the load unit can send a tag a cycle
early where it wants its consumers aligned with the data. A flush clears the
valid flops of this register, so a load returned in the flush cycle is dropped
and is not broadcast after rename has reused its tag. The load unit must
return no killed load after the flush cycle.

**History.** Rename learns of broadcasts one cycle late, through the
registered ``wake_valid`` and ``wake_tag`` outputs, which report all six buses.
Its ready bits therefore cover the broadcasts up to two cycles before the
offer, and it updates them every cycle while a bundle waits for
``disp_ready`` (*Issue queue interface*, section Ready bits). The block catches
the rest itself. It keeps the six buses of the last two cycles in history
registers, and ops in the dispatch buffer compare against the history only,
which keeps that compare off the single-cycle loop. Two cycles are needed
because in its first cycle in the buffer an op must catch both the broadcasts
of the cycle before its offer and those of the offer cycle. In the steer cycle
the source tags pass through the entry's write multiplexer, so the entry's own
comparators check them against the live buses in that cycle.

**Flush.** A flush empties the whole block, not only the entries. It clears
the dispatch buffer and the steer stage, leaves the port broadcasts of the
flush cycle out of the history, kills the read and issue stages, and cancels a
booked multiply broadcast. Without this a multiply
granted just before the flush would broadcast a tag that rename has already
given to a new producer. The cycle rules are in *Issue queue interface*,
section Flush.

Payload memories
----------------

Each queue keeps its payloads in two ``fakeregfile_32x46`` macros (32 words of
46 bits, one write port and one synchronous read port) behind the
``payload_ram`` wrapper. One macro holds payload bits 45:0 and the other bits
91:46. The row of an op is its entry number, the bank times
``ENTRIES_PER_BANK`` plus the slot, so with six entries a bank rows 24 to 31
stay unused. The steer stage writes the row in cycle 1, and the registered
grant reads it in cycle 3.

The kit ships only a typical timing view of the macro, which sign-off derates
by 10% at all corners. Any figure on a path through a macro therefore rests
on that view and is an estimate. The view gives 218 ps from the read clock to
the data and 50 ps of setup and of hold on the inputs. With the derate the read
path is about 240 ps of macro plus the wire to the issue register, well inside
the cycle. The hold time is longer than the clock-to-output of a flop at the
fast corner, so the router adds hold buffers on the macro inputs, and the
halo around each macro leaves room for them beside the pins. The kit's
behavioural model does not compile and ORs each write into the old word, so the
simulation model is written from the LEF pins.

Resize controller
-----------------

Each queue has its own ``resize_ctrl``, and a common timer gives the sample
pulses and the end of each decision period. The controller follows *Auto
Scalable and Morphable Microprocessors* in its overall scheme. Occupancy is
sampled at a fixed interval and averaged over a decision period, the sums
restart with each period, and a queue shrinks or grows by one partition, for us
a bank, at a time (section 5.1). A bank that is to be closed first takes
no new op, and goes dark once its last op has left (section 5.2.2). A reopened
bank joins at the young end of the queue, as the thesis adds a partition at the
end of its instruction queue.

We differ from the thesis where our queue or our core calls for it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - point
     - thesis
     - this block
     - why
   * - downsize test
     - size less average occupancy above a margin of one partition plus two
       (section 5.1)
     - average occupancy below ``DOWN.threshold``, in entries
     - a fixed compare that software can tune
   * - upsize trigger
     - occupancy close to the current size, acted on before the period ends
       (section 5.1)
     - full-queue stalls in the period pass ``UP.threshold``, acted on at once
     - our queue can be full while older banks have free slots, so occupancy
       understates demand, and a stall is the cost that we want to avoid
   * - commit over fetch
     - a measure of wrong-path work, used to choose the execution mode
       (section 3.3)
     - a downsize waits while the ratio is high, and a period with no fetch
       never holds it back
     - useful work in flight keeps the queue at its size, and an idle core still
       comes down to one bank
   * - changes under way
     - one partition switched at each decision
     - at most one bank closing in a queue, and an upsize during a close
       abandons the close instead of opening a bank
     - the age order changes in one place at a time
   * - a close that does not finish
     - waits until the partition is empty
     - abandoned after a fixed time, and the bank keeps its place in the age
       order
     - an op waiting on a long load cannot hold a bank half closed
   * - dark partition
     - turned off
     - clock gate off and comparators held at zero, no power gating
     - the block has one power domain

The ratio needs no divider. It is high when the fetch sum is not zero and
``commit_sum * 256 >= RATIO.threshold * fetch_sum``. With the reset value of
``PERIOD`` a decision falls every 1,024 cycles.

Issue order stays exact through a resize. A closing bank keeps its place in
the age order while its ops issue, and an abandoned close leaves it there. A
reopened bank enters as the youngest, and it is empty, so no op is passed. A
flush empties a closing bank, which then goes dark. The forced bank count in
``CTRL`` moves each queue to a fixed number of banks, one bank a period. The cycle rules are in
*Issue queue interface*, section Resize.

Control and status
------------------

The register port is a 32-bit AXI4-Lite slave on ``s_axi_aclk`` at 450 MHz,
asynchronous to ``clk``. The register file itself sits in the core domain, so
the resize controllers and counters reach it without a crossing. The AXI side
runs the protocol and passes one access at a time to the core through a
four-phase handshake. Request and acknowledge are levels, each through a
two-flop synchronizer, and the address, data and strobes stay in holding
registers while the request is high. The holding registers have no reset, and
from release 1.4 the request rises at the ``aclk`` edge after they take an
access and only if that edge sees no AXI reset, so no reset in mid-handshake
can turn an access into a write of zeros or of mixed bits. From 1.4 the
register file also loads its read data from flops alone, at every edge at
which a read request is up and the acknowledge is low, so a core reset at the
edge that serves a read cannot leave the previous read's data. A write and a
read offered in one cycle are served write first.

The registers hold a control word (resize enable, a forced bank count and a
counter clear), the decision period, the downsize, upsize and ratio thresholds,
and for each queue its bank status and five saturating 32-bit counters. The map
is in *Issue queue interface*, section Registers.

Both resets leave the handshake in a consistent state.

- On an AXI reset the AXI side drops its ready and valid outputs at once, but a
  request that is already high is held until the synchronized acknowledge is
  high, and then dropped. A request that no transfer owns is withdrawn while
  the AXI side sees the core in reset. A new transfer waits until the
  acknowledge has been seen low. A write in flight is done whole, with its own
  address and data, or not at all.
- The AXI side sees the core reset through a flag in the core domain and a
  two-flop synchronizer on ``aclk``. From release 1.3 it raises ``ready`` only
  after the register file has served the access, so a core reset only delays
  an access and no transfer is answered SLVERR.
- In release 1.0 (the frozen and kit-update databases) the AXI side completes
  the handshake before it passes the access on. While it sees the core reset
  it raises no ready output, clears its request, and answers a waiting transfer
  with SLVERR. A transfer accepted just before the core reset is seen is
  answered with SLVERR or done after the core leaves reset. The flag stays set
  for eight core cycles after the core reset (about four ``aclk`` periods).
  Because that stretch is counted in core cycles (8.9 ns), a short ``rst_n``
  pulse is seen only for an ``aclk`` period of up to about 4.4 ns, which lets
  the synchronizer sample the flag on two edges.
- In release 1.1 (the reset ECO database) the AXI side answers as in 1.0, and
  the flag is held until the AXI side's copy of it has come back through a
  two-flop synchronizer on ``clk``, which the core reset clears. The AXI side
  then sees every core reset at every ``aclk`` period from 2.222 ns up, and the
  core side never waits on ``aclk`` for anything but register accesses. The last request level is held high
  while the flag is set, so a request raised before the AXI side saw the flag
  is never served.

The cycle rules are in *Issue queue interface*, sections Resets and Core
reset at the register port.

Clocks, resets and modes
------------------------

==========  ================  =======================  ==================
clock       port              ``func``                 ``shift``
==========  ================  =======================  ==================
``clk``     ``clk``           1.111 ns                 10 ns
``aclk``    ``s_axi_aclk``    2.222 ns, asynchronous   10 ns
==========  ================  =======================  ==================

**Clock gating.** A flop has at most one clock gate above it, and each
gate is a ``clock_gate`` wrapper around an ICG cell sized for its load. A gate
that drives about 30 flops needs an ICGx4 or larger to keep the clock-pin slew
under the 60 ps that sign-off allows at the typical corner.

==================  ==========================  ==========================================
gate                enabled by                  clocks
==================  ==========================  ==========================================
bank gate           the bank is not dark        valid, granted and ready bits of the
                                                bank's entries, and the bank's age matrix
entry gate          the entry's write strobe    the fields written at dispatch only
pipeline gates      a valid stage               dispatch buffer slots, read and issue
                                                registers, wakeup registers
counter gates       a count or a clear          each counter group
==================  ==========================  ==========================================

The ready bits sit behind the bank gate so that a wakeup ends on a flop's D pin
and never on a gate enable, which keeps the ICG setup out of the single-cycle
loop. A closed gate would also block a synchronous reset, so the wrapper ORs
the synchronized reset of its domain into the enable. ``scan_en`` drives the
test enable of all gates.

**Resets.** ``rst_n`` and ``s_axi_aresetn`` are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain. All other flops take a synchronous reset from that synchronizer,
because no ASAP7 scan flop has an asynchronous reset. Such a flop keeps its
value until the first edge after the reset is asserted, so a ready output would
still complete a transfer at that edge. ``disp_ready`` and the AXI ready and
valid outputs therefore pass one AND gate with the reset of their domain.

**Test.** In ``shift`` mode ``scan_en`` and ``test_mode`` are high, both clocks
run at 100 MHz, and ``test_mode`` lets both reset pins assert their resets
directly, while the release still passes the synchronizer flops. There are eight scan chains. The ``aclk`` flops are on chain 7
and the ``clk`` flops are spread over chains 0 to 6, so no chain crosses a
clock domain. With about 7,000 flops (see `Idle power`_) a ``clk`` chain is
about 1,000 flops long.

Floorplan
---------

The outline is a rectangle 1.4 wide to 1 tall, about 160 by 115 um (see `Area
and outline`_). The data flows from north to south, so each queue is a
vertical column about 35 um wide, with queue 0 in the west and queue 3 in the
east. The AXI slave, the synchronizers, the register file and the resize
controllers form a strip about 20 um wide along the west edge, beside the AXI
pins.

The dispatch buffer, the steer stage and the ``wake_`` registers run along the
north edge under their pins. Within a column, from north to south, are the
entry write logic, banks 0 and 1, select with the grant multiplexer, banks 2
and 3, and then the two payload macros and the issue register, above that
column's issue pins. Select sits between its banks so that the broadcast leaves
each column at mid-height. The wakeup buses run east to west across the middle
of the block, and the load-return flops sit at the middle of the east edge,
where those buses start.

The two macros of a column stand side by side with their signal pins facing
each other. The macro has all its pins on one long edge, so the west macro is
mirrored about its vertical axis, and the read logic sits in the channel
between them. Each macro keeps a halo for pin access and hold buffers.

Dispatch enters on the north edge and the issue ports leave on the south. Load
returns, flush and the core counters are on the east edge, AXI4-Lite, scan and
``test_mode`` on the west. ``clk`` and ``rst_n`` enter at the southwest corner.

Signals route on M1 to M7. Supply straps on M8 and M9 bring power in from the
core's grid, and M5 straps come down over the macros to reach their M4 supply
pins. The clock runs from the southwest corner on a buffered trunk to the
middle of the block, then on a balanced tree to the four columns and the west
strip, where the tree builder takes over.

Sizes and margins
-----------------

Cells
~~~~~

=============================================  ==============================
part                                           cells, eight entries a bank
=============================================  ==============================
entry state, 128 entries of 29 flops           3,700
comparators, 256 sources and 6 buses           16,600
entry write and request logic                  7,700
age matrices, 16 banks and 4 queues            3,600
grant multiplexers and allocation              3,700
dispatch buffer and steering                   3,700
issue pipeline registers                       600
wakeup buffering                               1,300
resize controllers, counters, AXI, registers   4,500
total by hand                                  45,400
=============================================  ==============================

Synthesis adds buffering and duplication that a hand count misses, so the
estimate was about 52,000 cells. The number of entries in a bank moves the
count most, and the accepted range is six to eight. Six entries would remove
about a fifth of the cells, and the peak issue rate does not depend on them.

The estimate was high. The first trial synthesis (run synth-1) gave 44,172
cells at eight entries a bank, and synthesis of the frozen RTL gives 41,632
(run route-7). Eight is the top of the range, so the sizing parameter stays
there and the block is planned at about 41,600 cells after synthesis and
48,600 after layout. Nothing is added to reach the estimate, and no function
is cut.

Area and outline
~~~~~~~~~~~~~~~~

=========================================================  ==========
item                                                       value
=========================================================  ==========
cells after synthesis (estimate before synthesis)          52,000
cells after layout, with 10% for repair and hold buffers   57,000
mean cell area, scan flops included                        0.13 um2
standard-cell area                                         7,400 um2
eight macros of 6.08 by 16.8 um                            817 um2
total                                                      8,250 um2
core at 46% utilization                                    17,900 um2
=========================================================  ==========

At 1.4 to 1 a core of 17,900 um2 is about 158 by 113 um, which we round to 160
by 115 um (18,400 um2, 45% utilization). That estimate served until RTL
freeze, when the measured area fixed the outline.

The frozen RTL came out smaller than the estimate: 41,400 cells after
synthesis and 48,700 after layout, in 6,936 um2 of standard cells, 87 um2 of
taps and 817 um2 of macros, 7,840 um2 in all. At 46% that needs a core of
17,043 um2. Keeping the core 2.16 um inside the die, the rows and sites give a
core of 155.196 by 109.620 um (17,013 um2) and a die of 159.516 by 113.940 um
(18,175 um2), which is the frozen outline.

Pins
~~~~

North and south pins sit on M5 and east and west pins on M4, both at a track
pitch of 48 nm.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 10 10 10

   * - edge
     - length
     - pins
     - count
     - tracks
     - share
   * - north
     - 160 um
     - dispatch (121 a lane), ``disp_ready``, ``wake_``
     - 533
     - 3,333
     - 16%
   * - south
     - 160 um
     - four issue ports of 117, ``iss2_mul``, ``iss3_branch``
     - 470
     - 3,333
     - 14%
   * - east
     - 115 um
     - load returns, flush, core counters
     - 23
     - 2,396
     - 1%
   * - west
     - 115 um
     - AXI4-Lite (108), scan and ``test_mode`` (18)
     - 126
     - 2,396
     - 5%
   * - corner
     -
     - ``clk``, ``rst_n``
     - 2
     -
     -

Even with a free track between pins, the north edge uses a third of its
tracks. Each issue port takes 117 pins from the 729 tracks above its 35 um
column.

Single-cycle loop
~~~~~~~~~~~~~~~~~

The loop runs from the entry flops through select, the grant multiplexer, the
broadcast and the compare back to the ready bits. At the slow corner it has:

=====================================================  =========
item                                                   ps
=====================================================  =========
clock period                                           1,111
setup uncertainty                                      -33
setup of a scan flop                                   about -20
left before derate                                     1,058
left after the 5% late derate (1,058 / 1.05)           1,008
=====================================================  =========

A hand estimate of the sized LVT loop, from the kit's slow Liberty, gives:

========================================================  ======
stage                                                     ps
========================================================  ======
clock to output of the entry flops                        70
select across the bank and queue age matrices             270
grant multiplexer onto the bus                            150
broadcast over up to 200 um                               250
compare and ready logic                                   160
total                                                     900
========================================================  ======

The loop closes in LVT with about 110 ps to spare. Placed timing at the slow
corner checks this estimate.

Load returns
~~~~~~~~~~~~

With the tags arriving 610 ps after the clock, 1,111 - 610 - 33 - 20 = 448 ps
are left, or about 427 ps after derate. Reaching the comparators of the far
columns takes about 457 ps with derate in LVT, so the tags are registered
beside the pins, where the input buffer and a short wire take about 60 ps. In
the next cycle the broadcast from these flops starts at the east edge with no
select in front of it, and needs about 70 + 250 + 160 = 480 ps of the 1,008 ps.

Port budgets
~~~~~~~~~~~~

=======================================  ===========  ===================================
ports                                    time inside  use
=======================================  ===========  ===================================
``disp_``, ``flush``, ``ctr_`` inputs    584 ps       input buffer, wire and the flops
                                                      under the pins, or the flush tree
``ld_`` inputs                           427 ps       the load-return register beside the
                                                      pins
``iss0_`` to ``iss3_``, ``wake_``        578 ps       insertion, clock to output and wire
``disp_ready``                           578 ps       the same plus one AND gate
``s_axi_`` inputs                        1,010 ps     the AXI side in the west strip
``s_axi_`` outputs                       1,079 ps     the same
=======================================  ===========  ===================================

Inputs leave the period less the input delay, the uncertainty and the setup,
after derate. Outputs leave the period less the output delay and the
uncertainty, and the launch clock's insertion counts against them. An issue
output needs about 350 + 70 + 50 = 470 ps, or 494 ps with derate, so about
80 ps remain, and ``disp_ready`` keeps about 60 ps. ``flush`` is the widest
input. It clears all entries and stages, so it drives a buffer tree across the
block, which fits with about 200 ps to spare.

Minimum input delays are zero, so at the fast corner each input register must
be held off by about the fast-corner insertion. The router adds hold buffers on
about 570 inputs for this, a few thousand cells within the 10% layout
allowance.

Clock
~~~~~

The farthest entry is in the northeast of the block, about 270 um from the
southwest corner along the trunk and tree. We estimate about 300 ps for the
trunk and tree over that distance at the slow corner, and the single gate level
adds about 45 ps. That is 345 ps against the specification's 350 ps insertion
limit, too close to trust, so a trial clock tree is built on the trial netlist
before the floorplan is fixed, and the insertion and skew are measured on each
layout.

A gated flop sees one ICG delay more than an ungated one, more than half of the
80 ps skew limit, so the tree builder must balance the ungated flops against
the gated ones.

Threshold voltage
~~~~~~~~~~~~~~~~~

The specification allows SLVT on at most 25% of the cells, about 10,400 of
41,600. The comparators alone are about 16,600 cells, so the compare stage has
to stay in LVT. Since the loop closes in LVT, SLVT is held in reserve for select
and the grant multiplexers only, which are about 7,300 cells (14%). The share is
checked at synthesis and after each layout.

Idle power
~~~~~~~~~~

Idle means no dispatch and one bank a queue. Standard-cell power is then
mostly the clock, because dark banks and idle stages sit behind closed gates
and the comparators see constant inputs. The estimate below is by hand at the
typical corner (0.7 V), taking about 1.5 fJ a cycle for a clocked flop (its
clock pin, its wire and its internal clock energy), and for the logic a tenth
of the cells switching each cycle at about 1 fJ a switch.

=============================================  ============  ============
part                                           full load     idle
=============================================  ============  ============
clocked flops, of about 7,000                  2,600         400
clocked flop power                             3.5 mW        0.5 mW
clock tree above the gates (about 1 pF)        0.4 mW        0.4 mW
logic and wakeup buses                         4.0 mW        near 0
leakage                                        under 0.1 mW  under 0.1 mW
total                                          about 8 mW    about 1 mW
=============================================  ============  ============

Idle comes to about 12% of full load at the typical corner against the
specification's 15%. In idle
the clock still reaches the four open banks, the sample timer and resize sums,
and the ungated part of the tree, which drives the clock pins of all the gates.
That ungated part is almost half the idle figure, so each gate is placed beside
its flops and only the gates' clock pins hang on the upper tree. The figures
come from the activity of the ``idle`` and ``workload`` runs at sign-off.

The specification states the target at SS (0.63 V, 100 C), so the own check
judges it there and prints the typical corner beside it. At SS the dynamic
power is lower and the leakage about eleven times higher, and leakage is
nearly the same in both windows, so the share rises. On the routed layout
(run signoff-3) the measured figures are:

=========  ===========  ===========  ========  ==============  ==============
corner     full load    idle         share     idle leakage    idle clock
=========  ===========  ===========  ========  ==============  ==============
SS         12.247 mW    1.682 mW     13.7%     0.192 mW        1.187 mW
TT         15.253 mW    1.892 mW     12.4%     0.017 mW        1.456 mW
=========  ===========  ===========  ========  ==============  ==============

The clock network (tree buffers and gates) is 71% of the idle figure at SS,
as the estimate above expected, and leakage is 11%.

IR drop
~~~~~~~

The static drop is judged at the slow corner (SS, 0.63 V, 100 C), where the
specification states its targets, so 2% is 12.6 mV on each of VDD and VSS. The
block is one level, and its share is taken in its grid, from the M9 straps
where the core's grid connects down to the cell rails. At full load the block
was planned at about 8 mW in standard cells and 8 x 1.3 = 10.4 mW in macros.

The standard-cell current comes down thousands of via stacks where the straps
cross the cell rails, and each carries a few microamps. The macros are the
concern. Each draws 1.9 mA a rail from 102 um2, more than ten times the
current density of the standard cells. If that current came down four single-cut
stacks from M8 to an M5 strap (about 28 ohm each, V5 to V7 in the flow's RC
settings), the drop there would be about 13 mV, nearly the whole budget. The
stacks above the macros therefore use via arrays of at least four cuts, which
brings the drop there to about 3 mV. Like the power, these figures are hand
estimates until the grid is measured at sign-off.

The sign-off command counts more for each memory than the specification's
1.3 mW, since it adds the energy that the memory's Liberty view gives its
clock pin, about 6.3 mW a memory on the workload. At SS the block draws
62.1 mW, 50.2 mW of it in the memories, about 99 mA a rail. The first routed
grid dropped 3.68% at TT at the middle of the memories, so the grid over them has
wider M5 straps, two M7 straps of each rail and M8 and M9 at half the pitch
(run route-7). With that grid the drop at SS is 1.37% on VDD (8.6 mV, at a
payload memory of queue 2) and 1.25% on VSS (run signoff-3). The rest of the
2% is what the top may spend, as the integration notes say.

Speed grade 1.0 GHz
-------------------

The phone's top bin runs its big cores at 1.0 GHz, so release 1.2 adds a second
implementation of the 1.1 RTL with ``clk`` at 1.000 ns. It goes into the same
slot of the core's floorplan as 1.0 and 1.1: the die and core of 1.1, and every
pin at the same place, on the same layer and in the same order. Placement, the
clock tree and the routing are new. It is laid out on the kit update from the
first synthesis, so no banned cell is ever used, and timing and extraction take
the raised wire capacitance at every corner. The databases of 1.0 and 1.1
rebuild unchanged beside it.

The grade's specification keeps ``aclk`` at 2.222 ns, the uncertainties and
the 5% derates, and gives each core-side port the share of the cycle that it
takes at 900 MHz. The constraints take the grade from ``CLOCK_GRADE`` (``1ghz``),
and the default stays the 900 MHz grade, so the released databases see the same
constraints as before.

Budgets at 1.0 GHz
~~~~~~~~~~~~~~~~~~

====================================  ==========  ==========  =====================================
item                                  900 MHz     1.0 GHz     time inside at 1.0 GHz, after derate
====================================  ==========  ==========  =====================================
``clk`` period                        1,111 ps    1,000 ps    (1,000 - 33 - 36 - 15) / 1.05 = 873 ps
``disp_``, ``flush``, ``ctr_``        445 ps      400 ps      (1,000 - 400 - 33 - 36) / 1.05 = 506 ps
``ld_`` inputs                        610 ps      550 ps      (1,000 - 550 - 33 - 36) / 1.05 = 363 ps
``iss``, ``wake_``, ``disp_ready``    500 ps      450 ps      (1,000 - 450 - 33) / 1.05 = 492 ps
``s_axi_`` inputs and outputs         1,110 ps    1,110 ps    unchanged, on ``aclk``
core reset bound (``rst_n``)          1,111 ps    1,000 ps    one core period
crossings between the clocks          1,111 ps    1,000 ps    one core period
====================================  ==========  ==========  =====================================

Here 36 ps is the setup of an ``SDFHx1`` at SS as the 1.1 layout's worst path
reads it, and 15 ps is what the early derate takes off the capture clock of a
register to register path (5% of about 300 ps of insertion, less the
pessimism that the two clocks share). A register to register path also pays
for any difference between its launch and capture clocks, 35 ps on the worst
path below. The single-cycle loop loses about 110 ps against the 900 MHz grade,
and every core-side port about 10%.
The port budgets count from the mean clock arrival at the registers, so the
insertion delay itself does not count against them, only the spread of the
tree. The load-return tags keep their register beside the pins: 363 ps is
enough for the input buffer and a short wire (about 60 ps), and the broadcast
from those flops in the next cycle has no select in front of it.

The crossing bound of one core period also shrinks. The request's address and
data are held for two ``clk`` edges before they are used, so the bound is a
skew limit and not a function limit. On the 1.1 layout the longest crossing
path (``u_axi.req_addr`` into ``u_registers.ack_rdata``) takes 947 ps, which
leaves 34 ps against 1,000.

The loop at 1.0 ns
~~~~~~~~~~~~~~~~~~

The 1.1 layout, timed at 1.000 ns on the kit update's extraction at SS, misses
by 96 ps on 413 ends, with a total of -22.7 ns. By register they are:

=================================================  ======  ==========
failing ends                                       ends    worst (ps)
=================================================  ======  ==========
ready bits of the entries (all 256)                256     -96.0
resize controllers (sums, timers, closing, dark)   77      -82.1
payload write data                                 30      -39.5
dispatch buffer ready bits                         12      -49.2
bank and queue age flops                           17      -40.0
entry and dispatch clock gate enables              15      -41.5
issue read fields and allocation                   6       -52.7
=================================================  ======  ==========

So every ready bit misses, and the loop sets the worst slack, but about 40% of
the failing ends lie outside it. Those miss by at most 82 ps, so they had 29 ps
or more to spare at 1.111 ns, and their paths are shorter in cells than
the loop, so the first repair pass in LVT and RVT is expected to close them. The
loop's worst path runs from a ready flop of queue 2 to one of queue 1:

==================================================  ========
part of the worst path                              ps
==================================================  ========
launch clock, queue 2 bank 0 (late derate)          300
clock to output, ``SDFHx1`` in RVT                  107
select and grant (11 cells, 5 of them RVT)          438
broadcast buffers and the bus OR (4 cells)          228
compare and ready logic (7 cells, 3 of them RVT)    219
arrival                                             1,292
capture clock, queue 1 bank 0, with pessimism       265
required, after uncertainty and setup               1,196
slack                                               -96
==================================================  ========

About 350 ps of the path is in RVT cells. At SS the kit's LVT is about 20%
faster than its RVT (a ``NAND2x1`` takes 24 ps against 29 ps at a middle load,
and ``SDFHx1`` 69 ps against 91 ps from the clock), and SLVT is about 15%
faster than LVT (20 ps). Taking the RVT cells of the path to LVT gains about
70 ps, and the LVT ones to SLVT about 90 ps more. The grade therefore closes
with threshold voltage and a new placement at 1.0 ns, without a change to the
RTL's pipeline, as long as the Vt plan below holds.

Threshold voltage at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cost of a faster cell is leakage. At SS and 100 C an ``INVx2`` leaks about
1.4 nW in RVT, 9.7 nW in LVT and 61 nW in SLVT. Leakage counts in both windows
of the idle ratio, so it raises the ratio. At 900 MHz the routed block drew
12.6 mW at full load and 1.70 mW idle at SS, with about 0.19 mW of leakage. At
1.0 GHz the dynamic parts grow by 11%, to 1.68 mW idle and 13.79 mW at full
load, so with the 900 MHz leakage the ratio would be (1.68 + 0.19) /
(13.79 + 0.19) = 13.4%, and it reaches the specification's 15% at 0.46 mW of
leakage. That leaves 0.27 mW for every Vt change of the grade together, RVT to
LVT included. The cells of the loop cost more than an inverter: a ``BUFx12``
broadcast buffer adds about 360 nW in SLVT, a ``BUFx8`` about 240 nW and an
``XNOR2xp5`` about 70 nW. SLVT on the 28 wakeup bits' broadcast buffers and the
select and grant cells of the loop alone could take about 0.2 mW, so SLVT must
stay where a path needs it. The plan is:

=========================================  ===================  ====================================
step                                       cells it may use     why
=========================================  ===================  ====================================
synthesis                                  LVT and RVT          as in 1.0, banned cells left out
clock gates, port buffers                  as synthesized       placed on purpose, never resized
clock tree (trunk, tree, memory clocks)    LVT                  as in 1.0
setup repair, first pass of each stage     LVT and RVT, and     RVT to LVT is cheap in leakage, and
                                           scan flops in both   an RVT flop takes 22 ps more from
                                                                the clock
setup repair, second pass of each stage    adds SLVT            only where the first pass left ends
                                                                that miss
hold repair and slew repair                LVT and RVT          hold cells need no speed, and flops
                                                                stay as setup repair left them
fill and decap                             any                  they carry no logic
=========================================  ===================  ====================================

Setup repair changes only cells on paths that miss, so SLVT stays inside the
cones of the failing ends, which are mostly the loop's select, grant, broadcast
and compare cells. Each setup repair at placement, after the tree, on the global
routes and on the extracted routes first runs with SLVT barred, and only if
ends still miss runs again with SLVT allowed. After each repair the flow prints
the worst slack and the leakage at SS, which must stay under 0.46 mW. The share
is printed after placement and judged by the own check after routing against
the specification's 25%. The idle ratio is measured by the idle power check at
SS on the routed layout, with the testbench's clock at 1.0 ns.

A change of Vt keeps a cell's footprint, so it costs no area, but sizing and
buffering do. The routed 1.1 layout is at 46.38% against the 45 to 47% that
the own check accepts around the specification's 46%, so the grade has about
100 um2 of cell area to spare, 1.5% of its cells, for more setup and hold
repair than 1.1 needed. The grade's synthesis gives 6,486 um2 against 6,450
for 1.1, and utilization is printed after each stage.

Hold at FF with faster cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Faster cells shorten the early paths too, but hold repair works at the fast
corner on the cells as they are after setup repair, so every hold miss that an
SLVT cell makes is repaired with LVT or RVT buffers after it. Hold is repaired to
12 ps, as in 1.0, at each stage.

Clock tree, power and drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the structure of 1.0: a trunk from the southwest pin, an H-tree
to one tap a queue column, the tree builder below the taps, and the memories'
clocks hung on the register tree. Its delay does not depend on the period, and
the 1.1 layout has 312 ps of insertion and 26 ps of skew at SS at the entry
arrays, against 350 and 80. The farthest entry is still in the northeast, about
270 um from the pin. The tree is built in LVT, so SLVT in the data paths leaves
it as it is.

Power grows with the clock. Each payload memory is taken as 1.45 mW (1.3 mW
scaled to 1.0 GHz), and the sign-off command adds the energy of the memory
clock pins from their view, which also grows by 11%. At SS the 1.1 block drew
62.4 mW, 50 mW of it in the memories, and dropped 1.37% on VDD and 1.25% on
VSS. At 1.0 GHz we expect about 69 mW and a drop of about 1.5% on VDD and 1.4%
on VSS with the same grid, inside the specification's 2%, so the grid stays as
in 1.0. Like the 900 MHz figures, these rest on the memories' typical-only view
and are estimates.

Floorplan
~~~~~~~~~

The outline and the rows are those of 1.0 and 1.1, and the floorplan copies
every pin's layer, shape and place from the 1.1 layout. The memories keep
their places, since the data flow that placed them (read data down to each
queue's issue port, write data from the dispatch buffer in the north) does not
change with the period.

Measured at 1.0 GHz
~~~~~~~~~~~~~~~~~~~

The first layout run of the grade (run grade-1ghz-1) closed without the second,
SLVT pass of setup repair. The first pass moved the loop's launch flops and
about 8% of the cells from RVT to LVT and resized the rest of the failing
cones, and every later stage kept timing:

=====================================  ==========  ==========  ============  ===========
figure                                 placement   tree        global route  extracted
=====================================  ==========  ==========  ============  ===========
worst setup slack at SS                +62.5 (a)   +4.1        +5.4          +8.4
worst hold slack at FF                 not run     +12.0       +12.1         +9.2
design area (um2)                      7,533       7,904       7,962         7,962
=====================================  ==========  ==========  ============  ===========

(a) Ideal clocks.

The floorplan, the grid and the tree are those of 1.0. The clock tree gives
302.4 ps of insertion and 25.1 ps of skew at SS at the entry arrays. The
routed grade has 49,311 standard cells, 0% SLVT, 23.4% LVT and 76.6% RVT,
and a utilization of 46.80%. The idle ratio at SS is 14.0% (2.006 of
14.334 mW), with 0.26 mW of leakage in the idle window, inside the leakage
budget above. The sign-off command passed the grade in full (run signoff-1ghz-1) with
setup +20.1 ps at SS and hold +9.2 ps at FF, 69.7 mW at full load at SS
(55.7 mW of it in the memories) and a static drop of 1.51% on VDD and 1.39% on
VSS, close to the estimates above.
