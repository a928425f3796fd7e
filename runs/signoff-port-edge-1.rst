signoff-port-edge-1
===================

The sign-off command's runs of the two 1.4 configurations with ``--record``,
on the databases of run port-edge-eco-1, which wrote the configurations' rows
of ``runs/signoff.csv`` for the release run to compare. Each configuration ran
in two parts side by side, so that the checks of the layout could start while
the testbench patch was still being written:

- part A, from the working tree of commit 5cbbad2 at five jobs: every check
  but the function checks, power and drop;
- part B, with the testbench of commit 4d4f890 in the 1.4 copy, at three jobs:
  design, bench, coverage, mutants, gatesim, power and ir.

Part A
------

.. code-block:: text

   SIGNOFF FAIL issue_queue_port_edge_eco (not signed off): 21 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record; not run: design, bench, coverage, mutants, gatesim, power, ir
   SIGNOFF FAIL issue_queue_1ghz_port_edge_eco (not signed off): 21 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record; not run: design, bench, coverage, mutants, gatesim, power, ir

The goals check failed on each because a goal reads the testbench's issue
rate, which only the bench check measures:

.. code-block:: text

   ERROR goals        3 of 4 items passed, 0 s
           error bench_issues_per_thousand_cycles: this run measured no figure bench_issues_per_thousand_cycles

Every check that ran otherwise passed, the constraint audits of both modes
last (1852 s at 900 MHz, 2155 s on the grade). Part A took 31 and 36 minutes
and wrote 13 figures each:

.. code-block:: text

   figures: synth_cells=41642 die_area_um2=18175 core_area_um2=17013 cell_area_um2=6987.9 wire_length_um=3.5917e+05 period_ns=1.111 setup_slack_ns=0.031407 hold_slack_ns=0.010556 timed_endpoints=30615 exceptions=12 excepted_endpoints=4556 max_delays_ns=13.333 eco_changed_cells=171
   figures: synth_cells=42555 die_area_um2=18175 core_area_um2=17013 cell_area_um2=7059.9 wire_length_um=3.5895e+05 period_ns=1 setup_slack_ns=0.019216 hold_slack_ns=0.009239 timed_endpoints=30615 exceptions=12 excepted_endpoints=4556 max_delays_ns=13.222 eco_changed_cells=184

Part B
------

.. code-block:: text

   SIGNOFF PARTIAL issue_queue_port_edge_eco (not signed off): 7 passed; not applicable: record; not run: lock, size, ...
   SIGNOFF PARTIAL issue_queue_1ghz_port_edge_eco (not signed off): 7 passed; not applicable: record; not run: lock, size, ...

Design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), power and ir
passed on each. Part B took 89 minutes, most of it in the simulation models,
which the command builds one after another; the mutants were the last to
end (5336 s and 5339 s). It wrote 9 figures each:

.. code-block:: text

   figures: bench_workload_start_ns=124.54 bench_workload_end_ns=2348.5 bench_issues_per_thousand_cycles=4000 bench_cycles=2146 bench_idle_start_ns=1195.4 bench_idle_end_ns=3530.6 bench_core_pulse_pulses=39 bench_port_trials=111 power_mw=62.39
   figures: bench_workload_start_ns=124.54 bench_workload_end_ns=2348.5 bench_issues_per_thousand_cycles=4000 bench_cycles=2146 bench_idle_start_ns=1195.4 bench_idle_end_ns=3530.6 bench_core_pulse_pulses=39 bench_port_trials=111 power_mw=69.663

Together the two parts wrote the same 22 figures for each configuration as
the 1.3 configurations have. The goals check did not pass in either part:
part A lacked the bench figure and part B did not run it. It runs with the
bench in the release run.

Figures
-------

=========================  ==============  ==============  ==============  ==============
figure                     1.3, 900 MHz    1.4, 900 MHz    1.3, 1.0 GHz    1.4, 1.0 GHz
=========================  ==============  ==============  ==============  ==============
worst setup slack, SS      +31.4 ps        +31.4 ps        +18.6 ps        +19.2 ps
worst hold slack, FF       +10.2 ps        +10.6 ps        +9.2 ps         +9.2 ps
power at full load, SS     62.39 mW        62.39 mW        69.66 mW        69.66 mW
cells from synthesis       41,808          41,642          42,632          42,555
timed endpoints            30,614          30,615          30,614          30,615
wire length                359,148 um      359,175 um      358,939 um      358,951 um
port trials of the bench   102             111             102             111
changed instances          328             171             333             184
=========================  ==============  ==============  ==============  ==============

The 1.3 columns are those of run signoff-port-reset-1. The changed instances
count against each ECO's own base: the reset ECO and the grade for 1.3, the
1.3 databases for 1.4.
