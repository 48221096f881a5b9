===============================
Kakisa-NPE tile: interface
===============================

1. Overview
===========

The tile ``npe_tile`` takes spike packets from the router on its west link,
looks each key up in a population table, streams the key's synaptic row from
four banks and writes the row's events into eight lane FIFOs. Each lane
(``npe_lane``, instances ``u_lane0`` to ``u_lane7``) accumulates its events
into double-buffered input arrays and runs a leaky integrate-and-fire (LIF)
update over its neurons at every tick. Spikes leave the tile as packets on the
transmit link. A power controller in each lane picks one of three performance
levels at every tick from the lane's FIFO fill.

The lane size parameter is ``NEURONS`` (neurons per lane, accepted 48 to
80). The design is built with 64, which ``TILE_CONFIG`` reports.

2. Clocks and resets
====================

The tile has the clocks below. Every pair is asynchronous except ``tx_clk``,
which is ``core_clk`` inverted and forwarded.

.. table:: Clocks

   ===============  =========  ========================================================
   Port             Period     Logic
   ===============  =========  ========================================================
   ``core_clk``     1.0 ns     packet pipeline, streamer, crossbar, FIFO write sides,
                               transmit
   ``rx_clk``       1.0 ns     receive capture, receive FIFO write side
   ``tx_clk``       1.0 ns     output only: ``core_clk`` inverted
   ``pe_clk[i]``    1.0 ns     lane i logic and its FIFO macro's read port; 2.0 ns at
                               PL2 and 4.0 ns at PL1
   ``ref_clk``      10 ns      register port, tick, lane parameters, power controllers
   ===============  =========  ========================================================

Each clock domain has an active-low reset port. A reset is asserted
asynchronously and released through a two-flop synchronizer in each domain
that it touches. All other flops take the synchronized reset synchronously, so
a reset takes effect at the first clock edge after assertion and a flop that
survives a reset never sees an asynchronous clear. A clock must run for at
least 8 of its cycles while its reset is asserted. A ``pe_clk`` that is
stopped by its power controller takes a pending reset when it restarts,
because the synchronizer holds the reset until it has been clocked.

.. table:: Resets

   ================  ==========  ===========================================================
   Port              Edge        Domain
   ================  ==========  ===========================================================
   ``rst_core_n``    north       ``core_clk``
   ``rst_rx_n``      west        link: ``rx_clk`` and the link state in ``core_clk``
   ``rst_ref_n``     south       ``ref_clk``
   ``rst_pe_n[i]``   south       ``pe_clk[i]``
   ================  ==========  ===========================================================

2.1 Crossings under reset
-------------------------

A crossing between two domains is reset as one piece. Both of its ends are
held in reset while either domain's reset is asserted, and each end is
released by its own synchronizer. The crossings and their resets are listed
below.

.. table:: Crossing resets

   =============================================  ===========================================
   Crossing                                       Reset by
   =============================================  ===========================================
   receive FIFO, ``rx_credit`` count, credit      ``rst_rx_n`` alone
   return, transmit credit count
   lane i event FIFO pointers and event counts    ``rst_core_n`` or ``rst_pe_n[i]``
   lane i spike channel                           ``rst_core_n`` or ``rst_pe_n[i]``
   tick, memory access and key base handshakes    ``rst_ref_n`` or ``rst_core_n``
   lane i parameter and snapshot handshakes       ``rst_ref_n`` or ``rst_pe_n[i]``
   lane i event counts at the power controller    ``rst_ref_n`` (receiving flops only)
   =============================================  ===========================================

While a lane's read side is in reset, ``evf_rptr_gray`` and ``spk_req`` read
as zero at the lane's pins from the moment a reset is asserted, whether or not
``pe_clk`` runs, so that the write side in ``core_clk`` never samples a stale
pointer of a lane whose clock is stopped.

2.2 What each reset does alone
------------------------------

``rst_rx_n`` is the link reset. The router resets its end of both directions
with it. It empties the receive FIFO, clears both credit counts and the credit
return, and clears the counters ``RX_DROP_CREDIT`` and ``TX_CREDITS``. Packets
in the receive FIFO are lost. From the moment of assertion the receive FIFO
offers no packet, so a packet being taken from it is either processed whole
or lost, and no other key is processed. Packets granted a transmit credit up
to the first ``core_clk`` edge after the assertion, at most three, are still
sent, at that edge and the two after it. The transmit side then waits for
new credits.

``rst_core_n`` stops the packet pipeline, the streamer, the crossbar and the
transmit side, empties the line buffer, staging and all eight lane FIFOs, and
clears the core-side counters other than those of the link. Packets wait in
the receive FIFO and are taken after release, so no packet or credit is lost.
Events already in lane FIFOs are dropped. A memory access that has reached the
``core_clk`` side is dropped there, and the register block sends it again
after release. The key base is sent again from ``ref_clk`` after release, and
the transmit side sends no spike before the key base has arrived. Spikes
that have left a lane's spike queue but not the tile are lost, and
``LANE_SPIKES`` counts them. The rest of the queue is sent after release.

From the assertion of ``rst_core_n`` or ``rst_ref_n`` to the second
``ref_clk`` edge after both are released, the tick crossing is in reset and
no tick is issued. A periodic tick due in that time is skipped:
``TICK_COUNT`` does not count it, the lanes do not see it, and the next one
comes a ``TICK_PERIOD`` later. A ``TICK_NOW`` write is not acknowledged
until the crossing has left reset, and it then issues its tick, so every
acknowledged ``TICK_NOW`` write makes a marker.

``rst_ref_n`` resets the register block, the tick generator, every lane's
registers and every power controller. Lane parameters and the key base return
to their reset values. Each lane loads its parameters again once ``pe_clk``
runs, and its first LIF update after the reset waits for that load, also
when its power controller keeps ``pe_clk`` stopped through the whole reset.
``reg_ack`` stays low while it is asserted. The power controllers follow the reset sequence of section 8.3.
Spikes granted by the transmit side up to the first ``core_clk`` edge after
the assertion, at most three, are still sent, with the key base that they
were granted under. The transmit side then sends no spike until the key base
has arrived again after release.

``rst_pe_n[i]`` resets lane i: its FIFO read side, the top's write side for
its FIFO, its event counts, its spike channel at both ends, its neuron state,
which sets every potential to 0, its input arrays and its ``pe_clk``
counters. The other lanes keep running. After release the lane loads every
parameter again before its first LIF update, also when its power controller
keeps ``pe_clk`` stopped through the whole reset. The load and the update
then wait until ``pe_clk`` runs. A spike of lane i that waits at the top when
the reset is asserted is sent with its own neuron if the round robin grants
it at the first ``core_clk`` edge of the reset, and is lost otherwise.

From the first ``core_clk`` cycle of the write side's reset to the first
cycle after its release, staging takes no word for lane i. What happens to
the lane's events on the way in is given below.

.. table:: Lane events in a lane reset

   ==============================================  ==========================================================
   Where the event is                              What happens
   ==============================================  ==========================================================
   in the line buffer, or arriving there           discarded by the staging decision, one line a cycle,
                                                   oldest first, and counted in ``LANE_DISCARD[i]``
   held in staging for a partner                   discarded and counted
   in a word in staging's select stage             stopped before the write register and counted
   in a word in the write register                 written into the FIFO macro, then dropped with the
                                                   FIFO's contents when the pointers clear; not counted
   in the FIFO                                     dropped; not counted
   ==============================================  ==========================================================

A marker for the lane is dropped in the same way and never counted.
``LANE_DISCARD[i]`` adds each discard one cycle after the staging decision,
because the counter registers its addends.

No port accepts a transfer while the logic behind it is in reset. The tile
sends no packet while ``rst_core_n`` is asserted. ``reg_ack`` stays low while
``rst_ref_n`` is asserted, while a memory or core-register access waits for
the ``core_clk`` side to leave reset, or while a ``TICK_NOW`` write waits for
the tick crossing to leave reset.

3. Ports
========

.. table:: Tile ports

   ======================  =====  ======  ===============  =========================================
   Port                    Dir    Width   Clock            Function
   ======================  =====  ======  ===============  =========================================
   ``rx_clk``              in     1       \-               receive clock, forwarded by the router
   ``rx_data``             in     40      ``rx_clk``       packet, valid with ``rx_valid``
   ``rx_valid``            in     1       ``rx_clk``       one packet in this cycle
   ``rx_credit``           in     1       ``rx_clk``       one transmit credit per cycle high
   ``tx_clk``              out    1       \-               ``core_clk`` inverted
   ``tx_data``             out    40      ``tx_clk``       packet, valid with ``tx_valid``
   ``tx_valid``            out    1       ``tx_clk``       one packet in this cycle
   ``tx_credit``           out    1       ``tx_clk``       one receive credit per cycle high
   ``core_clk``            in     1       \-               core clock, north edge
   ``ref_clk``             in     1       \-               100 MHz reference
   ``pe_clk``              in     8       \-               lane clocks
   ``rst_core_n``          in     1       async            ``core_clk`` reset
   ``rst_rx_n``            in     1       async            link reset
   ``rst_ref_n``           in     1       async            ``ref_clk`` reset
   ``rst_pe_n``            in     8       async            lane resets
   ``reg_req``             in     1       ``ref_clk``      access request
   ``reg_we``              in     1       ``ref_clk``      1 for a write
   ``reg_addr``            in     16      ``ref_clk``      word address
   ``reg_wdata``           in     32      ``ref_clk``      write data
   ``reg_ack``             out    1       ``ref_clk``      access done, one cycle
   ``reg_rdata``           out    32      ``ref_clk``      read data, valid with ``reg_ack``
   ``pmc_clk_en``          out    8       ``ref_clk``      lane i ``pe_clk`` runs while high
   ``pmc_rail_sel``        out    16      ``ref_clk``      lane i rail at ``[2i+1:2i]``
   ``pmc_freq_sel``        out    16      ``ref_clk``      lane i frequency at ``[2i+1:2i]``
   ``scan_en``             in     1       \-               shift enable
   ``scan_in``             in     22      scan             chain inputs
   ``scan_out``            out    22      scan             chain outputs
   ======================  =====  ======  ===============  =========================================

Scan chain bits ``2i+1:2i`` belong to lane i (``pe_clk`` chain on ``2i``,
``ref_clk`` chain on ``2i+1``). Bits 16 to 19 are the top's ``core_clk``
chains, bit 20 its ``rx_clk`` chain and bit 21 its ``ref_clk`` chain.

The lane partition has the ports below.

.. table:: Lane ports

   ======================  =====  ======  ===============  =========================================
   Port                    Dir    Width   Clock            Function
   ======================  =====  ======  ===============  =========================================
   ``pe_clk``              in     1       \-               lane clock
   ``ref_clk``             in     1       \-               reference clock
   ``rst_pe_n``            in     1       async            lane reset
   ``rst_ref_n``           in     1       async            ``ref_clk`` reset
   ``rst_core_n``          in     1       async            ``core_clk`` reset, for the crossings
   ``evf_ren``             out    1       ``pe_clk``       FIFO macro read enable
   ``evf_raddr``           out    7       ``pe_clk``       FIFO macro read address
   ``evf_rdata``           in     64      ``pe_clk``       FIFO macro read data
   ``evf_wptr_gray``       in     8       ``core_clk``     words written, Gray
   ``evf_rptr_gray``       out    8       ``pe_clk``       words read, Gray
   ``evf_wevt_gray``       in     9       ``core_clk``     events written, Gray
   ``spk_req``             out    1       ``pe_clk``       spike request toggle
   ``spk_neuron``          out    8       ``pe_clk``       neuron of the spike, held
   ``spk_ack``             in     1       ``core_clk``     spike acknowledge toggle
   ``tick``                in     1       ``ref_clk``      tick pulse, one cycle
   ``lreg_req``            in     1       ``ref_clk``      register request
   ``lreg_we``             in     1       ``ref_clk``      1 for a write
   ``lreg_addr``           in     8       ``ref_clk``      register address
   ``lreg_wdata``          in     32      ``ref_clk``      write data
   ``lreg_ack``            out    1       ``ref_clk``      access done, one cycle
   ``lreg_rdata``          out    32      ``ref_clk``      read data, valid with ``lreg_ack``
   ``pmc_clk_en``          out    1       ``ref_clk``      clock enable to the local PLL
   ``pmc_rail_sel``        out    2       ``ref_clk``      rail select
   ``pmc_freq_sel``        out    2       ``ref_clk``      frequency select
   ``scan_en``             in     1       \-               shift enable
   ``scan_in``             in     2       scan             ``pe_clk`` chain, ``ref_clk`` chain
   ``scan_out``            out    2       scan             chain outputs
   ======================  =====  ======  ===============  =========================================

``evf_wevt_gray`` is not in the first port list of the plan. It carries the
count of events written, which the power controller needs for its fill in
events.

4. Link
=======

4.1 Packets
-----------

Each direction carries one 40-bit packet per cycle in which its valid wire is
high. Data is launched on the rising edge of the forwarded clock's source and
sampled on the rising edge of the forwarded clock at the receiver.

.. table:: Packet

   ============  ==========================================================
   Bits          Field
   ============  ==========================================================
   ``[39:38]``   type: 0 spike; 1, 2 and 3 are dropped and counted
   ``[37:32]``   reserved, ignored on receive, 0 on transmit
   ``[31:16]``   source tag, compared with the table entry's tag
   ``[15:8]``    source population, the table index
   ``[7:0]``     source neuron
   ============  ==========================================================

A sent spike has header 0 and key ``{KEY_BASE[31:11], lane[2:0],
neuron[7:0]}``.

4.2 Credits
-----------

Credits count packets. ``rx_credit`` high for one ``rx_clk`` cycle gives the
tile one transmit credit. ``tx_credit`` high for one cycle gives the router
one receive credit. Both ends start with no credits after ``rst_rx_n``.

The tile grants 16 receive credits, one per cycle, starting 64 ``core_clk``
cycles after its receive side leaves reset. The router must leave reset
within 32 cycles of the tile's release of ``rst_rx_n`` and must wait at least
64 cycles after its own release before it grants its first transmit credit.
The tile counts ``rx_credit`` from the first ``rx_clk`` cycle after its
release. After the initial grant, one credit is returned per packet taken
from the receive FIFO, no earlier than 4 ``core_clk`` cycles after its entry
was freed, so that the write side has seen the free entry before the router
can use it.

A packet that arrives while every receive FIFO entry is taken had no credit.
It is dropped and counted in ``RX_DROP_CREDIT``. The transmit credit count
holds up to 255 credits. The tile sends a packet only with a credit.

5. Memories and formats
=======================

5.1 Population table
--------------------

The table has 256 entries of 64 bits, indexed by the source population
(key ``[15:8]``).

.. table:: Table entry

   ============  ==========================================================
   Bits          Field
   ============  ==========================================================
   ``[63]``      valid
   ``[62:47]``   tag, compared with key ``[31:16]``
   ``[46:37]``   base line
   ``[36:32]``   lines per row, 0 to 16
   ``[31:24]``   population size
   ``[23:0]``    reserved
   ============  ==========================================================

A key is dropped and counted in ``LOOKUP_MISS`` if its entry is invalid, its
tag differs or its neuron (key ``[7:0]``) is at or above the population size.
Otherwise its row starts at line ``base + neuron * lines_per_row`` and runs
for ``lines_per_row`` lines, modulo 1024. A row of 0 lines gives no events.
Lines per row above 16 are taken as 16.

5.2 Synaptic memory
-------------------

The synaptic memory holds 1024 lines of 128 bits. Line L is in bank
``L[1:0]`` at address ``L[9:2]``. A line holds four synapse words, word w in
bits ``[32w+31:32w]``.

.. table:: Synapse word

   ============  ==========================================================
   Bits          Field
   ============  ==========================================================
   ``[31]``      valid; an invalid word gives no event
   ``[30:28]``   lane
   ``[27:24]``   reserved
   ``[23:16]``   neuron
   ``[15:0]``    signed weight
   ============  ==========================================================

5.3 Event FIFO
--------------

Each lane's FIFO is one ``fakeregfile_128x64`` macro of 128 words, two
slots a word, written on ``core_clk`` and read on the lane's ``pe_clk``. The
word pointers are 8 bits (7 address bits and a wrap bit) and cross in Gray
code. The event counts are 9 bits and cross in Gray code. They count valid
slots, so a marker counts as one event in the fill. The lane frees a word to
the write side when the word's last event leaves its 4-word prefetch buffer,
at the edge at which that event is counted as read.

The write side advances its word pointer when a word enters its write
register. The Gray copy of the pointer loads at the same edge and goes out
on ``evf_wptr_gray`` one cycle later, at the edge at which the macro stores
the word, so the lane never sees a word before it is stored. The full and
empty flags that staging reads are made beside staging (``npe_evf_flags``):
they count staging's own writes, with the word in staging's select stage as
already written, against the write side's synchronized read pointer taken
into one more register. Exactly one word can be in flight between the
staging decision and the pointer, and the flags count it, so the FIFO never
overflows: staging decides a word only when the FIFO has a free word for
it. The flags see the reader one cycle later than the write side does, so
for that cycle the FIFO can look fuller, or less empty, than it is; every
word of the FIFO is still filled (the bench's stopped lane holds 256
events).

A published count moves by at most one, and so by one Gray bit, in each
cycle of its clock. A word can add two events, so the written-event count
that the write side publishes follows the count of events written by one
step a ``core_clk`` cycle: it falls one step further behind with each word
of two events and catches up one step in each cycle without a write. The
read count moves one step a ``pe_clk`` cycle at most, since the lane reads
one slot a cycle. A reset of either side clears the read count at once and
the written count at the next ``core_clk`` edge.

.. table:: FIFO slot

   ============  ==========================================================
   Bits          Field
   ============  ==========================================================
   ``[31]``      valid
   ``[30]``      tick marker
   ``[29:24]``   reserved, 0
   ``[23:16]``   neuron
   ``[15:0]``    signed weight
   ============  ==========================================================

Slot 0 is word bits ``[31:0]`` and older than slot 1. A word holds two
events, an event and a marker, a lone event or a lone marker. An unused slot 1
has valid 0.

Staging pairs a lane's events into full words. A lone event is held until a
second event for the lane arrives, a marker follows it, or the lane's FIFO
looks empty to the write side and the event has waited 2 cycles. A lone
event that finds the FIFO not empty therefore waits until it is empty or a
partner or marker arrives, without bound, and the latency bound of section 9
does not hold for it. The FIFO looks not empty while a word of the lane is
still on its way in, so this includes a lone event that follows the lane's
previous word within a few cycles; it waits for that word to be read and
for the pointers to cross back, 10 to 13 ``core_clk`` cycles at PL3 and more
at the lower levels.

The FIFO holds 128 words of two slots. A word with a lone event or a lone
marker leaves its second slot unused, and a marker takes a slot, so the FIFO
holds 256 events only when every word holds a pair of events.

A marker takes a waiting lone event along in slot 0 of its own word, ahead
of itself, so the lane adds the event into the tick that the marker closes.

6. Register port
================

6.1 Protocol
------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them until ``reg_ack`` is high for one
``ref_clk`` cycle. ``reg_rdata`` is valid in that cycle and 0 otherwise. The
requester drops ``reg_req`` in the next cycle and may raise it again one cycle
later. An address outside the map acknowledges with read data 0 and ignores
a write. The lane register port (``lreg_``) follows the same protocol.

A tile register in ``ref_clk`` acknowledges within 3 cycles, and a lane
register within 6. An access to a memory or to a ``core_clk`` counter
crosses to ``core_clk`` and back and acknowledges within 16 cycles while
``core_clk`` runs and is out of reset. The cycles are counted in ``ref_clk``
rising edges from the first that samples ``reg_req`` high to the one that
samples ``reg_ack`` high, both included. An access raised in the first two
cycles after ``rst_ref_n`` is released counts from the third edge after the
release. A request held across ``rst_ref_n`` is performed and acknowledged
after the release. A ``TICK_NOW`` write raised while the tick crossing is in
reset (section 2.2) counts from the third edge after the release of
``rst_core_n``.

6.2 Address map
---------------

Addresses count 32-bit words.

.. table:: Regions

   ===================  ===============================================
   Addresses            Content
   ===================  ===============================================
   0x0000 to 0x00FF     tile registers
   0x0100 to 0x08FF     lane i at ``0x0100 + 0x100*i``
   0x1000 to 0x11FF     population table, entry e word w at ``0x1000 + 2e + w``
   0x4000 to 0x4FFF     synaptic memory, line l word w at ``0x4000 + 4l + w``
   ===================  ===============================================

Word 0 of a table entry is bits ``[31:0]``. A memory entry is written when
its last word (word 1 of a table entry, word 3 of a line) is written, with
the earlier words taken from the last writes to them since ``rst_ref_n``
(reset value 0). The earlier words are held per word position, one set for
the table and one for the synaptic memory, whatever entry they were written
to. A read returns the word from the macro, never a held write.

.. table:: Tile registers

   =========  ==================  ======  ==============  ==========================================
   Address    Name                Access  Reset           Content
   =========  ==================  ======  ==============  ==========================================
   0x0000     ``TILE_CTRL``       RW      0x00000000      ``[0]`` tick generator enable
   0x0001     ``TICK_PERIOD``     RW      0x000186A0      ``[23:0]`` ``ref_clk`` cycles between ticks;
                                                          values below 16 act as 16
   0x0002     ``KEY_BASE``        RW      0x00000000      ``[31:11]`` key base of sent spikes;
                                                          ``[10:0]`` read 0
   0x0003     ``TICK_NOW``        W       \-              a write issues one tick; reads 0
   0x0004     ``TICK_COUNT``      R       0x00000000      ticks issued
   0x0008     ``TILE_CONFIG``     R       constant        ``[7:0]`` ``NEURONS``, ``[11:8]`` lanes (8)
   0x0010     ``RX_PACKETS``      R       0x00000000      packets taken from the receive FIFO
   0x0011     ``RX_DROP_TYPE``    R       0x00000000      packets of type 1 to 3
   0x0012     ``RX_DROP_CREDIT``  R       0x00000000      packets that arrived without a credit
   0x0013     ``LOOKUP_MISS``     R       0x00000000      keys dropped by the table
   0x0014     ``TX_PACKETS``      R       0x00000000      spike packets sent
   0x0015     ``TX_CREDITS``      R       0x00000000      ``[7:0]`` transmit credits held
   0x0016     ``TICK_MARKERS``    R       0x00000000      markers entered into the packet stream
   0x0018+i   ``LANE_DISCARD``    R       0x00000000      events discarded for lane i in reset
   =========  ==================  ======  ==============  ==========================================

Registers from 0x0010 are counted in ``core_clk`` and read through the memory
access crossing. ``RX_DROP_CREDIT`` and ``TX_CREDITS`` are reset by
``rst_rx_n`` alone; the other counters by ``rst_core_n``. All counters are 32
bits and wrap. A write to a read-only register is ignored. Bits outside a
register's fields read 0 and ignore writes.

The first periodic tick comes one ``TICK_PERIOD`` after the write that sets
``TILE_CTRL[0]``. A new ``TICK_PERIOD`` applies at once: the next tick comes
when the cycles since the last periodic tick reach it, or in the next cycle
if they already have. A ``TICK_NOW`` tick does not restart that count. A
``TICK_NOW`` write that meets a periodic tick gives its own tick one cycle
later. A tick's marker goes behind the packets taken from the receive FIFO
before the tick reaches ``core_clk``, and packets still waiting there go
behind the marker.

Each lane has the registers below at offsets of its window. Parameters are
copied to ``pe_clk`` by a handshake after each write and after each release
of the lane's crossing reset. Copies go one at a time, each with the three
LIF parameters as they stand when it is sent, and a copy waits while
``pe_clk`` is stopped or an update runs. An update that starts soon after a
write or a restart may therefore use earlier values. Status registers are
snapshots taken at each tick, so a read never waits for a stopped
``pe_clk``; a snapshot that a stopped clock delays completes when the clock
restarts.

.. table:: Lane registers

   ========  ==================  ======  ============  =============================================
   Offset    Name                Access  Reset         Content
   ========  ==================  ======  ============  =============================================
   0x00      ``LIF_THRESH``      RW      0x00000100    ``[15:0]`` signed firing threshold
   0x01      ``LIF_LEAK``        RW      0x00000004    ``[3:0]`` leak shift; 0 means no leak
   0x02      ``LIF_VRESET``      RW      0x00000000    ``[15:0]`` signed potential after a spike
   0x03      ``PMC_TH``          RW      0x00C00040    ``[8:0]`` th1, ``[24:16]`` th2, in events
   0x04      ``PMC_STEPS``       RW      0x04040404    steps of 10 ns before each move:
                                                       ``[7:0]`` clock stop, ``[15:8]`` rail,
                                                       ``[23:16]`` frequency, ``[31:24]`` restart;
                                                       0 acts as 1
   0x05      ``PMC_CTRL``        RW      0x00000000    ``[0]`` hold the current level
   0x10      ``PMC_STATUS``      R       see text      ``[1:0]`` level (1 to 3), from the tick that
                                                       starts a change the level it moves to,
                                                       ``[2]`` sequence busy, ``[24:16]`` fill
                                                       at the last tick
   0x11      ``PMC_TICK_BUSY``   R       0x00000000    ticks that arrived during a sequence
   0x12      ``LANE_EVENTS``     R       0x00000000    events accumulated
   0x13      ``LANE_DROPS``      R       0x00000000    events for a neuron at or above ``NEURONS``
   0x14      ``LANE_OVERRUNS``   R       0x00000000    markers dropped by overrun
   0x15      ``LANE_SPIKES``     R       0x00000000    spikes sent to the top
   0x16      ``LANE_UPDATES``    R       0x00000000    LIF updates completed
   ========  ==================  ======  ============  =============================================

``PMC_STATUS`` and ``PMC_TICK_BUSY`` are live ``ref_clk`` values. The lane
counters (0x12 to 0x16) are 32-bit ``pe_clk`` counters, reset by
``rst_pe_n[i]``, and read as their snapshot at the last completed tick.
Snapshots are reset by ``rst_ref_n`` and read 0 until the first snapshot
after its release has completed. After reset ``PMC_STATUS`` reads level 3
once the reset sequence of section 8.3 has finished.

6.3 Memory access against the streamer
--------------------------------------

A register access to a memory takes the macro in a ``core_clk`` cycle that
the packet pipeline leaves free. After it has waited 4 cycles, it takes the
next cycle, and the lookup or the streamer stalls for that cycle. An access
therefore waits at most 5 ``core_clk`` cycles plus its two crossings.

A line or table entry is written in one cycle, so a row that is being
streamed reads each line either wholly before or wholly after a write to it.
Which packets see a write is free for packets accepted before the write's
acknowledge, and every packet accepted after the acknowledge sees it.

7. Lane operation
=================

7.1 Events and ticks
--------------------

The lane reads its FIFO in order, one slot per ``pe_clk`` cycle. An event for
a neuron at or above ``NEURONS`` is dropped and counted. Every other event's
weight is added, with saturation to the signed 16-bit range, into the input
array of the current epoch. Back-to-back events to one neuron are accepted in
every cycle.

On reading a marker, the lane swaps its input arrays and starts the LIF
update over the completed array, unless the previous update is still
running. In that case the marker is dropped and counted in ``LANE_OVERRUNS``,
and events go on accumulating into the current array, so that the inputs of
two ticks merge and the next marker swaps as usual. The lane never stops
reading its FIFO on an overrun.

7.2 LIF update
--------------

The update visits neurons 0 to ``NEURONS-1``, one per cycle. For neuron n,
with potential v, input x from the completed array, leak shift k, threshold
T and reset value R, all signed 16-bit:

* ``v1 = v - (v >>> k)`` for k from 1 to 15, and ``v1 = v`` for k = 0
* ``v2 = sat16(v1 + x)``
* if ``v2 >= T`` the neuron spikes and v becomes R, otherwise v becomes v2

The input entry is cleared as it is read. Spikes enter a 16-entry spike
queue in neuron order. The update waits while the queue is full, so no spike
is dropped. An update uses the parameters that have reached ``pe_clk`` when
it starts, one set for all its neurons. After a lane reset the first update
waits until the lane's parameters have been loaded.

7.3 Spike channel
-----------------

The lane toggles ``spk_req`` with ``spk_neuron`` held. The top samples the
toggle through a synchronizer, takes the neuron, and toggles ``spk_ack``. The
lane sends the next spike after it has seen the acknowledge. The transmit side
serves the eight channels round robin and sends one packet per credit.

8. Power controller
===================

8.1 Levels
----------

.. table:: Performance levels

   =======  ================  ================  ==============
   Level    ``pmc_rail_sel``  ``pmc_freq_sel``  ``pe_clk``
   =======  ================  ================  ==============
   PL1      0                 0                 250 MHz
   PL2      1                 1                 500 MHz
   PL3      2                 2                 1.0 GHz
   =======  ================  ================  ==============

At each tick the controller takes the fill f, events written less events
read, from its synchronized 9-bit event counts, and picks PL1 if f < th1, PL2
if th1 <= f < th2 and PL3 otherwise. The fill of an empty FIFO is 0, of a
full one 256, and no tick records more, except that a tick taken at one of
the first three ``ref_clk`` edges after a FIFO reset is asserted may record
any fill up to 511 and choose its level from it.

8.2 Level change
----------------

If the chosen level differs from the current one, the controller waits the
clock-stop count and lowers ``pmc_clk_en``, waits the rail count and sets the
rail, waits the frequency count and sets the frequency, and waits the restart
count and raises ``pmc_clk_en``. Each count is in 10 ns ``ref_clk`` steps,
at least one. Each wait counts ``ref_clk`` cycles from the edge that samples
the tick, or from the previous move, and takes its count from ``PMC_STEPS``
as it begins. A tick during a sequence, up to and including the edge at
which ``pmc_clk_en`` rises, is counted in ``PMC_TICK_BUSY`` and otherwise
ignored. With ``PMC_CTRL[0]`` set, ticks change no level, and a change under
way completes.

8.3 Reset and scan
------------------

In the first ``ref_clk`` cycle of ``rst_ref_n`` the controller lowers
``pmc_clk_en``, and in the next cycle it selects rail 2 and 250 MHz (code 0),
which are safe together. At the first assertion after power-up, rail and
frequency may change in its first cycle. After release it moves to PL3 by
the sequence of section 8.2 with the reset step counts: rail 2, then
frequency 2, then ``pmc_clk_en`` raised last.

While ``scan_en`` is 1, ``pmc_clk_en`` is 1, ``pmc_rail_sel`` is 2 and
``pmc_freq_sel`` is 0 at every lane, so shifting never stops a ``pe_clk``
or moves a rail.

Every other output, ``reg_ack``, ``reg_rdata``, ``tx_valid``, ``tx_data``
and ``tx_credit`` among them, carries chain contents while ``scan_en`` is 1
and must be ignored. The tile must be reset after shifting, with ``scan_en``
at 0 for the whole reset, before the link or the register port is used.

9. Throughput and latency
=========================

The tile accepts one packet per cycle while rows are short and writes up to
four events per ``core_clk`` cycle into the lane FIFOs, one 64-bit word per
lane per cycle. A lane accumulates one event per ``pe_clk`` cycle. A packet
reaches its first word in a lane FIFO at most 16 ``core_clk`` cycles after it
is at the receive pins, without contention.

The built pipeline takes the cycles below, from the ``rx_clk`` edge that
captures the packet to the ``core_clk`` edge that writes the first word into
the lane FIFO. ``rx_clk`` cycles count as ``core_clk`` cycles, since both run
at 1.0 GHz, and the first synchronizer stage counts as a whole cycle, which
the phase between the clocks can shorten.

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

Staging takes two cycles: the decision, which takes the lane's events from
the line buffer, then the event select into the FIFO write register. A pair
of events skips the wait and takes 11 cycles, and a lone event into an empty
FIFO takes 13. The bench's latency run gives each lane at most one event a
packet, so it sends lone events into empty FIFOs, over every phase between
``rx_clk`` and ``core_clk``, and measures 13 cycles at most
(``rx_latency_cycles``). The pair figure is derived from the table.

Without contention means that, from the moment the packet is at the receive
pins until its first word is written, both of the following hold:

* the FIFO of each lane that the packet's row reaches is empty as staging
  sees it, that is, the lane's read pointer, synchronized into ``core_clk``
  and registered beside staging, equals the count of words that staging has
  written, and no word for the lane is in staging's select stage;
* the streamer is idle: no earlier packet waits in the receive FIFO or the
  lookup, and no other row is being streamed or still has lines in the line
  buffer.

With contention the bound does not apply. A lone event that finds the FIFO
not empty, as staging sees it, waits until the FIFO is empty or a
partner or marker arrives (section 5.3). This includes a lone event that
follows the previous packet's word to the lane while that word is still on
its way in. The chip's tick barrier holds all the same, because a marker
takes a held event into the FIFO ahead of itself, so the event counts in the
tick that the marker closes.
