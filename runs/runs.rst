Runs
====

Every run that decided something, newest last. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps of setup uncertainty; before
the clock tree they use ideal clocks. "Not run" means that the stage was not
reached, so the figure does not exist yet.

=============  =======  ==============  ========  =========  ==========  ========  =======  ============  ========================
run            commit   stage reached   WNS (ps)  TNS (ns)   hold (ps)   overflow  DRC      area (um2)    record
=============  =======  ==============  ========  =========  ==========  ========  =======  ============  ========================
synth-1        (a)      synthesis       +4 (b)    0 (b)      not run     not run   not run  6,730 cells   `synth-1`_
place-1        (a)      placement       -130.3    -14.28     not run     not run   not run  7,799 design  `place-1`_
cts-trial-1    (a)      trial tree      -166.7    -25.64     not run     not run   not run  7,945 design  `place-1`_
synth-2        14fb610  synthesis       +12 (b)   0 (b)      not run     not run   not run  6,500 cells   `synth-2`_
place-2        789d83c  placement       +61.1     0          -8.5        not run   not run  7,508 design  `place-2`_
cts-trial-2    789d83c  trial tree      0 (c)     0          not run     not run   not run  7,637 design  `place-2`_
=============  =======  ==============  ========  =========  ==========  ========  =======  ============  ========================

(a) The working tree before commit 14fb610, whose dispatch buffer still compared
against two history stages and whose resize decision still took the ratio
multiplier and the occupancy adder in the decision cycle.

(b) The synthesis estimate of the layout (wires by fan-out, buffers left to
layout), not a placed figure.

(c) No failing endpoint with the trial tree's propagated clocks; the tree is a
measurement of insertion and skew, not the final tree.

Areas: "cells" is the standard-cell area of the synthesized netlist;
"design" is the placed cell and macro area that the placer reports.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _synth-2: synth-2.rst
.. _place-2: place-2.rst
