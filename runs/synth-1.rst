synth-1: first synthesis and the bank size
==========================================

The first synthesis of the whole RTL, at the slow corner with LVT and RVT
cells, kept register names and the hand-instantiated clock gates, on the
working tree before commit 14fb610, with eight entries a bank.

============================  ===========
figure                        value
============================  ===========
cells                         44,172
registers                     7,058
standard-cell area            6,729.7 um2
estimated slack at 1,111 ps   +4 ps
============================  ===========

From the run record::

    44172 cells, 7058 of them registers, area 6729.7; the clock of 1111 ps
    is met with 4 ps to spare, by an estimate of the layout

Sizing decision
---------------

The specification lets entries per bank move from 6 to 8 to come nearest
52,000 cells. Eight entries, the largest setting, already gives 44,172 cells,
below 52,000, and fewer entries only lower the count, so ``ENTRIES_PER_BANK``
stays at 8. The next synthesis (synth-2, commit 14fb610) gave 42,022 cells at
the same setting once the second history stage was removed. No logic was
added to approach 52,000. We did not synthesize the 6 and 7 settings, since
they can only move the count further from 52,000.

The dispatch buffer (about 4,600 cells against the plan's 3,700) and the
register file with its twenty 32-bit saturating counters (about 3,800 cells
against 4,500 for all the control) are the parts furthest from the plan's
budget by part.
