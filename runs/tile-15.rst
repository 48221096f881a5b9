=====================================================================
tile-15: the tile with a tighter clock tree and repair after the tree
=====================================================================

1. Inputs
=========

The synthesis of tile-08 and the lane views of lane-04. Floorplan and
placement ran with the flow of commit 2706ecd, the clock tree step with that
of commit e359915, and global routing and everything after it with that of
commit d25f0b2. The later commits change only the steps after the ones they
ran, so the flow of commit d25f0b2 builds the same tile. ORFS steps ran on 8
threads, detailed routing on 14.

2. Changes
==========

Each change answers a miss of signoff-tile-01 on tile-14.

* The event FIFOs get M5 straps of their own at 1.08 um pitch, and the tile's
  M5 moves by two tracks off the row ends beside ``u_bank0`` (IR drop).
* Each ``scan_in`` port gets a buffer beside its pin after the chains are
  stitched (``scan_in[20]`` had none).
* The tree builder makes leaves of at most 12 sinks within 30 um and puts
  buffers every 60 um along its branches.
* The transmit flops and the forwarding cell share one leaf buffer in the
  link strip, and each SRAM clock pin gets a leaf buffer of its own.
* Setup is repaired after the tree, on every violating endpoint, with the
  transmit outputs left out of repair.
* Design rules and hold are repaired on the global routes.

The tree settings were chosen on tile-14's placement. Each was tried in a
scratch session that built the tree alone and timed it at SS with placement
parasitics. The spread of the ``core_clk`` registers' arrivals is given in
the next table.

.. table:: Tree builder settings on tile-14's placement (SS, ps)

   ==========================================  ======  ======  ======
   Settings                                    Min     Max     Spread
   ==========================================  ======  ======  ======
   stock                                       495.8   581.8   86.0
   buffers every 60 um                         460.7   547.1   86.4
   buffers every 40 um                         523.1   609.8   86.7
   leaves of 12 sinks within 30 um             526.6   597.7   71.1
   leaves of 10 sinks within 20 um             508.8   623.6   114.8
   leaves of 12 within 30 um, buffers at 60    469.5   528.2   58.7
   ==========================================  ======  ======  ======

3. Flow
=======

.. table:: Stages of tile-15

   =================  ========  ===================================================
   Stage              Time      Result
   =================  ========  ===================================================
   Floorplan          3.0 min   no PDN-0195 warning; FIFO straps in place
   Placement          29.4 min  worst setup -25.5 ps, both corners, ideal clocks
   Clock tree         39.3 min  root padded by 2 stages; setup repair 31.4 min,
                                -111.9 to -27.8 ps (29 endpoints); 1,650 hold
                                buffers
   Global route       17.3 min  no overflow; 54 buffers on 36 nets for slew,
                                336 hold buffers
   Detailed route     57 min    0 violations after 5 passes (13,369 after the
                                first), on 14 threads; no antenna violation
   Fill, report, GDS  14 min
   =================  ========  ===================================================

The clock tree step ran three times. The first build, with each SRAM's leaf
buffer at the SRAM's clock pin, stretched the parent nets by up to 130 um:
at SS with placement parasitics and the constraints' 5% late derate, the
``core_clk`` registers came at 627.2 to 725.4 ps and ``u_evf7``'s clock at
720.3 ps. It was stopped during global routing. In the second build each SRAM
buffer stands beside its parent net's driver, and the registers came at
624.5 to 706.1 ps (95% of them before 689.1 ps). The far SRAMs still come
late, since their buffers drive up to 130 um of wire: ``u_bank0`` at 717.9
ps, ``u_evf7`` at 705.8 ps, the nearer ones from 612.9 ps. The transmit
flops' leaf came at 687.7 to 695.3 ps. (The first attempt of all, in a
scratch variant, stopped when its setup repair spent its time on the
transmit outputs at -288 ps, which the repair now leaves out.)

On the global routes the platform's repair, setup included, ran for 30
minutes with the worst slack between -37 and -57 ps and no fall in the
total, both corners loaded. It was stopped, and the tile's own hook now
repairs only design rules and hold there.

At SS alone with global-route parasitics the ``core_clk`` setup slack was
-113.4 ps on 612 endpoints, with 4 pins over the slew limit, the worst at a
hold buffer's input (427.6 ps), and no hold miss.

4. Results
==========

The routed tile was judged by signoff (signoff-tile-02, without drc) and by
the project's own checks, one corner a session, from its extracted SPEF.

.. table:: tile-14 and tile-15 (SS unless marked)

   =================================  ======================  ======================
   Figure                             tile-14                 tile-15
   =================================  ======================  ======================
   Worst setup, func                  -184.7 ps, 1,050 ends   -161.3 ps, 700 ends
   Worst hold (FF)                    -23.7 ps                -10.6 ps, 16 ends
   Slew misses                        31 pins, 0.470 ns       5 pins, 0.410 ns
   ``core_clk`` insertion             588.1 to 712.4 ps       569.8 to 669.0 ps
   ``core_clk`` skew                  124.3 ps                99.2 ps
   Transmit spread (SS / FF)          62.5 / 41.7 ps          35.0 / 23.1 ps
   Receive spread (SS / FF)           19.9 / 11.5 ps          17.1 / 8.9 ps
   Worst transmit setup / hold        +74.0 / +87.9 ps        +73.6 / +160.1 ps
   Worst receive setup / hold         +143.2 / +69.6 ps       +132.7 / +80.3 ps
   SLVT share                         7.52%                   8.67%
   =================================  ======================  ======================

The worst setup path now runs from ``u_ring.pending[10]`` to
``g_lane[2].u_write.mem_wdata[9]``. Its data path takes 1,004 ps, of which
330 ps is a chain of three placement buffers that spreads one select line to
about 100 loads. Its launch clock comes 118.9 ps after its capture clock.
The two leaf buffers stand 6 um apart, at x = 380 and 375 um, beside the
tree's root (x = 399 um), but they hang on different halves of the tree. The
ring's half has the longer wires and reaches its leaf at 686 ps, while lane 2's
write logic is reached at 567 ps. The skew within ``core_clk`` is 99.2 ps,
and this path takes nearly all of it.

The latest ``core_clk`` sink is ``u_bank0``'s clock pin (669.0 ps). Its leaf
buffer stands beside its parent net's driver and drives 87 um of wire to
the pin.

.. code-block:: text

   core_clk     2682      13    569.8    607.8    669.0     99.2  FAIL
   all         42674       -    554.5        -    669.0    114.4  FAIL
   transmit slow  spread   35.0 ps (d-c 14.8 to 49.8), at most 40  PASS
   transmit fast  spread   23.1 ps (d-c 12.1 to 35.1), at most 40  PASS

The scan shift simulation of the routed tile with the routed lanes linked in
(Verilator) shifted all 22 chains without a mismatch.

5. Not done
===========

Setup repair on the global routes was given up. The tree's two halves are
not balanced against each other, and the far SRAMs' clocks are not
repeated. No ECO followed the route, so the five slew misses and the
16 hold misses remain. Signoff's drc check was not run on this tile, and
the whole run with it is still to come.
