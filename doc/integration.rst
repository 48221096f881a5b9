========================================
Kakisa-NPE tile: integration notes
========================================

1. Tile
=======

``npe_tile`` is a hard block of 816.858 x 147.960 um (make-signoff-12). It
contains eight copies of the hardened lane ``npe_lane`` and 13 SRAM macros,
and the chip carries 24 tiles. The tile has one supply and routes on M1 to
M7. Its ports, formats and registers are specified in *Kakisa-NPE tile:
interface*. This document gives what the chip must provide and what it
receives. Every figure names the run it comes from.

The figures come from the final databases of make-signoff-12, one ``make
signoff`` at commit 7999de5. The flow's input ledger kept the results whose
inputs had not changed, the whole lane and the top up to its detailed route,
and the run made the top's route repair, ECO stage, final report and GDS.
The sign-off runs of these databases are signoff-lane-22 and
signoff-tile-18, and ``make handoff`` wrote the hand-off views from them in
make-signoff-12. The figures marked signoff-tile-09 were not measured again
on make-signoff-12 and belong to an earlier database.

make-signoff-12 is signed off as a whole. The lane gives SIGNOFF PASS in
signoff-lane-22 with 26 checks, and the top gives SIGNOFF PASS in
signoff-tile-18 with 28 checks. The project's checks outside sign-off all
pass on these databases, among them clock insertion (section 3.2) and flat
timing.

The SRAM macros are the platform's fake SRAMs. They have a typical timing
view only and no layout, so every figure that rests on a macro is marked as
an estimate, and the chip must merge the macros' layouts into the GDS
(section 12).

2. Pins
=======

2.1 Pin map
-----------

Every signal pin lies on the die edge, 0.270 um deep. West pins are M4
shapes of 0.270 x 0.024 um on the M4 track grid, north and south pins M3
shapes of 0.018 x 0.270 um. The pins are grouped below by interface, with the
span along the edge measured from the die's south-west corner to the pin
centres (make-signoff-12, ``npe_tile_pins.txt`` of ``make handoff``).

.. table:: Pin map of the tile (make-signoff-12)

   =======================================  =====  =====  ====  =====================  ==================================
   Pins                                     Edge   Layer  Pins  Span along the edge    Order
   =======================================  =====  =====  ====  =====================  ==================================
   ``rx_data``, ``rx_clk``, ``rx_valid``,   west   M4     43    y 12.012 to 57.372     from the south ``rx_data[0]`` to
   ``rx_credit``                                                                       ``[19]``, ``rx_clk`` at y 33.612,
                                                                                       ``rx_data[20]`` to ``[39]``,
                                                                                       ``rx_valid``, ``rx_credit``
   ``rst_rx_n``                             west   M4     1     y 60.588
   ``tx_data``, ``tx_clk``, ``tx_valid``,   west   M4     43    y 64.908 to 110.268    as receive, ``tx_clk`` at y 86.508
   ``tx_credit``
   ``rst_core_n``, ``core_clk``,            north  M3     3     x 407.853 to 409.005   in that order, ``core_clk`` at
   ``scan_en``                                                                         x 408.429, the middle of the edge
   ``scan_in[21:16]``                       north  M3     6     x 409.581 to 412.461
   ``scan_out[21:16]``                      north  M3     6     x 413.037 to 415.917
   ``reg_req``, ``reg_we``, ``reg_addr``,   south  M3     83    x 15.993 to 75.033     in that order
   ``reg_wdata``, ``reg_ack``,
   ``reg_rdata``
   ``rst_ref_n``, ``ref_clk``               south  M3     2     x 167.121, 169.137
   lane 0: ``pe_clk[0]``, ``rst_pe_n[0]``,  south  M3     11    x 206.793 to 214.857   under lane 0, each pin under
   ``pmc_`` bits, ``scan_in`` and                                                      the lane's own pin
   ``scan_out`` bits 1 and 0
   lane i, i = 1 to 7                       south  M3     11    as lane 0, 80.784 or
                                                                80.892 um further a
                                                                lane, to x 772.605 to
                                                                780.669 for lane 7
   =======================================  =====  =====  ====  =====================  ==================================

The link pins stand about 1.08 um apart, the north pins 0.576 um and the
register pins 0.72 um. Each forwarded clock sits in the middle of its 42
wires. The full list with every pin's centre is ``npe_tile_pins.txt``.

2.2 Lane pins
-------------

The lane's pins are given below for reference, from its abstract
(make-signoff-12, ``npe_lane_pins.txt``). All are M3 pins on the lane's north
and south edges.

.. table:: Pin map of the lane (make-signoff-12)

   ==============================================  =====  ====  ==================
   Pins                                            Edge   Pins  Span along the edge
   ==============================================  =====  ====  ==================
   ``evf_raddr``, ``evf_ren``, ``evf_rdata``       north  72    x 1.989 to 13.653
   ``evf_rptr_gray``, ``evf_wptr_gray``,           north  25    x 15.237 to 18.693
   ``evf_wevt_gray``
   ``spk_req``, ``spk_neuron``, ``spk_ack``        north  10    x 20.277 to 21.573
   ``tick``, ``lreg_``                             north  76    x 23.157 to 35.397
   clocks, resets, ``pmc_``, scan                  south  15    x 33.669 to 41.733
   ==============================================  =====  ====  ==================

3. Clocks
=========

3.1 Sources
-----------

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
   ``rx_clk``       router, forwarded with the data     1.0 GHz       window of section 5.1
   ``tx_clk``       tile output, ``core_clk`` inverted  1.0 GHz       forwarded with the data to the router
   ``ref_clk``      chip reference                      100 MHz
   ===============  ==================================  ============  =======================================

3.2 Insertion
-------------

The insertion of ``core_clk`` and of each ``pe_clk`` is specified as 550 to
650 ps from the tile pin at the slow corner, which matches the 600 ps of the
neighbouring tiles, with at most 100 ps of skew across the hierarchy. The
figures of the routed tile are given below, with the lane netlists and both
levels' extracted SPEF linked in. Each sink is taken midway between its
early and late arrival, with the SDC's port driving cell. The SS rows come
from ``make clock-insertion`` in make-signoff-12. The FF rows were made from
the same netlists and SPEF by ``make clock-insertion-fast``, the same script
with FF views, which reports without limits.

.. table:: Clock insertion from the tile pin (make-signoff-12, ps)

   ===========================  ======  ==============  ==============  ==============  ============
   Clock                        Corner  Min             Mean            Max             Skew
   ===========================  ======  ==============  ==============  ==============  ============
   ``core_clk``                 SS      571.7           599.2           643.1           71.4
   ``pe_clk0`` to ``pe_clk7``   SS      567.9 to 588.3  610.9 to 613.0  631.7 to 633.9  45.6 to 65.9
   all of them                  SS      567.9           \-              643.1           75.2
   ``core_clk``                 FF      307.9           341.8           383.2           75.3
   ``pe_clk0`` to ``pe_clk7``   FF      292.4 to 303.5  326.9 to 327.8  343.2 to 344.1  40.5 to 51.6
   all of them                  FF      292.4           \-              383.2           90.8
   ===========================  ======  ==============  ==============  ==============  ============

At SS every sink lies inside the window, and the skew is 71.4 ps within
``core_clk`` and 75.2 ps across the hierarchy, so the clock insertion check
of make-signoff-12 passes. Both ends of ``core_clk`` are registers. The
earliest, at 571.7 ps, are registers of the memory access block and the
receive side (``u_mem_access.counter_q[91]``,
``u_rx.drop_credit_count[27]``), and the latest, at 643.1 ps, is a write
register of lane 6 (``g_lane[6].u_write.wevt_gray[0]``). The earliest sink
of each ``pe_clk`` is the read clock of its lane's FIFO macro, and the
earliest of all clocks is that of lane 3 (``u_evf3.u_ram``). At FF the ends
of ``core_clk`` are registers again (``g_lane[4].u_stage.high_valid_q`` and
``u_transmit.key_base_q[2]``), and the earliest of all clocks is the read
clock of ``u_evf0.u_ram``. At both corners the minima of the ``pe_clk``
rows and of all clocks therefore rest on the macros' typical view and are
estimates, while the ``core_clk`` row and every maximum are register
figures. Each script lists the insertion of every sink
(``clock_insertion_sinks.txt``, ``clock_insertion_fast_sinks.txt``).

The chip's clock trees must deliver ``core_clk`` and each ``pe_clk`` to
every tile pin with the tile's mean insertion from the table counted in.
Tiles built from the same database match each other by construction.

3.3 Reference points of the port budgets
----------------------------------------

The register port, the power-controller outputs and the top's scan ports are
budgeted from the mean register arrival of their clock, which the
constraints take from the routed tree. The means at SS are given below
(make-signoff-12, from the headers of the standalone SDC written by ``make
handoff``). That SDC names the register taken as the reference.

.. table:: Mean register arrival at SS (make-signoff-12)

   ============  ========  ===========================================
   Clock         Mean      Ports budgeted from it
   ============  ========  ===========================================
   ``core_clk``  599.2 ps  ``scan_in`` and ``scan_out`` bits 16 to 19
   ``rx_clk``    176.6 ps  ``scan_in[20]``, ``scan_out[20]``
   ``ref_clk``   499.8 ps  ``reg_``, ``pmc_``, ``scan`` bits 21 and 2i+1
   ============  ========  ===========================================

The means depend on the routed tree, so the budgets must be taken from the
hand-off SDC of make-signoff-12.

The receive link is budgeted from the ``rx_clk`` pin itself (section 5.1),
and each lane's ``pe_clk`` scan bits from the arrival at the lane's clock
pin. In scan shift every clock, including each ``pe_clk``, must run at 10 ns.

4. Resets
=========

4.1 Rules
---------

Each domain has an active-low reset port. A reset may be asserted at any time
without regard to its clock and is released through a synchronizer inside the
tile. The chip must keep each clock running for at least 8 of its cycles while
that clock's reset is asserted. A ``pe_clk`` stopped by its power controller
is the exception. The lane holds the reset until the clock restarts and then
completes it. In ``func`` each reset pin is bounded by 1 ns from the pin to
its synchronizers, with hold cut; ``shift`` holds every reset inactive.

Asserting ``rst_ref_n`` lowers every ``pmc_clk_en`` in its first ``ref_clk``
cycle, so every ``pe_clk`` stops. At power-on the lanes therefore complete
their reset when their power controllers restart ``pe_clk`` at PL3 after
``rst_ref_n`` is released. Each reset alone has a specified effect, so the
resets can be released in any order.

4.2 What each reset does at the ports
-------------------------------------

The effect of each reset alone at the tile's ports is given below, from
*Kakisa-NPE tile: interface*, section 2.2.

.. table:: Each reset alone at the ports

   =================  ==============================================================
   Reset              At the ports
   =================  ==============================================================
   ``rst_rx_n``       No packet on ``rx_data`` is taken, and from the first
                      ``core_clk`` edge after the assertion ``tx_credit`` grants
                      nothing. A credit that is high at the assertion stays high
                      until that edge, and the router drops it with its own
                      reset. Packets already granted a transmit credit, at most
                      three, still leave, then ``tx_valid`` waits for new credits
                      on ``rx_credit``.
   ``rst_core_n``     ``tx_valid`` stays low. Packets keep arriving into the receive
                      FIFO under the credits already granted and are taken after
                      release, so no packet or credit is lost.
   ``rst_ref_n``      ``reg_ack`` stays low. Every ``pmc_clk_en`` falls in the first
                      ``ref_clk`` cycle, and the next cycle selects rail 2 and
                      frequency code 0. After release each lane moves to PL3 and
                      raises ``pmc_clk_en`` last.
   ``rst_pe_n[i]``    Events for lane i are discarded and counted, and lane i sends
                      no spike; the other lanes and the link keep running.
   =================  ==============================================================

4.3 Link reset
--------------

``rst_rx_n`` is the link reset, and the router takes it for its end of both
directions. The rules across the link are given below.

.. table:: Reset rules across the link

   ====================================  ==========================================================
   Rule                                  Value
   ====================================  ==========================================================
   Router's release after the tile's     within 32 cycles of the tile's release of ``rst_rx_n``
   Tile's first receive credit           64 ``core_clk`` cycles after its receive side's release,
                                         then 16 credits on ``tx_credit``, one per cycle
   Router's first transmit credit        at least 64 cycles after the router's own release
   Other tile resets                     the router must not reset its end of the link on them,
                                         because a core reset keeps the link's credit state
   Credits held after reset              none at either end
   ====================================  ==========================================================

5. Link
=======

5.1 Timing windows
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

The margin of every wire against its window at SS and FF, its data-to-clock
offset and each direction's spread are listed in *Kakisa-NPE tile: link
timing sheet*, generated from the routed tile by ``make link-sheet``. On
make-signoff-12 every timed wire is inside its window at both corners
(``make link-report``). At SS the worst receive margins are setup +135.9 ps
and hold +68.9 ps, and the worst transmit margins are setup +76.5 ps and
hold +180.4 ps. The spread is 20.7 ps on receive and 16.5 ps on transmit at
SS, and 12.4 ps and 12.3 ps at FF. No link path passes a macro, so none of
these figures is an estimate.

The reserved bits ``rx_data[37:32]`` have no capture flop, and
``tx_data[39:32]`` are driven by tie-low cells. These 14 wires have no timed
path; the sheet lists them.

5.2 Credits
-----------

The credit protocol is specified in *Kakisa-NPE tile: interface*, section 4.2.
Credits count packets, and each end starts with none after ``rst_rx_n``. The
tile grants 16 receive credits, one per cycle, and then returns one per packet
that it takes from its receive FIFO. A packet that arrives without a credit is
dropped and counted. The tile sends a packet only with a transmit credit and
holds up to 255 of them, so the router must not grant more than 255 credits
that are not yet used.

A receive credit is launched 7 to 9 ``rx_clk`` cycles after its packet,
counted from the ``rx_clk`` edge that captures the packet to the
``core_clk`` edge that launches the credit. The count is 8 at nearly every
phase, and 7 or 9 only when the two edges lie within a few ps of each other
and ``rx_clk`` runs a few ps off 1.0 GHz. The tile's bench times each credit
from the capture edge to the first ``rx_clk`` edge after the ``tx_clk`` edge
that samples it, where the router can take it, and checks it at every phase
(``+test=credits``, figures ``rx_credit_latency_min_cycles`` and
``rx_credit_latency_max_cycles``, 8 and 9 in signoff-tile-18). With 16
credits the link runs at one packet per cycle while the router takes at most
7 cycles from the credit at the tile's pins to the next packet at the tile's
pins. The bench checks exactly
1.000 packets a cycle with a router loop of 5 cycles; probe runs of the same
case outside the bench gave 1.000 at 7 cycles and 0.969 at 8. These figures
come from the RTL in zero-delay simulation.

6. Register port
================

The register port (``reg_``) runs on ``ref_clk`` and is timed with 5.0 ns of
input and output delay from the mean ``ref_clk`` register arrival (section
3.3). Its protocol and address map are specified in *Kakisa-NPE tile:
interface*, section 6. An access to a memory or to a ``core_clk`` counter
crosses to ``core_clk``, so it waits for its acknowledge as long as
``core_clk`` is stopped or held in reset. A ``TICK_NOW`` write waits while
``rst_core_n`` is asserted and for two ``ref_clk`` cycles after its release
(*Kakisa-NPE tile: interface*, section 2.2).

7. Power-controller outputs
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
(250 MHz), which are safe together. At the first assertion after power-up,
rail and frequency may change in its first cycle. While ``scan_en`` is 1,
every lane drives ``pmc_clk_en`` to 1, ``pmc_rail_sel`` to 2 and
``pmc_freq_sel`` to 0.

8. Scan
=======

The tile has one scan enable, ``scan_en``, and 22 chains on ``scan_in[21:0]``
and ``scan_out[21:0]``. Each chain stays within one clock domain. The chains
are given below with their lengths in the routed tile (make-signoff-12). In
that run ``make scan-shift-tile`` shifted all 22 chains of the routed tile
with the routed lanes through without a mismatch.

.. table:: Scan chains (make-signoff-12)

   ==================  =================  ======  ======  ===========
   ``scan_in`` bits    Shift clock        Length  Edge    Inverts
   ==================  =================  ======  ======  ===========
   ``2i``, i = 0..7    ``pe_clk[i]``      4,197   south   yes
   ``2i+1``            ``ref_clk``        420     south   no
   16, 17, 18          ``core_clk``       987     north   yes
   19                  ``core_clk``       985     north   yes
   20                  ``rx_clk``         613     north   yes
   21                  ``ref_clk``        499     north   yes
   ==================  =================  ======  ======  ===========

The platform's scan flop has only an inverted output, so a chain of odd
length delivers its data inverted (*Kakisa-NPE tile: specification*,
section 7). Lane chains leave on the south edge under each lane, the top's
chains on the north edge.

Two modes are timed. In ``func`` every clock runs at its highest rate and
``scan_en`` is 0, which also times the capture cycle. In ``shift`` every clock
runs at 10 ns, ``scan_en`` is 1 and every reset is held inactive. The reset
synchronizers are not on any chain. The scan ports are timed with 40% of the
clock period outside the tile on each side, which is 4 ns in ``shift``. While
``scan_en`` is 1 the power-controller outputs hold ``pe_clk`` running, and
every other output carries chain contents. The tile must be reset with
``scan_en`` at 0 after shifting, before the link or the register port is
used.

9. Supply
=========

9.1 Grid
--------

The tile has one supply, VDD and VSS. Its supply pins are its M7 straps,
which run over the whole height of the tile. The grid's layers are given
below (make-signoff-12, read from the final DEF of the top and of the lane).

.. table:: Power grid layers

   ========  ==============  =====================================================
   Layer     Level           Straps
   ========  ==============  =====================================================
   M1, M2    top and lane    rails on every row, 0.018 um wide, 0.54 um pitch
   M5        lane            straps 0.12 um wide at 5.4 um pitch, the lane's
                             supply pins
   M5        top             straps 0.12 um wide at 5.4 um pitch over the banks
                             and the table, at 1.08 um over each FIFO macro
   M6        top             straps 0.288 um wide at 5.4 um pitch, crossing the
                             lanes' M5 pins
   M7        top             straps 0.544 um wide, VSS and VDD 0.64 um apart,
                             a pair every 5.4 um, the tile's supply pins
   ========  ==============  =====================================================

9.2 Chip straps and IR drop
---------------------------

For IR analysis the M7 straps are fed where the chip's M8 straps cross them.
The analysis takes a VDD and VSS pair of M8 straps every 40 um: VDD at y = 20,
60, 100 and 140 um and VSS at y = 22, 62, 102 and 142 um from the tile's
south edge. With 151 M7 straps of each net that gives 604 feed points a net.
The chip's M8 straps must keep that pitch and cross every M7 strap. The
static drop inside the tile is limited to 3% per rail, shared as 2% at the top
and 1% in a lane. The drop in the chip's own grid above M8 is not part of
this figure.

.. table:: Static IR drop

   =============  ===========================  ======  ================
   Level          Drop                         Limit   Run
   =============  ===========================  ======  ================
   Lane           0.27% VDD, 0.23% VSS         1%      signoff-lane-22
   Top            1.50% VDD (10.5 mV) and      2%      signoff-tile-18
                  1.58% VSS (11.1 mV), both
                  at ``u_evf2.u_ram``
   =============  ===========================  ======  ================

The analysis of signoff-tile-18 takes each instance's power from the
sign-off's power run (the workload at TT, 153.0 mW in all, 137.1 mW of it
in the macros), with each lane at 3.39 mW. The split over the macros is
signoff-tile-09's and was not read again from make-signoff-12. There the 13
macros drew 109.9 mW: 8.5 mW for
each ``fakeregfile_128x64``, 8.8 mW for each ``fakeram_256x128`` and 6.8 mW
for the ``fakeram_256x64``. The macro powers rest on their typical views and
are estimates.

10. Lane abstract
=================

10.1 Abstract
-------------

The lane's abstract is a BLOCK of 70.794 x 98.550 um with 198 signal pins on
M3 and its VDD and VSS pins on M5 (make-signoff-12, ``make
lane-abstract``). It obstructs M1 to M5 over its whole height and over the
width of its core, from x 1.080 to 69.714 um, so the top routes over a lane
on M6 and M7 only.
In the tile each lane stands with the halo given in section 11.

10.2 Timing views
-----------------

The lane has a Liberty view at SS, TT and FF, each written from the routed
lane and its SPEF in its own session. The arcs are given below by port
group, each the worst over the group's bits, with the clock-to-output delay
at 10 fF (make-signoff-12, ``npe_lane_timing.txt`` of ``make handoff``).
The lane holds no macro, so no arc
of its views is an estimate. A negative setup is a path from the pin that is
shorter than the clock's insertion behind it.

.. table:: Lane timing views by port group (make-signoff-12, ps)

   ============================  =======  ===============  ======  ======  ======
   Ports                         Clock    Figure           SS      TT      FF
   ============================  =======  ===============  ======  ======  ======
   ``evf_raddr``, ``evf_ren``    pe_clk   clock to output  446.9   316.5   242.7
   ``evf_rdata``                 pe_clk   setup            -165.2  -128.3  -103.6
   ``evf_rdata``                 pe_clk   hold             239.4   182.9   148.2
   ``evf_rptr_gray``             pe_clk   clock to output  507.8   361.6   279.2
   ``spk_req``, ``spk_neuron``   pe_clk   clock to output  506.7   360.9   278.7
   ``lreg_`` inputs, ``tick``    ref_clk  setup            602.8   423.7   331.6
   ``lreg_`` inputs, ``tick``    ref_clk  hold             55.9    52.7    50.1
   ``lreg_ack``, ``lreg_rdata``  ref_clk  clock to output  321.3   228.0   173.4
   ``pmc_`` outputs              ref_clk  clock to output  421.1   297.2   226.0
   ``pe_clk`` pin                \-       insertion, min   226.6   165.0   129.8
   ``pe_clk`` pin                \-       insertion, max   320.3   225.7   174.4
   ``ref_clk`` pin               \-       insertion, min   125.4   95.2    77.3
   ``ref_clk`` pin               \-       insertion, max   161.8   119.7   96.2
   ============================  =======  ===============  ======  ======  ======

The lane's mean register insertion behind its pins, written beside the views
for the top's clock tree, is 252.7 ps for ``pe_clk`` and 135.7 ps for
``ref_clk`` at SS (make-signoff-12, ``npe_lane_latency.txt``), taken
without a driving cell at the pin. The crossing inputs (``evf_wptr_gray``,
``evf_wevt_gray``, ``spk_ack``) and the resets are bounded by
``set_max_delay`` in the lane's constraints, not by the setup arcs. The
FIFO read across the lane boundary depends on the FIFO macro's typical view:
the lane keeps 350 ps of the 1 ns cycle on each side, and the top's 650
ps, which covers the macro's derated 240 ps access, is an estimate
(*Kakisa-NPE tile: specification*, section 10.3). At sign-off the lane meets
setup by +39.1 ps at SS and hold by +10.9 ps at FF (signoff-lane-22).

11. Keep-outs and blockages
===========================

The chip must treat the tile as blocked on M1 to M7 over its whole outline:
the tile's signal wires use M2 to M7 and its M7 straps cover it. The chip may
route over the tile on M8 and above only, and its M8 straps must follow
section 9.2. The pins reach the die edge, and the chip's wires
must meet them on the pin's layer at the edge. Inside the tile, each lane has
a 1 um halo and each SRAM a 2 um halo, and a soft placement blockage of 4 um
runs along each SRAM's pin edge (make-signoff-12, read from the final
DEF). These are internal to the tile and need nothing from the chip.

12. Hand-off views
==================

``make handoff`` copies or writes the views below into ``build/handoff``
from the final databases, lists each file with its size, md5 and source in
``build/handoff/MANIFEST.txt`` and reads every view back: the LEF in
OpenROAD, the GDS in KLayout, the Liberty views in OpenROAD and OpenSTA, the
netlists, SPEF and SDC in OpenSTA.
It rebuilds no database. The views are listed below.

.. table:: Hand-off views

   ========================  ======================================  ======================================
   View                      ``npe_lane/``                           ``npe_tile/``
   ========================  ======================================  ======================================
   GDS                       ``npe_lane.gds``                        ``npe_tile.gds``, lanes merged in
   LEF abstract              ``npe_lane.lef``                        not written
   Liberty timing model      ``npe_lane_{slow,typical,fast}.lib``    not written
   Mean clock insertion      ``npe_lane_latency.txt``                \-
   Netlist                   ``npe_lane.v``                          ``npe_tile.v``
   SPEF, SS, TT and FF       ``npe_lane_{SS,TT,FF}.spef``            ``npe_tile_{SS,TT,FF}.spef``
   SDC, ``func`` and         ``npe_lane.{func,shift}.sdc``           ``npe_tile.{func,shift}.sdc``
   ``shift``
   Pin map                   ``npe_lane_pins.txt``                   ``npe_tile_pins.txt``
   Timing by port group      ``npe_lane_timing.txt``                 \-
   Link timing sheet         \-                                      *Kakisa-NPE tile: link timing sheet*
   ========================  ======================================  ======================================

``make lane-abstract`` writes the lane's LEF and each timing view from the
routed database and its SPEF, one corner a session, because a session with
several corners gives the fast view the slow clock-to-output delay. The views
are written from functional constraints without port driving cells, since
``write_timing_model`` would count a driving cell into every arc. ``make
handoff`` refuses lane views that were not written from the lane database it
hands off.

The SPEF of each level is the sign-off run's extraction when that run read
the same database, and otherwise an extraction of the database by ``make
handoff``. In make-signoff-12 both levels take the extraction of their
sign-off runs, signoff-tile-18 and signoff-lane-22. The platform's
extraction rules hold one process corner, so the SS, TT and FF files are one
extraction. ``MANIFEST.txt`` of make-signoff-12 gives the same md5 for the
three files of each level (``0927bf13...`` for the top and ``a80fddf2...``
for the lane). Each differs from the flow's final SPEF, which ``make
clock-insertion`` and ``make link-report`` read, only in its date line.
Each SDC is the project's constraints of that level and mode with the
sourced files and the port references resolved on the routed database, as
one plain file. On make-signoff-12 each gives the same worst slack at SS as
the project's constraints. At SS the top's ``func`` SDC gives setup +1.09
ps and hold +22.44 ps, and the lane's gives +39.05 ps and +41.72 ps.

The top GDS holds the lanes' layout and empty cells for the SRAM macros
(``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_128x64``), which
have no layout in the platform. The chip must merge the macros' layouts
before its own checks.
