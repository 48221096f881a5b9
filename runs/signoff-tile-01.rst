=====================================================
signoff-tile-01: first whole sign-off run of the tile
=====================================================

1. Inputs
=========

The routed tile of tile-14 without the link ECO, the routed lane of lane-04
with its own passing run (signoff-lane-02), and the configuration of commit
48e9b7a with the feed points of ``signoff/npe_tile.sources.toml``.
``signoff run signoff/npe_tile.toml -D variant=base -j 8 --record`` took 68
minutes, most of it in drc (279 windows), and wrote the tile's figures to
``runs/signoff.csv``.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL npe_tile (not signed off): 23 passed; failed: gatesim, ir,
   slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt,
   faults, record

Placement, routing, grid, macros, drc, lvs, equiv, crossings, corners,
parasitics, power, coverage, mutants, bench, levels and goals passed. Slack by
mode and corner, from the run's figures, is given in the next table.

======  ======  ============  ==========
Mode    Corner  Setup         Hold
======  ======  ============  ==========
func    SS      -184.7 ps     -12.2 ps
func    TT      +75.6 ps      -8.7 ps
func    FF      +96.5 ps      -23.7 ps
shift   SS      +3,419.6 ps   -12.2 ps
shift   TT      +3,733.5 ps   -8.7 ps
shift   FF      +3,916.4 ps   -23.7 ps
======  ======  ============  ==========

The failed items are listed below with their figures.

=============  ==============================================================
Check          Miss
=============  ==============================================================
slack          setup -184.7 ps at func SS, 1,050 of 9,646 endpoints, worst
               ``u_ring.head[1]`` to ``g_lane[2].u_write.mem_wdata[35]``:
               launch clock 671.3 ps, capture 594.2 ps, data path 1,066 ps;
               hold -23.7 ps at FF on ``u_evf6``'s write data, -12.2 ps at
               SS from ``scan_in[20]``; lane ``scan_out`` ports -7.2 ps
electrical     31 pins over the 0.32 ns slew limit at SS (worst 0.470 ns);
               ``scan_in[20]`` reaches logic without a port buffer
clocks         clock slew 109.9 ps against 60 ps at TT on the transmit flops'
               leaf, 23 of 3,787 pins
sdc            shift-mode link delays judged against the mean clock arrival;
               the configuration names the pin since this run
gatesim        the final netlist fails test ``levels`` at every seed after
               signoff's reset at 24.7 us (``reg_ack`` without a request,
               receive credits above 16); the synthesized netlist passes
ir             VDD 2.53% and VSS 2.34% against 2%, at ``u_evf0``, fed at the
               320 M8 crossings of each net
=============  ==============================================================

For the top's own registers signoff gives a ``core_clk`` latency of
623.7 ps, a skew of 90.4 ps and a port skew of 31.2 ps. Recorded figures:
die 134,392 um2, core 132,197 um2, standard-cell area 4,635.9 um2, 32,315
synthesized cells, wire length 510,548 um, power 149.1 mW with the SRAMs'
estimated power.

3. Not analysed
===============

The cause of the final-netlist simulation failure was not looked into, and
the 31 slew misses were not traced to their nets.
