=====================================================================
tile-17: registered retire and head mask, through the tree step
=====================================================================

1. Inputs
=========

The lanes of lane-06 and the tile RTL of commit baa06da: the line buffer
retires a line from registered state, in the cycle after its last take, and
each staging unit finds its oldest line by a registered thermometer mask of
the places at or above the head. The flow is that of commit 9812672 (the
staging region removed after global placement, the ``core_clk`` spine with
its taps, the SRAM clock chains with their added stages). The run used a
build folder of its own: ``make tile-place FLOW_THREADS=6``, then the tree
step and global routing as explicit ORFS steps on 10 threads.

2. Results
==========

Synthesis gave 38,327 cells, 1,757 fewer than tile-16. The line buffer,
staging and write-side registers went into their region (2,942 of them in
4,155 um2, FLW-0949). Timing repair after placement ended at -6.7 ps on two
transmit outputs, where tile-16 had ended at -131.2 ps on 286 endpoints in the
staging loop:

.. code-block:: text

       final |  5 | 265 | 26 | 0 | 9 | +0.0% | -6.736 | -4958.1 | -8.1 | 2 | tx_data[29]

The spine fed seven taps with sinks (tap 1 1,703, tap 2 1,692, the
easternmost none), and the tree step padded them to the latest tap and the
root to a mean of 600 ps:

.. code-block:: text

   [INFO FLW-0958] cts_branches: core_clk_tap_0 registers 476.0 to 550.5 ps after padding
   [INFO FLW-0958] cts_branches: core_clk_tap_1 registers 504.1 to 590.6 ps after padding
   [INFO FLW-0958] cts_branches: core_clk_tap_2 registers 512.3 to 602.5 ps after padding
   [INFO FLW-0962] cts_branches: core_clk_pad 2 stages of 31.4 ps, ... at 615.5 ps for 600.0

Setup repair after the tree started at -116.1 ps on 177 endpoints and ended
at +0.7 ps after 165 iterations; hold repair inserted 658 buffers.

The tree step's database, timed alone at each corner with placement
parasitics and the functional constraints (an own analysis script, not
sign-off), gave the figures below.

=======================================  ==================  ==================
Figure                                   SS                  FF
=======================================  ==================  ==================
Worst setup, ``core_clk``                -3.6 ps (2 paths)   +290.3 ps
Worst hold, ``core_clk``                 +3.0 ps             +12.1 ps
``core_clk`` sinks, late arrival         566.8 to 710.4 ps   311.8 to 443.1 ps
(5th to 95th percentile)                 (634.1 to 696.6)    (342.2 to 404.5)
=======================================  ==================  ==================

The earliest sinks are ``u_bank0`` and ``u_bank2``'s clock pins, the latest
registers of the staging region and of lane 1's reset synchronizer.

3. Global routing
=================

Global routing was still removing overflow in its extra iterations (11 of
30 at 08:30, about four minutes each) when the session's work had to be
committed. Detailed routing, the final report, GDS and sign-off of tile-17
have not run. The congestion map has not been read. The staging region's
cell density is not high (0.36 and 0.39 of its two boxes' area after the tree
step, from the placed cells' area), so the likely cause is the wiring inside
it: every lane's select stage reads all 576 event bits of the six lines,
about 4,600 connections from the buffer's word registers within the region.
