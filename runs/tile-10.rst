==================================================
tile-10: first clock trees of the tile, three tries
==================================================

1. Inputs
=========

The placed tile of tile-09 and the lane views written from the routed lane
of lane-04, whose mean insertion is 254.9 ps for ``pe_clk`` and 136.1 ps for
``ref_clk`` at the slow corner. The tree step ran as an ORFS step of its own
(``do-cts``) from the placed database. The tree builder takes about five
minutes; the branch script ran a second time alone on the saved tree, which
made each attempt shorter.

2. What each attempt showed
===========================

The first attempts stopped in the branch script: the transmit flops are named
``u_transmit.tx_data`` after synthesis, not ``tx_data_q``; the forwarding
inverter is renamed by the tree step's inverter repair and is now found from
the ``tx_clk`` port back; and the stage's written SDC lacks the clock arrival
procedures, which the script now sources itself.

The next attempt built every branch. Timing repair on the tree then found 868
setup misses, led by these.

.. code-block:: text

   -371.3  scan_out[14]   lane chain outputs, counted from an ideal pe_clk edge
   -308.2  tx_data[23]    forwarded clock's edge 47 ps after the data changes
   -161.2  g_lane[5].u_stage.discard_count[17]/D   core_clk skew across the die

Each has its own cause.

* The lane chains' ports had no register of their clock at the top to count
  from. They now count from the clock's arrival at the lane's pin.
* ``tx_clk`` is made from the falling edge of ``core_clk``, which passes the
  13 buffers of the tree in 470 ps, while the rising edge that launches the
  data takes 762 ps. The plan allowed 20 ps for this duty-cycle distortion of
  the tree. The inverter therefore needs its own branch, in which the edge
  that makes ``tx_clk`` rises through as many buffers as the data's clock.
  That is open.
* The tree builder's ``core_clk`` tree reaches 648 ps on average before any
  padding, and 762 ps at the transmit flops' leaf. Paths from the engine to
  the lanes' staging logic lose up to 161 ps to the skew between leaves. The
  spread of all leaves was not measured in this run. That is open.

Setup repair on the tree ran for over 20 minutes and moved the worst path only
from -308 to -281 ps, so the tile now repairs hold alone after the tree and
skips repair at global route.

3. Branches
===========

The ``pe_clk`` branches are sized on lane 0 and copied to the other lanes.
The table gives the slow-corner arrivals with placement parasitics and M5
clock wires, as the script printed them.

=======================  ===========  =====================
Sink                     Target, ps   Arrival, ps
=======================  ===========  =====================
``core_clk`` registers   600          681.4 (mean), 1 stage
``u_laneN/pe_clk``       345.1        334.5, 9 stages
``u_evfN.u_ram/rclk``    600          522.0, 11 stages
=======================  ===========  =====================

The read clock fell short because the stage delay was measured on a chain
doubled back on itself; the script now measures it again on the evenly spaced
chain and corrects twice.

4. Global route
===============

With hold repaired after the tree (2,981 hold buffers, the transmit outputs
left out) the run went on to global routing, which stopped at pin access.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane0/evf_raddr[0] (npe_lane).

The lanes stood at x = 173.070 um and on, on the 0.054 um site grid, which put
every lane pin half an M3 pitch (18 nm) off the top's M3 tracks (origin 9 nm,
pitch 36 nm). The lane's abstract covers M1 to M5 with obstructions, so a pin
off the tracks has few access points, and the first one of ``u_lane0`` had
none. The floorplan script now steps the lanes by 0.108 um, a multiple of both
the site and the M3 pitch, and the top is built again from its floorplan.

5. Not checked
==============

Nothing after the tree was measured with routed parasitics, and no own check
ran on this database.
