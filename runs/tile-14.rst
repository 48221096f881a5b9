==================================
tile-14: the tile routed to GDS
==================================

1. Inputs
=========

The synthesis of tile-08 and the lane views of lane-04, with the flow of
commit 48e9b7a, "Stand the SRAMs' M4 pins on the M4 tracks". The run went
from the floorplan to GDS as ORFS steps on 8 threads.

2. Flow
=======

Every SRAM now stands with its M4 pins on the M4 tracks. The FIFO macros sit
4.05 um above their lanes, and the engine's macros 0.54 to 1.62 um lower than
in tile-13.

.. table:: Stages of tile-14

   =================  ========  ===================================================
   Stage              Time      Result
   =================  ========  ===================================================
   Floorplan          2.7 min   macros on the track grid
   Placement          23 min    33,773 cells, 8.1% SLVT; ``core_clk`` -1.0 ps and
                                ``tx_clk`` -16.4 ps (SS, ideal clocks)
   Clock tree         11 min    root padded by one stage to 625.1 ps; 2,580 hold
                                buffers
   Global route       11.6 min  no overflow after 11 extra passes, 579,536 um
   Detailed route     68 min    0 violations after 5 passes (12,780 after the
                                first); no antenna violation
   Fill, report, GDS  8 min
   =================  ========  ===================================================

The final report, which times both corners in one session, gave a worst
setup slack of -306.3 ps and a total of -67,105 ps. The figures below come
from sign-off and the project's own checks, one corner a session.

3. Own checks
=============

The clock insertion check reads both routed netlists with their SPEF at the
slow corner.

.. table:: Insertion from the tile pin at SS (target 550 to 650 ps, skew 100 ps)

   ==============  ======  ======  ======  ======  ======
   Clock           Sinks   Min     Mean    Max     Skew
   ==============  ======  ======  ======  ======  ======
   ``core_clk``    2,682   588.1   623.9   712.4   124.3
   ``pe_clk0..7``  4,999   554.6   585.6   607.5   36.5 to 51.9
   ==============  ======  ======  ======  ======  ======

The latest ``core_clk`` sink is the clock pin of ``u_bank1``, which the tree
step hung on a leaf 64 um from its driver. Across ``core_clk`` and the
``pe_clk`` trees the spread is 157.8 ps.

Every link wire is inside its window at both corners. The worst margins are
+143.2 ps setup and +69.6 ps hold on receive (SS), and +74.0 ps setup and
+87.9 ps hold on transmit (SS). The receive wires spread by 19.9 ps at SS and
11.5 ps at FF. The transmit wires spread by 62.5 ps at SS and 41.7 ps at FF,
above the 40 ps allowed.

SLVT is 7.52% of the tile's 36,971 cells. The scan shift simulation of the
routed tile with the routed lanes linked in (Verilator) shifted all 22 chains
without a mismatch.

The flat timing check first crashed in all four of its sta sessions
(segmentation fault, exit 139). The crash came after the SDC was read, when
the clocks were propagated: the lane chain ports took ``u_laneN/pe_clk`` as
their ``-reference_pin``, which is a hierarchical pin once the lanes are
linked flat. The SDC now references the output of the cell that drives that
pin, and the four sessions then ran (commit "Reference the lane chain ports
to the driver of the lane's clock pin"). Sign-off (signoff-tile-01) read the
SDC from before that change.

.. table:: Flat timing, both routed netlists with their SPEF (ps)

   ======  ======  ========================  ========================
   Mode    Corner  Worst setup               Worst hold
   ======  ======  ========================  ========================
   func    SS      -184.7 (``core_clk``)     -12.2 (``rx_clk``)
   func    FF      +96.5 (``tx_clk``)        -23.7 (``core_clk``)
   shift   SS      +3,425.3 (``ref_clk``)    -12.2 (``rx_clk``)
   shift   FF      +3,880.4 (``ref_clk``)    -23.7 (``core_clk``)
   ======  ======  ========================  ========================

Each ``pe_clk`` misses setup by 31.0 to 32.1 ps at SS in the flat run, where
the lane alone met it by 23.4 ps. In shift mode 30,721 endpoints are left
unconstrained in the flat run, against 1 in func. Neither was analysed.
