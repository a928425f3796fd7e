signoff-1ghz-1: the first whole sign-off of the 1.0 GHz grade
=============================================================

Commit 3866b34 (the grade's layout as in grade-1ghz-1, with the sign-off
workload at 1.0 ns). ``signoff run signoff/issue_queue_1ghz.toml -j 10
--record`` on the database of grade-1ghz-1, in 95 min, which wrote the grade's
rows of ``runs/signoff.csv``.

Result: SIGNOFF PASS issue_queue_1ghz, 29 checks passed, none pending; not
applicable: antenna, rebuilt, levels, faults, and record (the run recorded).

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
setup at SS, both modes                +20.1 ps (``func``), +7,420 ps (``shift``)
hold at FF                             +9.2 ps
clock period                           1.000 ns (``clk``), 2.222 ns (``aclk``)
mean clock arrival, ``clk``            265.8 ps (SS), 198.5 ps (TT), 160.8 ps (FF)
skew at the port registers             15.0 ps (SS)
power at full load, SS                 69.66 mW, 55.74 mW of it in the memories
static drop, SS                        1.51% VDD (9.5 mV), 1.39% VSS (8.8 mV)
DRC                                    0 violations in 39 of 192 windows
coverage                               100% lines, 97.9% branches
mutants                                30 of 30, 19 of 20 (survivor 92)
cells                                  42,089 synthesized, 49,311 placed
utilization                            46.80%
=====================================  ==========================================

The sign-off command reads setup 11 ps better than the flow's own timing of
the same layout (+9.1 ps), because it extracts afresh and times each corner in
a session of its own. The drop is what the plan expected from scaling 1.1's
by 11% (about 1.5% and 1.4%). Power and drop rest on the memories'
typical-only view and 1.45 mW a memory, so they are estimates.

The first tries by parts (``--only``) before this run found one fault of the
configuration: the power check refused the workload, whose bench ran ``clk``
at 1.111 ns, and ``[power] workload`` now passes ``+period_ns=1.0``.
