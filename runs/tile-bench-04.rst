======================================================================
tile-bench-04: rst_ref_n in the cycle of a tick
======================================================================

1. Inputs
=========

One fault of the RTL passed every test of the bench: the tick generator's
tick register (``tick_q`` in ``rtl/tile/npe_tick_gen.sv``) without its
reset, so that it holds its value through ``rst_ref_n`` instead of
clearing. It shows at the ports only when ``rst_ref_n`` is asserted in the
one ``ref_clk`` cycle in which the register carries a tick. The lanes'
``ref_clk`` logic is then in reset at the edge that ends that cycle, and
their reset synchronizers leave reset at the same edge as the tick
generator's, so at the first ``ref_clk`` edge after the release every lane
takes the held tick. The interface (section 2.2) issues no tick until the
tick crossing has left reset.

Commit 3366c6b adds ``reset_ref_at_tick`` to ``+test=reset_ref``: a
``TICK_NOW`` write, with ``rst_ref_n`` asserted 0.8 ``ref_clk`` periods
after the second ``ref_clk`` edge after ``reg_req`` rises, held for 12
cycles and released. After the release every lane must read
``PMC_TICK_BUSY`` 0, once at once and once after its reset sequence, and
``LANE_UPDATES`` 0 (the snapshot, reset by ``rst_ref_n``); the write's
marker must reach every lane FIFO; then the tile is programmed again and
settled with two ticks, whose counters are compared with the model.

Runs:

* ``make ci`` (``.ci/run``) on a clean clone of 3366c6b with ``env -i`` and
  an empty HOME, which runs signoff's design, bench, coverage and mutant
  checks of both levels, from 10:36 UTC on 2026-12-26;
* ``signoff run signoff/npe_tile.toml --only bench``, 3 jobs, beside it
  for its first 4 minutes, on a second clone of 3366c6b with line 58 of
  ``rtl/tile/npe_tick_gen.sv`` (``tick_q <= 1'b0;``) replaced by an empty
  statement: the bad case.

The cycle in which ``tick_q`` is high was first read from a scratch copy of
the bench with a ``$display`` of ``dut.u_tick.tick_q`` (outside the
repository): the tick is high at the ``ref_clk`` edge 2.0 ns after the
assertion, on the RTL and on the bad copy, and on the bad copy it stays
high through the reset and at the first three edges after the release.

2. Results
==========

``make ci`` ended with ``ci: 12 passed, 0 failed`` in 17.2 minutes. At
both levels the bench (all 12 runs), coverage and mutants passed, with the
figures and survivors of signoff-tile-18 and signoff-lane-22: tile lines
99.82% and branches 99.81%, mutants 96.7% and 95.0% (survivors 2 and
100); lane 99.55% and 99.58%, mutants 90% and 100% (survivors 6, 23 and
24).

On the bad copy 11 bench runs pass and ``+test=reset_ref`` fails, with 24
errors, all in the new case:

.. code-block:: text

   fail run/test=reset_ref: BENCH FAIL, after: 35422300 ERROR lane 0 PMC_TICK_BUSY after rst_ref_n at a tick read 1, expected 0
   36382300 ERROR lane 0 LANE_UPDATES after rst_ref_n at a tick read 10, expected 0

Every lane reads ``PMC_TICK_BUSY`` 1 at both reads and ``LANE_UPDATES``
10 (lane 0) or 15 (lanes 1 to 7), the updates counted since the lanes'
last ``rst_pe_n``.

``+test=reset_ref`` runs 43 us of simulated time instead of 35 us. signoff
notes the 12 tile runs' time in all against the 40 s it asks for: 52 s
inside ``make ci`` on 3366c6b, 47 s on the bad copy (3 jobs, beside
``make ci``), and 52 s on a copy of 564fe69, before the case (12 jobs,
idle machine). The times move with the load, and the runs were over 40 s
before the case.

3. Weakness
===========

The case places the reset from the register block's timing: the write is
taken at the first ``ref_clk`` edge after ``reg_req`` rises and its tick
is issued at the next. If the tick came one edge later, its wait would be
cleared by the reset, no marker would be made and the case would fail. If
it came one edge earlier, the lanes would take it before the reset and the
case would pass without reaching the fault.
