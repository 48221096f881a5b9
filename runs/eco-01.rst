==========================================
eco-01: first link ECO on tile-14, stopped
==========================================

1. Inputs
=========

The routed tile of tile-14 (``5_route.odb``) and its link report, one sta
session a corner, through ``make tile-eco`` at commit f9b3e88 on 6 threads,
while the whole sign-off run signoff-tile-01 used 8.

2. Result
=========

The script chose its edits as intended:

.. code-block:: text

   [INFO FLW-0982] eco_link: worst setup 68.9 ps and hold 121.6 ps after delay
     cells, clock shift 26.4 ps: +1 padding stages, 0 more delay cells a wire
   [INFO FLW-0984] eco_link: 41 delay cells on 25 transmit wires
   [INFO FLW-0986] eco_link: 1 tx_clk padding stages added

Placement of the 42 new cells and the incremental global route passed. The
detailed route, run in a fresh session on the loaded database, then swept the
whole die: its first pass took 34 minutes and left 62 violations, and its
second pass ran at the same pace. The run was stopped in that pass so that
the session's sign-off run could finish, and it wrote no database.

3. Next
=======

The detailed route of an ECO has to stay near the edited nets. The next
attempt limits the router to the link strip at the west edge, where all the
edits lie, or runs the edits ahead of the tile's own detailed route. Until
then the transmit spread of tile-14, 62.5 ps at SS, stands.
