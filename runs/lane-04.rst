==============================================
lane-04: scan chains, clock tree, route and GDS
==============================================

1. Inputs
=========

The lane RTL of commit "Compile the tile in Icarus and add the four-state
reset check" (the lane files are those of lane-03) and the settings of commit
"Take both levels through clock tree, routing and GDS". ``make lane-final
FLOW_THREADS=8`` ran from synthesis to GDS in 83 minutes, 32 of them in
detailed routing. The first attempt stopped after global placement, because
the stitching script required each clock gate's test enable on the net
``scan_en`` itself, and placement had buffered that net. The check now traces
the enable back through buffers to the port.

2. What changed
===============

Scan chains are stitched after global placement, one ``pe_clk`` chain on
``scan_in[0]`` and one ``ref_clk`` chain on ``scan_in[1]``. Timing repair runs
at the slow and the fast corner with a 15 ps hold margin. The tree is built
with clock wires estimated on M5, and repair after the tree reads the
constraints again with the tree built, so that the port budgets count from
its mean arrival.

3. Results
==========

The flow's own figures are in the next table. Setup and hold come from the
final report with the extracted SPEF at both corners.

========================  ==========================================
Item                      lane-04
========================  ==========================================
Scan chains               ``pe_clk`` 4,992 flops (9.2 mm), ``ref_clk`` 420
Hold buffers              617 after the tree, 80 after global route
Global route overflow     0 (M2 38.8%, M3 38.2%, M4 6.6%, M5 3.4%)
Detailed route            9,018, 950, 541, 6, 0 violations by iteration
Setup, final              worst +23.35 ps, TNS 0
Hold, final               0 violations
Cell area                 4,450 um2, 57% of the core
Mean clock insertion      ``pe_clk`` 254.9 ps, ``ref_clk`` 136.1 ps (slow)
========================  ==========================================

.. code-block:: text

   pe_clk period_min = 976.65 fmax = 1023.91
   ref_clk period_min = 7101.08 fmax = 140.82
   hold violation count 0

The whole sign-off run on this database is recorded in signoff-lane-01.

4. Not checked here
===================

The flow's clock skew report counts the clock gates as sinks (216 ps between
a gate's clock pin and a flop), so the skew figure of record is that of the
own clock insertion script, run across the hierarchy.
