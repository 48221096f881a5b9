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
release come from the routed lane and the routed top of make-signoff-09, one
``make signoff`` from a clean clone of commit eacabf3. ``make handoff
LANE_RUN=make-signoff-09 TILE_RUN=make-signoff-09`` wrote them, and its
read-back gave ``handoff_check: PASS``.

.. table:: Hand-off items

   ==================================  ==========================================  =============================
   Item                                Made by                                     Source
   ==================================  ==========================================  =============================
   Lane abstract (LEF)                 ``make lane-abstract``                      make-signoff-09
   Lane Liberty at SS, TT and FF       ``make lane-abstract``, one corner a        make-signoff-09
                                       session
   Lane GDS                            ``make lane-final``                         make-signoff-09
   Top GDS, lanes merged in            ``make tile-final``                         make-signoff-09
   Gate netlists of both levels        ``make lane-final``, ``make tile-final``    make-signoff-09
   SPEF of both levels, SS, TT, FF     sign-off extraction                         signoff-lane-16,
                                                                                   signoff-tile-13
   SDC of both levels, ``func`` and    ``make handoff``, from the project's        make-signoff-09
   ``shift``, one standalone file      constraints resolved on the routed
   each                                database
   Pin maps of both levels             ``make handoff``                            make-signoff-09
   Link timing sheet                   ``make link-sheet``                         make-signoff-09
   Integration notes                   from the runs named in them                 make-signoff-09,
                                                                                   signoff-lane-16,
                                                                                   signoff-tile-13
   ==================================  ==========================================  =============================

The link timing sheet is *Kakisa-NPE tile: link timing sheet*, and the
integration notes are *Kakisa-NPE tile: integration notes*. The SRAM macros
have only a typical timing view and no layout of their own, so the top GDS
holds empty cells for them, and every timing figure that rests on a macro is
an estimate. The link paths pass no macro, so the link timing sheet holds no
estimate.

2. Sign-off state
=================

Release 1.0 is not signed off as a whole, because two of the project's own
checks fail on make-signoff-09 (flat timing and clock insertion, below).

The lane gives SIGNOFF PASS with 26 checks passed in signoff-lane-16, a
whole sign-off run of make-signoff-09's lane database with the bench and
sign-off configuration of commit 668dbc5, which changes no RTL, constraint
or flow. The lane's first whole run, signoff-lane-15, failed on the earlier
bench and on one crossing that was not listed. The lane's worst slack is
+55.5 ps of setup at SS and +12.0 ps of hold at FF.

The top gives SIGNOFF PASS with 28 checks passed in signoff-tile-14, a
second whole run of the top's database after the top's slew row was removed
from ``signoff/pending``. Setup, hold, slew, drc, lvs and routing are among
them, in the ``func`` and ``shift`` modes at SS, TT and FF. The first whole
run, signoff-tile-13, gave SIGNOFF FAIL on the electrical check alone,
because ``signoff/pending`` still held that row while nothing failed under
it. Both runs give the same slack and IR figures.

.. table:: Worst slack of the top (signoff-tile-14)

   =========  ============  ============  ============
   Mode       Corner        Setup (ps)    Hold (ps)
   =========  ============  ============  ============
   ``func``   SS            +5.6          +14.0
   ``func``   TT            +92.7         +11.2
   ``func``   FF            +104.0        +4.6
   ``shift``  SS            +3,455.7      +14.0
   ``shift``  TT            +3,785.6      +11.2
   ``shift``  FF            +3,961.4      +4.6
   =========  ============  ============  ============

The project's own checks on these databases are given below.

.. table:: Own checks on make-signoff-09

   ===============  ======  ====================================================
   Check            Result  Figures
   ===============  ======  ====================================================
   Four-state       pass    21 outputs
   simulation
   Scan shift       pass    all 22 chains of the top and both lane chains,
                            0 mismatches
   SLVT share       pass    lane 2.42%, top 7.69%
   Link report      pass    every wire inside its window, spread at most
                            21.5 ps
   Flat timing      fail    ``pe_clk`` setup -5.0 to -5.7 ps at SS in ``func``
                            in all eight lanes, from each lane's last scan
                            flop to the tile's ``scan_out`` ports
   Clock insertion  fail    ``core_clk`` 561.8 to 689.4 ps from the tile pin at
                            SS, skew 127.6 ps against 100, ``pe_clk7``'s
                            earliest sink at 549.0 ps, 140.4 ps across all
                            clocks
   ===============  ======  ====================================================

3. Open items
=============

The items below stay open for 1.0.

* Flat timing fails on make-signoff-09: ``pe_clk`` setup misses by 5.0 to
  5.7 ps at SS in ``func`` in every lane, with the lane netlists linked into
  the top. The cause has not been investigated.
* The clock insertion window and skew of ``core_clk`` (561.8 to 689.4 ps,
  skew 127.6 ps) and the earliest ``pe_clk7`` sink (549.0 ps), missed after
  three recorded attempts.
* Setup at SS on the released top meets by 5.6 ps, so any change to its
  placement or routing has to be judged again.
* Finding 28 of *Kakisa-NPE tile: design review* (the same window) and
  finding 22 (accepted); W1 is measured and accepted and W3 is listed in the
  link timing sheet. W2, W4 to W7 and findings 20 and 29 are closed.
* A tile abstract (LEF) and a tile timing view are not part of 1.0.
