=====================================================================
signoff-tile-04: tile-19 with its tap nets renamed, without drc
=====================================================================

1. Inputs
=========

The routed database of tile-19 with the eight ``core_clk`` tap nets renamed
from ``core_clk_tap_N`` to ``core_clk_tap_netN`` by an odb script in a
scratch session (``dbNet rename``, nothing else changed), written as a
variant folder of its own (``tapfix``) beside tile-19's GDS, and the routed
lane of lane-07. The run took the RTL and configuration of commit 9b5a600
from a separate checkout, so that the RTL equals that of tile-19's netlist:

.. code-block:: text

   signoff run signoff/npe_tile.toml -D variant=tapfix -j 6 --out build/signoff/npe_tile.tapfix \
     --only lock,design,gatesim,size,equiv,rtl,structure,crossings,power,ir,lvs,
            parasitics,slack,clocks,electrical,sdc,constrained,exceptions

It took about 20 minutes. It is a probe of what the name fault of
signoff-tile-03 had hidden; the renamed database is not a product of the
flow, and no figure of it is recorded in ``runs/signoff.csv``. The lock check
had nothing to compare in the separate checkout (N/A).

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL npe_tile (not signed off): 5 passed; failed: gatesim, equiv,
   rtl, structure, power, parasitics; open: crossings, ir, lvs, slack,
   clocks, electrical

The six failed checks passed every item of their own and failed only on
their pending rows, which no longer described a miss ("nothing fails under
the pending row").

3. Findings
===========

======================  ================================================
Check                   Result
======================  ================================================
rtl, structure, equiv,  pass: the renamed netlist loads; the name fault
gatesim, power,         of the tap nets was the only cause
parasitics
crossings               one crossing unlisted: ``g_lane[7].u_write.
                        shown_q[8]`` to ``u_lane7.evf_wevt_gray[8]``;
                        synthesis merged the equal top bits of the
                        binary and Gray event counts under the binary
                        register's name
ir                      VDD 2.21%, VSS 2.30% (2% allowed), worst at the
                        FIFO macros (15.5 mV at ``u_evf2``), cells
                        beside them 8 to 9 mV, median 2.2 mV
clocks                  clock slew 206.8 ps at TT on 99 pins (60
                        allowed): a tree buffer in the channel between
                        lanes 0 and 1, at y = 69.4 um, drove 20
                        write-side registers at y 105 to 124 um; port
                        register skew 97.4 ps at SS (50 allowed),
                        latest ``u_ring.event_word[92]``, a scan chain's
                        last register
electrical              14 pins over the slew limit at SS (0.558 ns), 1
                        over capacitance (30.6 fF), as in signoff-tile-03
lvs                     2 M2 wires of the database missing from the GDS:
                        both are stubs 3 nm long with no extension at
                        the end of a routed path (net ``_00699_`` at
                        80.937, 52.497 um), which the GDS writer leaves
                        out
slack                   setup func SS -259.3 ps, as in signoff-tile-03
======================  ================================================

The clock slew of signoff-tile-03 was therefore not the tap nets' partial
parasitics, as that run's record supposed, but a buffer that the tree
builder left in a lane channel. The crossing entry, the tap count, the
buffers' placement under the taps and the M7 pitch were changed for the next
tile run (commits 6efd04c and after; run record tile-21).
