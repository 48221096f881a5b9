====================================================
signoff-lane-01: first whole sign-off run of the lane
====================================================

1. Inputs
=========

The routed lane of lane-04 (``6_final.odb``, ``6_final.gds``, the synthesized
netlist ``1_2_yosys.v``) and ``signoff/npe_lane.toml`` of commit "Add the scan
shift simulation, own-checks and make signoff", without crossing entries or
structure allowances. ``signoff run signoff/npe_lane.toml -j 8`` took 37.6
minutes.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL npe_lane (not signed off): 24 passed; failed: gatesim, structure,
   crossings, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Slack, electrical, clocks, sdc, constrained, exceptions, corners, parasitics,
equiv, rtl, lvs, drc, routing, grid, placement, power, ir, bench, coverage and
mutants passed. The run's figures were a setup slack of +23.4 ps and a hold
slack of +12.6 ps over both modes and corners, 4,416 um2 of cells, and
3.55 mW.

3. Failures, causes and fixes
=============================

The table lists each failing check with its cause and what followed.

===========  ==========================================================  ==========================================
Check        Cause                                                       Fix
===========  ==========================================================  ==========================================
gatesim      The levels run raises ``scan_en`` with the tile running to  The bench stops judging packets while
             check the forced power outputs. The routed netlist then     ``scan_en`` is high and for four
             shifts its chains, and the packets that leave carry chain   ``ref_clk`` cycles after it falls.
             contents (``unexpected spike from lane 0 neuron 127``).
             The RTL and the synthesized netlist have no chains.
structure    ``spk_neuron[7]`` is constant with 80 neurons, and bits 29  Listed under ``[[allow]]`` with reasons.
             to 24 of both FIFO slots are reserved, so 12 ``evf_rdata``
             inputs are unread.
crossings    No ``[[crossing]]`` entries yet (252 crossings).            Nine entries, taken from the run's
                                                                         drafts with their schemes and reasons.
record       ``runs/signoff.csv`` had no row for the lane.               The next whole run records it.
===========  ==========================================================  ==========================================
