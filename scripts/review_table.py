# ==============================================================================
# review_table.py : the fault table of the design review
# ==============================================================================

# Prints the grid table that doc/design_review.rst holds in its section 2.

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

lines = [rule("-")] + row(head) + [rule("=")]
for r in rows:
    lines += row(r)
    lines.append(rule("-"))
for l in lines:
    assert max(len(x) for x in [l]) == len(lines[0]), l
print("\n".join(lines))
