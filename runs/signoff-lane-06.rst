=========================================================
signoff-lane-06: release run of the lane, PASS
=========================================================

1. Inputs
=========

The routed lane of lane-07 and the configuration and RTL of commit 6144a98,
whose tile RTL (the FIFO flags beside staging, the registered counter read)
the lane's bench reads; the lane's own RTL, flow and database are those of
signoff-lane-05. ``signoff run signoff/npe_lane.toml --release -j 3 --out
build/signoff/npe_lane.release`` took 81 minutes beside the tile's placement
and tree step (tile-22). It was run again because the top's levels check
holds the lane's release run to the RTL files that it reads.

2. Verdict
==========

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS npe_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The figures equal those of signoff-lane-05: setup +23.5 ps at SS, hold +11.8
ps at FF, 25,896 cells, 6,992.7 um2, 3.38 mW; the bench figures equal the
tile bench's (4.000 events per cycle, 13-cycle latency, 256 events in a
stopped lane's FIFO).
