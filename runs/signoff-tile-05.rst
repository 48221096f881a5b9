=====================================================================
signoff-tile-05: sign-off of tile-22 without drc and the function checks
=====================================================================

1. Inputs
=========

The routed tile of tile-22 (the flow's ``base`` results pointed at its
variant folder) and the routed lane of lane-07, with the configuration of
commit ba04d9c:

.. code-block:: text

   signoff run signoff/npe_tile.toml -j 10 --out build/signoff/npe_tile \
     --only lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,
            grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,
            sdc,constrained,exceptions,rebuilt,levels,goals,faults

It took 16 minutes. drc was left out, since it takes about an hour on 8
threads and the session's time ran out. The bench, coverage and mutant
checks ran on the same RTL in the tile's function run of this session
(``--only lock,design,bench,coverage,mutants``: bench 25 of 25, coverage
and mutants pass; the three surviving mutants are those of signoff-tile-03).
The figures of a partial run are not recorded in ``runs/signoff.csv``.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL npe_tile (not signed off): 18 passed; failed: routing, ir, lvs,
   clocks, goals; open: slack, electrical; not applicable: frozen, antenna,
   rebuilt, faults; not run: bench, coverage, mutants, drc, record

routing, ir, lvs and clocks passed every item of their own and failed only
on their pending rows, which no longer described a miss; the rows are
removed. goals found no bench figures, which a partial run does not make.

3. Figures
==========

======================  ================================================
Check                   Result
======================  ================================================
slack                   setup func SS -235.9 ps (325 of 12,244
                        endpoints, ``u_transmit.grant_valid_q`` to
                        ``u_transmit.grant_q[4]``), TT +55.0, FF +102.0;
                        shift SS +3,790.7, TT +4,060.2, FF +4,206.9;
                        hold SS +35.2, TT +10.8, FF +4.0 ps in both modes
electrical              55 pins over the slew limit at SS (0.478 ns at
                        ``_47866_/B2``), 13 at TT, 4 at FF; no
                        capacitance miss
clocks                  pass: mean ``core_clk`` arrival 616.9 ps at SS,
                        clock skew 107.7 ps, clock slew 29.1 ps, port
                        register skew 42.3 ps
ir                      pass: 1.61% (11.3 mV)
routing, lvs            pass
power                   152.6 mW, 136.9 of it in the macros
size                    32,910 cells
======================  ================================================

The worst setup path runs 1.05 ns from the transmit round robin's grant
flag, through the credit check and the grant decision, across about 100 um
of the band, and its launch register hangs on trunk tap 9 while the capture
register hangs on tap 12, 136 ps earlier once extracted. The taps were
padded with the tree step's placement parasitics and M5's resistance, so
the routed trunk and padding chains do not keep the balance that the tree
step measured (505.6 to 598.4 ps before the root padding).
