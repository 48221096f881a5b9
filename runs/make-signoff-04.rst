======================================================================
make-signoff-04: make signoff from a clean clone, stopped at global route
======================================================================

1. Inputs
=========

A clean clone of commit b66b953 in a new build folder ran ``make signoff
FLOW_THREADS=12 SIGNOFF_JOBS=11 LANE_SIGNOFF_JOBS=3`` from 06:11 UTC. The
top's release run (signoff-tile-11, 4 jobs) and the bench and mutant runs
of tile-bench-02 (2 jobs) ran beside it at a lower priority.

2. Results
==========

==============================  ==============================================
Step                            Result
==============================  ==============================================
Lane to GDS and views           61 minutes (06:11 to 07:12); ``6_final.odb``
                                and the views byte-identical to
                                make-signoff-03's, the GDS different only in
                                its library and structure dates (BGNLIB and
                                157 BGNSTR records)
Lane whole sign-off (3 jobs)    SIGNOFF PASS, 26 checks passed, every figure
                                equal to signoff-lane-09's (signoff-lane-11)
Top synthesis and floorplan     byte-identical to make-signoff-02's
Top global placement            a different database from make-signoff-02's
Top global route                stopped with GRT-0116 at 08:11: overflow 7 on
                                M6 after 30 extra iterations
==============================  ==============================================

.. code-block:: text

   M6             1807956        321744           17.80%             1 /  0 /  7
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow lies over lane 2, below ``u_evf2`` (x 344 to 356 um), where
tile-22's first global route also overflowed. Four of the seven gcells lie
on one net of ``u_ring.pending`` routed along the row of the M6 supply
straps at y = 98.6 um, whose capacity there is 0; the others are at y =
34.8 um (two) and 101.5 um. The congestion reports of the
extra iterations show the overflow still falling when the step stopped:
602, 528, 289, 145, 16 and 3 gcells at iterations 5 to 30.

3. Diagnosis
============

The top's inputs had the same hash as make-signoff-02's, so global
placement was run again on the same ``3_2_place_iop.odb`` and 12 threads,
once in make-signoff-04's folder and once in a fresh folder at
make-signoff-02's path with make-signoff-02's inputs copied in:

==============================  ==============================
Run                             ``3_3_place_gp.odb`` md5
==============================  ==============================
make-signoff-02                 6fcb0620...
make-signoff-04                 1ba1c827...
make-signoff-04's folder again  7ee7c48b...
make-signoff-02's path again    1ba1c827...
==============================  ==============================

The placer's iterations print the same overflow and wire length in every
run, and the scan stitch reports chains of other lengths (chain 20 2,901.7
um against 2,913.7). Between two of the databases 82 to 88 cells stand
elsewhere, all at x = 2.08, 3.58, 5.08 and 6.58 um, the places of the link
strip beside the west pins. ``link_strip.tcl`` sorted each pin's cells with
``lsort -unique`` on their object handles, whose text holds the memory
address, so the order of the cells in the strip changed from run to run and
everything after global placement followed it. make-signoff-01 and
make-signoff-02 had given the same figures after the tree step, so the
order happened to repeat there.

4. Fix
======

Commit a7116f4 places each pin's cells in trace order from the pin, first
sighting only, and gives the global route 60 congestion iterations. Both
change the top's flow inputs, so its database will differ from
make-signoff-03's, which no committed flow can now make again.
make-signoff-05 was started from a clean clone of that commit. With the
fix, its global placement run again in a separate folder on the same
``3_2_place_iop.odb`` and 12 threads gave a database byte-identical to
make-signoff-05's own (md5 b721956a...).

5. Not run
==========

The top was not routed, so there is no top sign-off, own check or hand-off
from this run.
