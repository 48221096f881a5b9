=================================================
tile-11: lanes on the M3 tracks, second tree pass
=================================================

1. Inputs
=========

The tile RTL and synthesis of tile-08, the lane views of lane-04 from the
routed lane, and the flow of commit "Delay tx_clk after the forwarding
inverter toward the data's own delay". The floorplan now steps the lanes by
0.108 um, so that their pins stand on the top's M3 tracks (tile-10). The run
went from the floorplan on as ORFS steps (floorplan, place, cts, route).

2. Results
==========

Placement took about 25 minutes. The figures after placement are at the slow
corner with placement parasitics and ideal clocks.

==============  =============  =============
Clock           tile-09 WNS    tile-11 WNS
==============  =============  =============
``core_clk``    +0.1 ps        -15.2 ps
``tx_clk``      -26.3 ps       -13.9 ps
``rx_clk``      +31.5 ps       +31.0 ps
``pe_clk*``     +495 ps        +273 ps
==============  =============  =============

The ``pe_clk`` rows count from the lane's routed views here, and from its
placed views in tile-09. Standard cells were 33,678, of which 8.0% SLVT.
Chain lengths were as in tile-09. The lanes stand 9.99 um apart.

The tree step took 14 minutes. Its branches reached the figures below.

=============================  ==========  ==================================
Sink                           Target, ps  Arrival at SS, placement, ps
=============================  ==========  ==================================
``core_clk`` registers (mean)  600         661.8, 1 stage at the root
``u_laneN/pe_clk``             345.1       333.8, then 254.9 inside the lane
``u_evfN.u_ram/rclk``          600         614.9
``tx_clk`` port driver input   876.2       878.8, 3 stages after the inverter
=============================  ==========  ==================================

Hold repair after the tree added 2,924 buffers, with the transmit outputs
left out. The stage ended at a worst setup slack of -262.0 ps and a worst hold
slack of -389.4 ps, over both corners, with placement parasitics. The paths
behind these figures were not reported in this run.

Pin access then found an access point for every lane pin (``macroNoAp`` 0),
and global routing started.

3. Global route
===============

Global routing ended with congestion after 30 extra passes, and the run
stopped there (``5_1_grt-failed.odb``), after 23.5 minutes of the step.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1738680        225872           12.99%             1 /  0 /  2
   M4             1662890        193949           11.66%             1 /  0 /  1
   M6             1624480        265772           16.36%             1 /  0 / 18
   Total         11054575        979971            8.86%             3 /  0 / 21
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow of the report after 20 passes lies between x = 350 and 400 um,
around y = 121 um, in the FIFO band above lane 2. The placement picture
(``doc/layout_tile.png``, drawn from this run's placed database) shows a dense
cluster of the top's logic there, north of lanes 2 and 3: the shared line
buffer and the staging logic that serves all eight lanes gather at the middle
of the band. Detailed routing was not started, since the guide for this flow
starts it only with no overflow and timing nearly met, and neither holds.

4. Next
=======

Spread the line buffer and staging logic along the band (a placement region
or padding there, or a lower density for it), give the forwarded clock its
own branch (W6), and improve the ``core_clk`` tree (W7), then route again.

