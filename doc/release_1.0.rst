=========================================
Kakisa-NPE tile: release 1.0 (draft)
=========================================

1. Contents
===========

Release 1.0 hands off the tile ``npe_tile`` and its hardened lane
``npe_lane`` for integration into the 24-tile chip. ``make handoff`` copies
or writes every view below into ``build/handoff`` from the final databases,
lists each file with its size, md5 and source in
``build/handoff/MANIFEST.txt``, and reads every view back. The current
figures come from the lane of run lane-04 and the tile of run tile-15 and
will be refreshed on the final run.

.. table:: Hand-off items

   ==================================  ==========================================  =============================
   Item                                Made by                                     Current source
   ==================================  ==========================================  =============================
   Lane abstract (LEF)                 ``make lane-abstract``                      lane-04
   Lane Liberty at SS, TT and FF       ``make lane-abstract``, one corner a        lane-04
                                       session
   Lane GDS                            ``make lane-final``                         lane-04
   Top GDS, lanes merged in            ``make tile-final``                         tile-15
   Gate netlists of both levels        ``make lane-final``, ``make tile-final``    lane-04, tile-15
   SPEF of both levels, SS, TT, FF     sign-off extraction, or ``make handoff``    signoff-lane-02,
                                       when there is none of the same database     signoff-tile-02
   SDC of both levels, ``func`` and    ``make handoff``, from the project's        lane-04, tile-15
   ``shift``, one standalone file      constraints resolved on the routed
   each                                database
   Pin maps of both levels             ``make handoff``                            lane-04, tile-15
   Link timing sheet                   ``make link-sheet``                         tile-15
   Integration notes                   from the runs named in them                 lane-04, tile-15,
                                                                                   signoff-tile-02
   ==================================  ==========================================  =============================

The link timing sheet is *Kakisa-NPE tile: link timing sheet*, and the
integration notes are *Kakisa-NPE tile: integration notes*. The SRAM macros
have only a typical timing view and no layout of their own, so the top GDS
holds empty cells for them, and every timing figure that rests on a macro is
an estimate. The link paths pass no macro, so the link timing sheet holds no
estimate.

2. Sign-off state
=================

The release is not signed off. The lane gives SIGNOFF PASS on its routed
database (signoff-lane-02). The top's sign-off run without the drc check
(signoff-tile-02 on tile-15) leaves the checks below open, as the sign-off's
pending list gives them.

.. table:: Open sign-off checks of the top (signoff-tile-02 on tile-15)

   ===============  ==============================================================
   Check            Miss
   ===============  ==============================================================
   slack            setup -161.3 ps at ``func`` SS on 700 endpoints, from the line
                    ring to the lanes' write logic; the ``ref_clk`` register read
                    31.1 ps over its 1 ns bound; hold -10.6 ps at FF on 16 scan
                    inputs and -6.3 ps at TT
   electrical       5 pins over the 0.32 ns slew limit at SS, worst 0.410 ns at a
                    hold buffer placed on the global routes
   clocks           clock slew 103.1 ps against 60 ps at TT on 7 pins of one leaf
   drc              not run on tile-15; the last whole run, signoff-tile-01 on
                    tile-14, passed it
   ===============  ==============================================================

Two of the project's own checks stay open as well (tile-15 with lane-04).
In ``make clock-insertion``, ``core_clk`` reaches ``u_bank0``'s clock pin
669.0 ps after the tile pin, above the 650 ps allowed, and the skew across
``core_clk`` and ``pe_clk`` is 114.4 ps against 100 ps. ``make flat-timing``
gives setup -161.3 ps on ``core_clk``, -31.1 ps on the register read bound
and -15.7 ps on the ``pe_clk`` domains at ``func`` SS, and hold -10.9 ps at
FF.

3. Open items
=============

The items below stay open for 1.0, as *Kakisa-NPE tile*, section "Open
items", lists them.

* Setup at SS: balance the first division of the ``core_clk`` tree, buffer
  the ring's select lines along the FIFO band, or add a register stage to the
  ring's broadcast (design review, weakness W7).
* Hold at FF, slew and the clock slew at TT: a scripted ECO on the routed
  tile, not yet written.
* The far SRAMs' clock insertion above 650 ps.
* The drc check and a whole sign-off run of the final tile, and one run of
  ``make signoff`` from a clean checkout from end to end.
* The review of the two changes to the plan by reviewers outside the design
  work, and the weaknesses W1 to W3 and W5 to W7 of *Kakisa-NPE tile: design
  review*, section 4.
* The causes of the cell counts above plan at both levels.
* A tile abstract (LEF) and a tile timing view are not part of 1.0.
