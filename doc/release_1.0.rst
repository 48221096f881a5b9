=========================================
Kakisa-NPE tile: release 1.0
=========================================

1. Contents
===========

Release 1.0 hands off the tile ``npe_tile`` and its hardened lane
``npe_lane`` for integration into the 24-tile chip. ``make handoff`` copies
or writes every view below into ``build/handoff`` from the final databases,
lists each file with its size, md5 and source in
``build/handoff/MANIFEST.txt``, and reads every view back. The views of this
release come from the routed lane and the routed top of make-signoff-10, one
``make signoff`` from a clean clone of commit c6b04b5. ``make handoff
LANE_RUN=make-signoff-10 TILE_RUN=make-signoff-10`` wrote them, and its
read-back gave ``handoff_check: PASS``.

.. table:: Hand-off items

   ==================================  ==========================================  =============================
   Item                                Made by                                     Source
   ==================================  ==========================================  =============================
   Lane abstract (LEF)                 ``make lane-abstract``                      make-signoff-10
   Lane Liberty at SS, TT and FF       ``make lane-abstract``, one corner a        make-signoff-10
                                       session
   Lane GDS                            ``make lane-final``                         make-signoff-10
   Top GDS, lanes merged in            ``make tile-final``                         make-signoff-10
   Gate netlists of both levels        ``make lane-final``, ``make tile-final``    make-signoff-10
   SPEF of both levels, SS, TT, FF     sign-off extraction                         signoff-lane-17,
                                                                                   signoff-tile-15
   SDC of both levels, ``func`` and    ``make handoff``, from the project's        make-signoff-10
   ``shift``, one standalone file      constraints resolved on the routed
   each                                database
   Pin maps of both levels             ``make handoff``                            make-signoff-10
   Link timing sheet                   ``make link-sheet``                         make-signoff-10
   Integration notes                   from the runs named in them                 make-signoff-10,
                                                                                   signoff-lane-17,
                                                                                   signoff-tile-15
   ==================================  ==========================================  =============================

The link timing sheet is *Kakisa-NPE tile: link timing sheet*, and the
integration notes are *Kakisa-NPE tile: integration notes*. The SRAM macros
have only a typical timing view and no layout of their own, so the top GDS
holds empty cells for them, and every timing figure that rests on a macro is
an estimate. The link paths pass no macro, so the link timing sheet holds no
estimate.

2. Sign-off state
=================

Release 1.0 is not signed off as a whole. The top's sign-off fails on one
pin over its capacitance limit, and the project's own clock insertion check
fails on make-signoff-10 (below).

The lane gives SIGNOFF PASS with 26 checks passed in signoff-lane-17, the
whole sign-off run of make-signoff-10's lane database. The lane's worst
slack is +41.7 ps of setup at SS and +11.4 ps of hold at FF.

The top gives SIGNOFF FAIL in signoff-tile-15, the whole sign-off run of
make-signoff-10's top database, on its electrical check alone. The output
``_37386_/Y`` of an ``AOI21x1`` carries 23.52 fF at TT and 24.46 fF at FF
in both modes, against its limit of 23.04 fF. The pin is listed in
``signoff/pending``. The other 27 checks pass, among them setup, hold, drc,
lvs and routing, in the ``func`` and ``shift`` modes at SS, TT and FF, and
no pin exceeds its slew limit.

.. table:: Worst slack of the top (signoff-tile-15)

   =========  ============  ============  ============
   Mode       Corner        Setup (ps)    Hold (ps)
   =========  ============  ============  ============
   ``func``   SS            +0.3          +23.2
   ``func``   TT            +85.3         +12.1
   ``func``   FF            +97.3         +3.0
   ``shift``  SS            +3,431.8      +23.2
   ``shift``  TT            +3,763.9      +12.1
   ``shift``  FF            +3,939.5      +3.0
   =========  ============  ============  ============

The project's own checks on these databases are given below.

.. table:: Own checks on make-signoff-10

   ===============  ======  ====================================================
   Check            Result  Figures
   ===============  ======  ====================================================
   Four-state       pass    21 outputs
   simulation
   Scan shift       pass    all 22 chains of the top and both lane chains,
                            0 mismatches
   SLVT share       pass    lane 2.47%, top 7.95%
   Link report      pass    every wire inside its window, spread at most
                            31.2 ps
   Flat timing      pass    setup at SS in ``func`` +51.4 ps for every
                            ``pe_clk`` and +0.3 ps for ``core_clk``, hold at
                            least +23.2 ps at SS
   Clock insertion  fail    ``core_clk`` 571.5 to 689.6 ps from the tile pin at
                            SS, skew 118.2 ps against 100, ``pe_clk7``'s
                            earliest sink at 549.1 ps, 140.5 ps across all
                            clocks
   ===============  ======  ====================================================

3. Open items
=============

The items below stay open for 1.0.

* The capacitance of ``_37386_/Y`` in signoff-tile-15, the one failure of
  the top's sign-off.
* The clock insertion window and skew of ``core_clk`` and the earliest
  ``pe_clk7`` sink, missed after three recorded attempts.
* Setup at SS on the released top meets by 0.3 ps, on the path from
  ``u_transmit.grant_lane_q[1]`` to ``u_transmit.pick_neuron_q[0]``, so any
  change to its placement or routing has to be judged again.
* Finding 28 of *Kakisa-NPE tile: design review* (the same window) and
  finding 22 (accepted); W1 is measured and accepted and W3 is listed in the
  link timing sheet. W2, W4 to W7 and findings 20 and 29 are closed.
* A tile abstract (LEF) and a tile timing view are not part of 1.0.
