=========================================
Kakisa-NPE tile: release 1.1
=========================================

1. Contents
===========

Release 1.1 hands off the tile ``npe_tile`` and its hardened lane
``npe_lane`` for integration into the 24-tile chip. It replaces release 1.0,
whose layout was of the RTL before the reset repairs of commits e344ece and
f2f6959. ``make handoff`` copies or writes every view below into
``build/handoff`` from the final databases, lists each file with its size,
md5 and source in ``build/handoff/MANIFEST.txt``, and reads every view back.
The views of this release come from the routed lane and the routed top of
make-signoff-11, one ``make signoff`` from a clean clone of commit f2f6959,
taken on in the same clone at commit 685eba5. ``make handoff
LANE_RUN=make-signoff-11 TILE_RUN=make-signoff-11``, the last step of that
``make signoff``, wrote them, and its read-back gave ``handoff_check:
PASS``.

.. table:: Hand-off items

   ==================================  ==========================================  =============================
   Item                                Made by                                     Source
   ==================================  ==========================================  =============================
   Lane abstract (LEF)                 ``make lane-abstract``                      make-signoff-11
   Lane Liberty at SS, TT and FF       ``make lane-abstract``, one corner a        make-signoff-11
                                       session
   Lane GDS                            ``make lane-final``                         make-signoff-11
   Top GDS, lanes merged in            ``make tile-final``                         make-signoff-11
   Gate netlists of both levels        ``make lane-final``, ``make tile-final``    make-signoff-11
   SPEF of both levels, SS, TT, FF     sign-off extraction                         signoff-lane-20,
                                                                                   signoff-tile-17
   SDC of both levels, ``func`` and    ``make handoff``, from the project's        make-signoff-11
   ``shift``, one standalone file      constraints resolved on the routed
   each                                database
   Pin maps of both levels             ``make handoff``                            make-signoff-11
   Link timing sheet                   ``make link-sheet``                         make-signoff-11
   Integration notes                   from the runs named in them                 make-signoff-11,
                                                                                   signoff-lane-20,
                                                                                   signoff-tile-17
   ==================================  ==========================================  =============================

The link timing sheet is *Kakisa-NPE tile: link timing sheet*, and the
integration notes are *Kakisa-NPE tile: integration notes*. The SRAM macros
have only a typical timing view and no layout of their own, so the top GDS
holds empty cells for them, and every timing figure that rests on a macro is
an estimate. The link paths pass no macro, so the link timing sheet holds no
estimate.

2. Sign-off state
=================

Release 1.1 is not signed off as a whole, because the project's own clock
insertion check fails on make-signoff-11 (below). Both levels give SIGNOFF
PASS.

The lane gives SIGNOFF PASS with 26 checks passed in signoff-lane-20, the
whole sign-off run of make-signoff-11's lane database. The lane's worst
slack is +39.1 ps of setup at SS and +10.9 ps of hold at FF.

The top gives SIGNOFF PASS with 28 checks passed in signoff-tile-17, the
whole sign-off run of make-signoff-11's top database, among them setup,
hold, slew, capacitance, drc, lvs, routing and IR in the ``func`` and
``shift`` modes at SS, TT and FF.

.. table:: Worst slack of the top (signoff-tile-17)

   =========  ============  ============  ============
   Mode       Corner        Setup (ps)    Hold (ps)
   =========  ============  ============  ============
   ``func``   SS            +7.1          +21.5
   ``func``   TT            +96.5         +14.2
   ``func``   FF            +107.3        +3.2
   ``shift``  SS            +3,407.0      +21.5
   ``shift``  TT            +3,754.9      +14.2
   ``shift``  FF            +3,942.6      +3.2
   =========  ============  ============  ============

The project's own checks on these databases are given below.

.. table:: Own checks on make-signoff-11

   ===============  ======  ====================================================
   Check            Result  Figures
   ===============  ======  ====================================================
   Four-state       pass    21 outputs
   simulation
   Scan shift       pass    all 22 chains of the top and both lane chains,
                            0 mismatches
   SLVT share       pass    lane 4.22%, top 4.35%
   Link report      pass    every wire inside its window, spread at most
                            20.8 ps
   Flat timing      pass    setup at SS in ``func`` +41.9 ps for every
                            ``pe_clk`` and +7.1 ps for ``core_clk``, hold at
                            least +4.5 ps
   Clock insertion  fail    ``core_clk`` 549.6 to 669.5 ps from the tile pin at
                            SS, skew 119.9 ps against 100, ``pe_clk7``'s
                            earliest sink at 546.9 ps, 122.6 ps across all
                            clocks
   ===============  ======  ====================================================

3. Open items
=============

The items below stay open for 1.1.

* The clock insertion window and skew of ``core_clk`` and the earliest
  ``pe_clk7`` sink, missed after three recorded attempts.
* Setup at SS on the released top meets by 7.1 ps and hold at FF by 3.2
  ps, so any change to its placement or routing has to be judged again.
* Finding 28 of *Kakisa-NPE tile: design review* (the same window) and
  finding 22 (accepted); W1 is measured and accepted and W3 is listed in the
  link timing sheet. W2, W4 to W7 and findings 20 and 29 are closed.
* A tile abstract (LEF) and a tile timing view are not part of 1.1.
