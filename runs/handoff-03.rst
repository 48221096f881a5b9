==============================================================
handoff-03: hand-off views and link timing sheet of tile-22
==============================================================

1. Inputs
=========

The routed tile of tile-22 (the flow's ``base`` results pointed at its
variant folder), the routed lane of lane-07 with its views, and the
per-corner extraction of signoff-tile-05 and signoff-lane-04, at commit
88e2e6b:

.. code-block:: text

   make handoff LANE_RUN=lane-07 TILE_RUN=tile-22
   make link-sheet LINK_RUN=tile-22

2. Results
==========

``make handoff`` wrote 22 files into ``build/handoff``, listed with their
sizes, checksums and runs in ``MANIFEST.txt``, and its read-back check
passed:

.. code-block:: text

   handoff_build: 22 files in /work/main/build/handoff, listed in MANIFEST.txt
   handoff_check: PASS

The SDC's figures on the top show its setup miss: worst setup -235.87 ps in
``func`` and +3,790.72 ps in ``shift`` at SS, hold +35.20 ps. The link sheet, ``doc/link_timing.rst``, was generated
from tile-22: every wire lies inside its window at SS and FF, with spreads
of 14.6 and 4.4 ps on receive and 27.0 and 21.2 ps on transmit.

The views are of a top that is not signed off, and its route repair was
left out (tile-22).
