signoff-2: whole sign-off run on route-7
========================================

The sign-off command on the routed layout of route-7 (commit 5506bd9, RTL of
ea925df, frozen outline), read from a frozen copy, in both modes at the slow,
typical and fast corners, with extracted parasitics and 5% OCV, at eight
cores and with ``--record``. It ended with::

    SIGNOFF PASS issue_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 h 52 min, about 85 minutes of it in the constraint audit of
the two modes at SS. ``runs/signoff.csv`` holds the 19 figures that the run wrote
with ``--record``. The testbench was that of commit 74a72eb, before the
counter-clear and six-bus checks were added. The checks that run the
testbench were repeated on the later testbench in bench-4 (below).

Figures
-------

========  ======  ==========  =========  ==============================================
mode      corner  setup (ps)  hold (ps)  worst setup path
========  ======  ==========  =========  ==============================================
func      SS      +46.4       +33.3      entry grant in queue 0 to a source ready bit
                                         in queue 1
func      TT      +259.3      +18.6      ``disp_src1_tag`` into the dispatch buffer
func      FF      +338.4      +8.5       ``ld_valid`` into a load tag clock gate
shift     SS      +7,410.8    +33.3
shift     TT      +7,593.3    +18.6
shift     FF      +7,694.1    +8.5
========  ======  ==========  =========  ==============================================

The worst hold path at FF runs from ``disp_imm[121]`` into the dispatch
buffer. Other figures, as the command reports them:

- clocks: latency of ``clk`` 265 ps at SS, register skew at the ports 13.3 ps
  against 55.6 ps (1,830 port registers), ``aclk`` 3.9 ps against 111 ps,
  clock slew 30.8 ps against 60 ps;
- electrical: no pin over its slew or capacitance limit (worst slew 262 ps at
  SS against 320 ps);
- power 65.02 mW on the ``workload`` run at TT, 50.20 mW of it in the payload
  memories;
- static drop 1.15% (8.05 mV) on VDD and 1.04% (7.25 mV) on VSS;
- crossings: 910, every one under a listed scheme;
- DRC: no marker outside the 15 rules that stock blocks break too (34,101
  markers there), with the deck run on 39 of the die's 192 windows, as the
  command samples them. The other windows were not checked;
- goals: 4,000 issues per 1,000 cycles (``workload``), against 4,000.

Lines of the report::

    pass setup/func/SS: 0.04638 ns (at least 0), u_queue0.gen_bank[0].u_bank.gen_entry[4]
         .entry_granted$_SDFF_PP0_/QN to u_queue1.gen_bank[3].u_bank.gen_entry[3]
         .entry_src1_ready$_DFF_P_/D
    pass hold/func/FF: 0.008536 ns (at least 0), disp_imm[121] to u_dispatch.g_slot[0]
         .g_lane[1].op[77]$_DFF_P_/D
    pass port_skew/func/SS/clk: 0.013322 ns (at most 0.05555), 0 of 1830 port registers over
    pass drop/VDD: 1.1501 % (at most 2), 8.05 mV at clock_buffer_u_payload3.u_low (142.29, 28.89)
    pass drop/VSS: 1.0361 % (at most 2), 7.25 mV at clock_buffer_u_payload2.u_low (103.518, 28.62)
    note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only

Paths through the payload memories, their power and so the static drop rest
on the memories' typical-only view and on the 1.3 mW a memory that the
specification gives, so those figures are estimates.

bench-4
-------

The bench, coverage, gate-level and mutant checks alone
(``--only bench,coverage,mutants,gatesim``, four cores) on the same frozen
layout with the testbench of commit 994f153, which clears the counters under
full traffic in ``axi_reset`` and broadcasts on all six buses around a
dispatch in ``inflight``. All four checks passed. The figures the bench gives
to the record did not change (2,144 cycles, 4,000 issues per 1,000 cycles).

=====================  ========================  ========================
figure                 signoff-2                 bench-4
=====================  ========================  ========================
mutants, all modules   30 of 30                  30 of 30
mutants, control       17 of 20                  19 of 20
lines, branches        100%, 97.8%               100%, 97.8%
=====================  ========================  ========================

The one survivor of the control draw, number 92, holds the ready bit of
source 0 at 0 on a term that reaches the entry write of queue 2 only when that
queue takes ops from lanes 0 and 1 in one cycle. The steer never places two
lanes in one queue, and the queue writes take its lane choice as it is, so the
mutant changes no output. ``make steer_rule`` proves the steer's part by
running the unit through all 65,536 values of its inputs. The sign-off
command's own proof of it did not finish within its time, so the command still
counts it as a survivor. The four branches that the bench never takes are the
``else`` arms at ``rtl/axi_slave.sv:186``, ``rtl/reg_file.sv:214``,
``rtl/resize_ctrl.sv:102`` and ``rtl/resize_timer.sv:60``.
