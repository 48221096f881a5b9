=========================================
Kakisa-NPE tile: release 1.2
=========================================

1. Contents
===========

Release 1.2 hands off the tile ``npe_tile`` and its hardened lane
``npe_lane`` for integration into the 24-tile chip. It replaces release 1.1,
whose layout (make-signoff-11) missed the clock insertion window. ``make
handoff`` copies or writes every view below into ``build/handoff`` from the
final databases, lists each file with its size, md5 and source in
``build/handoff/MANIFEST.txt``, and reads every view back. The views of this
release come from the routed lane and the routed top of make-signoff-12, one
``make signoff`` at commit 7999de5. ``make handoff LANE_RUN=make-signoff-12
TILE_RUN=make-signoff-12``, the last step of that ``make signoff``, wrote
them, and its read-back gave ``handoff_check: PASS``.

.. table:: Hand-off items

   ==================================  ==========================================  =============================
   Item                                Made by                                     Source
   ==================================  ==========================================  =============================
   Lane abstract (LEF)                 ``make lane-abstract``                      make-signoff-12
   Lane Liberty at SS, TT and FF       ``make lane-abstract``, one corner a        make-signoff-12
                                       session
   Lane GDS                            ``make lane-final``                         make-signoff-12
   Top GDS, lanes merged in            ``make tile-final``                         make-signoff-12
   Gate netlists of both levels        ``make lane-final``, ``make tile-final``    make-signoff-12
   SPEF of both levels, SS, TT, FF     sign-off extraction                         signoff-lane-22,
                                                                                   signoff-tile-18
   SDC of both levels, ``func`` and    ``make handoff``, from the project's        make-signoff-12
   ``shift``, one standalone file      constraints resolved on the routed
   each                                database
   Pin maps of both levels             ``make handoff``                            make-signoff-12
   Link timing sheet                   ``make link-sheet``                         make-signoff-12
   Integration notes                   from the runs named in them                 make-signoff-12,
                                                                                   signoff-lane-22,
                                                                                   signoff-tile-18
   ==================================  ==========================================  =============================

The link timing sheet is *Kakisa-NPE tile: link timing sheet*, and the
integration notes are *Kakisa-NPE tile: integration notes*. The SRAM macros
have only a typical timing view and no layout of their own, so the top GDS
holds empty cells for them, and every timing figure that rests on a macro is
an estimate. The link paths pass no macro, so the link timing sheet holds no
estimate.

2. Sign-off state
=================

Release 1.2 is signed off as a whole. Both levels give SIGNOFF PASS, and the
project's checks outside sign-off all pass on make-signoff-12.

The lane gives SIGNOFF PASS with 26 checks passed in signoff-lane-22, the
whole sign-off run of make-signoff-12's lane database. The lane's worst
slack is +39.1 ps of setup at SS and +10.9 ps of hold at FF.

The top gives SIGNOFF PASS with 28 checks passed in signoff-tile-18, the
whole sign-off run of make-signoff-12's top database, among them setup,
hold, slew, capacitance, drc, lvs, routing and IR in the ``func`` and
``shift`` modes at SS, TT and FF. Its worst slacks are given below.

.. table:: Worst slack of the top (signoff-tile-18)

   =========  ============  ============  ============
   Mode       Corner        Setup (ps)    Hold (ps)
   =========  ============  ============  ============
   ``func``   SS            +1.1          +22.4
   ``func``   TT            +96.7         +14.1
   ``func``   FF            +107.3        +4.2
   ``shift``  SS            +3,408.5      +22.4
   ``shift``  TT            +3,756.6      +14.1
   ``shift``  FF            +3,944.3      +4.2
   =========  ============  ============  ============

The project's own checks on these databases are given below.

.. table:: Own checks on make-signoff-12

   ===============  ======  ====================================================
   Check            Result  Figures
   ===============  ======  ====================================================
   Four-state       pass    21 outputs
   simulation
   Scan shift       pass    all 22 chains of the top and both lane chains,
                            0 mismatches
   SLVT share       pass    lane 4.22%, top 4.29%
   Link report      pass    every wire inside its window, spread at most
                            20.7 ps
   Flat timing      pass    setup at SS in ``func`` +41.9 ps for every
                            ``pe_clk`` and +1.1 ps for ``core_clk``, hold at
                            least +4.5 ps
   Clock insertion  pass    ``core_clk`` 571.7 to 643.1 ps from the tile pin
                            at SS, skew 71.4 ps, every ``pe_clk`` 567.9 to
                            633.9 ps, 75.2 ps across all clocks
   ===============  ======  ====================================================

3. Open items
=============

The items below stay open for 1.2.

* Setup at SS on the released top meets by 1.1 ps and hold at FF by 4.2
  ps, so any change to its placement or routing has to be judged again.
* Finding 22 of *Kakisa-NPE tile: design review* is accepted, W1 is
  measured and accepted, and W3 is listed in the link timing sheet. W2, W4
  to W7 and findings 20, 28 and 29 are closed.
* A tile abstract (LEF) and a tile timing view are not part of 1.2.
