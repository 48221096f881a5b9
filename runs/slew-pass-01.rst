=====================================================================
slew-pass-01: buffers for slew misses after a detailed route, lane
=====================================================================

1. Purpose
==========

make-signoff-08's top failed on one slew pin (``wire14557/A``, 332.7 ps at
SS against 320) that the route repair's own detailed route made after its
slew listing had run. A fix needs a buffer on such a net after that route
and a detailed route of the split nets alone. Two ways of making that route
were tried on make-signoff-09's routed lane (``5_2_route.odb``, copied to a
scratch build folder), with a scratch script run through the flow's
``run`` target on 3 and 4 threads. The lane has no pin over its limit, so
the margin was raised to 80 ps (pins above 240 ps) to give the script work.

2. Results
==========

==============================  ==============================================
Attempt                         Result, from the session logs
==============================  ==============================================
New session on the routed       105 pins within the margin on 2 nets and 2
database: split, locked         scan outputs; 2 buffers (``BUFx10``), 4 nets
placement, wires of the split   without wires; the detailed route then
nets destroyed, incremental     routed every net again over the old wires:
global route, detailed route    256,838 violations at 30% of its first pass,
                                stopped
One session: every wire         the first route 4 passes to 11 violations
cleared, a detailed route of    and on to 0 (about 35 minutes on 4 threads);
the lane from its guides, then  the same 2 buffers; the second detailed
the same split and a second     route of the session 24 violations after
detailed route                  its first pass (6.9 minutes), 0 after its
                                second (6.5 minutes)
After the second route          2 pins within the margin, both scan output
(extracted)                     ports, which the script leaves; setup +55.5
                                ps, hold +13.3 ps
==============================  ==============================================

3. Conclusion
=============

The detailed router takes the database's wires as its own only in the
session whose detailed route made them, as tile-25 had found for the route
repair. The fix therefore belongs in the route repair's session, after its
detailed route. The scratch script is not in the tree; what it showed is
written down here, and a pass of this form in ``route_repair.tcl`` has not
been run on the top.
