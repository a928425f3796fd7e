signoff-1: first whole sign-off run on the routed layout
========================================================

The sign-off command on the routed layout of route-5 (RTL of commit ea925df,
layout stages of commit 628a907, the outline still derived from the netlist:
die 160.650 x 114.750 um), read from a frozen copy, in both modes at the slow,
typical and fast corners, with extracted parasitics and 5% OCV.

Result
------

The run was stopped when the session ended, in the constraint audit, which
searches from each of the 1,126 input bits at about 22 bits a minute in each
mode and corner. Every other check had finished:

=================================================================  ==========================
checks                                                             verdict
=================================================================  ==========================
lock, design, bench, coverage, mutants, gatesim                    pass
size, structure, crossings, equiv, rtl                             pass
placement, macros, grid, routing, power, drc, lvs                  pass
corners, parasitics, slack, electrical                             pass
ir                                                                 **fail** (both rails)
clocks, sdc, constrained, exceptions, goals, record                not finished
antenna, frozen, rebuilt, levels, faults                           not applicable
=================================================================  ==========================

Slack as the sign-off reports it (worst path of each mode and corner):

=======  ======  =============  ===========
mode     corner  setup (ps)     hold (ps)
=======  ======  =============  ===========
func     SS      +33.8          +34.7
func     TT      +230.5         +20.7
func     FF      +341.6         +10.4
shift    SS      +7,367.8       +34.7
shift    TT      +7,564.5       +20.7
shift    FF      +7,675.6       +10.4
=======  ======  =============  ===========

The static drop misses on both rails::

    fail drop/VDD: 3.6833 % (at most 2), 25.8 mV at u_payload3.u_high (129.886, 21.504)
    fail drop/VSS: 2.546 % (at most 2), 17.8 mV at u_payload1.u_high (51.694, 20.736)

Diagnosis
---------

The worst points sit on the payload memories, each taken as 1.3 mW. Their
supply pins are M4 rails, and the grid reaches them only where the M5 straps
over the memories cross those rails, so the current of each memory flows
through a few vias and a short stretch of thin M4. The cell rows between the
memories are fed well. A denser M5 mesh over each memory (or wider M5 straps
there) is the fix to try next; it stays inside the memories' footprint and
does not touch the signal layers that the read logic uses.

The own checks on this layout found scan_out[2] and scan_out[7] unknown after
reset, since those chains ended on flops without a reset. Commit 53b914c ends
every chain on a flop with a synchronous reset, and route-6 shows the check
passing.

Not checked in this run: the clock check (insertion and register skew at the
ports as the sign-off measures them), the constraint checks on the routed
layout, the goals and the record. The constraint checks pass on the placed
layout in CI's early run.
