===================================
Kakisa-NPE tile: specification
===================================

1. Design
=========

Kakisa-NPE is an eight-lane spiking-neuron processing tile for a chip that
carries 24 of them. It is built in ASAP7 for a 1.0 GHz core clock at the slow
corner (SS, 0.63 V, 100 C). The tile takes spike packets from the network
router on its west link, looks each key up in a population table, streams the
key's synaptic row from four banks and writes the row's events into eight lane
FIFOs. Each lane accumulates its events into double-buffered input arrays and,
at each tick, runs a leaky integrate-and-fire (LIF) update over its neurons.
Spikes return to the top and leave as packets on the transmit link. A power
controller in each lane picks one of three performance levels at every tick
from the lane's FIFO fill and sequences the change of clock and rail.

The design has two levels. ``npe_tile`` is the top and holds all 13 SRAM
macros. ``npe_lane`` is a hardened partition, placed eight times as
``u_lane0`` to ``u_lane7`` with no parameter override. A lane does not know
its own index, so the top adds the index to outgoing keys.

The size of the design follows from the parameter ``NEURONS``, the number of
neurons per lane. It is set to the value whose synthesized lane comes nearest
to 25,000 cells within the accepted range of 48 to 80. With the input arrays
and potentials built as flops with a load enable on each word (section 3.2),
the lane synthesizes to 25,782 cells at 64 neurons, 28,043 at 72 and 30,300
at 80, about 282 cells a neuron, so 64 is built (run synth-lane-01). The first
synthesis, with a clock gate on every word, gave 17,256 cells at 64 neurons
and 19,922 at 80 (run lane-01), and 80 was built until the lane was
synthesized again. The built lane, with the snapshot fix, synthesizes to
25,896 cells (run lane-06) and the built top to 31,556 (run tile-18). The
sizes are given below, beside the specification's estimates. They are
standard cells from synthesis with the flow's settings, flat, with the lanes
and macros not counted at the top.

.. table:: Sizes

   ==========================  ==================  =====================
   Item                        Estimate            Built, synthesized
   ==========================  ==================  =====================
   ``NEURONS``                 48 to 80            64
   Cells per lane              25,000              25,896
   Cells at the top            18,000              31,556
   Cells in the tile           218,000             238,724
   SRAM macros                 13, all at the top  13, all at the top
   ==========================  ==================  =====================

The top comes within the specification's bound of 36,000 cells, but at 1.75
times the planned 18,000. It synthesized to 31,879 cells before the line buffer grew to six
lines and staging got its select stage (run synth-tile-01). The six-line
buffer and the one-hot event selects, three 24-way selects of 24 bits in each
lane, account for most of the growth (40,084 cells in run tile-16; the head
mask and registered retire of run tile-17 brought it to 38,327). The event
read now has two levels, first the line and then the event (commit d942454,
estimated to save about 1,750 cells). The top then synthesized to 31,556
cells (run tile-18), within the bound.

The top's cells by unit are given below, from a synthesis that keeps every
module (run synth-tile-01). It predates both changes above, so its line buffer
holds four lines and its staging units select in the decision cycle. Kept
apart, the units come to 35,290 cells, 3,411 more than the flat synthesis.
Most of the difference is inverters (1,853) and buffers (561) at the module
edges, which the flat synthesis merges, and 96 flops that hold the reserved
bits of the FIFO write registers, which it removes as constant.

.. table:: Cells at the top by unit, hierarchy kept

   ==============================  ===========  =========  ====================================================
   Unit                            Cells        Flops      Content
   ==============================  ===========  =========  ====================================================
   Staging, ``g_lane[i].u_stage``  8 x 1,536    8 x 59     selects of the whole line buffer in each unit: the
                                                           oldest line with work (96 event bits, 4 to 1), its
                                                           first three events (24 bits, 4 to 1, three times)
                                                           and the 64-bit word; the held event and the 32-bit
                                                           discard count
   FIFO write sides,               8 x 747      8 x 138    64-bit write register with its address, word
   ``g_lane[i].u_write``                                   pointer in binary and Gray with its output
                                                           register, read pointer synchronizer, event counts
   Receive link, ``u_rx``          3,933        676        16 x 34-bit receive FIFO (544 flops) with its write
                                                           enables and 16 to 1 read select, 36 capture flops,
                                                           pointers, synchronizers, 32-bit drop count
   Line buffer, ``u_ring``         3,852        521        4 x 4 x 24 event bits, 4 x 8 x 4 pending bits,
                                                           markers, head and count; the bank select of each
                                                           line, the lane decode of its masks, the masks'
                                                           clear from eight lanes, and 644 buffers that carry
                                                           each bit to the eight staging units
   Register block, ``u_reg``       2,820        440        register decode and read select, lane request (49
                                                           flops), the words of a memory write (128 flops) and
                                                           the 128-bit access register held for the crossing
   Memory access,                  2,452        42         read selects of a bank word and of the 16 counters
   ``u_mem_access``                                        (512 bits to 32 each), macro address selects
   Transmit, ``u_transmit``        1,208        222        eight request synchronizers and neurons, round
                                                           robin, packet build, 32-bit packet count
   Other units                     2,761        406        table lookup 889, decode 718, tick 571, streamer
                                                           194, credits 277, resets 93, top level and
                                                           wrappers 19
   Total                           35,290       3,883      flat synthesis: 31,879 cells, 3,787 flops
   ==============================  ===========  =========  ====================================================

In that synthesis the staging units and the line buffer together take 16,140
cells, against about 29,000 for the per-lane queues that they replaced
(section 3.1). Judged by each unit's flops and the selects that its RTL
implies, the cells serve their units' functions, with two exceptions. The
reserved bits of the FIFO words are constant, and the flat synthesis already
removes their flops. The register block's access register copies 96 bits of
the line or table words, which cannot change until the access ends, so only
the last word needs to be held; about 96 flops and their selects could go. The
receive link has six capture flops fewer than planned, because synthesis
removes those of the reserved bits (design review, W3).

What is seen at the ports and registers, the formats and the behaviour under
reset are specified in *Kakisa-NPE tile: interface*. This document specifies
the implementation.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The tile has the clocks below. The SDC clock names are fixed, because the
sign-off limits match on them. Every pair of clocks is asynchronous, except
``tx_clk``, which is generated from ``core_clk``.

.. table:: Clocks

   ===========================  ===============  ======  ==========  =============================================
   SDC clock                    Source           Edge    Period      Logic
   ===========================  ===============  ======  ==========  =============================================
   ``core_clk``                 ``core_clk``     north   1.0 ns      packet pipeline, streamer, crossbar,
                                                                     FIFO write sides, transmit
   ``rx_clk``                   ``rx_clk``       west    1.0 ns      receive capture, receive FIFO write side
   ``tx_clk``                   generated        west    1.0 ns      none, forwarded with transmit data
   ``pe_clk0`` to ``pe_clk7``   ``pe_clk[7:0]``  south   1.0 ns      lane logic, FIFO macro read port
   ``ref_clk``                  ``ref_clk``      south   10 ns       register port, tick, lane parameters,
                                                                     power controllers
   ===========================  ===============  ======  ==========  =============================================

Inside ``npe_lane`` the clocks are ``pe_clk`` and ``ref_clk``. The lane
clocks run at 1.0 GHz at PL3 and at 500 and 250 MHz at PL2 and PL1. Timing
is closed at 1.0 GHz only, which covers the lower levels.

2.2 Modes
---------

Timing is checked in the two modes below. Setup uncertainty is 30 ps (300 ps
on ``ref_clk``) and hold uncertainty 8 ps in both modes.

.. table:: Modes

   ===========  ==========================  ===========  ==================
   Mode         Clock periods               ``scan_en``  Resets
   ===========  ==========================  ===========  ==================
   ``func``     as in the clock table       0            as applied
   ``shift``    10 ns for every clock       1            held inactive
   ===========  ==========================  ===========  ==================

In ``shift`` the power-controller outputs are held constant (section 7), so
the shift constraints fix them by case analysis.

2.3 Resets
----------

Each clock domain has an active-low reset port, asserted asynchronously and
released through a synchronizer in its domain. What each reset does alone is
specified in *Kakisa-NPE tile: interface*, section 2. The implementation
follows these rules:

* Only the reset synchronizers have an asynchronous clear. All other flops
  take their reset synchronously from the synchronizer of their domain. This
  keeps a clear near a clock edge away from logic that must survive it.
* A crossing's reset is the OR of the raw resets of both of its domains,
  synchronized into each domain separately.
* The lane gates ``evf_rptr_gray`` and ``spk_req`` with the output of its
  reset synchronizer. They read as zero from the assertion of the reset, even
  while ``pe_clk`` is stopped.
* A lane whose ``pe_clk`` is stopped keeps its synchronizer's output low and
  takes the reset when the clock restarts.
* A clock must run for at least 8 of its cycles while its reset is
  asserted. A stopped ``pe_clk`` is the only exception.

3. Data flow and units
======================

3.1 Packet path
---------------

A packet is captured in flops beside the west pins on ``rx_clk`` and written
into a 16-entry flop FIFO, which the packet decode reads on ``core_clk``. The
decode checks the type and forms the table index from key ``[15:8]``. The
lookup reads the population table, compares the tag and computes the row's
first line as ``base + neuron * lines_per_row``. The streamer then reads one
128-bit line per cycle from the four banks and looks up the next packet while
a row streams. Each line enters a buffer of six lines that all lanes share.
A line carries one mask per lane of the words that the lane still has to
take, and leaves the buffer once every mask is clear. Each lane's staging unit
takes its events from the oldest line that holds any, pairs them into one
64-bit FIFO word per cycle and keeps at most one event waiting for a partner.

The streamer reads a line from the banks only while the lines held and the
line in flight from the banks leave a place, that is while their sum is
below six, and stalls otherwise. The buffer's count takes a line's release
one cycle late, so the streamer sees a freed place in the cycle after the
line leaves. The buffer's tail is a register of its own. Six lines let two
lanes each work through two lines of a row stored lane by lane while the
next lines arrive; with four, such rows pass about 3.4 events a cycle against
the 3.8 required.

The plan first had a 16-event queue per lane behind a crossbar. In the first
synthesis these queues alone took about 29,000 cells of the 47,600 at the top,
so the shared buffer replaced them. What the ports see is unchanged.

Staging takes two cycles, the decision and the select. In the decision
cycle, each staging unit finds the oldest line with work for its lane,
decides which events it takes, and clears their mask bits in the buffer in
the same cycle. In the select cycle, registered one-hot selects read those
events from the buffer into the lane's 64-bit write register, and an event
kept for a partner is copied into the held register. A line's place is
written again at the earliest one cycle after the line leaves, so the select
still reads its events. The read has two levels. A registered line
select, kept once for each of the four event places and gated by whether
any use picks that place, reads one line's four events (each copy drives the
24 bits of one event place in six lines); a registered 4-bit pick for each
use (first event, second event, held event) then takes one of the four.
Every event bit of the buffer has one load a lane. A k-induction proof
(``make stage-select-proof``) shows the outputs equal, in every cycle after
reset, to those of the one-level read that it replaced, which had three
24-way one-hot selects a lane and three loads a lane on every event bit.

The write register (``npe_evf_write``) is placed beside the lane's FIFO
macro (section 5.1), which stores the word in the next cycle (section 10.6).

Staging writes a lone event only when the lane's FIFO looks empty to the write
side and the event has waited 2 cycles for a partner. Otherwise the event
waits for a second event or a marker, so a lone event that finds the FIFO
not empty waits until it is empty or a partner or marker arrives. A lane FIFO
holds 128 words of two slots. A word with a lone event or a lone marker
leaves its second slot unused, and a marker takes a slot, so the FIFO holds
256 events only when every word holds a pair of events.

Each lane reads its FIFO on its ``pe_clk``, one slot per cycle, and adds
each weight into the input array of the current epoch. Spikes from the LIF
update pass through a 16-entry spike queue and a toggle handshake to the top,
where the transmit side serves the eight channels round robin and sends one
packet per credit.

3.2 Units
---------

Each unit is one module. The modules, their level and clock are given below.

.. table:: Units

   ============================  =====  =========================  ===================================================
   Module                        Level  Clock                      Function
   ============================  =====  =========================  ===================================================
   ``npe_tile_resets``           top    all top clocks             reset synchronizers, crossing resets
   ``npe_rx_link``               top    ``rx_clk``, ``core_clk``   42 capture flops, 16-entry receive FIFO
   ``npe_tx_credit``             top    ``core_clk``               transmit credit count from ``rx_credit``
   ``npe_credit_return``         top    ``core_clk``               receive credits on ``tx_credit``
   ``npe_packet_decode``         top    ``core_clk``               type check, table index, tick markers
   ``npe_pop_lookup``            top    ``core_clk``               tag compare, first line of the row, row queue
   ``npe_row_streamer``          top    ``core_clk``               one line per cycle from four banks, next lookup
                                                                   during a row
   ``npe_line_ring``             top    ``core_clk``               six-line buffer shared by the lanes, lane masks
   ``npe_lane_stage``            top    ``core_clk``               staging decision and select, event pairing and
                                                                   discards, one per lane
   ``npe_evf_flags``             top    ``core_clk``               full and empty flags beside staging, from its own
                                                                   write count and the read pointer, one per lane
   ``npe_evf_write``             top    ``core_clk``               write register, word and event write counts,
                                                                   read pointer synchronizer, Gray counts, one per lane
   ``npe_transmit``              top    ``core_clk``               spike channels round robin, packet build; each
                                                                   request and neuron is registered beside the
                                                                   round robin, and grant and pick are
                                                                   registered before the packet
   ``npe_tx_clk_fwd``            top    ``core_clk``               ``tx_clk``, inverted and delayed
   ``npe_mem_access``            top    ``core_clk``               register access to memories and core counters
   ``npe_reg_block``             top    ``ref_clk``                register decode, handshakes to ``core_clk`` and
                                                                   the lanes
   ``npe_tick_gen``              top    ``ref_clk``                tick generator, tick toggle to ``core_clk``
   ``npe_pop_mem``,              top    see section 4              macro wrappers
   ``npe_bank_mem``,
   ``npe_evf_mem``
   ``npe_lane_fifo_read``        lane   ``pe_clk``                 read pointer, prefetch, one slot per cycle
   ``npe_lane_accum``            lane   ``pe_clk``                 saturating 16-bit add, input arrays
   ``npe_lane_lif``              lane   ``pe_clk``                 one neuron per cycle over the completed array
   ``npe_lane_spike_queue``      lane   ``pe_clk``                 16-entry spike queue
   ``npe_lane_spike_channel``    lane   ``pe_clk``                 toggle handshake to the top
   ``npe_lane_counter``          lane   ``pe_clk``                 32-bit status counter with a split carry
   ``npe_lane_pe_regs``          lane   ``pe_clk``                 lane counters, ``pe_clk`` ends of the handshakes
   ``npe_lane_regs``             lane   ``ref_clk``                lane registers, status snapshots, ``ref_clk``
                                                                   ends of the handshakes
   ``npe_lane_pmc``              lane   ``ref_clk``                level choice at each tick, change sequence
   ============================  =====  =========================  ===================================================

The accumulator reads the input array in one stage and adds in the next. Its
one-cycle loop is the saturating adder, fed back through a bypass multiplexer
with its previous result when consecutive events hit one neuron. The loop
is placed beside the input arrays. The arrays and the potentials are flops
with one clock gate for each group of eight words and a load enable on each
word. The plan first gave every word its own clock gate. That made 1,920
gated clocks in the tile, and the RTL simulation of the idle tile ran at
7 us of simulated time per second against 56 us/s with groups of eight, which
put the bench runs at about 600 s against their 40 s budget.

3.3 Ticks
---------

A tick starts in the tick generator on ``ref_clk``, reaches ``core_clk``
through a toggle synchronizer and enters the packet stream as a marker behind
the packets accepted before it. The streamer writes the marker into each
lane FIFO after that lane's earlier events. On reading a marker, a lane swaps
its input arrays and starts the LIF update on the completed array, clearing
each entry as it is read. If the previous update is still running, the lane
drops the marker and counts an overrun, and the inputs of the two ticks merge.
The lane never stops reading its FIFO on an overrun, because a stalled receive
path could wait on transmit credits that wait on the receive path.

3.4 Crossings
-------------

Every crossing uses a two-flop synchronizer on a Gray count or a toggle, and
the data beside it is held until the synchronized signal qualifies it. The
crossings are listed below.

.. table:: Crossings

   ==============================  ==================================================================
   From, to                        Signals
   ==============================  ==================================================================
   ``rx_clk`` to ``core_clk``      receive FIFO write pointer and entries, credits from ``rx_credit``
   ``core_clk`` to ``rx_clk``      receive FIFO read pointer
   ``core_clk`` and ``pe_clk``     event FIFO word pointers, each way
   ``pe_clk`` to ``core_clk``      spike request toggle with the held neuron, acknowledge back
   ``ref_clk`` and ``core_clk``    tick toggle, memory access request and acknowledge with held
                                   data, key base
   ``ref_clk`` and ``pe_clk``      lane parameter load and status snapshot handshakes
   ``core_clk``, ``pe_clk`` to     event counts written and read, for the power controller
   ``ref_clk``
   ==============================  ==================================================================

The FIFO words cross inside the macro. All crossing paths are constrained by
``set_max_delay -ignore_clock_latency`` of one period of the fastest clock
(1.0 ns in ``func`` and 10 ns in ``shift``), with hold cut. No clock groups
are declared.

4. Memories
===========

The 13 macros are the platform's fake SRAMs. They are listed below.

.. table:: Macros

   ======================  ======================  =====  ==============================  ================
   Instance                Macro                   Count  Clock                           Content
   ======================  ======================  =====  ==============================  ================
   ``u_pop``               ``fakeram_256x64``      1      ``core_clk``                    population table
   ``u_bank0`` to          ``fakeram_256x128``     4      ``core_clk``                    synaptic rows
   ``u_bank3``
   ``u_evf0`` to           ``fakeregfile_128x64``  8      write ``core_clk``,             lane event FIFOs
   ``u_evf7``                                             read ``pe_clk``
   ======================  ======================  =====  ==============================  ================

Line L of the synaptic memory is in bank ``L[1:0]`` at address ``L[9:2]``,
and a row of consecutive lines reads the banks in turn. Only a typical timing
view exists for these macros. A figure that rests on them is an estimate,
and a 10% derate is applied to their access times (218 ps becomes 240 ps for
the FIFO read). Each macro sits behind a wrapper module, as its instance
``u_ram``. The project keeps a
behavioural model of each macro, because the shipped models do not match
the LEF's pins.

5. Floorplan
============

5.1 Arrangement
---------------

The lanes stand in one row along the south edge, each above its PLL,
because ``pe_clk``, the power-controller outputs and the lane scan ports leave
there. Each lane's FIFO macro stands directly north of it in R0 with its pins
facing west. The read data pins are at the macro's lower end, just above the
lane's north edge, and the read address, enable and clock are at its upper
end, where the ``pe_clk`` branch ends.

The line buffer (``u_ring``), the eight staging units
(``g_lane[i].u_stage``) and the eight FIFO write sides
(``g_lane[i].u_write``) are placed by the placer, without a region. The
buffer comes to the middle of the band's western half, the staging units
beside it, and each write side beside its own FIFO macro, as the table below
gives for the placement of run tile-22. The staging decision, which updates
the line buffer in its own cycle, therefore stays short, and the write data
cross the band from the staging unit to the write register. Each lane's
FIFO flags unit (``g_lane[i].u_flags``), which the decision reads in the
same cycle, is moved after global placement to the middle of its staging
unit's registers with its far gates (``flow/npe_tile/flags_place.tcl``),
since the placer put it beside the write side, where more of its nets run
(tile-21, tile-22 before the move).

.. table:: Placement of the buffer, staging, flags and write sides (tile-22, x in um)

   ==========================  =========  ================  =========
   Unit                        Registers  Median x          10th to 90th percentile
   ==========================  =========  ================  =========
   ``u_ring``                  790        376               333 to 409
   ``g_lane[0].u_stage``       107        320               169 to 377
   ``g_lane[0].u_flags``       24         320               319 to 322
   ``g_lane[0].u_write``       125        203               179 to 207
   ``g_lane[7].u_stage``       107        409               158 to 420
   ``g_lane[7].u_flags``       24         409               407 to 409
   ``g_lane[7].u_write``       125        743               460 to 752
   ==========================  =========  ================  =========

The staging units' lower percentile lies in the engine: the placer put
their discard counters beside the counter registers of ``u_mem_access``,
which read them, and each counter adds its staging unit's registered
discard count across the band.

Runs tile-17 and tile-18 held these registers in one region at the
band's west end, on both sides of ``u_evf0``. The placer drew about 7,000 of
their gates east past ``u_evf1``, where the macro ends the band's horizontal
layers below M6, and global routing of the placed database overflowed by
110,592 tracks there (tile-18). Without the region, global placement of the
same floorplan overflowed by 91 (tile-19).

The engine fills the west end. It holds the receive and transmit logic, the
decode, the table, the banks, the streamer and the register block. The link
flops lie in a strip against the west pins, and the register block at the
engine's south end under the ``reg_`` pins. The four banks stand in a row as
two pairs, each pair facing one logic channel. The table stands east of the
banks, mirrored so that its pins face east, toward its lookup logic and the
FIFO band. A strip 5.13 um tall along the south edge holds the port buffers,
the ``ref_clk`` trunk and the ``pe_clk`` entry buffers.

5.2 Lane outline
----------------

A lane is a rectangle on the site grid (0.054 um sites, 0.27 um rows) with
an aspect of at most 1.5 and a starting utilization of 54%. The flow's
floorplan script sets the outline from the cell area of the scan netlist. The
derivation below is that of the lane at 64 neurons (run lane-06, whose RTL
adds the snapshot fix to that of run synth-lane-01).

.. table:: Lane outline derivation

   ================================================  ===================================
   Step                                              Value
   ================================================  ===================================
   Cells after synthesis, 4,627 of them flops        25,896
   Cell area after synthesis                         3,239.8 um2
   Cell area with the scan flops (0.0729 um2 more    3,576.4 um2
   each)
   Core area needed at 54%                           6,622.9 um2
   Core width, 1,274 sites                           68.796 um
   Core height, 357 rows                             96.390 um
   Core area                                         6,631.2 um2
   Utilization                                       53.9%
   Aspect (height over width)                        1.401
   Margin around the core, 4 rows                    1.08 um on each side
   Lane outline                                      70.956 x 98.550 um, 6,993 um2
   ================================================  ===================================

The outline's 6,993 um2 stays under the limit of 7,050 um2 for a lane. The
width is rounded to whole sites, and rows are added until the core holds the
cell area at 54%. Of the 4,627 flops, the two input arrays take 2,048 (2 x 64
neurons x 16 bits) and the neuron potentials 1,024, which leaves 1,555 for
the pipeline, registers, counters and power controller. The ten flops of the
reset synchronizers stay plain flops. The lane is taller than wide because
the lanes stand side by side and a narrow lane shortens the tile. An aspect
of 1.40 leaves room for the height to grow by 7% at a fixed width before the
limit of 1.5 is reached. The lane routes on M1 to M5.

The plan's earlier outline of 67.23 x 93.15 um came from an estimate of
3,200 um2 of cells before synthesis. The lane at 80 neurons synthesized to
30,300 cells and was laid out at 76.518 x 106.380 um (run lane-04).

The lane has 183 signal pins on its north edge and 15 on its south edge. At a
pitch of 0.144 um (four M3 tracks) the north pins take about 26 um of the
69 um edge, which leaves room to group them by function.

5.3 Tile outline
----------------

The tile's width and height follow from the lane row and the bands above and
below it, as the floorplan script sets them from the lane's abstract.
Channels between lanes are 10.044 um, under the limit of 12 um. The
derivation for the lane at 64 neurons is given below.

.. table:: Tile outline derivation

   ==================================================  ===============================
   Item                                                Size
   ==================================================  ===============================
   Engine width, up to lane 0                          172 um
   Eight lanes of 70.956 um                            567.648 um
   Seven channels between lanes of 10.044 um           70.308 um
   East margin                                         6 um
   Core width, 15,111 sites                            815.994 um
   South strip                                         5.13 um
   Lane height                                         98.550 um
   FIFO band (33.6 um macro with keep-out and trunk)   42.12 um
   Core height, 540 rows                               145.800 um
   Margin around the core                              1.08 um on each side
   Tile outline                                        818.154 x 147.960 um, 121,054 um2
   ==================================================  ===============================

The outline's 121,054 um2 stays under the limit of 123,000 um2 for the tile
(run tile-16).
With the lane at 80 neurons the same derivation gave 862.650 x 155.790 um
(134,392 um2, run tile-15).

The 13 macros cover 8,570 um2. The engine holds the table (16.72 x 42 um) and
the four banks (16.72 x 84 um each), 6,320 um2 in all. The banks in a row take
66.88 um of the engine's 172 um width, and the table 16.72 um, which leaves
about 88 um for the link strip, the two bank channels and the logic
(section 5.1). The eight FIFO macros (8.36 x 33.6 um)
take 2,247 um2 in the FIFO band. The top routes on M1 to M7.

6. Clock trees
==============

Each ``core_clk`` and ``pe_clk`` sink lies 550 to 650 ps from its tile pin at
the slow corner. This gives the 600 ps insertion that matches the neighbouring
tiles and keeps the skew across the hierarchy within 100 ps. The trees are
described below.

.. table:: Clock trees

   ===============  =========================================================================
   Clock            Structure
   ===============  =========================================================================
   ``core_clk``     enters on the north edge in the middle of the tile, drops to the middle
                    of the FIFO band and runs along it both ways as a spine with 24 taps
   ``pe_clk[i]``    enters under lane i, feeds the lane's clock pin and, by a padded top
                    branch, the read clock of its FIFO macro
   ``rx_clk``       a short branch to the 42 capture flops, built to track the data paths,
                    and a separate branch for the receive FIFO write side
   ``tx_clk``       made from the ``core_clk`` leaf of the transmit flops by a wrapper of an
                    inverter and delay cells
   ``ref_clk``      a trunk along the south strip to the lanes and the register block
   ===============  =========================================================================

For each lane, the top branch to the lane's clock pin is padded so that its
delay plus the lane's internal insertion, taken from the lane's abstract,
falls in the window of 550 to 650 ps. The branch to the macro's read clock is
padded to the same window.

The ``rx_clk`` capture branch and the 42 data paths are built as a matched
set to meet the window of section 10.1. The ``tx_clk`` wrapper inverts the
clock, which puts the rising edge of ``tx_clk`` at the centre of the data
launched on the rising edge of ``core_clk``. Its delay cells match the
clock-to-output delay of the launch flops at both corners (section 10.2).

The ``core_clk`` pin stands on the north edge in the middle of the tile.
From it, a spine of ``BUFx16f`` repeaters, one every 80 um at most, drops to
the middle of the FIFO band and runs along the band both ways to the ends of
the core. Twenty-four taps stand on the spine, one in the middle of each
twenty-fourth of the tile's width, and each ``core_clk`` register hangs on
the tap of its column. The tree builder's own tree split the tile into two
halves that differed by 100 ps once routed (tile-15), and the worst setup
path spanned both halves, so the spine replaces the builder's upper levels.
With the pin at the engine's east end and eight taps (tile-19), the far east
taps came up to 660 ps after the pin and the tree under the busiest tap
spread over 106 ps; the pin in the middle halves the longest run of the
spine, and with 24 taps no tap's own tree spread over more than 31 ps on
tile-19's placement (scratch sessions of the tree step alone, SS, placement
parasitics).

The flow then builds the trees in these steps:

* The tree builder builds under the ``core_clk`` taps only, and under the
  pins of the other clocks. The SRAM clock pins and the lanes' ``pe_clk``
  pins are held out of it, because it would otherwise put all macros on one
  tree apart from the registers. Its clock wires are estimated with M5's
  resistance, which is the layer they are routed on. Its leaves hold at most
  12 sinks within 30 um, and its branches get a buffer every 60 um.
* Each ``core_clk`` SRAM clock pin (the banks, the table and the FIFO write
  clocks) hangs on the tap of its column by a chain of its own, a
  ``BUFx16f`` about every 60 um, so that the tap's padding moves the macro
  and the tap's registers alike. The FIFO read clocks are on ``pe_clk``
  (below).
* The transmit flops and the forwarding cell's inverter share one leaf
  buffer in the link strip, fed from the nearest net that feeds leaf
  buffers of ``core_clk``.
* Each buffer that the builder put under a tap is moved to the centre of
  the pins it drives, the deepest first, since the builder lays its branch
  points over the bounding box of the tap's sinks, most of which is lanes
  and macros, and left buffers in the channels up to 60 um from their loads
  (tile-19: 206.8 ps of clock slew at TT on 20 write-side registers).
* Every tap is padded by a chain of buffers to the latest tap's mean
  register arrival.
* ``core_clk`` gets a buffer chain at its root that brings the mean register
  insertion to 600 ps at SS, or none where the tree alone reaches 600 ps.
* Each ``pe_clk`` gets two buffer chains from its pin: one to the lane's pin,
  whose length is set so that the arrival there plus the lane's mean
  insertion is 600 ps, and one along the channel west of the lane to the
  FIFO macro's read clock, set to 600 ps.

Each chain is built, timed at the slow corner, and then lengthened or
shortened to the nearest stage. On the placement of run tile-15 with
estimated parasitics, the tree step measured a mean register insertion
just under 600 ps at the slow corner and added one root stage (31 ps). A
later report of the late arrivals with the constraints' derate put the
``core_clk`` registers at 644 to 667 ps (5th to 95th percentile) and all
``core_clk`` sinks at 615 to 730 ps, the latest an SRAM clock pin. The
routed figures will come from the first routed tile of the current RTL.

With the transmit flops on one leaf, the transmit wires spread by 35.0 ps at
SS on the routed tile (tile-15), inside the 40 ps allowed. The forwarded
``tx_clk`` can also be centred on its data after routing, by the link ECO
(``make tile-eco``). The flow times both corners in one session, and a
generated clock's latency then mixes them, so the tree step leaves the
forwarded clock unpadded. The ECO reads the link report of the routed tile,
one sta session a corner. It puts delay cells ahead of the port buffers of
the transmit wires that run more than 20 ps ahead of the latest one. It then
shifts the clock so that the worst setup and hold margins over both corners
are equal, by padding stages ahead of the ``tx_clk`` port buffer, or, for an
earlier clock, by taking padding off or delaying every data wire.

The lane writes its mean insertion behind each clock pin into a file beside
its views, from the routed database at the slow corner, and the top reads it
from there.

7. Scan, cells and clock gates
==============================

Scan flops replace all flops except those of the reset synchronizers. Each
chain stays within one clock domain. The chains are numbered as follows.

.. table:: Scan chains

   ==================  ==============  ======================================
   ``scan_in`` bits    Clock           Chain
   ==================  ==============  ======================================
   ``2i``              ``pe_clk[i]``   lane i logic
   ``2i+1``            ``ref_clk``     lane i registers and power controller
   16 to 19            ``core_clk``    top, four chains
   20                  ``rx_clk``      top receive side
   21                  ``ref_clk``     top register block and tick
   ==================  ==============  ======================================

In a lane the chains use ``scan_in[1:0]`` and ``scan_out[1:0]``, which the top
connects to tile bits ``2i+1:2i``. While ``scan_en`` is 1, ``pmc_clk_en`` is
forced to 1 and the rail and frequency outputs to 2 and 0. Shifting then
cannot stop a ``pe_clk`` or move a rail.

The flow replaces the flops by scan flops before the floorplan and stitches
the chains after global placement, by location. Each clock domain's flops are
cut into strips along the block's long side, one strip a chain, and each
strip is walked as a serpentine of bins about three flop pitches wide. The
scan pins of each level stand together on one edge, the lane's on its south
edge and the top's on its north edge, so a chain goes out over one half of
its strip and comes back over the other, and begins and ends near its pins. A synchronizer's first stage is never the last flop of
a chain. The output port of each chain is driven by a buffer beside its last
flop. The ASAP7 scan flop has only an inverted output, so a chain of odd
length inverts its data.

Clock gates are ICG cells with their test enable on ``scan_en``. Cells are
RVT first, with LVT and SLVT for timing repair. SLVT cells stay at or below
25% of the cells at each level.

8. Power grid
=============

The tile has one supply. Each lane routes its grid on M1 to M5, and its M5
straps are its supply pins. At the top, M6 straps cross the lanes and connect
to their M5 straps, and M7 straps run over the whole tile as its supply pins.
The tile's M5 straps, 5.4 um apart, cross the banks and the table and reach
their M4 supply pins. An event FIFO is only 8.36 um wide, so it gets M5
straps of its own, 1.08 um apart, in place of the tile's over it.
For IR analysis the M7 straps are fed where the chip's M8 straps cross them.
A VDD and VSS pair of M8 straps is taken every 40 um, at 20 and 22 um from
the south edge and every 40 um above, which gives 320 feed points on each net
(``signoff/npe_tile.sources.toml``, written by ``make power-sources``).

The static IR drop is limited to 3% per rail. Because the drops of the two
levels add, the limit is shared out as given below.

.. table:: IR drop shares

   ===========  =========  ===============
   Level        Share      At 0.63 V
   ===========  =========  ===============
   Lane         1%         6.3 mV
   Top          2%         12.6 mV
   Tile         3%         18.9 mV
   ===========  =========  ===============

The macro powers used in the analysis are estimates. They are listed below.

.. table:: Macro power (estimate)

   ========================  =====  =========  =========
   Macro                     Count  Each       Total
   ========================  =====  =========  =========
   ``fakeregfile_128x64``    8      3 mW       24 mW
   ``fakeram_256x128``       4      6 mW       24 mW
   ``fakeram_256x64``        1      4 mW       4 mW
   All macros                13                52 mW
   ========================  =====  =========  =========

At 0.63 V the macros draw about 83 mA. The standard-cell power is taken from
the activity of the workload run.

9. Power controller
===================

The controller's levels, sequence and reset behaviour are specified in
*Kakisa-NPE tile: interface*, section 8. It runs on ``ref_clk`` inside the
lane and takes the FIFO fill from the event counts written and read, each
synchronized into ``ref_clk``. The tile has no gate on ``pe_clk``. The local
PLL stops and starts the clock on ``pmc_clk_en``.

10. Budgets
===========

10.1 Receive window
-------------------

The router's launch skew and the channel take 65% of the 1,000 ps period, so
data is valid at the receive pins from 175 ps before to 175 ps after each
rising edge of ``rx_clk``. Let ``Lc`` be the ``rx_clk`` insertion to a capture
flop and ``Ld`` the delay from the data pin to the same flop. The bounds on
their difference are derived below for the scan flop at SS.

.. table:: Receive bounds

   ==============================  ========  ========
   Term                            Setup     Hold
   ==============================  ========  ========
   Half window at the pins         175 ps    175 ps
   Flop setup, hold allowance      34 ps     8 ps
   Uncertainty                     30 ps     8 ps
   Bound on ``Lc - Ld``            >= -111   <= +159
   ==============================  ========  ========

With 5% derate on both paths the bounds become ``0.95 Lc - 1.05 Ld >= -111 ps``
and ``1.05 Lc - 0.95 Ld <= 159 ps``. For a 200 ps clock branch and a 150 ps
data path, the derate takes 17.5 ps from each bound, and ``Lc - Ld`` must lie
between -93.5 and +141.5 ps. The window is centred where the clock branch
arrives 24 ps after the data, and the branch is built for that. Both bounds
must hold at SS and FF, and ``Lc - Ld`` may spread by at most 40 ps over the
42 wires (40 data lanes, ``rx_valid`` and ``rx_credit``). The hold allowance
covers the scan flop's hold time, which is at most 6.2 ps for ``SDFHx1`` in
the RVT library at SS.

10.2 Transmit window
--------------------

Data must be valid at the transmit pins from 325 ps before to 325 ps after
each rising edge of ``tx_clk``. That is 650 ps of the 1,000 ps period, and the
data may sit at most 175 ps from the centre of its eye. The data is launched
on the rising edge of ``core_clk``, and ``tx_clk`` is made from the falling
edge at the same leaf. The clock edge then lies at the centre of the eye when
both paths after the leaf are equal. The budget is shared out as below.

.. table:: Transmit budget

   ===================================================================  ========
   Term                                                                 Budget
   ===================================================================  ========
   Setup uncertainty                                                    30 ps
   Derate on the shared 600 ps tree, without common-path credit         60 ps
   Duty-cycle distortion of the tree, which moves the falling edge      20 ps
   Offset of a data path against the ``tx_clk`` path after the leaf     20 ps
   Left for derate on the unshared paths                                45 ps
   Total                                                                175 ps
   ===================================================================  ========

No common-path credit is given, because the clock is itself the data at the
receiver. The launch flop's clock-to-output delay is 96 ps at SS, against
about 15 ps for a bare inverter, so the ``tx_clk`` path carries delay cells
matched to the clock-to-output delay. The offset stays within 20 ps at SS
and at FF, which also keeps the spread across the 42 wires within 40 ps.

10.3 FIFO read across the lane boundary
---------------------------------------

Each lane reads its FIFO macro across its boundary in one ``pe_clk`` cycle of
1,000 ps at PL3. The lane launches ``evf_raddr`` and ``evf_ren`` from flops and
registers ``evf_rdata`` in its first flop. The lane keeps 350 ps from its pins
on each side, and its constraints carry 650 ps of output delay on
``evf_raddr`` and ``evf_ren`` and 650 ps of input delay on ``evf_rdata``. The
top's share is derived below.

.. table:: Top share of the FIFO read

   ============================================  =============  =============
   Term                                          Read data      Address
   ============================================  =============  =============
   Top share                                     650 ps         650 ps
   Macro access with 10% derate                  240 ps         \-
   Macro setup (typical view)                    \-             50 ps
   Setup uncertainty                             30 ps          30 ps
   Left for wire and clock skew                  380 ps         570 ps
   ============================================  =============  =============

The read data pins sit just above the lane's north edge, which keeps the
wire short. The skew term is the difference between the macro's read clock and the
lane's clock, both of which lie in the window of section 6.

10.4 Receive latency
--------------------

A packet must reach its first word in a lane FIFO at most 16 ``core_clk``
cycles after it is at the receive pins, without contention, because the chip's
tick barrier assumes it. Without contention is defined in *Kakisa-NPE tile:
interface*, section 9: the lane FIFO is empty as staging sees it, and
the streamer is idle. The built pipeline takes the cycles below, from the
``rx_clk`` edge that captures the packet to the ``core_clk`` edge at which
the macro stores the first word. The ``rx_clk`` cycles count as ``core_clk``
cycles, since both run at 1.0 GHz, and the first synchronizer stage counts as
a whole cycle, which the phase between the clocks can shorten.

.. table:: Receive latency

   ============================================  ==========  ===========
   Step                                          Pair        Lone event
   ============================================  ==========  ===========
   Receive FIFO write (``rx_clk``)               1           1
   Pointer synchronizer into ``core_clk``        2           2
   FIFO read and table read                      1           1
   Tag compare                                   1           1
   Row address (multiply and add)                1           1
   Bank read                                     1           1
   Line buffer write and lane masks              1           1
   Staging decision, which updates the buffer    1           1
   Wait of a lone event for a partner            \-          2
   Event select into the write register          1           1
   FIFO write                                    1           1
   Total                                         11          13
   ============================================  ==========  ===========

A pair of events for one lane is decided in its first staging cycle and
takes 11 cycles. A lone event into an empty FIFO waits 2 cycles for a partner
and is then written alone, which takes 13 cycles. The FIFO write cycle
carries the word from the write register beside the macro to its write pins
(section 3.1). The bench's latency run
(``+test=latency``, ``rx_latency_cycles``) sends packets whose rows give each
lane at most one event, so it measures lone events into empty FIFOs. Its
receive clock runs 0.3% faster than ``core_clk``, so its 48 packets meet
every phase between the clocks, and it measures 13 cycles at most, against
the limit of 16. The pair figure is derived, not measured.

A lone event that finds the FIFO not empty waits until it is empty or a
partner or marker arrives. This is outside the bound's conditions, and the
tick barrier still holds, because a marker takes a held event into the FIFO
ahead of itself.

10.5 Throughput
---------------

The testbench prints the figures below, which the sign-off limits hold.

.. table:: Bench figures

   ===========================  ===============  =====================================================  ==========
   Figure                       Run              Measures                                               Limit
   ===========================  ===============  =====================================================  ==========
   ``events_per_cycle``         workload         events written into lane FIFOs per ``core_clk``        >= 3.8
                                                 cycle, rows of 16 lines spread over all lanes
   ``lane_events_per_cycle``    workload         events accumulated by lane 0 per ``pe_clk`` cycle,     >= 0.98
                                                 back-to-back events to one neuron, FIFO never empty
   ``rx_latency_cycles``        latency          largest pin-to-FIFO latency, uncontended               <= 16
   ===========================  ===============  =====================================================  ==========

The streamer can deliver four events per cycle. One idle cycle between rows of
16 lines would give 4 x 16 / 17 = 3.76 events per cycle, under the limit, so
the streamer must start the next row in the cycle after the last line of the
previous one. The workload run does not print the latency.

10.6 Line buffer and FIFO band
------------------------------

Two long paths run along the band. A bank's read data reach the line
buffer from the banks' channels across the engine, about 200 um from the
farthest bank pins in the region of runs tile-16 and tile-17, and about 300
um to the buffer's place in run tile-19. The FIFO word runs along the band
from the staging unit to its write register, about 330 um for lane 7 in run
tile-19, and in the regions of tile-16 and tile-17 ran from the write
register to the macro's write pins, about 600 um. Both were budgeted below
for one ``core_clk`` cycle at SS, for the region's placement.

.. table:: Line buffer and FIFO band at SS (ps)

   ==============================================  ===============  ===============
   Term                                            Bank to buffer   Write register
                                                                    to lane 7
   ==============================================  ===============  ===============
   Clock period                                    1,000            1,000
   Setup uncertainty                               30               30
   Capture setup: ``SDFHx1``; macro write pins     43               50
   (typical view, estimate)
   Bank clock to output, 218 ps typical with 10%   240              \-
   derate (estimate)
   Write register clock to output                  \-               99
   Bank select of the line                         147              \-
   Wire at 0.74 ns/mm: 200 um, 600 um              148              444
   Lane masks and slot write                       130              \-
   FIFO write clock early: lost by setup, gained   \-               6 to 72
   by hold (tile-15 placement, estimate)
   Left for clock skew                             262              305 to 371
   ==============================================  ===============  ===============

The setup, clock-to-output and logic terms were measured on the routed tile of
run tile-15 with extracted parasitics at SS and the constraints' 5% derate.
The wire figure was measured on the same tile from the write registers'
outputs to the data pins of lane 7's FIFO macro, about 365 um with a 3x to 10x
buffer about every 110 um: 0.64 to 0.90 ns/mm over 18 bits, 0.74 at the
median. At 0.90 ns/mm the band leg still keeps 209 to 275 ps. The event
select, which on tile-15 took 270 ps behind a buffer tree that carried one
select to about 100 loads, now has a cycle of its own, driven by select
registers of which each bit has 24 loads.

The FIFO write clocks hang on their taps by chains of their own (section 6).
On the placement of run tile-15 with estimated parasitics they came 6 to 72
ps before the registers of their taps, and the taps are padded to one mean
register arrival. Capture at a macro's write pins therefore comes early
against the write register's launch. Hold at the write pins, worst at
``u_evf0`` with the shortest wire, gains that offset on top of the write
register's clock-to-output delay, against the macro's hold time and 8 ps of
uncertainty. Setup on the band leg loses the same offset, as the row above
takes. These figures are estimates from placement; the sign-off run decides
both checks.
