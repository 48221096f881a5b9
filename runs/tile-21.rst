=====================================================================
tile-21: FIFO flags unit sharing the write side's pointer (stopped)
=====================================================================

1. Inputs
=========

The tile RTL of commit ca2cc3b: a flags unit per lane (``npe_evf_flags``)
that held the FIFO's write pointer, the read pointer's synchronizer, full,
empty and accept, with the write side taking the pointer from it, and the
core counters registered at the counter read mux. The floorplan and tree
scripts of commit 6efd04c: the ``core_clk`` pin in the middle of the north
edge, 24 trunk taps, the builder's buffers moved to their loads, M7 straps
at 5.4 um. The lanes of lane-07 (routed views). ORFS in a variant folder of
its own (``t21``), synthesis and placement on 8 threads.

Before it, scratch sessions of the tree step alone ran on tile-19's
placement (``3_place.odb``), each building the tree with one setting and
timing the registers under each tap at SS with placement parasitics:

.. table:: Tree probes on tile-19's placement (spread of register arrivals under one tap, ps)

   =====================================  ==================  ==============================
   Setting                                Largest tap         Spread under one tap, worst
   =====================================  ==================  ==============================
   8 taps (tile-19)                       1,340 registers     106.6 (352.1 to 458.7)
   8 taps, builder's -balance_levels      1,340               106.6 (no change)
   16 taps                                782                 50.7
   24 taps                                566                 30.8
   24 taps, buffers moved to their loads  566                 15.1 (tap of 321 registers)
   =====================================  ==================  ==============================

With the pin at the engine's east end, the far east taps of the 24 came 633
to 661 ps after the pin before any padding, against the window's 650 ps. A
trunk repeater every 60 or 50 um made them later (678, 718 ps), one every
240 um earlier (543 ps), but leaves long unbuffered spine segments. The pin
was moved to the middle of the edge instead, which halves the longest run.

2. Results
==========

==========================  ================================================
Step                        Result
==========================  ================================================
Synthesis                   flat netlist with the flags unit
Global placement            weighted congestion 1.156; a global route of
                            its database overflowed by 318 (M4 131, M6 134,
                            M2 49), nearly all at x 340 to 380 um around
                            ``u_evf2``
Unit placement              each lane's flags unit beside its write side
                            and FIFO macro (lane 7: 743 um), its staging
                            unit near the line buffer (413 um)
Placement repair            from -230.0 ps to -75.9 ps, 25 endpoints, at
                            ``g_lane[7].u_stage.wait_q[1]``
==========================  ================================================

3. Diagnosis
============

The flags unit's pointer also addressed the write register and fed the
Gray copy that goes to the lane, and its synchronizer took the lane's read
pointer, so 23 of its nets ran to the write side and 4 to the staging unit,
and the placer put it beside the write side. The staging decision then read
full and empty from up to 330 um away again, as on tile-19. The run was
stopped after placement; the RTL of commit 6144a98 gives the write side its
own pointer back and has the flags unit count the writes itself (run
tile-22).
