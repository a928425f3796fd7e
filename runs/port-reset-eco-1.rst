port-reset-eco-1
================

The first builds of the port-reset ECO of release 1.3, on the reset ECO's
routed database at 900 MHz and on the 1.0 GHz grade's, from the working tree
that the commit of the ECO scripts holds. Each attempt below decided something
about the scripts, and the last one of each database is the one that the
scripts in that commit give.

Patch
-----

The first patch stage put in all 200 cells of the patched netlist's cones and
swept 151 cells of the old ones, 364 changed instances before any repair. 111
of the new cells were inverters, most of them on register outputs and input
ports that already had an inverter in the layout. The stage now reuses such an
inverter, and puts in 112 cells for 276 changed instances. The port buffers of
the layout are kept from other stages' changes, so the stage releases one only
while its input is cut, and the sweep leaves them in place.

On the grade's database the last request level's output reached the next scan
flop through a hold buffer, which the stage first took for a functional load
and moved to the acknowledge. The chain is now followed through buffers, so
only functional loads move, and the removed registers hand their places in the
chain on whole.

Repair
------

The first repair stage ran repair with only the signal nets of the patch open
and changed 323 instances, 285 of them hold buffers of the base resized from
``BUFx2`` to ``BUFx4`` on paths that the patch never touched, since holding a
net does not hold its cells. Every cell outside the patch is now held too:

.. code-block:: text

   repair: 50082 nets and 48521 cells held, 532 nets and 121 cells of the patch open
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.

With the design change that followed the review (the release grant and the
registered AXI reset at the take), the 900 MHz repair then left two pins
0.15 ps short of the 12 ps hold margin:

.. code-block:: text

   repaired pin eco_port_51747_/B2               setup 915.26 997.17  hold 39.84 11.85
   repaired pin u_axi.req_addr\[2\]$_DFFE_PP_/D  setup 585.45 842.25  hold 39.84 11.85
   Error: repair.tcl, 157 repair: patched pins are still short

A cell of the patch can take a buffer only at its own pins, so the hold repair
now aims 4 ps above the margin. Both databases then closed:

==============================  ======================  ======================
figure                          900 MHz                 1.0 GHz grade
==============================  ======================  ======================
patched pins short, before      85 of 1,213             96 of 1,276
worst hold at FF, before        -1.58 ps                -0.39 ps
patched pins short, after       0                       0
changed instances               328 of 49,326 (0.66%)   333 of 49,311 (0.68%)
hold buffers added              47                      48
routed setup at SS (own)        +15.03 ps               +9.09 ps
routed hold at FF (own)         +9.45 ps                +9.24 ps
base database, setup and hold   +15.03 ps, +9.95 ps     +9.12 ps, +9.24 ps
==============================  ======================  ======================

The timing figures are the project's own routed timing at the kit update's
capacitance (``timing_slow.log`` and ``timing_fast.log`` of each folder), not
the sign-off command's.

Checks
------

Own checks on both routed databases, before the testbench patch existed:

.. code-block:: text

   PASS scan_shift chains_passed 8 of 8, lengths 993 994 994 991 994 994 994 73
   PASS unknown_outputs unknown_control_outputs 0 (rtl 0, synthesized 0, routed 0)
   PASS utilization utilization_pct 46.38 (45.0 to 47.0)
   PASS clock_tree slow insertion_ps 313.4 skew_ps 25.9 (limits 350 and 80)
   PASS eco_changed changed_instances 328 of 49326 standard cells, 0.66% (at most 493)
   PASS eco_fixed differences 0 over 8 macros, 1156 pins and the die

   1.0 GHz grade:
   PASS scan_shift chains_passed 8 of 8, lengths 993 994 993 993 993 994 994 73
   PASS utilization utilization_pct 46.81 (45.0 to 47.0)
   PASS clock_tree slow insertion_ps 303.1 skew_ps 25.1 (limits 350 and 80)
   PASS eco_changed changed_instances 333 of 49311 standard cells, 0.68% (at most 493)

The 900 MHz routed netlist was first found NOT-EQUIVALENT, with the two new
registers without a partner, because the reference netlist had been kept from
an earlier RTL patch by hand. Rebuilt from the patched RTL, the check gave
EQUIVALENT, with scan enable at 0. Idle power was not run here, since it needs
the 1.3 testbench, and neither was the sign-off command; both come with the
release run.
