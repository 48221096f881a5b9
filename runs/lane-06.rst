=========================================
lane-06: the lane at 64 neurons, to GDS
=========================================

1. Inputs
=========

The lane RTL of commit 141108d (``NEURONS`` = 64 and the snapshot fix) and
the lane settings of lane-04. ``make lane-final lane-abstract
FLOW_THREADS=6`` ran in a build folder of its own from synthesis to GDS and
views in 79 minutes, beside lane-05 and other work.

2. Results
==========

The flow's own figures are given below. Setup comes from the final report
with the extracted SPEF at both corners.

========================  ==========================================
Item                      lane-06
========================  ==========================================
Cells after synthesis     25,896, of them 4,627 flops (3,239.8 um2)
Scan cell area            3,576.4 um2
Outline                   die 70.956 x 98.550 um (6,993 um2), core
                          68.796 x 96.390 um, aspect 1.401, 53.9%
Detailed route            7,630, 702, 336, 8, 0 violations by iteration
Setup, final report       worst +23.6 ps, TNS 0
Insertion behind the pin  ``pe_clk`` 243.3 ps, ``ref_clk`` 133.7 ps (SS)
========================  ==========================================

.. code-block:: text

   [INFO FLW-0911] lane outline: cell area 3576.4 um2, core 68.796 x 96.390 um
     (1274 sites by 357 rows), aspect 1.401, utilization 53.9%
   [INFO FLW-0912] lane outline: die 0 0 70.956 98.550, core 1.080 1.080 69.876 97.470

The snapshot fix added 114 cells and two sites of width to lane-05's outline.
The outline stays under the limit of 7,050 um2. Its sign-off run is recorded
separately.
