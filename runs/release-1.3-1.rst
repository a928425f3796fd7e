release-1.3-1
=============

The first release run of 1.3: ``make signoff SIGNOFF_ARGS="--release
--record"``, once, as one command, on a fresh clone of commit cd23b35 with an
empty build folder. It ended after 24 min 59 s with exit status 2, because the
sign-off command refused both 1.3 configurations at once:

.. code-block:: text

   issue_queue_1ghz_port_reset_eco: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   issue_queue_port_reset_eco: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Cause and fix
-------------

The two new configurations had no rows in ``runs/signoff.csv``, and the run
was meant to write them with ``--record`` while it signed off under the
release bars. The sign-off command allows that in neither CI nor a release.
The figures are written instead by a sign-off run of each configuration with
``--record`` alone (run signoff-port-reset-1), whose rows are committed before
the next release run. No script changed.

What did run
------------

Everything else of ``make signoff`` ran to its end.

- The six databases were built in 12 min (08:31:44 to 08:43:40).
- The four released databases have the DEF MD5 sums of their releases:

  .. code-block:: text

     PASS released_md5 build/layout/6_final.def 623de11b3379650b309ef533f674ba45
     PASS released_md5 build/eco/6_final.def 6dbc621f2e753ff035bdaafbd7c22032
     PASS released_md5 build/reset_eco/6_final.def 3c4a7d375674a4b740df9142cdc777d6
     PASS released_md5 build/grade_1ghz/layout/6_final.def 8bf6dc03a2f9e64e27b432da45409b47

- The two 1.3 databases have the DEF of run port-reset-eco-1:
  ``0463a4c871eb74ae5a4702d570a12155`` at 900 MHz and
  ``e442ec48498fd8cdf518710bad195056`` on the grade.
- Every own check of each 1.3 database passed:

==============================  ============================  ============================
own check                       900 MHz                       1.0 GHz grade
==============================  ============================  ============================
scan shift                      8 of 8 chains; 993, 994,      8 of 8 chains; 993, 994,
                                994, 991, 994, 994, 994, 73   993, 993, 993, 994, 994, 73
unknown control outputs         0 (RTL, synthesis, routed)    0 (RTL, synthesis, routed)
utilization                     46.38%                        46.81%
SLVT share                      0.00%                         0.00%
insertion, skew at entries, SS  313.4 ps, 25.9 ps             303.1 ps, 25.1 ps
insertion, skew at entries, FF  188.6 ps, 17.6 ps             181.9 ps, 17.4 ps
idle power at SS                13.5% (1.695 of 12.565 mW)    14.0% (2.005 of 14.332 mW)
idle power at TT                12.2%                         12.4%
banned cells                    0 of 49,332                   0 of 49,320
changed instances               328 of 49,326 (0.66%)         333 of 49,311 (0.68%)
macros, pins and die            0 differences                 0 differences
routed netlist against RTL      EQUIVALENT, scan enable 0     EQUIVALENT, scan enable 0
routed timing (own), SS and FF  +15.03 ps, +9.45 ps           +9.09 ps, +9.24 ps
==============================  ============================  ============================

The memory peaked at 38.2 GB, with the two recording runs of
signoff-port-reset-1 started beside the last own checks.

After this run, commit ea20335 moved the netlist edits that both functional
ECOs used into ``eco/edit_common.tcl``. ``make signoff_databases`` on a fresh
clone of that commit with an empty build folder (12 min 54 s) gave the same six
DEF MD5 sums: the four released ones above and the two 1.3 ones of this run.
