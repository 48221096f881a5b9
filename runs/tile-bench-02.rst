======================================================================
tile-bench-02: FIFO write times held to the core_clk edge (W5)
======================================================================

1. Inputs
=========

Tile mutant 29 inverts the write clock of ``u_evf0.u_ram``. In a zero-delay
simulation the macro then stores the same words from the same register
outputs half a cycle early, so every count the bench compared still matched
and the mutant survived (weakness W5 of *Kakisa-NPE tile: design review*).
Commit bf797f3 adds one check to the bench's FIFO monitor: the macro model's
time of each write must lie at the latest rising ``core_clk`` edge, within a
quarter period after it.

Three runs of ``signoff run signoff/npe_tile.toml``, 2 jobs each, in clean
clones of the working tree:

* ``--only lock,design,bench`` on the tree with the check;
* the same on a copy with ``.wclk (~core_clk)`` on ``u_evf0`` in
  ``rtl/tile/npe_tile.sv``, the bad case;
* ``--only mutants`` on the tree with the check.

2. Results
==========

With the check, all 12 bench runs pass and the bench figures are unchanged
(4.000 events a cycle, 13 cycles of receive latency, 256 events in a
stopped lane's FIFO). On the bad copy every run fails at the first word:

.. code-block:: text

   fail run/test=levels: BENCH FAIL, after: 2224000 ERROR lane 0 FIFO word written at 2223000, not at the core_clk edge of 2223500

The tile's mutants, before (signoff-tile-09) and after:

==========  ======================  ======================
Draw        signoff-tile-09         tile-bench-02
==========  ======================  ======================
all         28 of 30, 93.3%         29 of 30, 96.7%
control     19 of 20, 95.0%         19 of 20, 95.0%
==========  ======================  ======================

Mutant 29 is now caught by ``+test=latency``. The survivors left are
mutant 2 (lane 6's write register bit 60 stuck at 1 on its hold path, which
the macro never writes) and mutant 100 (lane 5's ``pe_clk`` reset
synchronizer without its asynchronous clear).

3. Not run
==========

The lane's mutants and the netlist simulations were not run again, since
the change touches only the tile's bench.
