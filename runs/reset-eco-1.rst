reset-eco-1
===========

The first build of the reset ECO, on the kit update's routed database of
release 1.0, from the code of commit f69ab9a, with the sign-off command's
checks run in parts (``--only``) while the testbench was finished.

Tests first
-----------

The new bench runs were written from the change and its cycle rules before the
RTL patch, and run on the 1.0 RTL with the patched testbench
(``make reset_bench_1_0``). Each failed there through its own checks:

.. code-block:: text

   core_pulse at 20 ns:
   pulse 0: a write taken before the core reset was still open when the port let go of it
   a write to 0x010 taken while the core reset flag was set was answered 0, not SLVERR
   pulse 0: the access offered in the first cycle after the port let go of the core reset
     was taken 5 aclk edges after, expected 2
   core_pulse at 2.222 ns:
   pulse 0: the access offered in the first cycle after the port let go of the core reset
     was taken 4 aclk edges after, expected 2
   core_pulse at 5 ns:
   pulse 0: the access offered in the first cycle after the port let go of the core reset
     was taken 3 aclk edges after, expected 2
   read of 0x010 returned 0x00000050, expected 0x000000c0
   core_pulse_sweep: the lines of the 20 ns run

The first RTL patch cleared the returned copy's synchronizer in reset, which
the first version of the model did not, and the pair cases failed on it
(``taken 3 aclk edges after, expected 2``). The model was brought to the
reviewed rules, after which ``make reset_bench`` passed all four runs on the
patched RTL, and the 11 earlier runs passed with the patched testbench on both
RTLs. ``make reset_request_race`` passed on the patched register file, and its
twin failed on a copy without the hold of the last request level (``the
request raised with the flag's copy was served (ack rose)``).

The ECO
-------

``make reset_eco`` took 2 min 7 s from the kit update's database. Synthesis
of the patched RTL gave 41,730 cells against 41,632 for the 1.0 RTL, with the
register difference of ``doc/reset_eco.rst``. The patch swept eight cells,
legalization moved nothing (0.0 um of displacement), 16 nets were routed again,
and the detailed router ended with no violation. The timing stage found all
152 pins that the patch touched above the margins:

.. code-block:: text

   patched pin u_registers.u_reset_seen_sync.q$_SDFF_PP0_/D   setup 623.31 844.02  hold 92.19 39.85
   patched pin u_registers.req_last$_SDFF_PP1_/D              setup 605.23 834.55  hold 130.30 56.72
   patched pin u_registers.u_req_sync.q$_DFF_P_/SI            setup 940.00 1011.97  hold 50.38 14.00
   repair: 0 of 152 patched pins short of setup or of the hold margin of 12 ps

Checks
------

Sign-off command, run in parts on this database:

============================  =========================================================
part                          result
============================  =========================================================
lock, size, placement, grid,  17 passed (the goals check failed only for want of the
structure, frozen, lvs,       bench's figure, which that run left out); setup +31.1 ps
equiv, crossings, macros,     at SS, hold +11.4 ps at FF, 19 changed cells, DRC clean
routing, rtl, drc, corners,   on 39 of 192 windows, the new crossing matched by its
parasitics, slack,            entry
electrical
============================  =========================================================

Own checks (``make reset_eco_own_checks``), all PASS: scan shift 8 of 8 with
chain 3 at 992 flops, unknown control outputs 0 on the patched RTL, its
synthesized netlist and the routed netlist, utilization 46.38%, SLVT 0%, clock
insertion 312.4 ps and skew 25.9 ps at SS, idle power 13.5% of load at SS, no
banned cell, 19 of 49,331 standard cells changed (0.04%, at most 486), macros
and pins unmoved, and the ECO netlist equivalent to the patched RTL with scan
enable at 0.

Not done in this run: the whole sign-off in one run, which release 1.1 does.
