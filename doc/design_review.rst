====================================
Kakisa-NPE tile: design review
====================================

1. Review
=========

The plan of the tile was reviewed before design work by reviewers who had no
part in it and who saw only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards), recomputed its budgets and reported nine faults, each
with a failing case. A second reading of the corrected plan found five more
(faults 10 to 14), and a measurement of the bench one more (fault 15). A
review of the plan's changes found five more (faults 16 to 20), and a review
of the later staging and clock changes nine more (faults 21 to 29, section
3). The specification carries every fix; the faults that remain open or
wait for a run are marked in the tables.

2. Faults
=========

The faults are listed below with their severity, the fix and the test or run
that covers them. A bench run is named by its ``+test`` argument.

.. The table is printed by scripts/review_table.py 2.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| No. | Failing case                                   | Severity | Fix                                            | Covered by                     | Result           |
+=====+================================================+==========+================================================+================================+==================+
| 1   | Lanes 0 and 1 of one source tile both send     | high     | The table is indexed by the source population  | ``+test=misses``, two source   | passed,          |
|     | neuron 5. Their keys differ only in bits       |          | (key ``[15:8]``) and tagged with key           | lanes sending one neuron       | tile-bench-01    |
|     | ``[10:8]``, so a table indexed by key          |          | ``[31:16]``. A row starts at line ``base +     | index, each streaming its own  |                  |
|     | ``[7:0]`` maps both to entry 5 and one of them |          | neuron * lines_per_row``.                      | row                            |                  |
|     | always misses its tag. Entries 80 to 255 are   |          |                                                |                                |                  |
|     | never hit.                                     |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 2   | Lane 0 at PL1 emits a burst whose spikes       | high     | On an overrun the lane drops the late marker,  | ``+test=overrun``, transmit    | passed,          |
|     | return to this tile. Transmit credits stop,    |          | counts it, keeps reading its FIFO and merges   | credits withheld while markers | tile-bench-01    |
|     | the spike queue fills, the LIF update stalls   |          | the two ticks' input into the current array.   | reach a slow lane              |                  |
|     | and the next marker arrives. A lane that stops |          |                                                |                                |                  |
|     | reading its FIFO then stalls the streamer and  |          |                                                |                                |                  |
|     | the receive FIFO, no receive credit returns,   |          |                                                |                                |                  |
|     | and the router can no longer take the tile's   |          |                                                |                                |                  |
|     | spikes.                                        |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 3   | With the receive FIFO full, a ``rst_core_n``   | high     | ``rst_rx_n`` is the link reset and the router  | ``+test=reset_core``,          | passed,          |
|     | pulse emptied it without returning 16 credits, |          | takes it too. It alone resets the receive FIFO | ``+test=reset_rx``,            | tile-bench-01    |
|     | so the link stayed dead. A ``rst_rx_n`` pulse  |          | and both credit counts, so a core reset keeps  | ``+test=credits``, with a      |                  |
|     | lost returning transmit credits. A core reset  |          | the waiting packets. Both ends start with no   | router model that checks       |                  |
|     | that reloaded the transmit count over-granted  |          | credits and grant them after reset. A packet   | credit conservation            |                  |
|     | the router.                                    |          | without a credit is dropped and counted.       |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 4   | Rows spread over all lanes give each lane one  | high     | Staging pairs a lane's events into full words. | ``+test=fifo_full``,           | passed,          |
|     | event every other cycle. With one event per    |          | The power controller takes its fill in events  | ``+test=levels``               | tile-bench-01    |
|     | word the FIFO is full at 128 events. With the  |          | from Gray counts of events written and read.   |                                |                  |
|     | fill counted in words, a lane holding 64 half  |          |                                                |                                |                  |
|     | words went to PL3 while one holding 63 full    |          |                                                |                                |                  |
|     | words went to PL2.                             |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 5   | Lane 4 runs at PL1. A ``rst_ref_n`` changed    | high     | In reset the controller first lowers           | ``+test=reset_ref``,           | passed,          |
|     | rail and frequency together while the clock    |          | ``pmc_clk_en`` and then selects rail 2 at 250  | ``rst_ref_n`` in mid-sequence  | tile-bench-01    |
|     | ran, so the PLL went to 1 GHz on the low rail, |          | MHz. After release it reaches PL3 by the       | with a monitor of the output   |                  |
|     | in every lane at once.                         |          | normal sequence and raises ``pmc_clk_en``      | order on every lane            |                  |
|     |                                                |          | last.                                          |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 6   | In shift the power controller's output flops   | high     | While ``scan_en`` is 1, ``pmc_clk_en`` is      | ``+test=levels`` for the       | forcing passed,  |
|     | carry scan data, so ``pmc_clk_en`` stopped     |          | forced to 1 and rail and frequency to 2 and 0. | forcing. The scan shift        | tile-bench-01;   |
|     | ``pe_clk`` at every 0 and the lane chains lost |          | The shift constraints hold them by case        | simulation through every       | 22 chains pass,  |
|     | shift edges.                                   |          | analysis.                                      | chain, with a PLL model that   | tile-14          |
|     |                                                |          |                                                | honours ``pmc_clk_en``         |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 7   | Back-to-back packets with one-line rows in     | medium   | After 4 cycles of waiting the access takes the | ``+test=memory``, that traffic | passed,          |
|     | bank 0 read ``u_pop`` and ``u_bank0`` in every |          | next cycle, and the lookup or the streamer     | with writes to both memories,  | tile-bench-01    |
|     | cycle, so a write to 0x1001 or 0x4003 never    |          | stalls for that cycle.                         | checking the bound on          |                  |
|     | found a free cycle and the register port hung. |          |                                                | ``reg_ack``                    |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 8   | At SS the transmit data sat 91 ps after the    | high     | Delay cells matched to the launch flop's       | Link report from the routed    | windows met;     |
|     | centre of the inverted clock against 85 ps     |          | clock-to-output delay on the ``tx_clk`` path,  | database at SS and FF, and the | spread 62.5 ps   |
|     | allowed (96 ps clock-to-output against a 15 ps |          | a 20 ps duty-cycle term, and receive bounds of | port budgets in sign-off       | fails, tile-14   |
|     | inverter, 60 ps of derate on the shared tree,  |          | -111 to +159 ps less derate.                   |                                |                  |
|     | 30 ps of uncertainty) and moved 47 ps against  |          |                                                |                                |                  |
|     | the clock between SS and FF. The receive bound |          |                                                |                                |                  |
|     | of -140 ps left out the flop's 34 ps setup.    |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 9   | An outline of 57 x 86 um gave an aspect of     | medium   | 65.07 x 90.99 um (1,205 sites by 337 rows,     | Floorplan check in CI          | passed, lane-03  |
|     | 1.509 and 55% utilization, off the row and     |          | aspect 1.40) for 3,200 um2, to be resized from | (utilization, aspect, grid,    |                  |
|     | site grid. The cell area estimate of 2,700 um2 |          | the first synthesis. The pin positions are     | pin sides, macro orientation)  |                  |
|     | left 0.059 um2 for each cell other than a      |          | corrected.                                     |                                |                  |
|     | flop. The plan put the FIFO macro's read       |          |                                                |                                |                  |
|     | address, enable and clock at its lower end,    |          |                                                |                                |                  |
|     | but they are at its upper end.                 |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 10  | An asynchronous reset of one domain corrupts   | high     | Every flop takes its reset synchronously from  | ``+test=reset_core``,          | passed,          |
|     | logic that must survive it. ``rst_core_n``     |          | a synchronizer in its own domain. A crossing's | ``+test=reset_rx``,            | tile-bench-01    |
|     | clears the transmit flops in the cycle in      |          | reset is the OR of both raw resets,            | ``+test=reset_pe``, each reset |                  |
|     | which a packet leaves, so the packet is cut    |          | synchronized into each domain. The lane gates  | alone in mid-traffic with an   |                  |
|     | and its credit is lost. A receive FIFO pop,    |          | its outgoing pointer and spike toggle with its | access in the first cycle      |                  |
|     | whose pointer only ``rst_rx_n`` resets, is     |          | reset synchronizer, so a stopped ``pe_clk``    | after release                  |                  |
|     | cleared near a clock edge and leaves the       |          | never shows a stale pointer. A stopped         |                                |                  |
|     | pointer half updated. ``rst_pe_n[i]`` clears   |          | ``pe_clk`` takes the reset when it restarts.   |                                |                  |
|     | lane i's full flag asynchronously into the     |          |                                                |                                |                  |
|     | streamer that every lane shares.               |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 11  | The tile's receive side leaves reset and       | high     | The router must leave reset within 32 cycles   | ``+test=credits``,             | passed,          |
|     | grants its 16 credits while the router's end   |          | of the tile. The tile waits 64 ``core_clk``    | ``+test=reset_rx``, with a     | tile-bench-01    |
|     | is still in reset. The router loses them,      |          | cycles after its receive side's release before | router model that leaves reset |                  |
|     | sends nothing and the link stays dead.         |          | its first credit, and the router waits 64      | up to 32 cycles late           |                  |
|     | Transmit credits granted by the router into a  |          | cycles before its first transmit credit.       |                                |                  |
|     | tile still in reset are lost the same way.     |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 12  | Settings and pending accesses lost in a reset  | high     | The ``ref_clk`` side sends every lane          | ``+test=reset_pe``,            | passed,          |
|     | of one domain are never sent again. After      |          | parameter again after the lane's crossing      | ``+test=reset_core``, each     | tile-bench-01    |
|     | ``rst_pe_n[3]`` lane 3 runs on the reset value |          | leaves reset, and the key base after the core  | with a register access in the  |                  |
|     | of ``LIF_THRESH`` while the register still     |          | crossing does. The LIF engine waits for the    | first cycle after release      |                  |
|     | reads the written value. After ``rst_core_n``  |          | first load. The register block sends an        |                                |                  |
|     | the transmit side uses a key base of 0, and a  |          | in-flight memory access again after a core     |                                |                  |
|     | memory write that had reached ``core_clk`` is  |          | reset.                                         |                                |                  |
|     | dropped, so ``reg_ack`` never comes.           |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 13  | The event counts are not reset together with   | medium   | Both event counts are reset with the FIFO      | ``+test=reset_core``,          | passed,          |
|     | the FIFO. ``rst_core_n`` empties lane 2's FIFO |          | pointers, by ``rst_core_n`` or that lane's     | ``+test=reset_pe``,            | tile-bench-01    |
|     | and clears the written count, but the read     |          | ``rst_pe_n``. ``rst_ref_n`` resets only the    | ``+test=reset_ref``,           |                  |
|     | count in ``pe_clk`` stays at 100, so the fill  |          | receiving synchronizers.                       | ``+test=levels``               |                  |
|     | reads 412 events and the lane stays at PL3     |          |                                                |                                |                  |
|     | with an empty FIFO.                            |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 14  | Events for lane 2 arrive every 3 ``core_clk``  | medium   | A lone event waits for a partner or a marker.  | ``+test=fifo_full`` with       | passed,          |
|     | cycles while its ``pe_clk`` is stopped for a   |          | It is written alone only when the FIFO looks   | spaced events,                 | tile-bench-01    |
|     | level change. A rule that writes a lone event  |          | empty and it has waited 2 cycles.              | ``+test=latency`` for a lone   |                  |
|     | after it has waited 2 cycles puts one event in |          |                                                | event into an empty FIFO       |                  |
|     | every word, so the FIFO is full at 128 events  |          |                                                |                                |                  |
|     | instead of 256.                                |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 15  | The plan gave every word of the input arrays   | medium   | One clock gate for each group of eight words   | signoff's bench check,         | passed, 24 s,    |
|     | its own clock gate, 1,920 gated clocks in the  |          | of the input arrays and potentials, with a     | ``rtl_simulation_s``           | tile-bench-01    |
|     | tile. The RTL simulation of the idle tile then |          | load enable on each word. The idle tile        |                                |                  |
|     | ran at 7 us of simulated time per second, and  |          | simulates at 56 us/s.                          |                                |                  |
|     | the twelve bench runs took about 600 s against |          |                                                |                                |                  |
|     | their budget of 40 s, which the netlist and    |          |                                                |                                |                  |
|     | mutant checks repeat many times.               |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 16  | Rows stored lane by lane, lines 2k and 2k+1    | high     | Six lines in the line buffer, so that two      | ``+test=workload``, sustained  | passed, 4.000    |
|     | holding the eight words of lane k. A lane      |          | lanes can each work through their two lines    | lane-sorted rows of 16 lines   | events a cycle,  |
|     | writes one word a cycle, so each line stays    |          | while the next lines arrive (commit e00a2e7).  | after the spread ones, at      | 3.429 on a copy  |
|     | two cycles in the four-line buffer, two lanes  |          |                                                | least 3.8 events a cycle;      | with four lines; |
|     | work at once and three lines wait at the       |          |                                                | ``+test=fifo_full``, lane 6    | fifo_full passed |
|     | peaks. With the line read from the banks       |          |                                                | stopped with a word in every   |                  |
|     | counted against the four places and a line's   |          |                                                | line until its FIFO and the    |                  |
|     | release seen a cycle late, the buffer passes   |          |                                                | buffer are full, every event   |                  |
|     | about six lines in seven or eight cycles, 3.0  |          |                                                | accounted for once it runs     |                  |
|     | to 3.4 events a cycle against the 3.8          |          |                                                |                                |                  |
|     | required. Nothing showed it, because the       |          |                                                |                                |                  |
|     | workload's rows spread every line over four    |          |                                                |                                |                  |
|     | lanes.                                         |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 17  | A lone event for a lane whose FIFO is not      | medium   | The 16-cycle bound holds without contention,   | ``+test=latency``, after its   | passed, waited   |
|     | empty waits for a partner or a marker, 147     |          | now defined: the FIFO of each lane that the    | uncontended figure: a lone     | 147 cycles;      |
|     | cycles in the bench and without bound in       |          | row reaches is empty as its write side sees    | event held behind a stopped    | fails on a copy  |
|     | general, while the interface promised 16       |          | it, and the streamer is idle, with no other    | lane's FIFO until a tick       | whose marker     |
|     | cycles from the receive pins to the first FIFO |          | row streaming, waiting or still in the line    | marker takes it along; its     | goes first       |
|     | word.                                          |          | buffer. A marker takes a waiting lone event    | spike comes at that tick       |                  |
|     |                                                |          | along ahead of itself.                         |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 18  | The written-event count crosses to ``ref_clk`` | medium   | The write side publishes a count that follows  | An assertion in                | passed; fires on |
|     | in Gray code, but a word can add two events,   |          | the true one by one step a cycle, as built.    | ``npe_evf_write``, every       | a copy that      |
|     | which would move two Gray bits at once and let |          | The interface states the one-step rule. The    | ``core_clk`` cycle of every    | publishes the    |
|     | the power controller read a count that was     |          | lane's read count moves one slot a cycle and   | bench run: the published count | true count's     |
|     | never written.                                 |          | has no such hazard.                            | moves at most one Gray bit     | Gray code        |
|     |                                                |          |                                                | outside reset                  |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 19  | The plan's lane outline, a core of 65.07 x     | medium   | The outline is derived from the built cell     | The lane floorplan and its     | fixed            |
|     | 90.99 um, came from a cell area estimated      |          | area at 54% and an aspect of 1.40. At 64       | check (lane-06), the tile      |                  |
|     | before synthesis. The lane at 80 neurons       |          | neurons the lane is 70.956 x 98.550 um (6,993  | floorplan (tile-16)            |                  |
|     | synthesized to 30,300 cells and was laid out   |          | of 7,050 um2) and the tile 818.154 x 147.960   |                                |                  |
|     | at 76.518 x 106.380 um, so the plan's tile did |          | um (121,054 of 123,000 um2).                   |                                |                  |
|     | not match the built one of 862.65 x 155.79 um. |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 20  | The documents disagreed on where the staging   | high     | Staging gets a select stage, a registered      | Placement, global routing and  | closed without   |
|     | units and FIFO write sides stand. The routed   |          | retire and head mask, and a two-level event    | sign-off timing of tile-17 to  | margin: setup at |
|     | tile-15 placed them near x = 380 um, and its   |          | read. A region for the line buffer, staging    | tile-24 and of make-signoff-03 | SS met by 0.07   |
|     | worst setup path, -161.3 ps at SS, ran from    |          | and write registers at the band's west end     |                                | ps in            |
|     | the line buffer through a lane's pairing to    |          | timed (tile-17) but overflowed global routing  |                                | signoff-tile-09, |
|     | its write data, with a select tree of three    |          | (tile-18, tile-20) and was dropped; placed     |                                | after the route  |
|     | buffers and the launch clock 118.9 ps late.    |          | freely (tile-19) the units route. Each FIFO's  |                                | repair's capture |
|     |                                                |          | flags unit counts staging's writes beside it,  |                                | clock delays and |
|     |                                                |          | moved there after global placement (tile-22).  |                                | two rounds of    |
|     |                                                |          |                                                |                                | swaps to a lower |
|     |                                                |          |                                                |                                | threshold        |
|     |                                                |          |                                                |                                | voltage          |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+

3. Review of the staging and clock changes
==========================================

The six-line buffer with two-stage staging, and the staging region with the
``core_clk`` spine, were reviewed by one reviewer who had no part in the
design and who was given only the requirements, the plan and the interface.
The reviewer worked cases through both changes and reported nine faults. They
are listed below with their severity, the fix or the reason for none, and the
run that covers them; "documents" marks a fix in the documents alone.

.. The table is printed by scripts/review_table.py 3.

+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| No. | Failing case                                   | Severity | Fix or reason for none                         | Covered by                     | Result           |
+=====+================================================+==========+================================================+================================+==================+
| 21  | The plan still gave four lines in the line     | medium   | The plan gives six lines throughout, the       | documents; ``+test=workload``  | fixed in the     |
|     | buffer, in its data flow, its units and its    |          | streamer's check (lines held and the line in   | for lane-sorted rows (fault    | documents        |
|     | cell table, and took the staging region's area |          | flight below six, a release seen a cycle       | 16)                            |                  |
|     | from a synthesis made before both changes.     |          | late), the cell table as a record of the       |                                |                  |
|     | Rows stored lane by lane then pass six lines   |          | earlier synthesis, and the region from the     |                                |                  |
|     | every seven cycles, 3.43 events a cycle        |          | tile-16 floorplan: 4,151 um2 with 2,885        |                                |                  |
|     | against 3.8, since a line's place is freed a   |          | registers.                                     |                                |                  |
|     | cycle after the banks must be addressed.       |          |                                                |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 22  | Lane 0's FIFO is empty and the tile idle. Two  | medium   | None. The case lies outside the bound's        | ``+test=latency``, a lone      | accepted:        |
|     | packets 3 cycles apart each give lane 0 one    |          | conditions, which the interface defines: the   | event held behind a stopped    | outside the      |
|     | event. The second finds the first's word on    |          | lane's FIFO is not empty as its write side     | lane's FIFO until a tick       | bound's          |
|     | its way in, so the FIFO looks not empty and    |          | sees it. The interface states that such an     | marker takes it along (fault   | conditions, and  |
|     | the event waits for the pointers' round trip   |          | event waits until the FIFO is empty or a       | 17)                            | the tick barrier |
|     | through ``pe_clk``: its first word comes after |          | partner or marker arrives.                     |                                | holds because a  |
|     | 21 to 23 cycles at PL3 and over 30 at PL1,     |          |                                                |                                | marker takes a   |
|     | against 16.                                    |          |                                                |                                | held event ahead |
|     |                                                |          |                                                |                                | of itself        |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 23  | Lane 3's write side enters reset in cycle r    | medium   | As built: staging discards the lane's events   | ``+test=reset_pe``, which      | fixed in the     |
|     | with word A in the write register, word B in   |          | in the buffer and the held event and counts    | checks ``LANE_DISCARD``        | documents; an    |
|     | the select stage and event H held. The macro   |          | them in ``LANE_DISCARD``, stops and counts the | against the events lost within | exact count with |
|     | writes A at the old address as the pointers    |          | word in the select stage, and the word in the  | 8 events                       | the reset at     |
|     | clear, and B and H are cleared, so up to 5     |          | write register is written and dropped with the |                                | r-1, r and r+1   |
|     | events are neither accumulated nor counted,    |          | FIFO, not counted. The interface gives the     |                                | is open          |
|     | and the interface said nothing of them.        |          | rule.                                          |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 24  | The full flag counts the word in flight only   | medium   | As built: the pointer advances when the write  | ``+test=fifo_full``, a stopped | fixed in the     |
|     | if the pointer advances when the write         |          | register loads, and its Gray copy goes out one | lane filled to 256 events with | documents        |
|     | register loads. Had it advanced at the macro   |          | cycle later, at the macro's write edge. The    | none lost                      |                  |
|     | write, three decisions could each see 127      |          | flags count the word in the select stage, so   |                                |                  |
|     | words and commit 129.                          |          | one word can be in flight and no word is       |                                |                  |
|     |                                                |          | committed without a free place. Since commit   |                                |                  |
|     |                                                |          | 6144a98 the flags beside staging see the       |                                |                  |
|     |                                                |          | reader one cycle late, which can only make the |                                |                  |
|     |                                                |          | FIFO look fuller for that cycle. The interface |                                |                  |
|     |                                                |          | states the rule.                               |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 25  | A lone event is written into an empty FIFO,    | low      | The documents give 128 words of two slots: a   | ``+test=fifo_full``, its last  | fixed in the     |
|     | ``pe_clk`` stops before it is read, and 127    |          | word with a lone event or a lone marker leaves | phase: a lone event into a     | documents;       |
|     | pair words follow: the FIFO is full at 255     |          | a slot unused and a marker takes a slot, so    | stopped lane's empty FIFO and  | fifo_full passed |
|     | events, while the documents promised 256.      |          | the FIFO holds 256 events only when every word | pairs behind it, full at 255   |                  |
|     |                                                |          | holds a pair.                                  | events with none lost          |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 26  | The plan's latency table summed to 13 cycles   | low      | Both documents derive the pair, 11 cycles, and | ``+test=latency``, lone events | fixed in the     |
|     | with no row for the 2-cycle wait, so by the    |          | the lone event into an empty FIFO, 13, from    | into empty FIFOs over every    | documents; 13    |
|     | table a pair took 13 and a lone event 15,      |          | one table of the built pipeline. The measured  | ``rx_clk`` phase,              | cycles measured  |
|     | while its text gave 11 and 13.                 |          | figure is the lone case.                       | ``rx_latency_cycles``          |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 27  | The plan put the write register beside each    | low      | One statement in the plan's data flow,         | documents; placement of        | fixed in the     |
|     | FIFO macro in its data flow, but in the west   |          | floorplan and budgets. With the region dropped | tile-19                        | documents        |
|     | staging region in its floorplan and budgets.   |          | (tile-19), the write register stands beside    |                                |                  |
|     |                                                |          | its FIFO macro, and the word runs along the    |                                |                  |
|     |                                                |          | band from the staging unit to it.              |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 28  | The plan did not describe the ``core_clk``     | medium   | The plan describes the built tree: the spine   | ``make clock-insertion`` on    | closed: passes   |
|     | spine or place the ``core_clk`` pin, and gave  |          | from the pin in the middle of the north edge,  | the routed tile with the       | on               |
|     | each SRAM clock pin a leaf buffer beside the   |          | a ``BUFx16f`` every 80 um at most, 24 padded   | lanes, extracted, at SS        | make-signoff-12, |
|     | nearest leaf driver. East of the region there  |          | taps with the builder's buffers moved to their |                                | ``core_clk``     |
|     | is no ``core_clk`` register near the band, so  |          | loads, a chain from its tap to each            |                                | 571.7 to 643.1   |
|     | one buffer would drive 80 to 600 um of wire to |          | ``core_clk`` SRAM clock pin with a ``BUFx16f`` |                                | ps, skew 71.4    |
|     | ``u_evf1`` to ``u_evf7``, unpadded.            |          | every 60 um, and the root padded to a mean     |                                | ps, 75.2 ps      |
|     |                                                |          | register insertion of 600 ps at SS where the   |                                | across all       |
|     |                                                |          | tree alone stays below it. After the padded    |                                | clocks           |
|     |                                                |          | spine, the route repair's clock window step    |                                |                  |
|     |                                                |          | adds stages ahead of sinks below 560 ps at SS  |                                |                  |
|     |                                                |          | and takes them out of chains above 645 ps, and |                                |                  |
|     |                                                |          | the ECO stage swaps the capture clock delay    |                                |                  |
|     |                                                |          | stages of registers later than 645 ps to SLVT. |                                |                  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+
| 29  | Hold at the ``u_evf0`` write pins was not      | medium   | A row in the plan's band budget, marked as an  | tile-19, tile-22, tile-24 and  | closed: hold and |
|     | budgeted. With a write register's leaf at 560  |          | estimate: on tile-15's placement the FIFO      | make-signoff-03 sign-off (hold | setup pass on    |
|     | ps and the macro's tap at 640 ps, the short    |          | write clocks came 6 to 72 ps before their      | at FF and setup at SS on the   | every endpoint,  |
|     | data path fails hold at FF by about 40 ps plus |          | taps' registers, so capture comes early, hold  | write pins)                    | the write pins   |
|     | the macro's hold time on about 60 pins.        |          | gains that offset and setup on the band leg    |                                | among them, at   |
|     |                                                |          | loses it.                                      |                                | SS, TT and FF in |
|     |                                                |          |                                                |                                | signoff-tile-09  |
+-----+------------------------------------------------+----------+------------------------------------------------+--------------------------------+------------------+

4. Status
=========

Every bench run named above for faults 1 to 15 passes in signoff's bench check
of the tile (run tile-bench-01), and the lane floorplan check passes on run
lane-03. The checks for faults 16 to 18 pass in the same twelve runs with the
six-line buffer, the workload run at 4.000 lane-sorted events per cycle; a copy
with the four-line buffer gives 3.429 and fails. The scan shift simulation
flushes all 22 chains of the routed tile (tile-14). The link report of fault 8 on the routed tile puts every wire
inside its window at SS and FF, but the transmit wires spread by 62.5 ps at SS
against 40 ps.

Fault 15 was found after the review, by measuring the bench, and changed the
plan's clock gating. The shared line buffer that replaced the per-lane staging
queues (the plan, section 3) was a second change to the plan. The plan's
changes have now had their review by reviewers outside the design work,
which gave faults 16 to 20. Fault 19 is fixed in the floorplans of lane-06
and tile-17. For fault 20 the select stage is built; its region timed but
did not route and was dropped, and the top placed without it missed setup
at SS by 259.3 ps (signoff-tile-03). With each FIFO's flags beside its
staging unit and a trunk of 24 taps from a pin in the middle, the staging
loop met after the tree step, and the top misses setup at SS by 235.9 ps
across trunk taps (tile-22, signoff-tile-05). The route repair's capture
clock delays on 10 leaves and two rounds of swaps to a lower threshold
voltage then met setup at SS by 0.07 ps (make-signoff-03, signoff-tile-09),
which closes fault 20 without margin.

The later changes, the six-line buffer with two-stage staging and the staging
region with the ``core_clk`` spine, have had their review too (section 3,
faults 21 to 29). Faults 21, 24, 26 and 27 are fixed in the documents. Fault
22 is accepted. Faults 23 and 25 are fixed in the documents. The bench
checks fault 25 in the last phase of ``+test=fifo_full``, and fault 23
leaves a bench case open. Hold and setup pass at the FIFO write pins at
every corner (signoff-tile-09), so fault 29 is closed. ``make
clock-insertion`` passes on the routed tile of make-signoff-12, with
``core_clk`` at 571.7 to 643.1 ps from the pin, a skew of 71.4 ps and
75.2 ps across all clocks, so fault 28 is closed too.

5. Weaknesses
=============

The weaknesses below were found while the design and its bench were written.
None of them breaks a requirement that has been checked. Their states are
given below.

.. table:: Weaknesses

   =====  ============================================================  ===========================================
   No.    Weakness                                                      State
   =====  ============================================================  ===========================================
   W1     A core or lane reset clears a lane FIFO's read count at once  measured, accepted: ``+test=levels``
          and its written count at the next ``core_clk`` edge. A        resets each lane at its own offset
          power controller whose synchronizer samples the counts in     around a tick: 3 of 8 lanes read a
          between reads every slot written since the last reset as      wrong fill; a core reset there: all
          its fill, which can be any value, and a tick in that cycle    8 (fill 48, level PL3); the next
          chooses one wrong level.                                      tick picks PL1 in every case. From
                                                                        reading the RTL, not simulated: if a
                                                                        level change makes the next tick
                                                                        busy, the correction comes one tick
                                                                        later
   W2     A receive credit leaves the tile 8 to 9 ``rx_clk`` cycles     measured, closed: ``+test=credits``
          after its packet arrives. With 16 credits the link carries    checks 8 to 9 cycles at every phase
          one packet per cycle only while the router's part of the      and 1.000 packets a cycle against a
          loop is short enough.                                         router loop of 5 cycles; probe runs
                                                                        outside the bench: 1.000 at 7
                                                                        cycles, 0.969 at 8
   W3     Synthesis removes the capture flops of the reserved receive   listed in the link timing sheet
          bits ``rx_data[37:32]``, and ``tx_data[39:32]`` is constant,
          so these lanes of the link have no timed path.
   W4     The 4-cycle delay before a credit is returned cannot be seen  the count reaches 8 since
          at the ports, and the credit-return count never reaches 8 in  ``+test=credits`` also launches late in
          the bench.                                                    the receive window; that mutant is
                                                                        caught (commit b80699f)
   W5     The FIFO macro's write clock inverted is invisible to a       closed by a test: the bench holds each FIFO
          zero-delay simulation.                                        write to the latest rising ``core_clk``
                                                                        edge, and the inverted write clock of
                                                                        ``u_evf0`` (tile mutant 29) now fails
                                                                        ``+test=latency`` (tile-bench-02)
   W6     ``tx_clk`` is made from the falling edge of ``core_clk``.     closed: the transmit flops and the
          Timed with both corners in one session, as the flow does,     forwarding inverter share one leaf, and the
          the falling edge seemed to cross the tree 292 ps faster       wires spread by 27.2 ps at SS and 20.3 ps
          than the rising one (tile-10), and the padding chain built    at FF, every one inside its window
          on that figure put ``tx_clk`` about 100 ps late. Timed        (make-signoff-03, ``make link-report``)
          with the slow corner alone on the tile-11 tree, with
          placement parasitics, the two edges reach the forwarding
          inverter and the transmit flops 26 ps apart, and the
          transmit wires spread by 103 ps.
   W7     The tree builder's ``core_clk`` leaf nets span up to 154 um,  closed: the builder's tree was replaced by
          and the SRAM clock pins hung on them after the tree reach     the ``core_clk`` spine with padded taps,
          64 um from their drivers. On the routed tile the sinks lie    and after it the route repair's clock
          588 to 712 ps from the pin (skew 124.3 ps). Skew costs the    window step and the ECO stage's swaps of
          worst setup path at sign-off 77 ps; its data path alone,      capture delay stages bring every sink into
          from the line ring to a lane's write data, takes 1,066 ps.    the window. ``make clock-insertion``
                                                                        passes on make-signoff-12: ``core_clk``
                                                                        571.7 to 643.1 ps from the pin, skew
                                                                        71.4 ps, 75.2 ps across all clocks
   =====  ============================================================  ===========================================
