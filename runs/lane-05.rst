==============================================
lane-05: the lane at 64 neurons, superseded
==============================================

1. Inputs
=========

The lane RTL of commit 7c0a37a, which sets ``NEURONS`` back to 64, and the
lane settings of lane-04. ``make lane-final FLOW_THREADS=8`` ran from
synthesis to GDS in 72 minutes, 45 of them in detailed routing, while other
work shared the machine.

2. Results
==========

The flow's own figures are given below.

========================  ==========================================
Item                      lane-05
========================  ==========================================
Cells after synthesis     25,782 (3,228.8 um2)
Outline                   die 70.848 x 98.550 um, 53.9% at floorplan
Detailed route            7,416, 758, 507, 15, 0 violations by iteration
Setup, final report       worst +48.2 ps, TNS 0
========================  ==========================================

3. Why it was not used
======================

While it ran, ``+test=reset_pe`` failed on the new size: a lane reset that
fell in the one ``ref_clk`` cycle in which a status snapshot completed loaded
the snapshot that the ``pe_clk`` end had just cleared (commit 141108d fixes
the lane RTL). The lane was built again as lane-06. Its views served only as
the black box of the first synthesis of tile-16.
