======================================================
tile-13: table facing east, detailed route stops again
======================================================

1. Inputs
=========

The synthesis of tile-08 and the lane views of lane-04, with the flow of
commit 1749709: the population table mirrored so that its pins face east,
no ``tx_clk`` padding in the tree step, and root padding of ``core_clk`` only
below its target. The run went from the floorplan to the detailed route.

2. Results
==========

Placement gave -4.4 ps on ``core_clk`` and -10.2 ps on ``tx_clk`` at the slow
corner with ideal clocks (tile-11: -15.2 and -13.9 ps), with 33,806 standard
cells, 8.1% of them SLVT. The tree step found the mean ``core_clk`` register
insertion at 631.8 ps and left the root unpadded. Hold repair added 2,773
buffers.

The tree database was then timed with the slow corner alone, in one
OpenROAD session with placement parasitics, which gave the worst slack of
each clock below.

.. table:: After the tree, slow corner alone, placement parasitics

   ============  ==========  ==========  ==============================================
   Clock         Setup, ps   Hold, ps    Worst setup path
   ============  ==========  ==========  ==============================================
   ``core_clk``  -182.7      +51.7       ``u_ring.pending[86]`` to lane 5's staging
   ``tx_clk``    +54.2       +77.2       ``tx_credit``
   ``rx_clk``    +185.7      +20.2       receive FIFO entries
   ``pe_clk0``   -9.5        +61.7       the lane's ``scan_out[0]``
   ``ref_clk``   +3,428.2    +43.6
   ============  ==========  ==========  ==============================================

Without its padding chain, the forwarded clock sits near the middle of the
transmit window. The worst ``core_clk`` path launches at 746.2 ps, behind a
leaf buffer with 153.6 ps of delay, and captures at 551.0 ps, so about
195 ps of it is skew (W7). Its data path alone is 947 ps over 20 cells.

Global routing ended without overflow after 10 extra passes, 582,570 um of
wire, in 12.6 minutes.

3. Detailed route
=================

Detailed routing stopped 10.7 minutes in, at 20% of its first pass, with
2,567 violations open:

.. code-block:: text

   Failed to find a path between pin u_evf4.u_ram/rdata_out[29] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_111_core_clk
     in worker of routeBox ( 622440 143640 ) ( 626430 147630 ).
   Error: detail_route.tcl, 54 DRT-0255

The eight pins without a path belong to ``u_evf4`` and ``u_evf5``. The table's
pins, which failed in tile-12, were not among them. Every SRAM has its
signal pins as 24 nm squares on M4 at its west edge, and a reading of the
floorplan showed them all off the M4 tracks (origin 12 nm, pitch 48 nm): the
table by 12 nm, the banks by -12 nm and the FIFO macros by 6 nm. A pin that a
track wire covers only in part leaves the router no clean way in, and where
the pin edge is crowded it finds none. The floorplan script now moves each
SRAM by whole rows, down for the engine's macros and up for the FIFO macros,
until its pin centres stand on the tracks. The FIFO macros then stand
4.05 um above their lanes, and the banks and table 1.62 and 0.54 um lower.
