==========================================
tile-08: scan chains stitched at placement
==========================================

1. Inputs
=========

The tile RTL of commit "Compile the tile in Icarus and add the four-state
reset check", lane views written from the placed lane of lane-04, and the
first version of the chain stitching, in which each chain ran one way across
its strip. ``make tile-place LANE_VIEW_STAGE=3_place FLOW_THREADS=6`` ran from
synthesis to detailed placement in 35.9 minutes.

2. Result and cause
===================

The chains were stitched as planned: four ``core_clk`` chains of 661 and 662
flops, an ``rx_clk`` chain of 613 and a ``ref_clk`` chain of 499. Placement
then missed timing on one chain output.

.. code-block:: text

   -615.5   1  core_clk g_lane[7].u_write.wevt_gray[7]$_SDFFE_PN0P_/QN -> scan_out[19]
    -13.0   3  tx_clk   u_transmit.tx_data[1]$_SDFF_PN0_/QN -> tx_data[1]
     -6.1  19  core_clk u_ring.head[0]$_SDFF_PN0_/QN -> g_lane[4].u_write.mem_wdata[9]$_SDFFE_PN0P_/D

The top's scan pins stand together on the north edge at the engine's east
end, and the last chain's strip ends at lane 7's write logic, 680 um away.

3. Fix and figures after it
===========================

Chains at the top now go out over one half of their strip and return over
the other (``SCAN_RETURN``), so that both ends lie near the pins. Global and
detailed placement ran again from the same floorplan (tile-09).

========================  ====================  ====================
Item                      tile-08               tile-09
========================  ====================  ====================
``core_clk`` WNS          -615.5 ps             +0.1 ps
``tx_clk`` WNS            -13.0 ps              -26.3 ps
Standard cells            33,742                33,753
SLVT                      8.1%                  8.1%
========================  ====================  ====================

The ``tx_clk`` paths are judged only after the tree, which moves the
forwarding cell onto the transmit flops' leaf.
