Issue queue interface
=====================

The issue queue takes up to four renamed integer ops a cycle from rename,
holds them until their sources are ready, and sends the oldest ready op of
each of its four queues to an execution port. This document gives what is seen
at the ports and registers of ``issue_queue``, cycle by cycle, so that a
testbench and a reference model can be written from it. The block's plan,
"Issue queue plan", explains why the block is built this way.

Cycle ``N`` is the clock period that ends with the rising edge at which the
block samples its inputs. All ``clk`` ports are sampled and driven on the rising
edge of ``clk``, and all ``s_axi_`` ports on the rising edge of ``s_axi_aclk``.

Ports
-----

Parameters
~~~~~~~~~~

========================  =======  ============================================
parameter                 default  meaning
========================  =======  ============================================
``ENTRIES_PER_BANK``      8        entries in each bank (6 to 8); each queue
                                   holds four banks
========================  =======  ============================================

Lane ``i`` (0 to 3) of a dispatch bus occupies the bits ``[W*i+W-1:W*i]`` of a
bus of ``4*W`` bits. Lane 0 is the oldest op of a bundle.

Dispatch (north edge)
~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==============================================
port                   dir  width  meaning
=====================  ===  =====  ==============================================
``disp_valid``         in   4      lane holds an op
``disp_ready``         out  1      the block can take a bundle in this cycle
``disp_kind``          in   8      2 bits a lane: 0 ALU, 1 multiply, 2 branch
``disp_src0_valid``    in   4      source 0 is used
``disp_src0_tag``      in   28     7-bit physical tag a lane
``disp_src0_ready``    in   4      source 0 is ready (see `Ready bits`_)
``disp_src1_valid``    in   4      source 1 is used
``disp_src1_tag``      in   28     7-bit physical tag a lane
``disp_src1_ready``    in   4      source 1 is ready
``disp_dst_valid``     in   4      the op writes a destination
``disp_dst_tag``       in   28     7-bit physical tag a lane
``disp_opcode``        in   80     20 bits a lane, carried to the issue port
``disp_imm``           in   256    64 bits a lane, carried to the issue port
``disp_rob``           in   32     8-bit reorder-buffer index a lane
=====================  ===  =====  ==============================================

Kind 3 is reserved. Rename must not send it, and the block treats it as ALU.

Wakeup to rename (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``wake_valid``     out  6      bus ``k`` broadcast a tag in the previous cycle
``wake_tag``       out  42     7 bits a bus, ``wake_tag[7k+6:7k]`` for bus ``k``
=================  ===  =====  ==================================================

Buses 0 to 3 belong to issue ports 0 to 3, buses 4 and 5 to load returns 0
and 1. ``wake_tag`` of a bus keeps the tag that it last reported while the bus
is idle, and is unknown after reset until the bus reports its first broadcast.

Issue ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four ports, ``iss0_`` to ``iss3_``, has these outputs.

======================  =====  ===================================================
port                    width  meaning
======================  =====  ===================================================
``issK_valid``          1      an op leaves on port ``K`` in this cycle
``issK_src0_valid``     1      as dispatched
``issK_src0_tag``       7      as dispatched
``issK_src1_valid``     1      as dispatched
``issK_src1_tag``       7      as dispatched
``issK_dst_valid``      1      as dispatched
``issK_dst_tag``        7      as dispatched
``issK_opcode``         20     as dispatched
``issK_imm``            64     as dispatched
``issK_rob``            8      as dispatched
``iss2_mul``            1      port 2 only: the op is a multiply
``iss3_branch``         1      port 3 only: the op is a branch
======================  =====  ===================================================

Ports 0 and 1 carry only ALU ops, so they have no kind output. While
``issK_valid`` is low, every other output of the port keeps the value of the
last op that left on it. After reset these outputs are unknown until the first
op leaves on the port. The execution units always accept an op, so the ports
have no ready input.

Load returns, flush and core counters (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ====================================================
port               dir  width  meaning
=================  ===  =====  ====================================================
``ld_valid``       in   2      load return ``j`` carries a tag
``ld_tag``         in   14     7 bits a return, ``ld_tag[7j+6:7j]``
``flush``          in   1      empty the block (see `Flush`_)
``ctr_commit``     in   3      ops committed by the core in this cycle (0 to 7)
``ctr_fetch``      in   3      ops fetched by the core in this cycle (0 to 7)
=================  ===  =====  ====================================================

Register port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with a 12-bit address and 32-bit data, on its own clock.
It has no ``AWPROT``, ``ARPROT`` or cache signals.

=====================  ===  =====  ============================================
port                   dir  width  meaning
=====================  ===  =====  ============================================
``s_axi_aclk``         in   1      register port clock, 450 MHz
``s_axi_aresetn``      in   1      register port reset, active low
``s_axi_awvalid``      in   1      write address channel
``s_axi_awready``      out  1
``s_axi_awaddr``       in   12
``s_axi_wvalid``       in   1      write data channel
``s_axi_wready``       out  1
``s_axi_wdata``        in   32
``s_axi_wstrb``        in   4
``s_axi_bvalid``       out  1      write response channel
``s_axi_bready``       in   1
``s_axi_bresp``        out  2
``s_axi_arvalid``      in   1      read address channel
``s_axi_arready``      out  1
``s_axi_araddr``       in   12
``s_axi_rvalid``       out  1      read data channel
``s_axi_rready``       in   1
``s_axi_rdata``        out  32
``s_axi_rresp``        out  2
=====================  ===  =====  ============================================

Clock, reset and test (southwest corner and west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ====================================================
port               dir  width  meaning
=================  ===  =====  ====================================================
``clk``            in   1      core clock, 900 MHz
``rst_n``          in   1      core reset, active low, asserted asynchronously
``scan_en``        in   1      scan shift enable
``scan_in``        in   8      scan chain inputs
``scan_out``       out  8      scan chain outputs
``test_mode``      in   1      bypasses the reset synchronizers for test
=================  ===  =====  ====================================================

In functional operation ``scan_en`` and ``test_mode`` are low and ``scan_in``
is ignored. ``scan_out`` is low in the RTL; the chains are stitched in the
layout.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Every output is driven straight from a register, except ``disp_ready`` and the
AXI ready and valid outputs, which also pass one AND gate with the reset of
their own domain. No input reaches an output in the same cycle.

==================================  ================================  ================================
ports                               budget outside the block          1.0 GHz grade
==================================  ================================  ================================
``disp_`` inputs                    arrive 445 ps after the clock     arrive 400 ps after the clock
``disp_ready``, ``wake_``           needed 500 ps before the clock    needed 450 ps before the clock
``iss0_`` to ``iss3_``              needed 500 ps before the clock    needed 450 ps before the clock
``ld_``                             arrive 610 ps after the clock     arrive 550 ps after the clock
``flush``, ``ctr_``                 arrive 445 ps after the clock     arrive 400 ps after the clock
``s_axi_`` inputs and outputs       1.11 ns, on ``s_axi_aclk``        the same
==================================  ================================  ================================

The 1.0 GHz grade runs ``clk`` at 1.000 ns and keeps the same share of the
cycle at each core-side port. Its function and cycle rules are those of 1.1,
those of its port-reset ECO in 1.3 are those of 1.3, and those of its edge ECO
in 1.4 are those of 1.4.

Normal operation
----------------

Ops and queues
~~~~~~~~~~~~~~

An op has a kind, two sources and one destination. A source with its valid
bit low is taken as ready. The block looks only at kind, tags and ready bits.
Opcode, immediate and reorder-buffer index are carried unchanged to the issue
port.

====  ==========  =================
port  queue       kinds accepted
====  ==========  =================
0     queue 0     ALU
1     queue 1     ALU
2     queue 2     ALU, multiply
3     queue 3     ALU, branch
====  ==========  =================

Each queue holds four banks of ``ENTRIES_PER_BANK`` entries, 32 entries at
the default of 8. A queue issues at most one op a cycle, on its own port.

Dispatch
~~~~~~~~

A bundle transfers in cycle ``N`` when ``disp_ready`` is high, at least one
``disp_valid`` bit is high and ``flush`` is low. All valid lanes of the bundle
transfer together. Lanes need not be contiguous, and the lane index gives
program order. ``disp_ready`` depends only on registers. It is high when the
dispatch buffer has room for one whole bundle, and it falls as soon as
``rst_n`` falls. It is high again from the second or third ``clk`` edge after
``rst_n`` rises, so a bundle can transfer at the edge at which the core domain
leaves reset. In a cycle with ``flush`` high no bundle transfers, whatever
``disp_ready`` shows, because rename is being flushed too.

The dispatch buffer holds two bundles. In each cycle the steer stage takes the
oldest bundle in the buffer (the head) and places its remaining lanes in lane
order:

- a multiply goes to queue 2, a branch to queue 3;
- an ALU op goes to the first of queues 0, 1, 3 and 2 that has room and has
  not taken an op from an earlier lane in this cycle;
- a queue takes at most one op a cycle, and a queue without room takes none.

The first lane that cannot be placed stops the steer for this cycle: it and
every later lane of the bundle stay in the buffer and are tried again in the
next cycle. The head bundle leaves the buffer when all its lanes are placed,
so a bundle that transfers in cycle ``N`` can be steered in cycle ``N+1`` at
the earliest. With four ALU ops, or one op of each kind, in every bundle, the
buffer drains in every cycle and dispatch runs at four ops a cycle.

A queue has room in cycle ``M`` when its allocation bank is open, not closing
and has a free entry, or when one of its open banks that is not closing is
empty (see `Banks and allocation`_). Room is judged on the entries as they
stand at the start of cycle ``M``.

Ready bits
~~~~~~~~~~

The ready bits that rename presents in cycle ``N`` must include every
broadcast up to and including cycle ``N-2``, that is every tag that
``wake_valid`` reported up to cycle ``N-1``. This holds in every cycle that a
bundle is offered, including cycles in which it waits for ``disp_ready``:
while a bundle waits, rename keeps its other fields stable but updates its
ready bits every cycle. The block catches every broadcast from cycle ``N-1``
onwards itself, so no op misses a wakeup between rename and its entry.

Rename may also set a ready bit later than that rule needs, or present a
source as ready as soon as it knows the tag is written. The block never clears
a ready bit.

Selection and issue
~~~~~~~~~~~~~~~~~~~

An op written into its entry at the end of cycle ``M`` can request issue in
cycle ``M+1``. In each cycle, each queue grants the oldest of its ops whose
valid sources are all ready and that has not been granted yet. Age is the
order of dispatch, which for ops of one bundle is the lane order. An op
granted in cycle ``S`` appears on its issue port in cycle ``S+3``, with
``issK_valid`` high for exactly one cycle. Dispatch in cycle ``N`` with ready
sources gives issue in cycle ``N+5`` at the earliest.

An op keeps its entry until the end of cycle ``S+1``, so the entry is free from
cycle ``S+2``.

Wakeup
~~~~~~

There are six broadcast buses. A bus carries at most one tag a cycle. In the
cycle that a source tag equals a broadcast tag on any bus, the source becomes
ready at the end of that cycle.

- Port ``K`` broadcasts the destination tag of a granted ALU or branch op on
  bus ``K`` in the cycle ``S`` of its grant, so that a dependent op can be
  granted in cycle ``S+1``.
- A multiply takes three cycles, so port 2 broadcasts its tag on bus 2 in
  cycle ``S+2`` and books bus 2 for that cycle. A multiply without a
  destination books nothing.
- Queue 2 still selects its oldest ready op. If that op is an ALU op with a
  destination and bus 2 is booked in this cycle, queue 2 grants nothing in
  this cycle, and the op is selected again in the next. An op without a
  destination, or a multiply, is granted in a booked cycle.
- A load return sampled on ``ld_valid[j]`` and ``ld_tag`` in cycle ``L`` is
  broadcast on bus ``4+j`` in cycle ``L+1``, so its consumers can be granted
  in cycle ``L+2`` at the earliest.
- An op without a destination broadcasts nothing.

``wake_valid[k]`` and ``wake_tag`` report in cycle ``B+1`` every broadcast on
bus ``k`` in cycle ``B``.

Banks and allocation
~~~~~~~~~~~~~~~~~~~~

Each bank of a queue is open, closing or dark. The queue keeps the banks in an
age order, and new ops are written only into the youngest bank in use, the
allocation bank, into any free entry. Each queue grants the oldest requesting
op of the oldest bank that has a request, which is the oldest requesting op of
the queue because every op of an older bank is older than every op of a
younger bank.

When an op is placed in a queue in cycle ``M`` and the allocation bank has no
free entry, is closing or is dark, the op goes to the lowest-numbered bank that
is open, not closing and empty. That bank becomes the allocation bank and the
youngest bank from cycle ``M+1``. If there is no such bank the queue has no
room, even if older banks have free entries. The allocation bank can be
closing only when a close was decided in the cycle that allocation moved to it
(see `Resize`_). It then goes dark like any closing bank and stays the
allocation bank in ``STATUS[9:8]`` until allocation moves. After reset all four
banks are open, bank 0 is the allocation bank, and the age order is bank 0
(oldest) to bank 3.

Resize
------

Each queue has its own resize controller, after the reference thesis *Auto
Scalable and Morphable Microprocessors*, sections 5.1 and 5.2.2. It is on
while ``CTRL.resize_en`` is set.

Sampling and decisions
~~~~~~~~~~~~~~~~~~~~~~

A sample timer counts the cycles from the end of core reset and gives a sample
in every 64th cycle (cycles 63, 127 and so on, counted from 0 in the first
cycle after reset). At each sample a queue adds its number of valid entries,
as they stood at the start of the cycle before the sample, to an occupancy
sum. A decision
period ends at the sample that makes the count of samples in the period reach
``2^P``, with ``P`` from ``PERIOD``. If ``P`` is lowered below the count
already reached, the period ends at the next sample. The average occupancy is
the sum shifted right by ``P``. Every queue decides in the same cycle.

The core's commit and fetch counts are summed over a window as long as the
period but two cycles earlier: the values presented in the last two cycles of
a period count towards the next period. The ratio is high when the fetch sum is
not zero and ``commit_sum * 256 >= RATIO.threshold * fetch_sum``. The ratio
uses ``RATIO.threshold`` as it stood in the cycle before the decision. (The
window is shifted because the inputs are registered at the pins and the ratio is
registered before the decision.) The first window after reset starts in the
first cycle after reset.
A period with no fetch never holds a downsize back, so an idle core comes
down to one bank a queue.

At the end of a period, with ``resize_en`` set and no forced bank count, a
queue starts to close a bank when all of these hold:

- the average occupancy is below ``DOWN.threshold``;
- more than one bank is open and none is closing;
- the ratio is not high.

The bank that closes is the oldest open bank that is not the allocation bank,
both as they stand at the start of cycle ``E``. The sums and the stall count
restart for the next period.

Closing and dark banks
~~~~~~~~~~~~~~~~~~~~~~

A close decided at the end of cycle ``E`` starts in cycle ``E+1``. A closing
bank takes no new op but its ops still issue. In the first cycle ``C`` that it
starts empty, it goes dark from cycle ``C+1``. If it is still not empty at the
start of cycle ``E+4096``, the close is abandoned at the end of that cycle and
the bank stays open in its place in the age order. A dark bank holds no op,
its clock is stopped, and its comparators see zeros.

A flush in cycle ``F`` empties every bank, so a closing bank starts empty in
cycle ``F+1`` and is dark from cycle ``F+2``.

Upsize
~~~~~~

A full-queue stall of queue ``q`` is a cycle in which the first lane of the
head bundle that cannot be placed is of a kind that queue ``q`` accepts, and
queue ``q`` has no room. The rule looks only at the head bundle and at room,
so a flush cycle can count a stall too. Each queue counts its stalls in the
current period. A stall in a period-end cycle counts towards the period that
ends.
When the count passes ``UP.threshold`` (count greater than the threshold) in
cycle ``C``, the count restarts at zero, and with ``resize_en`` set and no
forced bank count:

- if a bank is closing, the close is abandoned at the end of cycle ``C``;
- otherwise, if a bank is dark, the lowest-numbered dark bank is open from
  cycle ``C+1`` as the youngest bank. If allocation moves to another bank in
  the same cycle, the reopened bank is the younger of the two;
- otherwise nothing changes.

The count is compared with ``UP.threshold`` only in a stall cycle, so a
threshold written below the count acts at the next stall. The close is
abandoned even when the closing bank starts empty in cycle ``C``. An upsize and
a downsize can take effect in the same period-end cycle.

Forced bank count
~~~~~~~~~~~~~~~~~

With ``resize_en`` set and ``CTRL.force_banks`` from 1 to 4, the thresholds and
the stall count decide nothing, and the count still runs and restarts as in
`Upsize`_. Here a bank counts as open when it is neither dark nor closing. At
the end of each period a queue with more open banks than the forced count and
none closing starts to close a bank as above, and a queue with fewer open
banks than the forced count opens its lowest-numbered dark bank as the youngest
bank. Values 5 to 7 act as 4.

With ``resize_en`` clear the controller starts no close and opens no bank, and
a close already under way runs to its end. The stall count runs and restarts
as in `Upsize`_ here too.

Flush
-----

With ``flush`` high in cycle ``F``, the block empties itself at the end of
cycle ``F``:

- every entry is cleared, and so are the dispatch buffer and the steer stage;
- ops granted in cycles ``F-2`` to ``F`` never appear on their issue ports,
  so every ``issK_valid`` is low in cycles ``F+1`` to ``F+3``;
- the booked broadcast of any multiply granted in cycles ``F-1`` or ``F`` is
  cancelled, and the broadcasts on buses 0 to 3 in cycle ``F`` belong to
  killed ops: ``wake_valid[3:0]`` is low in cycle ``F+1``;
- load returns sampled in cycle ``F`` are dropped. A load sampled in cycle
  ``F-1`` is broadcast in cycle ``F`` and reported on ``wake_`` in ``F+1`` as
  usual;
- allocation does not move in cycle ``F``;
- no bundle transfers in cycle ``F``.

An op that appeared on its issue port in cycle ``F`` or earlier is not killed
by the block. The load unit must return no killed load after cycle ``F``.

Registers and counters are not changed by a flush. Resize state is not
changed either, except that a closing bank goes dark in cycle ``F+2``.

Registers
---------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
ignored. A write honours ``s_axi_wstrb``. Reserved bits read as zero and ignore writes. A read of an
address that holds no register returns zero, and a write to it is ignored,
both with an OKAY response. Writes to read-only registers are ignored with an
OKAY response.

Control registers
~~~~~~~~~~~~~~~~~

=======  ============  ====  ======  =================================================
address  name          bits  reset   meaning
=======  ============  ====  ======  =================================================
0x000    CTRL          0     0       ``resize_en``: the resize controllers are on
                       3:1   0       ``force_banks``: 0 no forced count, 1 to 4 banks
                       8     0       ``counter_clear``: writing 1 clears every
                                     counter; reads as 0
0x004    PERIOD        3:0   4       ``P``: a period is ``2^P`` samples; 11 to 15
                                     act as 10 and read as written
0x008    DOWN          5:0   4       downsize threshold, in entries
0x00C    UP            15:0  64      upsize threshold, in full-queue stalls
0x010    RATIO         7:0   192     commit-over-fetch threshold, in 1/256
=======  ============  ====  ======  =================================================

Queue registers
~~~~~~~~~~~~~~~

Queue ``q`` has its registers at ``0x100 + 0x20*q``. All are read-only. The
counters are 32 bits wide, saturate at all ones, and are cleared by a core
reset or by ``CTRL.counter_clear``. A counter counts an event at the end of the
cycle after the one in which the event shows: the cycle in which the op is on
its issue port, the stall cycle, or the first cycle after a close has started,
a bank has opened or a close has been abandoned. A ``counter_clear`` served at
the edge that ends cycle ``S`` clears every counter at the next edge, so the
counters then hold only the events that show from cycle ``S+1`` on.

======  ============  ==================================================================
offset  name          meaning
======  ============  ==================================================================
0x00    STATUS        [3:0] banks not dark, [4] a bank is closing, [6:5] the closing
                      bank (0 when none), [9:8] the allocation bank
0x04    ISSUED        ops that left on the queue's issue port
0x08    STALLS        full-queue stalls
0x0C    DOWNSIZES     closes started
0x10    UPSIZES       banks opened
0x14    ABANDONS      closes abandoned
======  ============  ==================================================================

Register access
~~~~~~~~~~~~~~~

The register file sits in the core clock domain, and the AXI side passes one
access at a time to it. From release 1.3 on the AXI side serves an access
before it completes the handshake. It takes an access from the valid inputs
and the address, data and strobes that the master holds stable into holding
registers, raises the request to the register file at the next edge, and
raises its ready outputs only once the register file has served it. A master must hold ``valid`` until ``ready`` as AXI requires,
and simply waits while the access is served. The cycle rules follow, counted
in edges of ``s_axi_aclk`` (``Ta`` a period) and of ``clk`` (``Tc``). A
two-flop synchronizer takes one more edge when its first flop resolves late,
which is why most rules give two edges.

========================================  ==================================================
event                                     when
========================================  ==================================================
access taken                              first ``s_axi_aclk`` edge at which the AXI side is
                                          idle, was out of its own reset at the edge
                                          before, does not see the core in reset, and
                                          sees ``s_axi_awvalid`` and ``s_axi_wvalid``
                                          both high (a write) or ``s_axi_arvalid`` high
                                          and neither write valid (a read)
request raised                            next ``s_axi_aclk`` edge, if neither that edge
                                          nor the take edge sees the AXI reset
access served in the core domain          third or fourth ``clk`` edge after the request
                                          rises, or the ``clk`` edge after the core reset
                                          flag falls if that is later
register file's acknowledge seen          second or third ``s_axi_aclk`` edge after the
                                          serve
``s_axi_awready`` and ``s_axi_wready``,   high from the next ``s_axi_aclk`` edge until the
or ``s_axi_arready``                      handshake, which is the edge after that
``s_axi_bvalid`` or ``s_axi_rvalid``      high from the handshake edge until
                                          ``s_axi_bready`` or ``s_axi_rready``
acknowledge falls                         third or fourth ``clk`` edge after the edge that
                                          raises ``ready``
next access taken                         third or fourth ``s_axi_aclk`` edge after the
                                          acknowledge falls, once the response has been
                                          taken, and no earlier than the edge after the
                                          one that takes the response
========================================  ==================================================

With the core out of reset the handshake of an access therefore comes at
most 4 ``Tc`` + 6 ``Ta`` after it is taken. The response is always OKAY. A
write takes effect at the ``clk`` edge at which it is served, and a read
returns the value that the register held in the cycle that ends at that edge.
The serve edge falls after the ``s_axi_aclk`` edge that takes the access and
before its handshake. If a core reset comes between the take and the serve, a
read returns a value after the reset, with counters counted from zero.

Releases 1.0 and 1.1 and the 1.0 GHz grade of 1.2 order the two the other way.
They raise ``ready`` one cycle after they see the valid inputs, complete the
handshake and then pass the access to the register file. There a read of a
counter returns a value that the counter held in some cycle between the
address handshake and the data.

Where requests meet
-------------------

=====================================================  =======================================================
case                                                   outcome
=====================================================  =======================================================
a bundle offered with ``flush`` high                   not taken; ``disp_ready`` does not show it
a bundle offered during or just after core reset       not taken: ``disp_ready`` is low
an op offered with a source tag broadcast in the       the source becomes ready in the block; no broadcast
cycle of the offer, or while the op waits in the       from cycle ``N-1`` on is missed
block
a source tag broadcast while its op is steered         caught by the entry's own comparators in that cycle
a broadcast of the tag that an op in the same bundle   the block does not compare destination tags; rename
writes                                                 must not reuse a tag while it is in flight
two buses broadcast one tag in one cycle               the source becomes ready once; order is free
a multiply's booked broadcast and an ALU op with a     the ALU op waits a cycle; the multiply's tag goes out
destination on queue 2 in one cycle
a load return and an issue broadcast of one tag        both are broadcast; order is free
flush and a load return in one cycle                   the load return is dropped
flush and a resize decision or upsize in one cycle     the resize action takes effect; the entries are
                                                       cleared
an upsize while a bank is closing                      the close is abandoned; no bank opens
a close that ends (bank empty) in the same cycle       the bank goes dark; no abandon is counted
that it reaches 4,096 cycles
an AXI write and an AXI read offered in one cycle      the write is done first, then the read
an AXI access and a core reset                         from 1.3 the access waits and is served once;
                                                       see `Core reset at the register port`_
an AXI access and an AXI reset at the edge that takes  the access is dropped whole and never served; see
it or the next                                         `Resets`_
a write to ``CTRL.counter_clear`` and a counter        the counter is cleared; the increment in that cycle
increment in the same core cycle                       is lost
a register write and a resize decision in one cycle    the decision uses the old value
=====================================================  =======================================================

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain, so the logic behind it leaves
reset two or three cycles of its own clock after the pin rises. No port takes
a transfer while the logic behind it is in reset. For the register port this
holds from release 1.3 on, because the AXI side completes no handshake before
the register file has served the access out of reset (`Register access`_).
Releases 1.0 and 1.1 and the 1.0 GHz grade of 1.2 leave a window after
``rst_n`` falls, set out in `Earlier releases`_.

==============================  =========================================================
reset                           effect
==============================  =========================================================
``rst_n`` alone                 Clears every entry, the dispatch buffer, the pipeline,
                                the history and every counter, opens all four banks,
                                and returns the registers to their reset values.
                                ``disp_ready`` falls and rises again as `Dispatch`_
                                gives. Every ``issK_valid`` and ``wake_valid`` bit is
                                low from the first ``clk`` edge after ``rst_n`` falls
                                until the core leaves reset. The AXI side keeps
                                running. An access that it has taken and the
                                register file has not yet served waits, with
                                ``ready`` low, and is served once after the core
                                leaves reset. An access offered while the AXI side
                                sees the core in reset is not taken until it sees the
                                core out of reset, and waits with ``ready`` low too.
                                No transfer is answered SLVERR. The next section
                                gives the cycles.
``s_axi_aresetn`` alone         Returns the AXI side to idle: every ready and valid
                                output falls at once, and a response not yet taken is
                                dropped. An access already passed to the core is not
                                withdrawn, because the core may be serving it. The
                                core serves it once, whole, with its own address and
                                data, and a write then takes effect although its
                                handshake never happened. The AXI side takes a new
                                transfer only once the core has dropped its
                                acknowledge. The queues and registers keep running.
                                If the AXI side sees a core reset before the access
                                is served, it withdraws the access instead, as for
                                both resets below. An access taken at the edge
                                before the AXI reset or at its first edge, which the
                                take sees one edge late, is never passed to the core
                                and is not served, so the AXI reset drops it whole.
both                            Each domain behaves as above. An access whose
                                transfer an AXI reset has dropped, and which the core
                                has not yet served, is withdrawn at the first
                                ``s_axi_aclk`` edge at which the AXI side sees the
                                core in reset, and is never served. Which case holds
                                depends on the order in which the AXI side sees the
                                two resets, not on the order of the pins. Either
                                reset may be released first.
==============================  =========================================================

After the AXI reset ends, an access offered in the first cycle is taken once
the AXI side is idle and is served normally. After the core reset ends, an
access offered in the first cycle waits until the AXI side sees the core out
of reset, and is then taken and served within the bound of the next section.
At power-up both resets must be asserted, and ``rst_n`` must be held until
both clocks have run for 4 ``s_axi_aclk`` cycles, so that the AXI side sees
the core in reset and withdraws the request that its flops power up with.

``s_axi_aresetn`` must not fall from 2 ``Tc`` - ``Ta`` after ``rst_n`` rises
until the later of 6 ``Tc`` + 3 ``Ta`` after ``rst_n`` rises and 6 ``Tc`` + 7
``Ta`` after it falls. An AXI reset that begins in this window can let the core
serve an access that the AXI side has withdrawn, and the next access can then
be answered without being served. The end counts each clock edge at its latest,
as the bounds in `Core reset at the register port`_ do, and the start counts
it at its earliest, so the window opens before ``rst_n`` rises where ``Ta`` is
longer than 2 ``Tc``. At 1.111 ns and 2.222 ns the window runs from the rise of
``rst_n`` to 13.3 ns after it, and after a one-cycle pulse from 1.1 ns to
22.2 ns after ``rst_n`` falls.

Core reset at the register port
-------------------------------

The register file sets ``core_reset_flag`` at every ``clk`` edge at which
the core domain is in reset, and serves nothing while the flag is set. The
AXI side samples the flag through a two-flop synchronizer on ``s_axi_aclk``
whose output is ``core_in_reset``. Neither flop has a reset, so an AXI reset
does not disturb this path. From 1.1 on an answer of the AXI side comes back
to the core domain through a two-flop synchronizer on ``clk`` that the core
reset clears, and the flag is held until that copy is high. In 1.1 the answer
is ``core_in_reset`` itself. From 1.3 on it is ``reset_grant``, a flop that
rises at the ``s_axi_aclk`` edge after the AXI side sees the core in reset,
once the AXI side is out of its own reset and holds no request that it may
still withdraw. The core therefore never serves a request after the AXI side
has withdrawn it. Every path of the core reset into ``s_axi_aclk`` logic passes
the flag's synchronizer.

The register file's acknowledge has no reset from 1.3 on. It rises at the
``clk`` edge at which an access is served and falls only after the AXI side
has dropped its request, and the register file serves a request only while
the acknowledge is low. A core reset therefore neither loses the acknowledge
of a served access nor makes the register file serve it again.

================================  ===========================================================
core reset falls                  outcome (from 1.3)
================================  ===========================================================
before the access reaches the     The access waits while the flag is set and is served at
register file                     the ``clk`` edge after the flag falls. A write applies to
                                  the registers after reset, and a read returns a value
                                  after reset. The response is OKAY.
at the ``clk`` edge that serves   The access is either served at that edge, as in the next
it                                row, or served after the reset, as in the row above. It is
                                  served exactly once either way.
after it was served, before the   The acknowledge stays high through the reset and the
handshake                         handshake completes as usual with OKAY. A read returns the
                                  value read before the reset. A write took effect, and the
                                  reset then returned its register to the reset value, as it
                                  does for any earlier write. The access is not served again.
while the response waits for      Not affected. The response stays until the master takes
``s_axi_bready`` or               it.
``s_axi_rready``
================================  ===========================================================

The flag rules are these, with a synchronizer taking one more edge when its
first flop resolves late.

======================================  =================================================
event                                   when
======================================  =================================================
flag rises                              first or second ``clk`` edge after ``rst_n``
                                        falls
``core_in_reset`` rises                 second or third ``s_axi_aclk`` edge after the
                                        flag rises
core domain leaves reset                third or fourth ``clk`` edge after ``rst_n``
                                        rises
``reset_grant`` rises (from 1.3)        next ``s_axi_aclk`` edge after ``core_in_reset``
                                        rises, after the AXI reset ends, or after the
                                        edge that withdraws a request that no transfer
                                        owns, whichever is latest
``reset_grant`` falls (from 1.3)        at the first ``s_axi_aclk`` edge of an AXI
                                        reset, at the next edge after ``core_in_reset``
                                        falls, and while a request that no transfer owns
                                        is up
returned copy rises                     second or third ``clk`` edge after the answer
                                        rises, or the ``clk`` edge after the one at which
                                        the core leaves reset, if that is later
flag falls                              next ``clk`` edge after the returned copy rises
waiting access served                   next ``clk`` edge after the flag falls
``core_in_reset`` falls                 second or third ``s_axi_aclk`` edge after the
                                        flag falls
======================================  =================================================

While the core is held in reset, register accesses wait with ``ready`` low,
for as long as the reset lasts. Dispatch, wakeup, select and issue never wait
for the register port. With ``Tc`` and ``Ta`` the two clock periods and no AXI
reset in the way, the handshake of a waiting access comes within these bounds.

======================================  ======================  ======================
access                                  after ``rst_n`` rises   after ``rst_n`` falls
======================================  ======================  ======================
taken before the AXI side saw the       8 ``Tc`` + 5 ``Ta``     7 ``Tc`` + 9 ``Ta``
core reset
offered while the AXI side sees the     11 ``Tc`` + 10 ``Ta``   10 ``Tc`` + 14 ``Ta``
core in reset
======================================  ======================  ======================

For any core reset the handshake comes by the later of the two bounds. At
1.111 ns and 2.222 ns these are 20.0 ns and 34.4 ns after ``rst_n`` rises, and
27.8 ns and 42.2 ns after it falls.

Either reset can fall within the setup and hold window of the edge that serves
or takes an access, and the outcomes above hold there too. The register file
loads its read data from flops alone at every ``clk`` edge at which a read
request is up and the acknowledge is low, so a read acknowledged at the edge at
which the core reset begins returns the value from before it. The request
rises only at the ``s_axi_aclk`` edge after the take and only out of AXI reset,
so an AXI reset that disturbs the take finds the request still low and drops
the access whole.

Earlier releases
~~~~~~~~~~~~~~~~

In 1.0, 1.1 and the 1.0 GHz grade the AXI side raises ``ready`` one cycle
after it sees the valid inputs and passes the access to the register file
after the handshake. While it sees the core reset it raises no ready output,
drops a waiting request and answers it with SLVERR. It can still accept a
transfer after ``rst_n`` falls, up to and including the ``s_axi_aclk`` edge at
which ``core_in_reset`` rises, and answers that transfer with SLVERR. This
window is a departure from the rule above. The flag falls 8 ``clk`` cycles
after the core leaves reset in 1.0, and as in the table above in 1.1 and the
grade.

In 1.1 and the grade such a transfer is never served. The last request level
is held high while the flag is set, and the flag falls only after the AXI side
has seen the core reset, so a request raised in the window reaches the
register file no later than the ``clk`` edge at which the flag falls and is
taken as already seen. From the ``s_axi_aclk`` cycle after ``core_in_reset``
falls the AXI side is idle, once the master has taken any SLVERR response,
and an access that is waiting is accepted at most 6 ``Tc`` + 8 ``Ta`` after a
one-cycle ``rst_n`` pulse falls, and at most 7 ``Tc`` + 5 ``Ta`` after
``rst_n`` rises from a reset that the AXI side has already seen.

In 1.3 the request rises at the take edge, so the handshake comes at most
4 ``Tc`` + 5 ``Ta`` after the take and the bounds of the second row are one
``Ta`` shorter. The read data loads on the serve condition, which takes the
core reset, so a read served at the ``clk`` edge at which ``rst_n`` falls can
return the value of the previous read with OKAY. An AXI reset within the
setup and hold window of the edge that takes a write can let the request rise
while some holding register bits keep the previous access's values, so the
core serves a write of mixed address and data. 1.0 and 1.1 have the same
window at their handshake edge.

In 1.0 the AXI side sees a short ``rst_n`` pulse only while ``s_axi_aclk`` is
at most about 4.4 ns, since the synchronizer must sample the flag on two edges
within its 8.9 ns, and a top that runs ``s_axi_aclk`` slower must hold
``rst_n`` low for at least three ``s_axi_aclk`` cycles. The last request level
is held high only in reset, so a request that reaches the register file after
the flag has fallen is served, and a write then takes effect although the
master got SLVERR. After a one-cycle ``rst_n`` pulse the flag is high for
10 ``Tc``, and the request arrives at most 3 ``Ta`` + 3 ``Tc`` after the flag
rises. This needs ``Ta`` above about 2.6 ns when both synchronizers resolve
late and above about 4.4 ns when neither does. It cannot happen at 2.222 ns,
nor when ``rst_n`` is held low for at least three ``s_axi_aclk`` cycles.

Test mode
---------

With ``test_mode`` high, ``rst_n`` and ``s_axi_aresetn`` assert their resets
straight from the pin, with no clock edge, so the tester controls reset
directly. The release still passes the two synchronizer flops, so the reset
ends two clock edges after the pin rises.
With ``scan_en`` high every clock gate passes its clock and the scan flops
shift from ``scan_in`` to ``scan_out`` in eight chains. Chain 7 holds the
``s_axi_aclk`` flops, chains 0 to 6 the ``clk`` flops. In ``shift`` mode both
clocks run at 100 MHz.
