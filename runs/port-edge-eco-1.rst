port-edge-eco-1
===============

The first builds of the edge ECO of release 1.4, on the two 1.3 databases (the
port-reset ECO at 900 MHz and on the 1.0 GHz grade), from the working tree of
commit 5cbbad2, and the own checks on both. The stages are those of the
port-reset ECO, called with the edge ECO's cones and hand edit.

Cause
-----

Both resets are asserted asynchronously. In 1.3 the serve term of the
register file takes the core reset and feeds the acknowledge, the read data
register's clock gate and its load select, so a core reset within the window
of the serve edge can raise the acknowledge while the read data keeps the
previous read. The take term of the AXI side is formed from the master's
inputs, which change when the master's own reset acts, and it raised the
request and loaded the 49 holding register bits at one edge, so an AXI reset
at the take edge could send a mixed access to the core. The 1.4 RTL patch
loads the read data on the request, the acknowledge and the write level alone,
and raises the request from the ``owed`` flop one ``s_axi_aclk`` edge after
the take, only if that edge sees no AXI reset.

Patch
-----

The first run stopped in the register comparison, which refuses two records
with the same registers. The patch adds and removes no register, so the edge
ECO's comparison now requires that, and the port-reset ECO's keeps its old
rule. Given the records of the 1.1 and 1.3 syntheses, the new rule fails as it
must:

.. code-block:: text

   the patch should keep every register, but synthesis made 11 changes: [('removed', 'u_axi.s_axi_bresp[0]$_DFFE_PP_', '-'), ...

The patch stage's hand edit stops with an error where it does not find the
load AND, its serve input or the request's inverter. Run by hand on the
patched 900 MHz database, whose load is already the new AND, it stopped as it
must:

.. code-block:: text

   Error: t.tcl, 9 patch: no AND of the serve net and the inverted write level drives the read data gate The second stopped in the patch stage:

.. code-block:: text

   patch: 82 cells of the old cones swept
   patch: 28 inverters of the patched netlist found in the layout
   Error: patch.tcl, 310 patch: cannot create the net for _07619_

The 1.3 patch had already made a net of that name. Each patch now gives its
cells and nets a prefix of its own (``eco_edge``) and its change records a
cause of its own. Both 1.3 DEFs still rebuild with their released MD5 sums
after these changes (0463a4c8... and e442ec48...).

The cones are those of the request level, the ``owed`` flop, the 49 holding
register bits and their clock gate. The read data load is not an endpoint
that the cones reach: it is one AND of the serve net and the inverted write
level in both layouts, which drives the 32 load selects and, through an OR
with the reset, the clock gate's enable. ``eco/port_edge/read_load.tcl``
finds that AND from the clock gate and puts an AND of the synchronized
request, the inverted acknowledge and the inverted write level in its place.

.. code-block:: text

   patch: 32 endpoints, 78 cells, 82 leaves
   patch: 82 cells of the old cones swept
   patch: the read data load _11287_ is now an AND of the request, the acknowledge and the write level

Results
-------

==============================  ======================  ======================
figure                          900 MHz                 1.0 GHz grade
==============================  ======================  ======================
patched pins short, before      82 of 685               86 of 668
worst hold at FF, before        -0.17 ps                +0.40 ps
patched pins short, after       0                       0
changed instances               171 of 49,332 (0.35%)   184 of 49,320 (0.37%)
of them by the patch            134 (51 added,          147 (57 added,
                                83 removed)             90 removed)
hold buffers added              37                      37
routed setup at SS (own)        +15.03 ps               +9.09 ps
routed hold at FF (own)         +9.58 ps                +9.24 ps
1.3 database, setup and hold    +15.03 ps, +9.45 ps     +9.09 ps, +9.24 ps
==============================  ======================  ======================

The timing figures are the project's own routed timing at the kit update's
capacitance, not the sign-off command's. The grade's change records of this
run name the patch's cause "port handshake", because its patch stage ran
before the cause was made a setting; the cells are the same.

Checks
------

Own checks on both routed databases, run while the testbench patch was being
written:

.. code-block:: text

   PASS scan_shift chains_passed 8 of 8, lengths 993 994 994 991 994 994 994 73
   PASS unknown_outputs unknown_control_outputs 0 (rtl 0, synthesized 0, routed 0)
   PASS utilization utilization_pct 46.39 (45.0 to 47.0), cells 6987.9 um2 (49337)
   PASS clock_tree slow insertion_ps 313.4 skew_ps 25.9 (limits 350 and 80)
   PASS idle_power SS idle_mw 1.696 workload_mw 12.565 idle_pct_of_load 13.5 (limit 15)
   PASS eco_changed changed_instances 171 of 49332 standard cells, 0.35% (at most 493)
   PASS eco_fixed differences 0 over 8 macros, 1156 pins and the die
   Verdict: EQUIVALENT (exit 0)

and on the grade's: scan 8 of 8, utilization 46.81%, insertion 303.1 ps and
skew 25.1 ps, idle 14.0% at SS, 184 changed instances (at most 493), no banned
cell, macros, pins and die unmoved, and EQUIVALENT. They run again with the
finished testbench in the release run.

Reset edge benches
------------------

The gate-level unit benches were first written with the units synthesized to
generic gates by an open synthesis tool. The team's synthesis writes the same
gates when stopped before mapping, so the benches now take its netlists. With
those, 16 delay draws of 3 to 30 ps a gate give:

==================  ==========================  ==========================
bench               1.4 RTL                     1.3 RTL
==================  ==========================  ==========================
register file       12,800 trials, none failed  serve race under 1 of 16
                                                draws (offsets -108 to
                                                -98 ps)
AXI side            19,200 trials, none failed  take race under 16 of 16
                                                draws
==================  ==========================  ==========================

With the open tool's netlists the serve race showed under 4 of 8 draws. In the
team's netlist the acknowledge and the read data share more of the serve term,
so fewer draws order the two paths the wrong way. The bench is deterministic
for a given netlist and draw, so the 1.3 failure repeats, but it rests on one
draw.

The benches also step the resets across the other edges of the two units at
which a request or data crosses between the clocks: the edge that serves a
write, the edges at which the grant's synchronizer takes the grant and at
which the flag falls under a second core reset, the request edge after the
take, and the edge at which the AXI side sees the acknowledge of a read or a
write. None failed on 1.4, and none failed on 1.3. Two throwaway mutants, a
grant synchronizer that is never cleared and ready flops that the AXI reset
does not clear, failed the grant and acknowledge groups, so those groups can
fail. An AXI reset at the edge at which the grant rises has no group. By
reasoning, not simulated: while the core is held in reset its copy of the
grant stays cleared, so a grant that rises for one cycle there has no effect,
and near the core's release that edge lies in the window in which *Issue queue
interface*, section Resets, forbids the top to begin an AXI reset. The benches' clocks are ideal and their flops
have no setup or hold time, so the spread of arrival comes only from the
delays of the gates.
