Kit-update ECO
==============

The kit release after sign-off withdraws the characterization of the largest
buffers and inverters and of the widest complex gates, and raises wire
capacitance. We take the frozen routed database through it by script, without
touching the frozen RTL, constraints or layout flow, so that ``make`` still
rebuilds the frozen database first and ``make eco`` then derives the ECO
database from it.

The kit change
--------------

==========================  ==========================================================
change                      what it means here
==========================  ==========================================================
banned buffers, inverters   drive above x12, in every Vt: ``BUFx16f``, ``BUFx24``,
                            ``INVx13``, ``CKINVDCx14``, ``CKINVDCx16``, ``CKINVDCx20``
banned AOI and OAI cells    six or more inputs, in every Vt: ``AOI222``, ``AOI321``,
                            ``AOI322``, ``AOI331``, ``AOI332``, ``AOI333``, ``AOI33``
                            and the same seven OAI cells
wire capacitance            +12% on M1 to M3 and +8% on M4 to M7
==========================  ==========================================================

``eco/ban_list.py`` derives the 60 banned cells from the kit's Liberty (the
output function, the input pins and the drive in the cell's name).
``eco/scaled_rules.py`` writes the kit's extraction rules and layer RC with the
capacitance scaled into ``build/eco/kit/``. The same scaled files serve the
repair's estimates, the extraction of the ECO database and the ECO's sign-off
corners.

Changed instances
-----------------

An instance counts as changed when it is added, removed, given another master
or moved (place or orientation). Taps, fillers, decap cells and the payload
macros are not counted. The frozen layout has 48,595 standard-cell instances,
so at most 4,859 may change.

==================  =====  ==========================================================
cause               count  what
==================  =====  ==========================================================
ban swap            4      two ``BUFx16f`` to ``BUFx12f`` and two ``INVx13`` to
                           ``INVx11``, each in place
hold repair         776    736 ``BUFx2`` added, 34 cells resized, 6 moved aside
setup repair        0
electrical repair   0
legalization move   0
all                 780    1.61% of the frozen standard cells
==================  =====  ==========================================================

The frozen layout held no AOI or OAI cell of six inputs, because its repairs
bar the fractional drives that all such cells have. The split of such a cell
into two allowed cells was therefore tried only on a scratch copy. Almost all
hold repair is on inputs: at the raised capacitance, hold from the dispatch
and AXI write-data inputs fell under the frozen flow's repair margin of 12 ps,
though not under zero.

Before and after
----------------

Timing and power are at the raised capacitance for the ECO and on the kit's
own rules for the frozen design, both from the sign-off command. The frozen
figures are run signoff-3 (commit b666995) and the ECO's run signoff-eco-1
(commit 80a78c3), each from ``make`` on a clean checkout. The release run
release-1 (commit 0c2fc1a), one ``make signoff`` over both designs under the
sign-off command's release bars, gave the same figures from the same layouts.

=====================================  ====================  ===================  ===================
target                                 specification         frozen               ECO
=====================================  ====================  ===================  ===================
setup at SS, both modes                no violation          +46.4 ps             +30.1 ps
hold at FF, both modes                 no violation          +8.5 ps              +11.4 ps
register skew at the ports (SS)        at most 55.6 ps       13.3 ps              13.4 ps
clock insertion, entries (SS)          at most 350 ps        306.6 ps             312.4 ps
clock skew, entries (SS)               at most 80 ps         24.5 ps              25.9 ps
clock slew                             at most 60 ps         30.8 ps              35.9 ps
idle cell power at SS                  at most 15% of load   13.7%                13.5%
power on the workload at SS            none stated           62.10 mW             62.39 mW
static drop at SS, VDD and VSS         at most 2%            1.37%, 1.25%         1.37%, 1.25%
utilization                            46%                   46.07%               46.39%
SLVT share                             at most 25%           0%                   0%
standard cells                         none stated           48,595               49,331
wire capacitance (sign-off)            none stated           56.99 pF             62.97 pF
banned instances                       none                  4                    0
changed instances                      at most 4,859         not applicable       780
=====================================  ====================  ===================  ===================

The worst setup slack falls by 16 ps. The hold buffers lengthened the
dispatch inputs' paths into the dispatch buffer, and four of them are now the
worst (``disp_src0_tag[3]`` to a ready bit, +30.1 ps). The wakeup loop follows
at +31.4 ps, 15 ps below the frozen figure, which is about what the raised
capacitance alone takes from it. The sign-off command's own count of
changed cells (``eco_changed_cells``, 791) counts a cell that was both resized
and moved twice, so it is an upper bound of the 780 above.

What was and wasn't checked
---------------------------

Checked on the ECO database: the whole sign-off command (29 checks passed, in
both modes at SS, TT and FF on the raised capacitance), with its ``[frozen]``
table holding macros, pins, pin order, outline and the placement of every
unchanged cell (17 moved cells listed by name with their cause); the own
checks of the frozen design (scan shift through all eight chains, unknown
outputs after reset, utilization, clock tree, idle power at SS and TT); the
ECO's own checks, each seen to fail on a bad input in ``tests/cases/`` (no
banned instance, at most 10% changed instances listed by cause, macros and
pins unmoved); and the equivalence of the ECO netlist with the RTL (scan
enable held at 0). Both builds repeat exactly from a clean checkout.

Release 1.0 (run release-1) gave SIGNOFF PASS on both configurations under
the release bars, with every own check passing on both databases.

Not checked: the DRC deck runs on 39 of the die's 192 windows, as the command
draws them. Ten such draws passed on the ECO's GDS (``--seed`` 2 to 10 after
the sign-off runs), but the command does not report how they overlap, so the
rest of the die is unchecked by the deck, and the markers of the rules that
stock blocks break were not judged. The split of a six-input AOI or OAI cell
ran only on a scratch copy. The memories' figures are estimates, as for the
frozen design.
