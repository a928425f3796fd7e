route-1: first routed layout and its sign-off check
===================================================

The first run of the whole layout flow, on the netlist that synthesis gave for
commit 29e3274:
the clock tree of cts-1 with repair at both corners, global route, repair on
the global routes, fillers, detailed route, extracted timing and the GDS.

Global routing started with 2,174 tracks of overflow on 1,463 gcell edges and
cleared it in five extra rounds. The tightest gcell, near (124, 75) um, stood
at 103% of what the detailed router can fill, and no part of the die above
100%. The detailed route ended with no violation after five rounds, in 17 s.
On extracted wires the flow read +16.7 ps of setup slack at the slow corner
and +12.1 ps of hold slack at the fast corner. The GDS merge left the payload
macros as empty cells and drew every other cell from the kit's GDS.

The sign-off check (slack, clocks, electrical, placement, macros, grid,
routing, antenna) passed placement, grid, macros, slack and routing, found
no antenna rules in the kit, and failed electrical::

    fail slew/func/SS: 1404 pins over; worst u_queue0.gen_bank[3].u_bank.gen_entry[2]
         .entry_src0_ready$_DFF_P_/SE 0.4596 ns (at most 0.32)
    fail port_buffers: 113 ports meet logic with no buffer or pad between:
         disp_kind[1], disp_kind[3], disp_kind[5], disp_ready, disp_src0_tag[0] and 108 more

Its clock check could not finish: the sign-off's constraint audit traces every
port twice, at 2.5 to 4 s a port, and ran past the default time-out of 60
minutes. With three times the time-outs it finished on route-3 in 86 minutes.

Diagnosis
---------

- The scan enable tree has one buffer per tile of about 15 um, and a tile
  buffer (BUFx4f) drove up to 101 SE pins, 103.5 fF at 401 to 460 ps of slew.
  Every repair in the flow ran with the functional constraints, which hold
  ``scan_en`` at 0, so the timer took these nets as constant and neither
  reported nor repaired them. The sign-off holds them to Liberty's limit in
  both modes.
- Synthesis and placement had left 113 switching ports wired straight to logic,
  for example ``disp_kind`` into the steering logic and ``disp_ready`` from a
  NOR2.

Fix
---

The clock-tree stage now puts a buffer beside the pin of every switching port
that meets logic, and repairs slew and load with ``scan_en`` free and a 20%
slew margin. The route stage repeats that repair on the global routes with a
10% margin. The check of that layout (route-2) passed slew but still failed on
one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_aresetn

Its buffer had been taken out again by setup repair as a lone repeater. The
port buffers are now BUFx4f and ``dont_touch``, and the final stage fails on
any port that meets logic and on any slew or load limit broken with
``scan_en`` free.

In route-5 the stage scripts keep to OpenROAD's commands. The tree builder
then has no bound on the skew that it spends on timing, and the final stage
repairs a miss by an ordinary round: fillers out, repair on the global routes,
the wires of the changed nets taken up and routed again. That round was tried
on a copy of route-4's database, where it added 127 hold buffers and routed
301 nets again with no violation. In the runs below no repair was needed.

Result
------

Sign-off figures on parasitics extracted afresh, setup at the slow corner (SS)
and hold at the fast corner (FF). route-3 to route-5 are on netlists that
synthesis gave again after later commits to the constraints and the RTL.
route-5's slack comes from the sign-off run signoff-1 on its layout, and its
cell area is its placed area of 7,840 um2 less the 87 um2 of taps and 817 um2
of macros.

=======================  =========  =========  =========  =========  =========
figure                   route-1    route-2    route-3    route-4    route-5
=======================  =========  =========  =========  =========  =========
setup slack (ps)         +25.4      +55.2      +35.7      +49.7      +33.8
hold slack (ps)          +11.6      +8.2       +10.4      +10.1      +10.4
SE pins over slew limit  1,404      0          0          0          0
ports on logic           113        1          0          0          0
router violations        0          0          0          0          0
cell area (um2)          7,013      6,949      6,990      6,858      6,936
clock check              timed out  not run    passed     not run    stopped
=======================  =========  =========  =========  =========  =========

The clock check of route-3 read a mean insertion of 260.6 ps at SS, 23.0 ps of
skew over all clk registers, port registers at most 8.3 ps from the mean
(the bar is 55.5 ps) and 29.7 ps of clock slew at TT (the bar is 60 ps).

The clock check on route-5's layout, in signoff-1, was stopped with the
constraint audit when the session ended, so it gave no figures.

The GDS of route-3 also passed the sign-off's LVS, and its DRC found no marker
beyond the rules that stock blocks break (26,807 markers in 12 such rules, on
41 of the die's 204 windows of 10 um).

Not checked in these runs: power, IR drop and the checks of the netlist and
the testbench, which the whole sign-off runs. DRC and LVS ran on route-3 only.
