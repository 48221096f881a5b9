==========================================================
signoff-tile-02: sign-off of tile-15 without the drc check
==========================================================

1. Inputs
=========

The routed tile of tile-15 and the routed lane of lane-04, with the
configuration of commit 9149695. The run left out drc, which took 68 minutes
of signoff-tile-01, and the bench, coverage and mutant checks, which ran on
the same RTL and bench in the CI check of commit b80699f:

.. code-block:: text

   signoff run signoff/npe_tile.toml -j 11 --out build/signoff/npe_tile_t15 \
     --only lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,
            placement,macros,grid,routing,antenna,power,ir,lvs,corners,
            parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
            levels,goals

It took about 22 minutes. Its figures were not recorded in ``runs/signoff.csv``,
since the run was partial.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL npe_tile (not signed off): 19 passed; failed: gatesim, ir,
   goals; open: slack, clocks, electrical; not applicable: frozen, antenna;
   not run: bench, coverage, mutants, drc, rebuilt, faults, record

gatesim and ir failed only on their pending rows, under which nothing failed
any more: every test passes on the final netlist, and the drop is 1.61% on
VDD and 1.43% on VSS, both at ``u_evf2``. The rows are removed. goals failed
because the bench, which prints its figures, was left out. lvs, routing,
grid, macros, equiv, crossings, sdc and power passed, and ``scan_in[20]`` now
has its port buffer.

Slack by mode and corner, from the run's figures, is given in the next table.

======  ======  ============  ==========
Mode    Corner  Setup         Hold
======  ======  ============  ==========
func    SS      -161.3 ps     +5.9 ps
func    TT      +87.6 ps      -6.3 ps
func    FF      +98.7 ps      -10.6 ps
shift   SS      +3,507.2 ps   +5.9 ps
shift   TT      +3,820.5 ps   -6.3 ps
shift   FF      +4,002.4 ps   -10.6 ps
======  ======  ============  ==========

The checks still open are listed below with their figures.

=============  ==============================================================
Check          Miss
=============  ==============================================================
slack          setup -161.3 ps at func SS on 700 of 9,646 endpoints, worst
               ``u_ring.pending[10]`` to ``g_lane[2].u_write.mem_wdata[9]``
               (data path 1,004 ps, launch clock 118.9 ps after capture); the
               register read from ``u_reg`` into ``u_mem_access`` 31.1 ps
               over its 1 ns bound; hold -10.6 ps at FF on 16 endpoints, worst
               ``scan_in[18]`` to its chain's first flop, and -6.3 ps at TT
clocks         clock slew 103.1 ps at TT at ``u_transmit.pick_lane_q[0]``,
               7 of 3,787 pins; the 42 port registers of ``core_clk`` lie
               within 35.8 ps of their mean at SS
electrical     5 pins over the 0.32 ns slew limit at SS, worst 0.410 ns at
               ``hold17845/A``, a hold buffer placed on the global routes
=============  ==============================================================
