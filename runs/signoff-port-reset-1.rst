signoff-port-reset-1
====================

The sign-off command's whole run of each 1.3 configuration with ``--record``,
side by side at six jobs each, on the databases of run port-reset-eco-1 (the
same DEF as release-1.3-1), from the working tree of commit 17b3300 (the
grade's run from 4df4e0b, which changes only records). It wrote the two
configurations' rows of ``runs/signoff.csv``, which the release run needs.

.. code-block:: text

   SIGNOFF PASS issue_queue_port_reset_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS issue_queue_1ghz_port_reset_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's first run was stopped after 20 minutes, because its GDS was older
than its DEF: a rerun of the repair stage in the working build had not
remade the GDS, and the lvs check found 983 missing wires. The GDS was made
again and the run started anew. Both runs took about 2 h 50 min; the
constraint audits of both modes were the last to end.

========================  ============  ============  ============  ============
figure                    reset ECO     1.3, 900 MHz  grade (1.2)   1.3, 1.0 GHz
========================  ============  ============  ============  ============
worst setup slack, SS     +31.1 ps      +31.4 ps      +20.1 ps      +18.6 ps
worst hold slack, FF      +11.4 ps      +10.2 ps      +9.2 ps       +9.2 ps
port register skew, SS    13.4 ps       13.4 ps       15.0 ps       15.0 ps
power at full load, SS    62.39 mW      62.39 mW      69.66 mW      69.66 mW
static drop, SS           1.37%         1.37%         1.51%         1.51%
cells from synthesis      41,730        41,808        42,089        42,632
placed standard cells     49,326        49,332        49,311        49,320
registers                 7,034         7,031         7,034         7,031
timed endpoints           30,632        30,614        30,632        30,614
wire length               358,005 um    359,148 um    357,846 um    358,939 um
lines, branches covered   100%, 97.9%   100%, 97.8%   100%, 97.9%   100%, 97.8%
mutants, control draw     100%, 95%     100%, 95%     100%, 95%     100%, 95%
========================  ============  ============  ============  ============

The base columns are those of release-1.2 (commit d9046c1). The record check
was not applicable, since these runs wrote the record.
