synth-2: synthesis after the history and resize changes
=======================================================

Commit 14fb610, eight entries a bank, the same settings as synth-1.

============================  ===========  ===========
figure                        synth-1      synth-2
============================  ===========  ===========
cells                         44,172       42,022
registers                     7,058        7,035
standard-cell area            6,729.7 um2  6,499.7 um2
estimated slack at 1,111 ps   +4 ps        +12 ps
============================  ===========  ===========

The 2,150 fewer cells are the second history stage and its compares. The
estimate's latest path runs from the ratio threshold register to the
registered ratio bit, which is no longer on a decision path.
