route-7: supply grid over the payload memories
==============================================

The whole layout flow on a new machine, from a clean build folder, with the
power grid of commit 5506bd9 (the run was made before that commit reworded the
grid's comments; its commands are the committed ones). Synthesis, floorplan,
placement, clock tree, routing, extraction and the GDS took 2 min 36 s on four
threads.

Why
---

signoff-1 failed the static drop on both rails at the middle of the payload
memories (3.68% on VDD and 2.55% on VSS, against 2%). The sign-off's power
check takes each memory as its clock pins' energy from Liberty plus the stated
1.3 mW; on this layout that is 50.2 mW for the eight, 6.3 mW each on a
footprint of 6 x 17 um, against 14.8 mW for all standard cells. The drop
analysis injects a memory's current at its middle, on its sixth M4 supply bar.
From there the old grid offered one minimum-width M5 strap, its V4 cuts, about
2.5 um of that strap up to an M6 strap, and then up to 5 um of M6 to the
nearest core M7 strap, since the M7 pitch of 10.8 um leaves some memories
uncrossed. The M8 and M9 straps, which are the block's supply pins, stood
21.6 um apart, so M7 carried the current up to 10.8 um.

Changes
-------

- M5 straps over each memory 0.312 um wide in place of 0.120, for more V4 cuts
  on every bar.
- Two M7 straps of each supply over each memory, joined to M6 below and M8
  above.
- M8 and M9 straps at a pitch of 10.8 um in place of 21.6. These layers carry
  no signals, so routing loses nothing there.

The M5 and M7 straps cover about a third of those layers' tracks over the
memories only.

Result
------

=======================================  =============================  ==================
figure                                   value                          from
=======================================  =============================  ==================
synthesized cells                        41,632 (LVT 11.9%, no SLVT)    synthesis log
routed cells                             48,595 (LVT 15.5%, no SLVT)    own Vt count
global route overflow                    0 (tightest gcell 101%)        router log
detailed route                           0 violations                   router log
setup, SS, flow's extraction             +32.96 ps                      final stage log
hold, FF, flow's extraction              +9.36 ps                       final stage log
static drop, VDD                         1.15% (8.05 mV)                sign-off ``ir``
static drop, VSS                         1.04% (7.25 mV)                sign-off ``ir``
power, workload, TT                      65.02 mW (50.20 mW memories)   sign-off ``power``
=======================================  =============================  ==================

The drop figures come from a sign-off run limited to the power and drop
checks (``--only power,ir``) on a frozen copy of this layout. The worst points
are now clock buffers beside the memories: VDD at
``clock_buffer_u_payload3.u_low`` (142.29, 28.89) and VSS at
``clock_buffer_u_payload2.u_low`` (103.518, 28.62).

The own checks (``make own_checks`` on the frozen copy) all passed:

- scan shift: 8 of 8 chains, lengths 993, 994, 994, 993, 994, 994, 994 and 75;
- control outputs after reset: 0 unknown (RTL, synthesized, routed);
- utilization: 46.07% (cells 6,933.6 um2, taps 86.5 um2, memories 817.2 um2,
  core 17,012.6 um2);
- clock tree at the entry arrays: insertion 306.6 ps and skew 24.5 ps at SS,
  184.1 ps and 16.2 ps at FF (4,128 entry registers);
- idle cell power: 1.892 mW against 15.253 mW of full load, 12.4%.
