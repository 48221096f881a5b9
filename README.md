# Kakisa-NPE tile

Kakisa-NPE is an eight-lane spiking-neuron processing tile for a 24-tile chip,
in ASAP7 at a 1.0 GHz core clock (SS, 0.63 V, 100 C). Spike packets arrive on
a source-synchronous link from the NoC router. The tile looks each key up in a
population table, streams the key's synaptic row from four SRAM banks and
writes the row's events into eight lane FIFOs. Each lane (`npe_lane`, a
hardened partition placed eight times) accumulates its events into
double-buffered input arrays, runs a leaky integrate-and-fire update over its
64 neurons at every tick and returns spikes to the transmit link. A power
controller per lane picks one of three performance levels from the FIFO fill.
The top (`npe_tile`) holds all 13 SRAM macros.

![Routed tile](doc/layout_tile.png)

The picture is the routed tile of make-signoff-12, drawn from its database by
`scripts/layout_picture.py` (the recipe of `make picture`): the eight lanes in
green along the south edge, their FIFO macros north of them and the table and
bank macros at the west end in dark blue, the top's flops in red and its
other cells in grey. Wires are not drawn.

**Version 1.2, signed off as a whole.** Status of this checkout, with the
figures of make-signoff-12 (`runs/make-signoff-12.rst`): `make signoff` in
the clone of an earlier run, whose lane and top results up to the route
stage's swaps have the same flow inputs and were kept. Its start at commit
d6e481f made the top's route repair with the clock window step. Its last
start, at commit 7999de5 from 11:09 to 12:26 UTC on 2026-12-25, kept that
repair, made the ECO stage, final report and GDS again, and ran the whole
sign-off of both levels, the own checks and the hand-off views. Later
commits change the README, documents, records, the design review's table
script and the bench, and nothing that the layout reads. The bench's new
case (commit 3366c6b, `rst_ref_n` in the cycle of a tick, in
`+test=reset_ref`) has been run by `make ci`, with signoff's bench,
coverage and mutant checks of both levels (tile-bench-04), and by no whole
sign-off run.

- **Lane: SIGNOFF PASS** (signoff-lane-22, 26 checks passed), setup +39.1
  ps at SS and hold +10.9 ps at FF in both modes.
- **Top: SIGNOFF PASS** (signoff-tile-18, 28 checks passed), setup +1.1 ps
  at SS and hold +4.2 ps at FF in both modes, with no slew, capacitance or
  routing miss. drc, lvs and IR (1.58%) pass.
- **Own checks: all pass**, among them the clock insertion window
  (`core_clk` 571.7 to 643.1 ps from the tile pin at SS, skew 71.4 ps; 75.2
  ps across all clocks) and flat timing (`pe_clk` +41.9 ps, `core_clk` +1.1
  ps at SS).
- The integration notes, the link timing sheet and the hand-off views give
  make-signoff-12's figures.

Open: the items listed at the end of this file, first among them the top's
small setup and hold margins.

## Targets and results

The figures below come from make-signoff-12 (commit 7999de5) and its
sign-off runs signoff-lane-22 and signoff-tile-18, unless the last column
names another run. Run records are in `runs/`, with the table
`runs/runs.csv` and signoff's recorded figures in `runs/signoff.csv`.
Timing is at the slow and fast corners with extracted parasitics unless a
row says otherwise. SRAM timing rests on the platform's typical-only views,
derated by 10%, and is an estimate.

| Target | Specification | Result (make-signoff-12) | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS (26 checks passed) | signoff-lane-22 |
| Lane at 1.0 GHz, SS, TT and FF, both modes | setup and hold slack not negative | `func` setup +39.1 (SS), +166.1 (TT), +223.8 ps (FF); `shift` +2,898.0 ps at SS; hold +41.7 (SS), +23.3 (TT), +10.9 ps (FF) | signoff-lane-22 |
| Lane routing, DRC, LVS, IR | clean, 1% drop | routing (0 violations), drc, lvs, grid and ir pass; IR 0.27% | signoff-lane-22 |
| Lane outline | rectangle, aspect at most 1.5, 54% start, M1 to M5, at most 7,050 um2 | die 70.794 x 98.550 um (6,977 um2), 56.7% of the core's area in cells | signoff-lane-22 |
| Lane cells (plan 25,000) | at most 50,000 | 25,881 synthesized, 25,176 placed besides taps | signoff-lane-22 |
| Lane mean clock arrival behind its pins, SS | the top pads to 600 ps | `pe_clk` 281.3 ps, `ref_clk` 164.2 ps | signoff-lane-22 |
| Top sign-off | SIGNOFF PASS | PASS (28 checks passed) | signoff-tile-18 |
| Top at 1.0 GHz, SS, TT and FF, both modes | setup and hold slack not negative | `func` setup +1.1 (SS), +96.7 (TT), +107.3 ps (FF); `shift` +3,408.5 ps at SS; hold +22.4 (SS), +14.1 (TT), +4.2 ps (FF) | signoff-tile-18 |
| Top slew, capacitance and fanout | within the cells' limits | no miss; worst slew 297.3 ps at SS against 320, worst load 17.2 fF at FF against 23.04 | signoff-tile-18 |
| Top clock slew | at most 60 ps at TT | 33.5 ps | signoff-tile-18 |
| Top routing | no overflow, clean detailed route | 0 violations, 0 opens | signoff-tile-18 |
| Insertion from the tile pin, `core_clk` and `pe_clk`, with skew | 550 to 650 ps at SS, skew at most 100 ps | PASS: `core_clk` 571.7 to 643.1 ps (mean 599.2, skew 71.4); `pe_clk0` to `pe_clk7` 567.9 to 633.9 ps (skew 45.6 to 65.9); across all 75.2 ps | make-signoff-12 (`make clock-insertion`) |
| Link windows and spread | every lane inside, spread at most 40 ps | every wire inside at SS and FF; spread receive 20.7 and 12.4 ps, transmit 16.5 and 12.3 ps (SS, FF) | make-signoff-12 (`make link-report`) |
| Tile outline and channels | at most 123,000 um2, channels at most 12 um, M1 to M7 | die 816.858 x 147.960 um (120,862 um2), 37,570 placed cells at the top | signoff-tile-18 |
| SLVT share | at most 25% | lane 4.22%, top 4.29% | make-signoff-12 (`make slvt-share`) |
| Scan chains | within one domain, as planned | lane 2 chains (`pe_clk` 4,197 flops, `ref_clk` 420); top 4 `core_clk` chains, 1 `rx_clk` (613), 1 `ref_clk` (499) | make-signoff-12 (`make scan-shift-tile`) |
| Scan shift simulation | every chain shifts | all 22 chains of the routed tile with the routed lanes linked in, and both lane chains, 0 mismatches | make-signoff-12 (own checks) |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | make-signoff-12 (own checks) |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 4.000 spread over all lanes; 4.000 with lane-sorted rows | signoff-tile-18, CI |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | signoff-tile-18, CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 13 | signoff-tile-18, CI |
| Coverage, lines and branches | at least 90% | tile 99.82% and 99.81%; lane 99.55% and 99.58% | signoff-tile-18; signoff-lane-22 |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 95.0% (29 of 30 and 19 of 20); lane 90%, 100% | signoff-tile-18; signoff-lane-22; the same with the bench of 3366c6b (tile-bench-04) |
| Cells at the top (plan 18,000) | at most 36,000 synthesized | 32,656 synthesized; 210,990 logic cells over both levels | signoff-tile-18 |
| Flat timing, both netlists and SPEF | setup and hold not negative | PASS: `func` setup at SS +41.9 ps in every `pe_clk` group, `core_clk` +1.1 ps; hold at least +4.5 ps | make-signoff-12 (`make flat-timing`) |
| Top IR drop | at most 2% (the top's share) | VDD 1.50%, VSS 1.58% | signoff-tile-18 |
| Top DRC and LVS | clean | drc and lvs pass | signoff-tile-18 |

## RTL freeze

The RTL (`rtl/`, `models/`) was frozen at commit 858ff4f. Each later change
names its reason in its commit, as listed below.

| Commit | Change | Reason |
|---|---|---|
| 7c0a37a | `NEURONS` back to 64 | lane synthesis at 64, 72 and 80 neurons (synth-lane-01): 64 comes nearest 25,000 cells |
| e00a2e7 | staging select stage, line buffer of six lines | worst setup path of signoff-tile-02 (-161.3 ps); design review finding 16 |
| f3ce2c2 | memory read selects registered in `core_clk` | register read bound missed by 31.1 ps (signoff-tile-02) |
| 141108d | lane snapshot dropped at a handshake reset | `+test=reset_pe` failed at 64 neurons |
| 90bba25 | buffer tail, upper marker flag and discard addends registered | global placement of tile-16 |
| 4b999ff, e40ea44 | assertion on the published written-event count | design review finding 18 |
| baa06da | line retired from registered state, oldest line found by a head mask | placement of tile-16 (-131.2 ps on the staging loop) |
| d942454 | staging's event read in two levels, line then event, proved equal to the one-level read | global route of tile-17 stuck in overflow around the staging region; 38,327 cells at the top against 36,000 |
| 0a7ed3b | the written-count assertion kept from Icarus; the two-level read through one-index variables | `make fourstate` failed to compile (own checks of tile-19) |
| ca2cc3b | FIFO flags unit beside staging; core counters registered at the counter read mux, whose read takes a cycle more | tile-19 extracted at SS: the decision's round trip to the write side, the discard counters drawn to the mux (-196.8 ps), the register read bound (-31.4 ps) |
| 6144a98 | the flags unit counts staging's writes itself and registers the synchronized read pointer; the write side keeps its own pointer | tile-21's placement put the flags unit beside the write side again (-230.0 ps at the start of placement repair) |
| 0560cd3, reverted in 635e85d | the transmit side's credit test registered a cycle ahead beside the credit count | worst path of signoff-tile-05 (-235.9 ps, grant to credit count and back across the tile); reverted because its routed tile (tile-23) did not finish its detailed route, for a placement cause, and the release goes on from tile-22's database |
| fb86dfe, eacabf3 | the receive FIFO offers no entry during the core-side link reset; lane FIFO words freed as their last event is read; the lane's handshake acknowledges gated by the `pe_clk` handshake reset, and its parameters-loaded flag cleared by either lane reset; no tick while the tick crossing is in reset, and `TICK_NOW` held off until it leaves | four faults found by simulation at the ports: a link reset decoded a packet of zeros, the fill at a tick read 257 to 260, parameters were lost after a reset with `pe_clk` stopped, and `TICK_NOW` around `rst_core_n` made no marker; each has a bench check that fails on the RTL before |
| e344ece, f2f6959 | the transmit side's neuron and key base registers kept through the resets of the channel and key base crossings; the register block's memory access completes only outside the crossing's reset; the lane's `pe_clk` handshake end reads the `ref_clk` end's requests only outside that end's reset | a lane reset while its spike waited at the transmit side sent a packet for neuron 0; under `rst_ref_n` spikes in flight left with key base 0; under `rst_core_n` a memory read returned 0; a short `rst_pe_n` could load zero parameters (found by reading the RTL, needs skew between the lane's two synchronizers, no bench check); the first three have bench checks that fail on the RTL before (8067d2d) |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/tile` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros, for simulation only |
| `tb/` | reference model and self-checking testbench of the tile |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks for each level, own check targets |
| `scripts/` | floorplan, flow, timing, scan and four-state checks, layout picture |
| `tests/` | CI script, test inputs (`tests/cases/`), scan and four-state benches |
| `signoff/` | sign-off configurations, the specification's locked limits and the IR feed points |
| `doc/` | specification (reStructuredText): plan, interface, integration notes, design review |
| `runs/` | run table, run records and signoff's recorded figures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on both
levels side by side, the proof of the staging unit's event read with its bad
case, the lane's flow through global placement with its flow, floorplan and
chain checks, and signoff's early runs on the placed lane and the
synthesized tile. It ends with a line `ci: N passed, N failed`. A clean
clone of commit 7999de5 ran it with `env -i` and an empty HOME, at nice 10
beside make-signoff-12's lane sign-off, in 18.6 minutes: `ci: 12 passed, 0
failed`. A clean clone of commit b1015c4 (make-signoff-12's records) ran
it the same way on an otherwise idle machine in 13.8 minutes: `ci: 12
passed, 0 failed`. A clean clone of commit 3366c6b (the bench's new
`rst_ref_n` case) ran it the same way in 17.2 minutes, beside a 3-job
bench run for its first 4 minutes: `ci: 12 passed, 0 failed`
(tile-bench-04). A clean clone of commit 64b01b9 (its records) ran it the
same way on an otherwise idle machine in 16.8 minutes: `ci: 12 passed, 0
failed`. The commits after 64b01b9 change only the README.

`make signoff` builds both levels from the checkout to GDS (lane first, then
its views, then the top, with the lane's whole sign-off run beside the top's
flow), runs signoff whole on the top with the own checks beside it, writes
the hand-off views and sums up the verdicts; `build/signoff/stages.log` takes
the time of each step. From a clean clone on this 15-core machine (11 flow
threads, 10 sign-off jobs, 3 for the lane's whole run; make-signoff-11's
first pass) the lane took 27 minutes to its views and the top's GDS came 2
hours 31 minutes after the start; the lane's whole run takes about an hour
on 3 jobs and 29 minutes on 5, the top's about 30 minutes on 10. Started
again after a change to a step after the route stage, the run goes on from
that step: make-signoff-12's last start, from the ECO stage, took 13
minutes to the top's GDS, 36 for the lane's whole run on 6 jobs, 37 for
the top's whole run with the own checks beside it, and 1 hour 17 minutes in
all.

The flow's results are judged by their inputs' content, not their dates,
so a run stopped part way goes on from its last finished stage when it is
started again, in the same build folder, from any checkout with the same
flow inputs: `scripts/flow_stamp.sh` keeps a ledger of the hash of the
level's flow inputs (RTL, constraints, flow folder, hook scripts, the
content of the lane views for the top) each result was made under, and
`scripts/step_stamp.sh` skips each of the top's own steps (route stage,
swaps, route repair, fill to GDS) whose result came from the same content.
The scripts of those steps are sources of their own step stamps and stay
out of the level's hash, so a change to one remakes that step and the ones
after it. Kept results get strictly increasing dates in their present
order, so the platform's make finds them up to date. A result made from
other inputs is made again; nothing is removed. The thread count is not
hashed, so a run that is resumed gives the same figures only on the same
count. `FLOW_STAMP_PRINT=1 bash scripts/flow_stamp.sh LEVEL WORK VARIANT
SETTINGS` prints a level's hash and changes nothing.

Other targets:

| Target | What it does |
|---|---|
| `make lane-final`, `make tile-final` | one level through routing, fill, final report and GDS |
| `make tile-route-swap` | the tile's setup repair on the routed checkpoint: threshold-voltage swaps picked on the extracted wires in one session and made in a second; part of `make tile-final` |
| `make tile-route-repair` | the route repair alone on the swapped checkpoint: the clock window step (`flow/scripts/route_clock_window.tcl`: top-level clock sinks below 560 ps at SS get BUFx4 stages ahead of them, a macro clock pin above 645 ps loses stages of its own chain), capture clock delays (`flow/npe_tile/clock_skew.tcl`), design and hold repair, then a new detailed route of the whole tile from its guides; part of `make tile-final` (tile-25, make-signoff-12) |
| `make clock-insertion-fast` | the clock insertion report at FF, without limits |
| `make stage-select-proof`, `make stage-select-proof-bad` | the k-induction proof that the staging unit's two-level event read equals the read of commit baa06da, and its bad case |
| `make tile-eco` | the transmit link ECO on the routed tile, then its fill, final report and GDS (variant `eco`). The layout no longer needs it, since the link report passes, and neither `make signoff` nor CI runs it. Its one run (eco-01, commit f9b3e88) stopped in the detailed route |
| `make power-sources` | the feed points of the tile's IR check, `signoff/npe_tile.sources.toml` |
| `make lane-abstract` | the lane's LEF and Liberty, one corner a session, and its clock insertion |
| `make own-checks` | four-state simulation, scan shift at both levels, SLVT share, clock insertion, link report, flat timing |
| `make fourstate-bad`, `make scan-shift-bad`, `make link-report-bad` and the other `-bad` targets | each own check failing on its case in `tests/cases` |
| `make bench`, `make mutants`, `make picture` | signoff's bench, its mutants, the layout picture |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with a manifest and a read-back check; the last step of `make signoff` |
| `make link-sheet LINK_RUN=NAME` | the link timing sheet, `doc/link_timing.rst`, generated from the link report |

All results go to `build/`.

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the project's sign-off command; only its verdict SIGNOFF PASS is
  signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13
- SymbiYosys (`sby`) with Yices, for the proof of the staging unit's event read
- KLayout's Python module, for the layout picture

## Open items

- The top's margins are small: setup +1.1 ps at SS
  (`u_streamer.issue_bank[1]` to `u_ring.event_word[365]`) and hold +4.2 ps
  at FF (`reg_wdata[20]` to `u_reg.line_word_q[52]`) in signoff-tile-18. A
  change to the RTL, the lane or the flow moves the top's result by several
  ps, and it can fall on either side of zero.
- The clock insertion window is met with 17.9 ps to spare at its lower end
  (`u_evf3.u_ram/rclk` at 567.9 ps, which rests on the macro's typical-only
  view) and 6.9 ps at its upper end (`g_lane[6].u_write.wevt_gray[0]` at
  643.1 ps). The route repair's clock window step mends only macro clock
  pins with a chain of their own and registers that it can delay: a
  register later than 645 ps is listed (FLW 934) and left to the ECO stage,
  whose swaps reach only capture clock delay stages. The step times its
  changes on the route stage's extracted wires and the new nets' global
  routes, and the sinks that it moved came out 0.2 to 3.8 ps from its
  figures after the repair's detailed route (make-signoff-12).
- The lane's gate of its `pe_clk` handshake requests (commit f2f6959) has
  no bench case that fails without it. The fault needs `rst_pe_n` to reach
  the lane's two handshake synchronizers far enough apart in time, which
  the zero-delay bench does not model (tile-bench-03).
- The route repair routes the whole tile again from its guides, so a long
  net can come out of it over the slew limit after the repair's listing
  (make-signoff-08: `wire14557/A` at 332.7 ps). make-signoff-12 has no
  slew miss. The slew pass of commit 9776f5e (`ROUTE_SLEW_PASS = 1`) buffers
  such nets and routes them in the repair's own session, the way
  slew-pass-01 showed to work on the lane; no top has been routed with it.
- Design review finding 22 gives 21 to 23 cycles at PL3 for the lone
  event's wait behind the lane's previous word, measured before the lane
  freed FIFO words at their last event (commit fb86dfe); the interface now
  gives 10 to 13 cycles for the round trip from a scratch simulation, and
  the finding's figure was not measured again.
- The route repair's new messages reuse two message numbers of
  `route_repair_run.tcl`: FLW 986 (a split left as it is, against "nothing
  routed again") and FLW 987 (the one-driver check's error, against "written
  as routed"), so a search of the logs by number mixes them. Not renumbered,
  since that changes a step script that no run has taken since.
- The route repair run alone (`make tile-route-repair`) routes the whole
  tile again from its guides: in a new session the detailed router does not
  take the database's wires as its own (tile-22r crashed; tile-25's first
  attempt had 560,000 violations a fifth of the way through its first
  pass). Inside the route stage, the resizer's swaps dropped the swapped
  cells' wires, which is why the swaps are made in a second session.
- Two mutants of the tile survive and cannot be seen at the ports: lane 6's
  FIFO write register bit 60 stuck at 1 only acts on its hold path, which the
  macro never writes, and the bit is reserved; without its asynchronous
  clear, lane 5's `pe_clk` reset synchronizer enters reset one `pe_clk` edge
  late, inside the 8 reset cycles. The third, the inverted write clock of
  `u_evf0` (W5), is caught since the bench holds each FIFO write to the
  latest rising `core_clk` edge (tile-bench-02). The tick generator's tick
  register without its reset, a fault outside signoff's draw, is caught by
  `+test=reset_ref`, which asserts `rst_ref_n` in the cycle of a
  `TICK_NOW` tick and fails when a lane takes the held tick after the
  release (tile-bench-04). Lane mutant 24 (the
  parameter copy repeating) shows only as the time a written parameter takes
  to reach `pe_clk`, which the interface does not bound.
- Weaknesses of the bench's new checks, read from their runs: in the
  mid-burst link resets of `+test=reset_rx` the old RTL failed 12 of 50
  resets; the periodic-tick windows of `+test=reset_core` are placed from
  a measured marker latency (two `ref_clk` cycles) and fail loudly if it
  changes; the register driver accepts a `TICK_NOW` acknowledge from the
  second `ref_clk` edge after the release, one edge earlier than the RTL
  can give it; in `+test=reset_ref` `LANE_UPDATES` is read before the stale
  snapshot would load, so only `LANE_EVENTS` and the spikes catch that
  fault; the router model drops a credit that is high at the assertion of
  `rst_rx_n`, which integration notes 4.2 now describe; the case of
  `+test=reset_ref` with `rst_ref_n` in the cycle of a tick (tile-bench-04)
  places the reset from the register block's timing, the tick issued at
  the second `ref_clk` edge after `reg_req` rises: a tick one edge later
  would fail it loudly (no marker), but one edge earlier would reach the
  lanes before the reset and let it pass without reaching the fault.
- The tile bench's 12 runs take more than the 40 s in all that signoff's
  bench check asks for (a note, not a miss): 52 s inside `make ci` on
  3366c6b and 52 s on a copy of 564fe69 before the new case, at 12 jobs on
  an idle machine (tile-bench-04). gatesim and mutants repeat them, which
  makes those checks slow.
- Design review: finding 22 (the 16-cycle bound holds only with the lane
  FIFO empty) is accepted. Findings 20, 28 and 29 are closed, 20 without
  margin. Of the weaknesses, W1 is measured and accepted, W3 is listed in
  the link timing sheet, and W2, W4, W5, W6 and W7 are closed by a test, a
  run or a fix, each named in the review's table.
- The integration notes keep signoff-tile-09's split of the macro power,
  marked as not measured again.
- The comments of the route repair's clock window step and of the ECO
  stage's clock swaps give the figures of the runs that led to their rules
  (make-signoff-11, make-signoff-12), as the other flow scripts do. They
  were left as they ran, since a change to a step script makes that step
  and the ones after it again.
