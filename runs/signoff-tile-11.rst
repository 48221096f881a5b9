=========================================================
signoff-tile-11: release run of the top, PASS
=========================================================

1. Inputs
=========

The routed top and lane of make-signoff-03 (the databases of
signoff-tile-09), with the configuration and RTL of commit b66b953 and the
``runs/signoff.csv`` that signoff-tile-09 recorded. ``signoff run
signoff/npe_tile.toml --release -j 4 --out build/signoff/npe_tile.release2``
ran at nice 10 from 06:12 to 08:17 UTC beside make-signoff-04's lane and top
flow. It replaces signoff-tile-10, whose ``record`` check had compared the
figures with a reset copy of ``runs/signoff.csv``.

2. Verdict
==========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6390 s
   PASS  drc          3 of 3 items passed, 7548 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS npe_tile: 29 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults

Every recorded figure equals signoff-tile-09's: setup +0.07 ps at SS, hold
+1.4 ps, 32,910 synthesized cells, a die of 121,054 um2, 152.6 mW, 24,750
timed endpoints. The mutants check ran the bench of commit b66b953, before
the FIFO write-time check of tile-bench-02, so it reports mutant 29 among
the survivors (28 of 30 caught, 93.3%).
