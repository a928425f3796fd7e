Issue queue design review
=========================

The plan of the issue queue was reviewed before any RTL was written, from the
plan and the customer's requirements alone. Concrete cases were worked through it in ordinary traffic, at limits,
errors and mode changes, and against its budgets. Each row below is a case that
failed under the plan as it then stood. The plan and *Issue queue interface*
now carry each fix, and each serious finding is covered by a testbench run or a
flow run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A multiply granted in cycle 9 has its broadcast of p17 booked for cycle
       11. A flush in cycle 10 cleared only the entries, so p17 went out on bus
       2 after rename had reused it, and a new consumer of p17 became ready
       before its producer ran. The flushed multiply still left on ``iss2_``,
       and a wrong-path bundle stayed in the dispatch buffer.
     - high
     - The flush empties the whole block. It clears the entries, the dispatch
       buffer, the steer stage and the history, kills the read and issue
       stages, cancels the booked broadcast, and keeps ``wake_valid`` low for
       the killed ops.
     - bench run ``flush``, with an op in each stage and this multiply sequence
   * - 2
     - With the core idle, the commit and fetch sums are both zero, so the test
       ``commit_sum * 256 >= threshold * fetch_sum`` holds and the ratio reads
       high. No queue ever downsized, and the idle figure could only be reached
       with a forced bank count.
     - high
     - The ratio is high only when at least one op was fetched in the period.
       The idle run starts from four open banks with resize enabled and no
       forced count.
     - bench run ``idle``
   * - 3
     - Counters sat behind clock gates whose enables were low during reset, so
       their synchronous reset never took effect, and a counter kept its
       mid-traffic value through a core reset.
     - high
     - The ``clock_gate`` wrapper ORs the synchronized reset of its domain into
       the enable of each gate.
     - bench run ``core_reset``, which reads each counter just after a
       mid-traffic reset
   * - 4
     - An AXI reset just after a write was accepted cleared the address and
       data holding registers while the core could already see the request. The
       core then wrote zero (resize off) or a mix of bits to ``CTRL``. The reset
       also cleared the acknowledge synchronizer, so the next request could
       complete on a stale acknowledge.
     - high
     - The holding registers have no reset, and after an AXI reset a new
       transfer waits until the acknowledge has been seen low. The handling of a
       request that is already high was corrected later (second review, case
       3).
     - bench run ``axi_reset``, with a reset at each step of the handshake and
       an access in the first cycle after it
   * - 5
     - ``disp_ready`` is a flop with a synchronous reset, so it was still high
       at the first edge after ``rst_n`` fell, and a bundle transferred into a
       buffer under reset. The AXI side learnt of a core reset two or three
       cycles late and accepted transfers meanwhile.
     - high
     - ``disp_ready`` and the AXI ready and valid outputs pass one AND gate
       with the reset of their domain. The AXI side refuses transfers while it
       sees the core reset, which now reaches it through a synchronizer (second
       review, case 4).
     - bench runs ``core_reset`` and ``axi_reset``, each reset alone in
       mid-traffic
   * - 6
     - An op in the steer stage whose producer broadcasts in the same cycle
       could only be caught by a live compare in the north dispatch strip,
       about 400 um of wire inside the single-cycle loop. Registering that
       compare loses the wakeup, so the op waits forever, or delays the
       dependent op by a cycle.
     - high
     - Ops in the dispatch buffer compare against the registered history only.
       In the steer cycle the source tags pass through the entry's write
       multiplexer, and the entry's comparators check them against the live
       buses.
     - bench run ``inflight``, placed slow-corner timing of the loop
   * - 7
     - Port 2 held back an ALU op with a destination whenever a booked
       multiply broadcast fell in its cycle. With a ready multiply in every
       cycle, younger multiplies were granted each cycle and an older ready ALU
       op waited indefinitely.
     - medium
     - Queue 2 selects its oldest ready op. If that op cannot broadcast in a
       booked cycle, queue 2 grants nothing in that cycle.
     - bench run ``multiply``, which checks issue order under a stream of
       multiplies
   * - 8
     - ``wake_`` carried only the four issue-port buses. A load returning p40
       in cycle 100 never reached rename, so a consumer offered in cycle 102
       with p40 not ready also missed the history and waited forever.
     - high
     - All six buses are registered onto ``wake_valid[5:0]`` and
       ``wake_tag``.
     - bench run ``loads``, with consumers offered two or more cycles after
       the load returns
   * - 9
     - With a clock gate on each entry, a wakeup had to open that gate in the
       same cycle, so the loop ended on an ICG enable (52 ps of setup, and the
       clock pin about 95 ps early). The sized loop then needed about 1,163 ps
       against the 1,111 ps period.
     - high
     - Valid, granted and ready bits are clocked by the bank gate, so the loop
       ends on a flop's D pin. The entry gate clocks only the fields written at
       dispatch.
     - placed slow-corner timing of the loop
   * - 10
     - An ICGx1 driving 29 flop clock pins (about 15 fF) gave 117 ps of slew at
       the typical corner against the 60 ps limit. A bank gate in series with an
       entry gate added about 228 ps and put insertion near 500 ps against
       350 ps.
     - high
     - A flop has at most one gate above it, and each gate is sized for its
       load (ICGx4 or larger for about 30 flops).
     - trial clock tree, then the insertion and skew script and the sign-off
       clock check
   * - 11
     - Load tags arrive 610 ps into the cycle and had to reach 256 comparators
       up to 135 um away. The LVT path needed about 457 ps with derate against
       about 443 ps available.
     - high
     - Load returns are registered beside the east pins and broadcast in the
       next cycle. Load-to-use grows by one cycle, and the interface states it.
     - bench run ``loads``, placed slow-corner timing of the loop (buses 4 and
       5 end on the same ready bits)
   * - 12
     - The plan used SLVT for the whole loop, but its compare stage alone is
       about 11,000 cells and the loop about 19,700, against an allowance of
       13,000 cells (25%).
     - high
     - The loop closes in LVT by the hand estimate. SLVT is allowed only in
       select and the grant multiplexers, about 14% of the cells.
     - Vt share at synthesis and after each layout

Second review
-------------

A second review of the plan worked four more cases through it. Each one failed
for the plan as written, and *Issue queue interface* now settles each.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A load returned in the flush cycle was captured by the load-return flop
       and broadcast in the cycle after the flush. Rename had by then given the
       tag to a new producer, so a consumer of that producer woke too early.
     - high
     - The flush clears the valid flops of the load-return register. The load
       unit returns no killed load after the flush cycle.
     - bench run ``flush``
   * - 2
     - Rename kept a bundle stable, ready bits included, while it waited at the
       port for ``disp_ready``. The two cycles of history cover only the cycles
       just before acceptance, so a broadcast early in a long stall was missed
       and the op waited forever.
     - high
     - Rename updates the ready bits of a waiting bundle every cycle, and keeps
       only its other fields stable.
     - bench run ``inflight``, with long stalls
   * - 3
     - An AXI reset arrived while the request was high and its acknowledge was
       already high. The plan cleared the request only once the acknowledge was
       low, and the core holds the acknowledge while the request stays high, so
       the register port deadlocked.
     - high
     - On an AXI reset the request is held until the synchronized acknowledge
       is high, and then dropped. New transfers wait for the acknowledge to be
       low. A core reset clears the request.
     - bench run ``axi_reset``
   * - 4
     - The AXI side's copy of the core reset was asserted asynchronously, so it
       dropped the ready outputs between ``aclk`` edges. A master could count a
       transfer that the block never recorded.
     - high
     - The copy is synchronized to ``aclk`` on both edges and held for at least
       eight core cycles, so a short ``rst_n`` pulse is still seen. A transfer
       accepted before the copy is seen is answered with SLVERR or done after
       the core leaves reset. This holds for an ``aclk`` period of up to about
       4.4 ns, and the bench runs ``aclk`` at 2.222 ns only.
     - bench runs ``core_reset`` and ``axi_reset``

Review of the reset change
--------------------------

Release 1.1 replaces the eight-cycle stretch of the core reset flag by a
handshake: the flag is held until the AXI side's copy of it has come back
through a synchronizer in the core domain. That change was reviewed before its
RTL was written, from the requirements, *Issue queue interface* and the change
itself, by working edges through it at ``s_axi_aclk`` periods of 2.222 ns,
20 ns and periods that are no multiple of ``clk``. Five faults were found, and
the RTL patch and *Issue queue interface*, section Core reset at the register
port, carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 20 ns a write is accepted on the ``aclk`` edge at which the AXI side
       sees the flag, so its request and the flag's copy leave together. If
       the request's synchronizer resolves one ``clk`` edge later than the
       copy's, the flag has fallen when the request edge arrives, the write is
       served, and the AXI side answers it with SLVERR.
     - high
     - The last request level is held high while the flag is set, not only in
       reset, so a request that rises up to the flag's fall is never served.
     - unit bench ``request_race`` (``make reset_request_race``), which
       delays the request by one ``clk`` edge against the copy
   * - 2
     - The change claimed that no transfer is accepted in the return phase of
       the handshake. A second reset whose flag rises just before an ``aclk``
       edge leaves ``core_in_reset`` low for two cycles, and a write is then
       accepted while ``rst_n`` is low.
     - medium
     - *Issue queue interface* states the window of two or three ``aclk``
       edges before the AXI side sees a core reset, and that a transfer
       accepted in it is answered with SLVERR and never served. The window
       departs from the requirement that no port takes a transfer while the
       logic behind it is in reset, and the README lists it as open.
     - bench run ``core_pulse``, pairs whose second pulse meets the return of
       the first handshake
   * - 3
     - The cycle rules had the flag fall at the second or third ``clk`` edge
       after ``rst_n`` rises, one edge early, and counted each synchronizer
       without its late case.
     - medium
     - The rules now count the release synchronizer's three or four edges and
       one more edge for each synchronizer whose first flop resolves late.
     - bench run ``core_pulse``, which checks each edge and the bound
   * - 4
     - With the returned copy unreset, a four-state simulation whose first
       core reset is shorter than one ``aclk`` period locks an unknown value
       into the loop of flag, copy and returned copy, and the ready outputs stay
       unknown. Silicon is safe with either power-up value.
     - low
     - The returned copy's synchronizer is cleared by the core reset.
     - own check ``unknown_outputs``, and the sign-off command's bench runs
       on the netlists
   * - 5
     - The bound for the port to be ready again held only once a pending
       SLVERR response had been taken, and the section Resets still spoke of
       eight core cycles and a synchronizer on both edges.
     - low
     - The bounds are stated with that condition, and the section Resets now
       points to the new section.
     - bench run ``core_pulse``

The review worked these cases through and found them sound: a one-cycle pulse
with the port idle at 2.222, 3.0 and 20 ns; a request raised an edge or more
before the AXI side sees the reset; a write waiting with ready high when
``rst_n`` falls; an access served just before the reset; both resets together,
released in either order; an AXI reset alone during the handshake; a stopped
``s_axi_aclk``; test mode; and dispatch, wakeup, select and issue, which read
neither the flag nor ``s_axi_aclk``.

Review of the register port's order of service
-----------------------------------------------

Release 1.3 lets the register file serve an access before the AXI side
completes its handshake, so that a core reset only delays an access. The change
was reviewed from the requirements, the changed *Issue queue interface* and the
change's plan, before its RTL patch was written into the project, by working
cycle sequences through it at an ``s_axi_aclk`` of 2.222 ns with reset phases
and pulse widths swept, in the reviewer's own small model as well as by hand.
Seven findings came back. The RTL patch and *Issue queue interface*, sections
Register access, Resets and Core reset at the register port, carry each fix,
or list the edge that stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan withdrew a waiting access when the AXI reset and the AXI
       side's copy of the core reset flag were both high. That copy lags the
       flag by two or three ``aclk`` edges, so with ``rst_n`` rising at 50 ns
       and ``s_axi_aresetn`` low from 51.8 to 54.8 ns the request was dropped
       at 53.9 ns, the flag fell at 54.9 ns and the core served the request at
       56.1 ns while its synchronized level was still high.
     - high
     - The core's flag now falls only on the AXI side's grant
       (``reset_grant``), which rises only once the AXI side is out of its
       own reset and holds no request that it may still withdraw. A request
       is withdrawn only while no transfer owns it. An AXI reset that begins
       after the grant and before the AXI side sees the core leave reset
       still leaves a window, in which *Issue queue interface*, section
       Resets, forbids the top to begin an AXI reset.
     - bench run ``port_axi_reset`` at 2.222, 20 and 5 ns, which puts AXI
       resets around the core reset's release with accesses in the core, and
       the unit bench ``port_race`` (``make port_reset_unit``)
   * - 2
     - At power-up with ``s_axi_aresetn`` released at 2 ns and ``rst_n`` at
       50 ns the two resets never overlapped at the AXI side, the request and
       the acknowledge stayed unknown, and the port never took an access. In
       silicon a request that powers up high would write a register after the
       core left reset.
     - high
     - A request that no transfer owns is withdrawn whenever the AXI side sees
       the core in reset, with or without its own reset, and the interface
       asks for ``rst_n`` to be held for 4 ``aclk`` cycles of running clocks
       at power-up.
     - the power-on of every bench run, which holds ``rst_n`` for four
       ``aclk`` cycles, and the own check ``unknown_outputs``
   * - 3
     - The bound of 9 ``Tc`` + 5 ``Ta`` after ``rst_n`` rises was two ``clk``
       cycles loose, since the returned copy samples a level that has long
       been stable.
     - medium
     - The bounds were worked again for the grant and for an access that is
       offered while the AXI side sees the core in reset, and are given as a
       table.
     - bench run ``port_core_reset`` at the three periods, which holds every
       waiting access to the bound table
   * - 4
     - The row for both resets stated its condition at the pins, but the
       design decides on its own view of the two resets at one ``aclk`` edge,
       so pins that overlap can still see the access served.
     - medium
     - The interface states the internal condition, the order in which the
       AXI side sees the two resets.
     - bench run ``port_axi_reset``, both resets in each order
   * - 5
     - The serve term takes the asynchronously asserted core reset, which
       reaches the acknowledge and the read data register through different
       paths, so the window in which a read can return the previous read's
       value is their skew plus both setup and hold windows, not one flop's.
     - medium
     - Left in 1.3. From 1.4 the read data register and its clock gate load
       on the synchronized request, the acknowledge and the write level
       alone, at every edge that can raise the acknowledge, so the core reset
       reaches only the acknowledge.
     - the gate-level unit bench ``reg_file_edge_tb`` with seeded delays, on
       1.4 (``make port_edge_unit``) and on 1.3, where it must fail (``make
       port_edge_unit_1_3``)
   * - 6
     - The take term had the AXI reset in it, which is asserted
       asynchronously, so the request and the 49 holding register bits could
       sample it differently and the core could serve a write of mixed
       address and data. Releases 1.0 and 1.1 have the same window at their
       handshake edge.
     - high
     - The take sees the AXI reset through a flop of its own
       (``areset_last``). That left the window open in 1.3, because the
       master's own valid, address and data inputs change when its reset
       acts. From 1.4 the request rises at the edge after the take, from the
       ``owed`` flop, and only if that edge sees no AXI reset, so a take that
       the reset disturbed never reaches the core.
     - the gate-level unit bench ``axi_slave_edge_tb`` with seeded delays, on
       1.4 and on 1.3, where it must fail, and the bench checks of an AXI
       reset at the take edge and the next (``make port_edge_bench``)
   * - 7
     - Wording: the take row left out the AXI reset, the row of the next take
       gave the edge at which the acknowledge is seen low rather than the
       take, and the first listed edge was a specified case.
     - low
     - Corrected in *Issue queue interface*.
     - none

The review worked these through and found them sound: the request and
acknowledge handshake cannot deadlock without resets; a core reset alone never
serves an access twice and makes it wait with ready low; an AXI reset alone
keeps the request, gives no response and waits for the acknowledge to fall;
ready comes only after valid, the two write readies rise together and the
response follows the joint handshake; write channels raised in different
cycles and a read offered with a one-channel write behave as in 1.1; the
holding registers and the read data stay stable while the other side samples
them; the bound of 4 ``Tc`` + 5 ``Ta`` from take to handshake; the rows of the
flag table; the counter-read rule; no path of ``rst_n`` reaches
``s_axi_aclk`` logic without the synchronizer; the 1.0 GHz grade widens none of
these windows.

Review of the 1.0 GHz grade
---------------------------

The plan of the 1.0 GHz grade (*Issue queue plan*, section Speed grade
1.0 GHz) was reviewed before its first layout run, from the requirements, the
grade's limits and that section, with the kit's slow Liberty for delays and
leakage. The review recomputed the budgets, the leakage behind the idle ratio,
hold with faster cells, power and drop, and the tree to the far corner. Six
faults were found, and the plan and the flow now carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The idle ratio reaches 15% at 0.46 mW of leakage at SS, which leaves
       0.27 mW of new leakage, not 0.3 mW, and the plan counted it in small
       inverters. SLVT broadcast buffers (about 360 nW each as ``BUFx12``)
       and about 2,800 select and grant cells would take about 0.2 mW before
       any compare cell or any RVT to LVT change.
     - high
     - One budget of 0.27 mW for every Vt change, each cell at its own
       leakage. SLVT comes only in a second setup repair pass, after one in
       LVT and RVT, and the flow prints the leakage at SS after each repair.
     - the ``repair_setup`` lines of each grade run in runs/, and the own
       check ``idle_power`` at SS on the routed grade
   * - 2
     - The 70 ps that the plan gained from RVT to LVT counted the loop's RVT
       launch flop, which the flow never resizes. Without it the first pass
       gains about 45 ps and the loop still misses by about 50 ps.
     - medium
     - Setup repair in the grade may move scan flops between RVT and LVT.
     - run place-1ghz-1, worst path's launch flop
   * - 3
     - 413 ends failed on the 1.1 layout at 1.0 ns, but the block has only
       256 ready bits, so the claim that every miss is the loop was wrong.
     - medium
     - The plan groups the ends by register: 256 ready bits and 157 others
       (resize controllers, payload write data, age flops, gate enables),
       which miss by at most 82 ps.
     - the grouped table in the plan, from a timing run of the 1.1 layout at
       1.0 ns
   * - 4
     - The constraints fall back to 900 MHz when ``CLOCK_GRADE`` is unset, so
       a run that misses the variable times ``clk`` at 1.111 ns and the loop
       seems to pass.
     - medium
     - The grade's make targets set it for every step, and its sign-off
       configuration sets it in both modes. The grade's limits hold ``clk``
       to 1.000 ns at most, so a sign-off run that reads 1.111 ns fails its
       constraint check.
     - the sign-off runs of the grade, whose reports give ``clk`` at
       1.000 ns
   * - 5
     - The budget table took 20 ps of setup where the scan flop needs 36 ps,
       and left out the early derate on the capture clock (about 15 ps), so
       the loop has about 873 ps, not 902.
     - low
     - The table uses 36 ps of setup and the capture clock's derate, and
       notes the launch and capture difference.
     - placed and routed timing of the grade, read path by path in runs/
   * - 6
     - With the core fixed, every 1% of extra cell area moves utilization by
       about 0.4 points, and the grade adds SLVT, sizing and hold cells to a
       layout at 46.38%.
     - low
     - The plan states the room left (about 100 um2 to 47%) and prefers Vt
       changes, which keep the footprint.
     - own check ``utilization`` on the routed grade

The review worked these through and found them sound: the port shares at
1.0 GHz, the crossing bound with the held address and data, the reset bound,
the SLVT share (leakage limits it to about 9% of the cells, under 25%), hold at
FF with repair after setup at each stage, power and drop at 1.0 GHz (about
70 mW, 1.5% on VDD and 1.4% on VSS, estimates), the tree of 312 ps and 26 ps,
and keeping the pins and the outline while placing anew.

Sound and unchecked
-------------------

The review found the common cases sound. Four ALU ops a cycle sustain four
issues, and a dependent single-cycle op issues in the next cycle. An entry is
freed only after its payload read, so a row is not read and written in one
cycle. The two-level age order gives the true oldest ready op, and dispatch to
issue takes five cycles. The area, the pin counts, the SRAM paths and the port
paths fit their budgets.

The idle power and static IR drop budgets were not checked, because no power
figure and no strap widths existed then. The plan now gives hand estimates for
both, and they stay estimates until sign-off measures them. The four cases of
the second review concern the flush, the ready bits at dispatch and the two
resets only.
