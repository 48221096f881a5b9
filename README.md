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

The picture is the routed tile of make-signoff-03, drawn from its database by
`scripts/layout_picture.py` (the recipe of `make picture`): the eight lanes in
green along the south edge, their FIFO macros north of them and the table and
bank macros at the west end in dark blue, the top's flops in red and its
other cells in grey. Wires are not drawn.

**Version 1.0. Both levels give SIGNOFF PASS** in the whole runs of `make
signoff` (make-signoff-03, commit a24929b, with the pending rows of commit
73b7807): the lane with 26 checks passed (signoff-lane-09) and the top with
28 (signoff-tile-09), drc, lvs and routing among them. Both also pass a
release run on the same databases: the lane with 27 checks (signoff-lane-10)
and the top with 29 (signoff-tile-11, commit b66b953). The release note is
*Kakisa-NPE tile: release 1.0*.

make-signoff-03 is not one run from a clean checkout. It resumed the build
folder of make-signoff-02 (a clean clone of b3367c9) at the top's route
repair, after commit 398d849 made the repair write its database before the
extraction that drops the wire patches. The top's stages up to its first
swaps are make-signoff-02's, carried to the flow's new stamp by hand after
checks that no input had changed (`runs/make-signoff-03.rst`); the lane
was made again from its floorplan and came out byte-identical.

**The committed flow does not make make-signoff-03's top again.** A run
from a clean clone of b66b953 (make-signoff-04) made the lane
byte-identical and passed its whole run (signoff-lane-11), but its top's
global placement differed from make-signoff-02's on the same inputs, and
its global route stopped with an overflow of 7 on M6. The cause was the
link strip script, which ordered the cells beside the west pins by their
object handles, that is by memory address. Commit a7116f4 orders them from
each pin and gives the global route 60 congestion iterations, so from that
commit on the top's placement, routing and timing will differ from the
signed-off database, and they have not yet been taken to GDS.
make-signoff-05, from a clean clone of a7116f4, ran from end to end
(08:42 to 13:44 UTC, 2026-12-23): the lane passes (signoff-lane-12), but the
top gives SIGNOFF FAIL with setup at SS -33.9 ps, one pin over the slew
limit and clock slew at TT, and its clock insertion and flat timing checks
fail (`runs/make-signoff-05.rst`). The released databases therefore stay
make-signoff-03's, which the committed flow does not make again.

- Closed: SIGNOFF PASS at both levels in `func` and `shift` at SS, TT and
  FF. The top meets setup at SS by 0.07 ps, hold by at least 1.4 ps, with no
  slew or capacitance miss, IR drop 1.61%, and clean drc, lvs and routing.
  The outlines meet the specification's goals: lane 70.956 x 98.550 um
  (6,993 um2 of 7,050), tile 818.154 x 147.960 um (121,054 um2 of 123,000).
  The top synthesizes to 32,910 cells, within 36,000. The plan's changes
  had their review (design review findings 16 to 29). The bench measures the
  receive credit loop (W2, closed: 8 to 9 cycles, one packet a cycle) and
  the wrong fills after a reset at a tick (W1, accepted).
- Own checks on make-signoff-03's databases: four-state simulation, scan
  shift at both levels (all 22 chains of the top, Icarus, 0 mismatches),
  SLVT share, link report and flat timing pass; the hand-off views are
  written and read back (`handoff_check: PASS`). `make signoff`'s own
  checks gave the same verdicts as far as they had come at this commit;
  flat timing and the hand-off views were also run by hand with the same
  make targets while the top's scan shift ran (run record make-signoff-03,
  section 3).
- Open: the own clock insertion check fails (`core_clk` 552.3 to 689.6 ps
  from the tile pin, skew 137.3 ps against 100), after three recorded
  attempts. Setup at SS has no margin. `make signoff` from a clean checkout
  of the committed flow does not yet sign off the top (make-signoff-04
  stopped at global route; make-signoff-05 ran to the end and the top
  failed setup at SS by 33.9 ps). See the open items
  below and `signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column. Run records
are in `runs/`, with the table `runs/runs.csv` and signoff's recorded figures
in `runs/signoff.csv`. Timing is at the slow and fast corners with extracted
parasitics unless a row says otherwise. SRAM timing rests on the platform's
typical-only views, derated by 10%, and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS in the whole run of `make signoff` (26 checks passed) and in a release run on its database (27 passed, `record` among them) | signoff-lane-09, signoff-lane-10 (make-signoff-03); signoff-lane-07, signoff-lane-08 (make-signoff-02, the same database) |
| Lane at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup +23.5 ps (SS), hold +11.8 ps (FF) | signoff-lane-09 |
| Lane routing, DRC, LVS, IR | clean, 1% drop | 0 violations after 5 detailed-route passes; drc, lvs, grid pass; IR 0.24% | lane-07, signoff-lane-04; drc, lvs, grid and ir pass in signoff-lane-07 |
| Lane outline | rectangle, aspect at most 1.5, 54% start, M1 to M5, at most 7,050 um2 | die 70.956 x 98.550 um (6,993 um2), core aspect 1.40, 53.9% at floorplan | lane-07 |
| Lane cells (plan 25,000) | at most 50,000 | 25,896 synthesized | signoff-lane-04 |
| Lane mean insertion behind its pin | top pads to 600 ps | `pe_clk` 243.3 ps, `ref_clk` 133.7 ps (SS) | lane-07 |
| Top sign-off | SIGNOFF PASS | PASS in the whole run of `make signoff` (28 checks passed, drc, lvs and routing among them) and in a release run on its database (29 passed, `record` among them) | signoff-tile-09 (make-signoff-03), signoff-tile-11 |
| Top at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup in `func` +0.07 ps (SS), +172.3 (TT), +175.3 ps (FF); `shift` +3,764.2 ps at SS; hold +10.7 (SS), +1.4 (TT), +1.6 ps (FF) | signoff-tile-09 |
| Top slew, capacitance and fanout | within the cells' limits | no miss at any corner (worst slew 290.3 ps at SS against 320) | signoff-tile-09 |
| Top routing | no overflow, clean detailed route | no overflow; 0 violations after the route repair's eighth pass; signoff's routing check passes with the 70,908 wire patches in place | make-signoff-03, signoff-tile-09 |
| Insertion from the tile pin, `core_clk` and `pe_clk`, with skew | 550 to 650 ps at SS, skew at most 100 ps | MISSED after three attempts (tile-19, tile-22, tile-23): `core_clk` 552.3 to 689.6 ps (mean 600.7, skew 137.3); `pe_clk0` to `pe_clk7` 549.0 to 614.2 ps (skew 49.6 to 65.0); across all 140.6 ps. At FF, without limits: `core_clk` 307.3 to 393.6 ps (skew 86.3) | make-signoff-03 (`make clock-insertion`, `make clock-insertion-fast`) |
| Link windows and spread | every lane inside, spread at most 40 ps | every wire inside at SS and FF; spread receive 12.2 and 5.5 ps, transmit 27.2 and 20.3 ps (SS, FF) | make-signoff-03 (`make link-report`, `doc/link_timing.rst`) |
| Tile outline and channels | at most 123,000 um2, channels at most 12 um, M1 to M7 | die 818.154 x 147.960 um (121,054 um2), channels 10.044 um | make-signoff-03 (floorplan of make-signoff-02), signoff-tile-09 |
| SLVT share | at most 25% | lane 3.14%, top 6.53% | make-signoff-03 (`make slvt-share`) |
| Scan chains | within one domain, as planned | lane 2 chains (`pe_clk` 4,197 flops, `ref_clk` 420); top 4 `core_clk` chains of 985 to 987 flops, 1 `rx_clk` (613), 1 `ref_clk` (499) | make-signoff-03 (`make scan-shift-tile`) |
| Scan shift simulation | every chain shifts | lane: both chains pass; top: all 22 chains of the routed tile, with the routed lanes linked in, pass (Icarus, 0 mismatches) | make-signoff-03 (own checks of `make signoff`) |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | `make fourstate`, own checks of make-signoff-03 |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 4.000 spread over all lanes; 4.000 with lane-sorted rows | CI, signoff-lane-04 |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 13 | CI |
| Coverage, lines and branches | at least 90% | tile 99.82% and 99.80%, lane 99.55% and 99.57% | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 95.0% (29 of 30 and 19 of 20, with the bench's FIFO write-time check); lane 90%, 100% | tile-bench-02; lane in CI |
| Cells at the top (plan 18,000) | at most 36,000 synthesized | 32,910 synthesized | signoff-tile-09 |
| Flat timing, both netlists and SPEF | setup and hold not negative | pass in `func` and `shift` at SS and FF: `core_clk` setup +0.1 ps at SS, `pe_clk` at least +4.5 ps at SS, the register read bound met by 182.5 ps; hold at least +1.6 ps; 1 unconstrained endpoint in each session, the `tx_clk` port, which is the source of the forwarded clock and has no check of its own (the transmit data ports are timed against it; signoff's `constrained` check passes in signoff-tile-09) | make-signoff-03 (`make flat-timing`) |
| Top IR drop | at most 2% (the top's share) | VDD 1.52%, VSS 1.61% (11.3 mV), with M7 straps at 5.4 um | signoff-tile-09 |
| Top DRC and LVS | clean | drc passes (246 of 1,230 windows), lvs passes | signoff-tile-09 |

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
| `signoff/` | sign-off configurations, the specification's locked limits and the open items (`pending`) |
| `doc/` | specification (reStructuredText): plan, interface, integration notes, design review |
| `runs/` | run table, run records and signoff's recorded figures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on both
levels side by side, the proof of the staging unit's event read with its bad
case, the lane's flow through global placement with its flow, floorplan and
chain checks, and signoff's early runs on the placed lane and the
synthesized tile. It ends with a line `ci: N passed, N failed`. A clean clone
of commit dd74a66 ran it with `env -i` and an empty HOME on an otherwise idle
machine in 18.8 minutes: `ci: 12 passed, 0 failed`. A clean clone of
commit 4fd6dca (the bench's new credit and reset cases, the flow's input
ledger) ran it the same way, niced, beside make-signoff-01's 12 threads, in
21.3 minutes: `ci: 12 passed, 0 failed`. A clean clone of commit 0450a64
(the lone-word phase of `+test=fifo_full`) ran it the same way beside
make-signoff-02's route repair in 16.0 minutes: `ci: 12 passed, 0 failed`.
The run of commit 788eddb before it failed in signoff's design check
(13 bench runs, at most 12 allowed), which is why the lone-word case is a
phase of `+test=fifo_full`. A clean clone of commit a24929b (the
flow's new stamps) ran it the same way, at nice 19 beside make-signoff-03's
route repair, in 20.6 minutes: `ci: 12 passed, 0 failed`. A clean clone of
commit 6234e82 (make-signoff-03's records) ran it the same way, at nice 5
beside the top's release run and the end of make signoff, in 26.5 minutes:
`ci: 12 passed, 0 failed`. A clean clone of commit 88a4d3a (the bench's
FIFO write-time check, the flow's fixes of make-signoff-04) ran it the
same way, at nice 5 beside make-signoff-05's top flow, in 22.5 minutes:
`ci: 12 passed, 0 failed`.

`make signoff` builds both levels from the checkout to GDS (lane first, then
its views, then the top, with the lane's whole sign-off run beside the top's
flow), runs signoff whole on the top with the own checks beside it, writes
the hand-off views and sums up the verdicts; `build/signoff/stages.log` takes
the time of each step. In make-signoff-02 (12 flow threads, 11 sign-off
jobs, 3 for the lane's whole run) the lane took 42 minutes to GDS and views,
and its whole run 73 minutes beside the top's flow. The top took 5 minutes to
its floorplan, 18 to legal placement, 19 for the tree step, 33 for global
routing, 81 for the route stage, about 10 for the swaps, about 70 for the
route repair and 12 for fill, report and GDS, so the top's GDS came 5 hours
after the start. The top's whole sign-off run then takes about an hour
(signoff-tile-07: 60 minutes on 11 threads).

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
| `make tile-route-repair` | the route repair alone on the swapped checkpoint: capture clock delays (`flow/npe_tile/clock_skew.tcl`), design and hold repair, then a new detailed route of the whole tile from its guides; part of `make tile-final` (tile-25) |
| `make clock-insertion-fast` | the clock insertion report at FF, without limits |
| `make stage-select-proof`, `make stage-select-proof-bad` | the k-induction proof that the staging unit's two-level event read equals the read of commit baa06da, and its bad case |
| `make tile-eco` | the transmit link ECO on the routed tile, then its fill, final report and GDS (variant `eco`; not yet run through, eco-01) |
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

- Setup at SS on the top meets by 0.07 ps (signoff-tile-09), at the
  counter read mux (`u_mem_access.counter_index_q` to `read_data`). It was
  reached by the route repair (capture clock delays on 10 leaves, design and
  hold repair, a new detailed route) and two rounds of threshold-voltage
  swaps, so any change to the top's placement or routing has to be judged
  again. The global-route analysis in `runs/make-signoff-02.rst` names the
  paths that a next step would shorten.
- The clock insertion window and skew (`make clock-insertion` on
  make-signoff-03): `core_clk` 552.3 to 689.6 ps from the tile pin at SS,
  mean 600.7, skew 137.3 ps (at most 100), the latest at
  `u_evf2.u_ram/wclk`; `pe_clk7` reaches `u_evf7.u_ram/rclk` at 549.0 ps, 1
  ps before the window; 140.6 ps across all clocks. The route repair's
  capture clock delays on 10 leaves, which bought setup at SS, widen the
  spread that tile-24 had (119.0 ps). signoff's own clock checks pass
  (`core_clk` port skew 44.7 ps against 50).
- `make signoff` has not run from a clean checkout from end to end on the
  final commits. make-signoff-03 resumed make-signoff-02's build folder at
  the route repair. make-signoff-04 (clean clone of b66b953) stopped at the
  top's global route (overflow 7 on M6, GRT-0116) after its global
  placement came out different from make-signoff-02's, because the link
  strip was ordered by object handle; commit a7116f4 fixes the order and
  gives the global route 60 congestion iterations. The top built by the
  committed flow is therefore not the signed-off one until make-signoff-05
  (clean clone of a7116f4: top FAIL, setup -33.9 ps at SS) or a later run reaches SIGNOFF
  PASS. A run from a clean checkout takes about 5 hours to the top's GDS and
  1 hour more for its sign-off and own checks.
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
  latest rising `core_clk` edge (tile-bench-02). Lane mutant 24 (the
  parameter copy repeating) shows only as the time a written parameter takes
  to reach `pe_clk`, which the interface does not bound.
- Design review: finding 28 (the spine's window, the clock insertion miss
  above) stays open, and 22 (the 16-cycle bound holds only with the lane
  FIFO empty) is accepted. Findings 20 and 29 are closed on signoff-tile-09,
  20 without margin. Of the weaknesses, W1 is measured and accepted, W3 is
  listed in the link timing sheet, and W2, W4, W5, W6 and W7 are closed by
  a test, a run or a fix, each named in the review's table.
- The integration notes, the hand-off views and the link timing sheet give
  the figures of make-signoff-03's databases (signoff-tile-09,
  signoff-lane-09), with the clock insertion at FF made on them after the
  run.
