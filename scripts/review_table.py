# ==============================================================================
# review_table.py : the fault tables of the design review
# ==============================================================================

# Prints the grid table that doc/design_review.rst holds in the section given
# as the argument: 2 (the default) or 3.

import sys
import textwrap

rows = [
("1",
 "Lanes 0 and 1 of one source tile both send neuron 5. Their keys differ only in bits ``[10:8]``, so a table indexed by key ``[7:0]`` maps both to entry 5 and one of them always misses its tag. Entries 80 to 255 are never hit.",
 "high",
 "The table is indexed by the source population (key ``[15:8]``) and tagged with key ``[31:16]``. A row starts at line ``base + neuron * lines_per_row``.",
 "``+test=misses``, two source lanes sending one neuron index, each streaming its own row",
 "passed, tile-bench-01"),
("2",
 "Lane 0 at PL1 emits a burst whose spikes return to this tile. Transmit credits stop, the spike queue fills, the LIF update stalls and the next marker arrives. A lane that stops reading its FIFO then stalls the streamer and the receive FIFO, no receive credit returns, and the router can no longer take the tile's spikes.",
 "high",
 "On an overrun the lane drops the late marker, counts it, keeps reading its FIFO and merges the two ticks' input into the current array.",
 "``+test=overrun``, transmit credits withheld while markers reach a slow lane",
 "passed, tile-bench-01"),
("3",
 "With the receive FIFO full, a ``rst_core_n`` pulse emptied it without returning 16 credits, so the link stayed dead. A ``rst_rx_n`` pulse lost returning transmit credits. A core reset that reloaded the transmit count over-granted the router.",
 "high",
 "``rst_rx_n`` is the link reset and the router takes it too. It alone resets the receive FIFO and both credit counts, so a core reset keeps the waiting packets. Both ends start with no credits and grant them after reset. A packet without a credit is dropped and counted.",
 "``+test=reset_core``, ``+test=reset_rx``, ``+test=credits``, with a router model that checks credit conservation",
 "passed, tile-bench-01"),
("4",
 "Rows spread over all lanes give each lane one event every other cycle. With one event per word the FIFO is full at 128 events. With the fill counted in words, a lane holding 64 half words went to PL3 while one holding 63 full words went to PL2.",
 "high",
 "Staging pairs a lane's events into full words. The power controller takes its fill in events from Gray counts of events written and read.",
 "``+test=fifo_full``, ``+test=levels``",
 "passed, tile-bench-01"),
("5",
 "Lane 4 runs at PL1. A ``rst_ref_n`` changed rail and frequency together while the clock ran, so the PLL went to 1 GHz on the low rail, in every lane at once.",
 "high",
 "In reset the controller first lowers ``pmc_clk_en`` and then selects rail 2 at 250 MHz. After release it reaches PL3 by the normal sequence and raises ``pmc_clk_en`` last.",
 "``+test=reset_ref``, ``rst_ref_n`` in mid-sequence with a monitor of the output order on every lane",
 "passed, tile-bench-01"),
("6",
 "In shift the power controller's output flops carry scan data, so ``pmc_clk_en`` stopped ``pe_clk`` at every 0 and the lane chains lost shift edges.",
 "high",
 "While ``scan_en`` is 1, ``pmc_clk_en`` is forced to 1 and rail and frequency to 2 and 0. The shift constraints hold them by case analysis.",
 "``+test=levels`` for the forcing. The scan shift simulation through every chain, with a PLL model that honours ``pmc_clk_en``",
 "forcing passed, tile-bench-01; 22 chains pass, tile-14"),
("7",
 "Back-to-back packets with one-line rows in bank 0 read ``u_pop`` and ``u_bank0`` in every cycle, so a write to 0x1001 or 0x4003 never found a free cycle and the register port hung.",
 "medium",
 "After 4 cycles of waiting the access takes the next cycle, and the lookup or the streamer stalls for that cycle.",
 "``+test=memory``, that traffic with writes to both memories, checking the bound on ``reg_ack``",
 "passed, tile-bench-01"),
("8",
 "At SS the transmit data sat 91 ps after the centre of the inverted clock against 85 ps allowed (96 ps clock-to-output against a 15 ps inverter, 60 ps of derate on the shared tree, 30 ps of uncertainty) and moved 47 ps against the clock between SS and FF. The receive bound of -140 ps left out the flop's 34 ps setup.",
 "high",
 "Delay cells matched to the launch flop's clock-to-output delay on the ``tx_clk`` path, a 20 ps duty-cycle term, and receive bounds of -111 to +159 ps less derate.",
 "Link report from the routed database at SS and FF, and the port budgets in sign-off",
 "windows met; spread 62.5 ps fails, tile-14"),
("9",
 "An outline of 57 x 86 um gave an aspect of 1.509 and 55% utilization, off the row and site grid. The cell area estimate of 2,700 um2 left 0.059 um2 for each cell other than a flop. The plan put the FIFO macro's read address, enable and clock at its lower end, but they are at its upper end.",
 "medium",
 "65.07 x 90.99 um (1,205 sites by 337 rows, aspect 1.40) for 3,200 um2, to be resized from the first synthesis. The pin positions are corrected.",
 "Floorplan check in CI (utilization, aspect, grid, pin sides, macro orientation)",
 "passed, lane-03"),
("10",
 "An asynchronous reset of one domain corrupts logic that must survive it. ``rst_core_n`` clears the transmit flops in the cycle in which a packet leaves, so the packet is cut and its credit is lost. A receive FIFO pop, whose pointer only ``rst_rx_n`` resets, is cleared near a clock edge and leaves the pointer half updated. ``rst_pe_n[i]`` clears lane i's full flag asynchronously into the streamer that every lane shares.",
 "high",
 "Every flop takes its reset synchronously from a synchronizer in its own domain. A crossing's reset is the OR of both raw resets, synchronized into each domain. The lane gates its outgoing pointer and spike toggle with its reset synchronizer, so a stopped ``pe_clk`` never shows a stale pointer. A stopped ``pe_clk`` takes the reset when it restarts.",
 "``+test=reset_core``, ``+test=reset_rx``, ``+test=reset_pe``, each reset alone in mid-traffic with an access in the first cycle after release",
 "passed, tile-bench-01"),
("11",
 "The tile's receive side leaves reset and grants its 16 credits while the router's end is still in reset. The router loses them, sends nothing and the link stays dead. Transmit credits granted by the router into a tile still in reset are lost the same way.",
 "high",
 "The router must leave reset within 32 cycles of the tile. The tile waits 64 ``core_clk`` cycles after its receive side's release before its first credit, and the router waits 64 cycles before its first transmit credit.",
 "``+test=credits``, ``+test=reset_rx``, with a router model that leaves reset up to 32 cycles late",
 "passed, tile-bench-01"),
("12",
 "Settings and pending accesses lost in a reset of one domain are never sent again. After ``rst_pe_n[3]`` lane 3 runs on the reset value of ``LIF_THRESH`` while the register still reads the written value. After ``rst_core_n`` the transmit side uses a key base of 0, and a memory write that had reached ``core_clk`` is dropped, so ``reg_ack`` never comes.",
 "high",
 "The ``ref_clk`` side sends every lane parameter again after the lane's crossing leaves reset, and the key base after the core crossing does. The LIF engine waits for the first load. The register block sends an in-flight memory access again after a core reset.",
 "``+test=reset_pe``, ``+test=reset_core``, each with a register access in the first cycle after release",
 "passed, tile-bench-01"),
("13",
 "The event counts are not reset together with the FIFO. ``rst_core_n`` empties lane 2's FIFO and clears the written count, but the read count in ``pe_clk`` stays at 100, so the fill reads 412 events and the lane stays at PL3 with an empty FIFO.",
 "medium",
 "Both event counts are reset with the FIFO pointers, by ``rst_core_n`` or that lane's ``rst_pe_n``. ``rst_ref_n`` resets only the receiving synchronizers.",
 "``+test=reset_core``, ``+test=reset_pe``, ``+test=reset_ref``, ``+test=levels``",
 "passed, tile-bench-01"),
("14",
 "Events for lane 2 arrive every 3 ``core_clk`` cycles while its ``pe_clk`` is stopped for a level change. A rule that writes a lone event after it has waited 2 cycles puts one event in every word, so the FIFO is full at 128 events instead of 256.",
 "medium",
 "A lone event waits for a partner or a marker. It is written alone only when the FIFO looks empty and it has waited 2 cycles.",
 "``+test=fifo_full`` with spaced events, ``+test=latency`` for a lone event into an empty FIFO",
 "passed, tile-bench-01"),
("15",
 "The plan gave every word of the input arrays its own clock gate, 1,920 gated clocks in the tile. The RTL simulation of the idle tile then ran at 7 us of simulated time per second, and the twelve bench runs took about 600 s against their budget of 40 s, which the netlist and mutant checks repeat many times.",
 "medium",
 "One clock gate for each group of eight words of the input arrays and potentials, with a load enable on each word. The idle tile simulates at 56 us/s.",
 "signoff's bench check, ``rtl_simulation_s``",
 "passed, 24 s, tile-bench-01"),
("16",
 "Rows stored lane by lane, lines 2k and 2k+1 holding the eight words of lane k. A lane writes one word a cycle, so each line stays two cycles in the four-line buffer, two lanes work at once and three lines wait at the peaks. With the line read from the banks counted against the four places and a line's release seen a cycle late, the buffer passes about six lines in seven or eight cycles, 3.0 to 3.4 events a cycle against the 3.8 required. Nothing showed it, because the workload's rows spread every line over four lanes.",
 "high",
 "Six lines in the line buffer, so that two lanes can each work through their two lines while the next lines arrive (commit e00a2e7).",
 "``+test=workload``, sustained lane-sorted rows of 16 lines after the spread ones, at least 3.8 events a cycle; ``+test=fifo_full``, lane 6 stopped with a word in every line until its FIFO and the buffer are full, every event accounted for once it runs",
 "passed, 4.000 events a cycle, 3.429 on a copy with four lines; fifo_full passed"),
("17",
 "A lone event for a lane whose FIFO is not empty waits for a partner or a marker, 147 cycles in the bench and without bound in general, while the interface promised 16 cycles from the receive pins to the first FIFO word.",
 "medium",
 "The 16-cycle bound holds without contention, now defined: the FIFO of each lane that the row reaches is empty as its write side sees it, and the streamer is idle, with no other row streaming, waiting or still in the line buffer. A marker takes a waiting lone event along ahead of itself.",
 "``+test=latency``, after its uncontended figure: a lone event held behind a stopped lane's FIFO until a tick marker takes it along; its spike comes at that tick",
 "passed, waited 147 cycles; fails on a copy whose marker goes first"),
("18",
 "The written-event count crosses to ``ref_clk`` in Gray code, but a word can add two events, which would move two Gray bits at once and let the power controller read a count that was never written.",
 "medium",
 "The write side publishes a count that follows the true one by one step a cycle, as built. The interface states the one-step rule. The lane's read count moves one slot a cycle and has no such hazard.",
 "An assertion in ``npe_evf_write``, every ``core_clk`` cycle of every bench run: the published count moves at most one Gray bit outside reset",
 "passed; fires on a copy that publishes the true count's Gray code"),
("19",
 "The plan's lane outline, a core of 65.07 x 90.99 um, came from a cell area estimated before synthesis. The lane at 80 neurons synthesized to 30,300 cells and was laid out at 76.518 x 106.380 um, so the plan's tile did not match the built one of 862.65 x 155.79 um.",
 "medium",
 "The outline is derived from the built cell area at 54% and an aspect of 1.40. At 64 neurons the lane is 70.956 x 98.550 um (6,993 of 7,050 um2) and the tile 818.154 x 147.960 um (121,054 of 123,000 um2).",
 "The lane floorplan and its check (lane-06), the tile floorplan (tile-16)",
 "fixed"),
("20",
 "The documents disagreed on where the staging units and FIFO write sides stand. The routed tile-15 placed them near x = 380 um, and its worst setup path, -161.3 ps at SS, ran from the line buffer through a lane's pairing to its write data, with a select tree of three buffers and the launch clock 118.9 ps late.",
 "high",
 "Staging gets a select stage, a registered retire and head mask, and a two-level event read. A region for the line buffer, staging and write registers at the band's west end timed (tile-17) but overflowed global routing (tile-18, tile-20) and was dropped; placed freely (tile-19) the units route. Each FIFO's flags unit counts staging's writes beside it, moved there after global placement (tile-22).",
 "Placement, global routing and sign-off timing of tile-17 to tile-24 and of make-signoff-03",
 "closed without margin: setup at SS met by 0.07 ps in signoff-tile-09, after the route repair's capture clock delays and two rounds of swaps to a lower threshold voltage"),
]

# Review of the staging and clock changes
later_rows = [
("21",
 "The plan still gave four lines in the line buffer, in its data flow, its units and its cell table, and took the staging region's area from a synthesis made before both changes. Rows stored lane by lane then pass six lines every seven cycles, 3.43 events a cycle against 3.8, since a line's place is freed a cycle after the banks must be addressed.",
 "medium",
 "The plan gives six lines throughout, the streamer's check (lines held and the line in flight below six, a release seen a cycle late), the cell table as a record of the earlier synthesis, and the region from the tile-16 floorplan: 4,151 um2 with 2,885 registers.",
 "documents; ``+test=workload`` for lane-sorted rows (fault 16)",
 "fixed in the documents"),
("22",
 "Lane 0's FIFO is empty and the tile idle. Two packets 3 cycles apart each give lane 0 one event. The second finds the first's word on its way in, so the FIFO looks not empty and the event waits for the pointers' round trip through ``pe_clk``: its first word comes after 21 to 23 cycles at PL3 and over 30 at PL1, against 16.",
 "medium",
 "None. The case lies outside the bound's conditions, which the interface defines: the lane's FIFO is not empty as its write side sees it. The interface states that such an event waits until the FIFO is empty or a partner or marker arrives.",
 "``+test=latency``, a lone event held behind a stopped lane's FIFO until a tick marker takes it along (fault 17)",
 "accepted: outside the bound's conditions, and the tick barrier holds because a marker takes a held event ahead of itself"),
("23",
 "Lane 3's write side enters reset in cycle r with word A in the write register, word B in the select stage and event H held. The macro writes A at the old address as the pointers clear, and B and H are cleared, so up to 5 events are neither accumulated nor counted, and the interface said nothing of them.",
 "medium",
 "As built: staging discards the lane's events in the buffer and the held event and counts them in ``LANE_DISCARD``, stops and counts the word in the select stage, and the word in the write register is written and dropped with the FIFO, not counted. The interface gives the rule.",
 "``+test=reset_pe``, which checks ``LANE_DISCARD`` against the events lost within 8 events",
 "fixed in the documents; an exact count with the reset at r-1, r and r+1 is open"),
("24",
 "The full flag counts the word in flight only if the pointer advances when the write register loads. Had it advanced at the macro write, three decisions could each see 127 words and commit 129.",
 "medium",
 "As built: the pointer advances when the write register loads, and its Gray copy goes out one cycle later, at the macro's write edge. The flags count the word in the select stage, so one word can be in flight and no word is committed without a free place. Since commit 6144a98 the flags beside staging see the reader one cycle late, which can only make the FIFO look fuller for that cycle. The interface states the rule.",
 "``+test=fifo_full``, a stopped lane filled to 256 events with none lost",
 "fixed in the documents"),
("25",
 "A lone event is written into an empty FIFO, ``pe_clk`` stops before it is read, and 127 pair words follow: the FIFO is full at 255 events, while the documents promised 256.",
 "low",
 "The documents give 128 words of two slots: a word with a lone event or a lone marker leaves a slot unused and a marker takes a slot, so the FIFO holds 256 events only when every word holds a pair.",
 "``+test=fifo_full``, its last phase: a lone event into a stopped lane's empty FIFO and pairs behind it, full at 255 events with none lost",
 "fixed in the documents; fifo_full passed"),
("26",
 "The plan's latency table summed to 13 cycles with no row for the 2-cycle wait, so by the table a pair took 13 and a lone event 15, while its text gave 11 and 13.",
 "low",
 "Both documents derive the pair, 11 cycles, and the lone event into an empty FIFO, 13, from one table of the built pipeline. The measured figure is the lone case.",
 "``+test=latency``, lone events into empty FIFOs over every ``rx_clk`` phase, ``rx_latency_cycles``",
 "fixed in the documents; 13 cycles measured"),
("27",
 "The plan put the write register beside each FIFO macro in its data flow, but in the west staging region in its floorplan and budgets.",
 "low",
 "One statement in the plan's data flow, floorplan and budgets. With the region dropped (tile-19), the write register stands beside its FIFO macro, and the word runs along the band from the staging unit to it.",
 "documents; placement of tile-19",
 "fixed in the documents"),
("28",
 "The plan did not describe the ``core_clk`` spine or place the ``core_clk`` pin, and gave each SRAM clock pin a leaf buffer beside the nearest leaf driver. East of the region there is no ``core_clk`` register near the band, so one buffer would drive 80 to 600 um of wire to ``u_evf1`` to ``u_evf7``, unpadded.",
 "medium",
 "The plan describes the built tree: the spine from the pin in the middle of the north edge, a ``BUFx16f`` every 80 um at most, 24 padded taps with the builder's buffers moved to their loads, a chain from its tap to each ``core_clk`` SRAM clock pin with a ``BUFx16f`` every 60 um, and the root padded to a mean register insertion of 600 ps at SS where the tree alone stays below it. After the padded spine, the route repair's clock window step adds stages ahead of sinks below 560 ps at SS and takes them out of chains above 645 ps, and the ECO stage swaps the capture clock delay stages of registers later than 645 ps to SLVT.",
 "``make clock-insertion`` on the routed tile with the lanes, extracted, at SS",
 "closed: passes on make-signoff-12, ``core_clk`` 571.7 to 643.1 ps, skew 71.4 ps, 75.2 ps across all clocks"),
("29",
 "Hold at the ``u_evf0`` write pins was not budgeted. With a write register's leaf at 560 ps and the macro's tap at 640 ps, the short data path fails hold at FF by about 40 ps plus the macro's hold time on about 60 pins.",
 "medium",
 "A row in the plan's band budget, marked as an estimate: on tile-15's placement the FIFO write clocks came 6 to 72 ps before their taps' registers, so capture comes early, hold gains that offset and setup on the band leg loses it.",
 "tile-19, tile-22, tile-24 and make-signoff-03 sign-off (hold at FF and setup at SS on the write pins)",
 "closed: hold and setup pass on every endpoint, the write pins among them, at SS, TT and FF in signoff-tile-09"),
]

head = ("No.", "Failing case", "Severity", "Fix", "Covered by", "Result")
widths = [3, 46, 8, 46, 30, 16]

def rule(ch):
    return "+" + "+".join(ch * (w + 2) for w in widths) + "+"

def wrap(text, width):
    lines = textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False)
    return lines or [""]

def row(cells):
    cols = [wrap(c, w) for c, w in zip(cells, widths)]
    height = max(len(c) for c in cols)
    out = []
    for i in range(height):
        parts = []
        for c, w in zip(cols, widths):
            parts.append(" " + (c[i] if i < len(c) else "").ljust(w) + " ")
        out.append("|" + "|".join(parts) + "|")
    return out

# Fault table of the section given
section = sys.argv[1] if len(sys.argv) > 1 else "2"
if section == "2":
    table = rows
elif section == "3":
    table = later_rows
    head = ("No.", "Failing case", "Severity", "Fix or reason for none", "Covered by", "Result")
else:
    sys.exit("review_table.py: section 2 or 3")

lines = [rule("-")] + row(head) + [rule("=")]
for r in table:
    lines += row(r)
    lines.append(rule("-"))
for l in lines:
    assert max(len(x) for x in [l]) == len(lines[0]), l
print("\n".join(lines))
