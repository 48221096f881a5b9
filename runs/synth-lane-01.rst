================================================
synth-lane-01: lane synthesis at 64, 72 and 80
================================================

1. Inputs
=========

The RTL of commit a015542 with the default of ``NEURONS`` set to 64, 72 and
80 in turn, in ``rtl/lane/npe_lane.sv``, ``npe_lane_accum.sv``,
``npe_lane_lif.sv``, ``rtl/tile/npe_tile.sv`` and ``npe_reg_block.sv``. Each
run is the synthesis step of the lane's flow with the settings of
``flow/npe_lane/config.mk``, through the Makefile's ORFS call, each in a build
folder of its own.

2. Results
==========

The figures are from each run's ``synth_stat.txt``. Cell area is at the slow
corner, before the scan flops replace the plain ones.

.. table:: Lane synthesis

   ===========  ========  ======  ===========  =============  ===========
   ``NEURONS``  Cells     Flops   Clock gates  Cell area um2  Flops um2
   ===========  ========  ======  ===========  =============  ===========
   64           25,782    4,627   24           3,228.8        1,350.1
   72           28,043    5,038   27           3,510.1        1,470.0
   80           30,300    5,422   30           3,785.1        1,581.9
   ===========  ========  ======  ===========  =============  ===========

A neuron costs about 282 cells and 34.8 um2: 2 x 16 input bits and 16
potential bits, each with its load enable, and its share of the read selects.
The count at 80 equals signoff's ``synth_cells`` of the lane in
signoff-lane-02 (30,300).

3. Choice
=========

``NEURONS`` is set to the value whose lane comes nearest to 25,000 cells in
the accepted range of 48 to 80. Of the three, 64 comes nearest (782 cells
over), and it is the plan's value. By the slope above, 61 would come within
about 60 cells; it was not synthesized.

The floorplan of the lane's flow at 64 neurons reads:

.. code-block:: text

   [INFO FLW-0903] scan_swap: 4617 flops replaced by scan flops, 10 plain flops kept
   [INFO FLW-0911] lane outline: cell area 3565.4 um2, core 68.688 x 96.390 um
                   (1272 sites by 357 rows), aspect 1.403, utilization 53.9%
   [INFO FLW-0912] lane outline: die 0 0 70.848 98.550, core 1.080 1.080 69.768 97.470

The die of 6,982 um2 is under the limit of 7,050 um2. At 80 neurons the lane
was laid out at 76.518 x 106.380 um (lane-04).

4. Commands
===========

With the default set to 72, then to 80:

.. code-block:: text

   make lane-synth FLOW_BUILD=build/flow_n72 FLOW_THREADS=1    117.6 s
   make lane-synth FLOW_BUILD=build/flow_n80 FLOW_THREADS=1    143.1 s

The 80 run started once the 72 run had read its RTL, and ran beside it. The
64 figures are from the synthesis step of ``make lane-final FLOW_THREADS=8``
on the same RTL (Yosys 85 s, with 7 s to read the RTL and 27 s to write the
database).
