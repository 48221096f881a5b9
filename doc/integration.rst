========================================
Kakisa-NPE tile: integration notes
========================================

1. Tile
=======

``npe_tile`` is a hard block of about 790 x 146 um (estimate, see
*Kakisa-NPE tile: specification*, section 5.3). It contains eight copies of
the hardened lane ``npe_lane`` and 13 SRAM macros, and the chip carries 24
tiles. The tile has one supply. Its ports, formats and registers are
specified in *Kakisa-NPE tile: interface*. This document gives what the chip
must provide and what it receives.

The interfaces are placed on the edges below.

.. table:: Port edges

   =====================================  ======  ====================================
   Ports                                  Edge    Placement
   =====================================  ======  ====================================
   ``rx_``, ``tx_``, ``rst_rx_n``         west    link flops in a strip at the pins
   ``core_clk``, ``rst_core_n``           north
   top scan chains (bits 16 to 21)        north
   ``ref_clk``, ``rst_ref_n``             south
   ``reg_``                               south   under the engine, at the west end
   ``pe_clk[i]``, ``rst_pe_n[i]``         south   under lane i
   ``pmc_`` bits of lane i                south   under lane i
   lane i scan chains (bits 2i, 2i+1)     south   under lane i
   =====================================  ======  ====================================

2. Clocks
=========

The tile takes the clocks below. Every pair is asynchronous except
``tx_clk``, which the tile makes from ``core_clk``.

.. table:: Clock sources

   ===============  ==================================  ============  =======================================
   Port             Source                              Frequency     Chip's duty
   ===============  ==================================  ============  =======================================
   ``core_clk``     chip PLL, the router's flit rate    1.0 GHz       matched to the neighbouring tiles
   ``pe_clk[i]``    local PLL of lane i, south          1.0 GHz,      stop and start on ``pmc_clk_en[i]``
                                                        500 MHz or    without glitches
                                                        250 MHz
   ``rx_clk``       router, forwarded with the data     1.0 GHz       window of section 4.1
   ``tx_clk``       tile output, ``core_clk`` inverted  1.0 GHz       forwarded with the data to the router
   ``ref_clk``      chip reference                      100 MHz
   ===============  ==================================  ============  =======================================

The insertion of ``core_clk`` and of each ``pe_clk`` is 550 to 650 ps from the
tile pin at the slow corner, which matches the 600 ps of the neighbouring
tiles, with at most 100 ps of skew across the hierarchy. In scan shift every
clock, including each ``pe_clk``, must run at 10 ns.

3. Resets
=========

Each domain has an active-low reset port. A reset may be asserted at any time
without regard to its clock and is released through a synchronizer inside the
tile. The chip must keep each clock running for at least 8 of its cycles while
that clock's reset is asserted. A ``pe_clk`` stopped by its power controller
is the exception. The lane holds the reset until the clock restarts and then
completes it.

Asserting ``rst_ref_n`` lowers every ``pmc_clk_en`` in its first ``ref_clk``
cycle, so every ``pe_clk`` stops. At power-on the lanes therefore complete
their reset when their power controllers restart ``pe_clk`` at PL3 after
``rst_ref_n`` is released. Each reset alone has a specified effect, so the
resets can be released in any order.

``rst_rx_n`` is the link reset and the router takes it for its end of both
directions. The router must meet these rules:

* It must leave reset within 32 cycles of the tile's release of ``rst_rx_n``.
* It must wait at least 64 cycles after its own release before it grants its
  first transmit credit on ``rx_credit``.
* It must not reset its end of the link on any other reset of the tile,
  because a core reset keeps the link's credit state.

The tile waits 64 ``core_clk`` cycles after its receive side's release
before it grants its first receive credit on ``tx_credit``.

4. Link
=======

4.1 Timing windows
------------------

Each direction has 42 wires timed together: 40 data lanes, the valid lane and
the credit wire of the opposite direction. The windows at the tile pins are
given below, at SS and at FF.

.. table:: Link windows

   ===========  ===============  ===========================================  ===================
   Direction    Clock            Data valid at the tile pins                  Spread over wires
   ===========  ===============  ===========================================  ===================
   Receive      ``rx_clk`` in    175 ps before to 175 ps after each rising    at most 40 ps
                                 edge, provided by the router
   Transmit     ``tx_clk`` out   325 ps before to 325 ps after each rising    at most 40 ps
                                 edge, provided by the tile
   ===========  ===============  ===========================================  ===================

The router's launch skew and the channel take the other 65% of the receive
period. The transmit window covers the router's capture window plus the
channel skew. The spread is the data-to-clock spread across one direction's
wires. The tile's budgets for both windows are derived in *Kakisa-NPE tile:
specification*, section 10.

4.2 Credits
-----------

The credit protocol is specified in *Kakisa-NPE tile: interface*, section 4.2.
Credits count packets, and each end starts with none after ``rst_rx_n``. The
tile grants 16 receive credits, one per cycle, and then returns one per packet
that it takes from its receive FIFO. A packet that arrives without a credit is
dropped and counted. The tile sends a packet only with a transmit credit and
holds up to 255 of them, so the router must not grant more than 255 credits
that are not yet used.

In the planned pipeline a receive credit leaves the tile about 11 cycles after
its packet reached the pins (2 cycles of capture, 3 of synchronizer, 1 of
read and the 4-cycle wait before the return, plus the output flop). With 16
credits, the link therefore runs at one packet per cycle only if the router
takes at most 5 cycles from the credit at the tile's pins to the next packet
at the tile's pins. This figure is an estimate from the planned pipeline and
has not been measured.

5. Register port
================

The register port (``reg_``) runs on ``ref_clk`` and is timed with 5.0 ns of
input and output delay. Its protocol and address map are specified in
*Kakisa-NPE tile: interface*, section 6. An access to a memory or to a
``core_clk`` counter crosses to ``core_clk``, so it waits for its
acknowledge as long as ``core_clk`` is stopped or held in reset.

6. Power-controller outputs
===========================

Each lane drives three outputs on ``ref_clk``, placed on the south edge under
the lane: ``pmc_clk_en[i]``, ``pmc_rail_sel[2i+1:2i]`` and
``pmc_freq_sel[2i+1:2i]``. They are timed with 4.5 ns of output delay, which
leaves 4.5 ns of each ``ref_clk`` cycle to the chip. The codes are given
below.

.. table:: Performance levels

   =======  ================  ================  ==============
   Level    ``pmc_rail_sel``  ``pmc_freq_sel``  ``pe_clk``
   =======  ================  ================  ==============
   PL1      0                 0                 250 MHz
   PL2      1                 1                 500 MHz
   PL3      2                 2                 1.0 GHz
   =======  ================  ================  ==============

The tile has no gate on ``pe_clk``. The local PLL of lane i must stop
``pe_clk[i]`` when ``pmc_clk_en[i]`` falls and start it when it rises, with
no glitch or shortened phase in either case. The rails are outside the tile,
and the tile does not check that a rail or frequency has settled. The step
counts in ``PMC_STEPS`` must cover the rail's settling time and the PLL's lock
time. After ``rst_ref_n`` the counts are 4 steps of 10 ns, so the PLL must
keep ``pe_clk[i]`` stopped until it has locked at the selected frequency,
even if ``pmc_clk_en[i]`` has already risen.

In the first ``ref_clk`` cycle of ``rst_ref_n`` every lane lowers
``pmc_clk_en``, and in the next cycle it selects rail 2 and frequency code 0
(250 MHz), which are safe together. While ``scan_en`` is 1, every lane drives
``pmc_clk_en`` to 1, ``pmc_rail_sel`` to 2 and ``pmc_freq_sel`` to 0.

7. Scan
=======

The tile has one scan enable, ``scan_en``, and 22 chains on ``scan_in[21:0]``
and ``scan_out[21:0]``. Each chain stays within one clock domain. The chain
numbering is given in *Kakisa-NPE tile: specification*, section 7. The lane
chains leave on the south edge under each lane and the top's chains on the
north edge.

Two modes are timed. In ``func`` every clock runs at its highest rate and
``scan_en`` is 0, which also times the capture cycle. In ``shift`` every clock
runs at 10 ns, ``scan_en`` is 1 and every reset is held inactive. The reset
synchronizers are not on any chain. The scan ports are timed with 40% of the
clock period outside the tile on each side, which is 4 ns in ``shift``.

8. Supply
=========

The tile's supply pins are its M7 straps, which run over the whole tile. For
IR analysis they are fed where the chip's M8 straps cross them, every 40 um,
and the chip's M8 straps must keep that pitch. The static drop inside the tile is
limited to 3% per rail, shared as 2% at the top and 1% in a lane. The drop in
the chip's own grid above M8 is not part of this figure.

The macro powers used for the analysis are estimates: 3 mW for each
``fakeregfile_128x64``, 6 mW for each ``fakeram_256x128`` and 4 mW for the
``fakeram_256x64``, 52 mW in all.

9. Hand-off views
=================

The hand-off views are built by the Makefile from the routed database of
each level. They are listed below with the files that hold them under
``build/flow``.

.. table:: Hand-off views

   ========================  ======================================  ======================================
   View                      ``npe_lane``                            ``npe_tile``
   ========================  ======================================  ======================================
   GDS                       ``results/.../6_final.gds``             ``results/.../6_final.gds``
   LEF abstract              ``npe_lane/views/npe_lane.lef``         not written
   Liberty timing model      ``npe_lane/views/npe_lane_{slow,        not written
                             typical,fast}.lib``
   Mean clock insertion      ``npe_lane/views/npe_lane_latency.txt``  \-
   Netlist                   ``results/.../6_final.v``               ``results/.../6_final.v``
   SPEF                      ``results/.../6_final.spef``            ``results/.../6_final.spef``
   SDC, ``func`` and         ``constraints/``                        ``constraints/``
   ``shift``
   Link timing sheet         \-                                      ``build/checks/link/link_report.txt``
   ========================  ======================================  ======================================

``make lane-abstract`` writes the lane's LEF and each timing view from the
routed database and its SPEF, one corner a session, because a session with
several corners gives the fast view the slow clock-to-output delay. The views
are written from functional constraints without port driving cells, since
``write_timing_model`` would count a driving cell into every arc. The slow
session also writes the lane's mean register insertion behind each clock pin,
which the top's ``pe_clk`` branches subtract from their 600 ps target. CI
writes the same views from the placed lane (``LANE_VIEW_STAGE=3_place``) for
the top's synthesis only.

The link timing sheet gives the window margin of each link wire at SS and at
FF, each corner from its own session, from the routed top and its SPEF.

The SRAM macros have only a typical timing view, so every timing figure that
rests on a macro (the table and bank paths and the FIFO read across the lane
boundary) is an estimate. Such figures carry a 10% derate on the macro's
access time and are marked as estimates in the views and the timing sheet.
