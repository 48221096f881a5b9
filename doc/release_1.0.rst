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
release come from the routed lane of lane-07 and the routed tile of
tile-24, which is tile-22's database with its setup repaired on the routed
wires (handoff-04).

.. table:: Hand-off items

   ==================================  ==========================================  =============================
   Item                                Made by                                     Source
   ==================================  ==========================================  =============================
   Lane abstract (LEF)                 ``make lane-abstract``                      lane-07
   Lane Liberty at SS, TT and FF       ``make lane-abstract``, one corner a        lane-07
                                       session
   Lane GDS                            ``make lane-final``                         lane-07
   Top GDS, lanes merged in            ``make tile-final``                         tile-24
   Gate netlists of both levels        ``make lane-final``, ``make tile-final``    lane-07, tile-24
   SPEF of both levels, SS, TT, FF     sign-off extraction                         signoff-lane-04,
                                                                                   signoff-tile-07
   SDC of both levels, ``func`` and    ``make handoff``, from the project's        lane-07, tile-24
   ``shift``, one standalone file      constraints resolved on the routed
   each                                database
   Pin maps of both levels             ``make handoff``                            lane-07, tile-24
   Link timing sheet                   ``make link-sheet``                         tile-24
   Integration notes                   from the runs named in them                 lane-07, tile-22,
                                                                                   signoff-tile-05
   ==================================  ==========================================  =============================

The link timing sheet is *Kakisa-NPE tile: link timing sheet*, and the
integration notes are *Kakisa-NPE tile: integration notes*. The SRAM macros
have only a typical timing view and no layout of their own, so the top GDS
holds empty cells for them, and every timing figure that rests on a macro is
an estimate. The link paths pass no macro, so the link timing sheet holds no
estimate.

2. Sign-off state
=================

The release is not signed off. The lane gives SIGNOFF PASS in a whole run
and in release runs on the RTL of this release (signoff-lane-04,
signoff-lane-06), and again in the whole run of ``make signoff`` from a
clean clone and a release run on its database (signoff-lane-07,
signoff-lane-08). On that run's top (make-signoff-02), signoff's whole run
(signoff-tile-08) passes slack, with setup at SS +0.1 ps, electrical and ir,
and fails routing, since the repaired database lost its wire patches, and
lvs on 4 M2 wire ends missing from the GDS; its drc and mutant checks did
not finish. The top's last complete whole run is
tile-24's (signoff-tile-07), which gives SIGNOFF OPEN: every check passes
except the two below.

.. table:: Open sign-off checks of the top (signoff-tile-07 on tile-24)

   ===============  ==============================================================
   Check            Miss
   ===============  ==============================================================
   slack            setup -68.1 ps at ``func`` SS on 29 of 12,244 endpoints, the
                    worst in a lane's discard counter (``u_stage``); TT +91.0 and
                    FF +102.0 ps; ``shift`` and hold pass at every corner
   electrical       55 pins over the 0.32 ns slew limit at SS (worst 0.478 ns),
                    13 at TT and 4 at FF
   ===============  ==============================================================

Two of the project's own checks stay open as well (tile-24 with lane-07).
In ``make clock-insertion``, ``core_clk`` reaches its sinks 564.1 to 683.2
ps after the tile pin at SS, above the 650 ps allowed at the register
block's table read register, with 119.0 ps of skew against 100 ps, and
``u_evf7``'s read clock comes at 549.0 ps, 1 ps before the window. ``make flat-timing`` misses only on
``core_clk`` setup at SS in ``func``, by 68.1 ps, as signoff does.
The other own checks pass: four-state simulation, scan shift at both
levels, SLVT share (6.45% at the top) and the link report.

3. Open items
=============

The items below stay open for 1.0.

* The top's sign-off on make-signoff-02's database: routing (wire patches
  lost in the route repair), lvs (4 M2 wire ends missing from the GDS) and
  the checks that did not finish. Setup at SS
  meets there with no margin (+0.1 ps).
* The slew misses and the ``core_clk`` tap imbalance, which the route
  repair's design repair and tap correction fix but whose second detailed
  route takes as long as the first.
* One run of ``make signoff`` from a clean checkout from end to end, and the
  top's release run. make-signoff-01 (clean clone of commit 6cb5273) stopped
  in the top's route repair; the flow's input ledger lets it go on from
  there. tile-25 (route repair alone on tile-24: -20.9 ps at SS in its
  sessions) lost its database with the build machine before its sign-off.
* The weaknesses W5 and W6 (W1 is measured and accepted, W2 is closed by
  ``+test=credits``) and the findings 20, 22, 28 and 29 of *Kakisa-NPE tile:
  design review*.
* A tile abstract (LEF) and a tile timing view are not part of 1.0.
