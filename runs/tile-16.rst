==============================================================
tile-16: staging select stage and six-line buffer, stopped
==============================================================

1. Inputs
=========

The lanes of lane-06 (``NEURONS`` = 64), the tile RTL with the staging
select stage, the six-line buffer and the registered memory read selects
(commits e00a2e7, f3ce2c2 and 90bba25), the staging region and the
``core_clk`` spine. ``make tile-place FLOW_THREADS=8``, then the tree step
as an explicit ORFS step.

2. What happened
================

The first placement was stopped in its timing repair. Global placement read
-719 ps into the lane discard counters, through a 24-input OR of the event
selects, and -655 ps into the buffer's word registers, whose write enables
came from head plus count modulo six. Those three were registered (commit
90bba25) and placement was run again.

The second placement synthesized to 40,084 cells and reached -131.2 ps
after timing repair, on 286 endpoints:

.. code-block:: text

       final |  3 | 1003 | 61 | 1 | 47 | +0.0% | -131.187 | -12754.1 | -10456.1 | 286 | u_ring.count\[1\]$_SDFF_PN0_/D

Detailed placement then failed on 655 cells (DPL-0036). 551 of them stood
inside the staging region without belonging to it: unnamed staging gates
and repair buffers that global placement had pulled in with the region's
registers, which the region then barred as a fence. The region is now
removed after global placement (commit af74155), and the resized database
was legalized with it removed.

The tree step hung the registers on the spine's taps (tap 1 1,566 sinks,
tap 2 1,843, the easternmost tap none) and padded the taps. Its setup
repair stood at -174.5 ps on 542 endpoints after 1,280 iterations, the worst
at ``u_ring.count``, and was stopped.

3. Diagnosis
============

The worst paths ran around the staging loop in one cycle: from the buffer's
head through each lane's oldest-line search over six places, its pairing
decision and its takes back into the buffer, and through the retire into
the head and count. Cutting the data path had moved the limit into this
loop, which the six-line search had lengthened. Run tile-17 retires a line
from registered state and finds the oldest line by a registered head mask.

4. Figures
==========

The run's figures are in the next table, beside tile-15's.

=====================================  ==============  ==================
Item                                   tile-15         tile-16
=====================================  ==============  ==================
Synthesized cells                      32,315          40,084
Die                                    862.650 x       818.154 x
                                       155.790 um      147.960 um
Setup after placement repair (est.)    -25.5 ps        -131.2 ps
Setup in the tree step's repair        not compared    -174.5 ps, stopped
=====================================  ==============  ==================
