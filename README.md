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

The picture is the routed tile of run tile-22, drawn from its database by
`scripts/layout_picture.py` (`make picture`): the eight lanes in green along
the south edge, their FIFO macros north of them and the table and bank macros
at the west end in dark blue, the top's flops in red and its other cells in
grey. Wires are not drawn.

**Status: not signed off.** The lane gives SIGNOFF PASS, in a release run on
the current RTL (signoff-lane-06). The top is routed to GDS (tile-22) and
misses setup at SS by 235.9 ps; every other check of its sign-off run passes
except the slew limit (55 pins at SS, with the route repair left out of this
run) and drc, which was not run (signoff-tile-05). The figures come from the
runs named in each row: tile-22 from the RTL of commit 6144a98 and the flow
of commit f1ade1a, with the route repair left out (`ROUTE_REPAIR=0`); the
later commits change only documents, records, the review table's script and
`signoff/pending`.

- Closed: the lane passes sign-off in a whole run and in release runs
  (signoff-lane-04, signoff-lane-06). The outlines meet the specification's
  goals: lane 70.956 x 98.550 um (6,993 um2 of 7,050), tile 818.154 x
  147.960 um (121,054 um2 of 123,000). The top synthesizes to 32,910 cells,
  within 36,000. On tile-22 hold passes at every corner, and signoff's
  structure, equivalence, crossings, clocks (skew, slew, port skew), IR drop
  (1.61%), routing, lvs, power and parasitics checks pass. The top's routed
  netlist loads again, its scan chains shift in simulation, and the link
  report, SLVT share and four-state checks pass. The plan's changes had their
  review (design review findings 16 to 29).
- Open: setup at SS on the top (-235.9 ps, 325 endpoints), where
  neighbouring trunk taps differ by up to 136 ps once extracted; 55 slew
  misses; drc on the top; the `core_clk` insertion window and flat timing on
  tile-22; `make signoff` from a clean checkout; the top's release run. See
  the open items below and `signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column. Run records
are in `runs/`, with the table `runs/runs.csv` and signoff's recorded figures
in `runs/signoff.csv`. Timing is at the slow and fast corners with extracted
parasitics unless a row says otherwise. SRAM timing rests on the platform's
typical-only views, derated by 10%, and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks passed; release runs PASS, the last on the current RTL | signoff-lane-04, signoff-lane-06 |
| Lane at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup +23.5 ps (SS), hold +11.8 ps (FF) | signoff-lane-04 |
| Lane routing, DRC, LVS, IR | clean, 1% drop | 0 violations after 5 detailed-route passes; drc, lvs, grid pass; IR 0.24% | lane-07, signoff-lane-04 |
| Lane outline | rectangle, aspect at most 1.5, 54% start, M1 to M5, at most 7,050 um2 | die 70.956 x 98.550 um (6,993 um2), core aspect 1.40, 53.9% at floorplan | lane-07 |
| Lane cells (plan 25,000) | at most 50,000 | 25,896 synthesized | signoff-lane-04 |
| Lane mean insertion behind its pin | top pads to 600 ps | `pe_clk` 243.3 ps, `ref_clk` 133.7 ps (SS) | lane-07 |
| Top sign-off | SIGNOFF PASS | FAIL in a run without drc and the function checks: 18 checks pass; slack and electrical open; routing, ir, lvs and clocks passed every item and failed only on stale pending rows (removed); goals had no bench figures in a partial run. Function checks pass in their own run (bench 25 of 25, coverage, mutants) | signoff-tile-05 |
| Top at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup -235.9 ps at SS in `func` (325 of 12,244 endpoints), +55.0 (TT), +102.0 (FF); `shift` +3,790.7 ps at SS; hold +35.2 (SS), +10.8 (TT), +4.0 ps (FF) | signoff-tile-05 |
| Top routing | no overflow, clean detailed route | no overflow (fourth global route, 5% of M6 reserved); 0 violations after 7 passes; signoff's routing check passes | tile-22, signoff-tile-05 |
| Insertion from the tile pin, `core_clk` and `pe_clk`, with skew | 550 to 650 ps at SS, skew at most 100 ps | `core_clk` 564.1 to 683.2 ps (mean 616.9, skew 119.0); `pe_clk0` to `pe_clk7` 549.0 to 614.2 ps (skew 48.0 to 65.1); across all 134.2 ps; tile-19: `core_clk` 551.7 to 731.6 (skew 180.0) | tile-22, lane-07 (`make clock-insertion`) |
| Link windows and spread | every lane inside, spread at most 40 ps | every wire inside at SS and FF; spread receive 14.6 and 4.4 ps, transmit 27.0 and 21.2 ps (SS, FF) | tile-22 (`make link-report`) |
| Tile outline and channels | at most 123,000 um2, channels at most 12 um, M1 to M7 | die 818.154 x 147.960 um (121,054 um2), channels 10.044 um | tile-22 |
| SLVT share | at most 25% | lane 3.14%, top 5.78% (routed) | lane-07, tile-22 |
| Scan chains | within one domain, as planned | lane 2 chains; top 4 `core_clk`, 1 `rx_clk`, 1 `ref_clk` | lane-07, tile-22 |
| Scan shift simulation | every chain shifts | lane: both chains pass (lane-07); top: all 22 chains of the routed tile, with the routed lanes linked in, pass (Icarus, 0 mismatches) | lane-07, tile-22 |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | `make fourstate` at 0a7ed3b |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 4.000 spread over all lanes; 4.000 with lane-sorted rows | CI, signoff-lane-04 |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 13 | CI |
| Coverage, lines and branches | at least 90% | tile 99.82% and 99.80%, lane 99.55% and 99.57% | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 93.3%, 95.0%; lane 90%, 100% | CI |
| Cells at the top (plan 18,000) | at most 36,000 synthesized | 32,910 synthesized | signoff-tile-05 |
| Flat timing, both netlists and SPEF | setup and hold not negative | func SS: `core_clk` setup -235.9 ps, the register read bound met; func FF, shift SS and shift FF pass, hold at least +2.5 ps; 1 unconstrained endpoint (the `tx_clk` port) in each session. Read from the four sessions' logs: the check's summary was cut short by a second run of it started beside it | tile-22, lane-07 (`make flat-timing`) |
| Top IR drop | at most 2% (the top's share) | 1.61% (11.3 mV), with M7 straps at 5.4 um; tile-19 with M7 at 10.8 um: VDD 2.21%, VSS 2.30% | signoff-tile-05, signoff-tile-04 |
| Top DRC and LVS | clean | lvs passes; drc not run on tile-22 (session time) | signoff-tile-05 |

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
of commit ba04d9c ran it with `env -i` and an empty HOME at the lowest
scheduling priority, beside the tile's detailed route on 14 threads, in 31.1
minutes: `ci: 12 passed, 0 failed` (commit e36f4b9, with the tile's
placement beside it: 24.2 minutes; f2da8df in the last round: 21.3). The
commits after ba04d9c change flow scripts that CI does not run, documents,
records and `signoff/pending`.

`make signoff` builds both levels from the checkout to GDS (lane first, then
its views, then the top), runs signoff whole on each level, runs the own
checks, writes the hand-off views and sums up the verdicts. It has not yet
run from a clean checkout end to end; its stages ran one at a time. The lane
took 71 minutes to GDS and views (lane-07) and its whole sign-off run 34
minutes; tile-22 took about 2.5 hours of run time from synthesis to GDS when
counted stage by stage (placement 23 minutes, tree step 21, global route 26,
detailed route 56 on 14 threads, fill, report and GDS 10), without the
route repair, which took 50 minutes more on tile-19.
Other targets:

| Target | What it does |
|---|---|
| `make lane-final`, `make tile-final` | one level through routing, fill, final report and GDS |
| `make tile-route-repair` | the route stage's hold and slew repair alone, from its checkpoint (not usable yet: the router restarts from scratch in a new session) |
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

- Setup at SS on the top: -235.9 ps on 325 endpoints (signoff-tile-05, on
  tile-22). The staging loop no longer binds: each FIFO's flags stand beside
  its staging unit, and the tree step's repair ended at -3.0 ps with
  placement parasitics (tile-19: -79.6). Once extracted, neighbouring trunk
  taps differ by up to 136 ps (worst path: the transmit round robin from tap
  9 to tap 12), since the taps were padded on the tree step's placement
  parasitics. Next: pad the taps on routed or global-route parasitics, or
  correct the padding in a repair stage on the routed database. Attempts so
  far are in `signoff/pending` and the run records (tile-17 to tile-22).
- `core_clk` insertion 564.1 to 683.2 ps with 119.0 ps of skew at SS, against
  550 to 650 ps and 100 ps; `pe_clk7` reaches `u_evf7`'s read clock at 549.0
  ps (`make clock-insertion` on tile-22). The same tap imbalance as above.
- 55 pins over the slew limit at SS (signoff-tile-05). The route repair,
  which repairs slew and hold on the routed database, was left out of
  tile-22 to fit the session's time (`ROUTE_REPAIR=0`); its hold trigger no
  longer counts the transmit outputs it skips (commit 6feefb4, not yet run).
- drc on the top's final database was not run: it takes about an hour on 8
  threads. The drc run on tile-19 did not finish either.
- Flat timing on tile-22: `core_clk` setup -235.9 ps at SS in `func` (the
  register read bound, -31.4 ps on tile-19, now met); `func` at FF and both
  `shift` sessions pass. The figures are read from the four sessions' logs,
  since a second run of the check, started beside the first, cut its summary
  short; a clean run of `make flat-timing` is still to be recorded.
- The route repair's detailed route sweeps the whole tile again (50 minutes
  for 16 cells on tile-19), and run alone from its checkpoint in a new
  session (`make tile-route-repair`) the router started from scratch; that
  path is not usable. tile-19's Corner_Spacing markers (4,281), which
  signoff's routing check found after the route repair and the router did
  not report, did not appear on tile-22, which had no route repair.
- Setup repair on the global routes stopped with GRT-0229 inside the
  incremental global route, and was taken out again (commit a4c34a8).
- `make signoff` has not run end to end from a clean checkout; its stages
  ran one at a time. The top's release run has not been started, since the
  top is not signed off.
- Three mutants of the tile survive and cannot be seen at the ports: lane 6's
  FIFO write register bit 60 stuck at 1 only acts on its hold path, which the
  macro never writes, and the bit is reserved; the inverted write clock of
  `u_evf0` stores each word half a cycle early from the same register
  outputs, which only a timed simulation could show (W5); without its
  asynchronous clear, lane 5's `pe_clk` reset synchronizer enters reset one
  `pe_clk` edge late, inside the 8 reset cycles. Lane mutant 24 (the
  parameter copy repeating) shows only as the time a written parameter takes
  to reach `pe_clk`, which the interface does not bound.
- Design review findings still open: 20 (the staging placement: the flags
  now stand beside staging, setup still misses), 22 (the 16-cycle bound
  holds only with the lane FIFO empty, accepted), 28 and 29 (the spine's
  window and hold at the FIFO write pins), and the weaknesses W1, W2, W5
  and W6.
- The hand-off views and the link timing sheet were built from tile-22 and
  lane-07 (handoff-03: 22 files, read-back check passed), from a top that is
  not signed off. The integration notes give tile-22's outline, north pins
  and grid, and tile-15's figures elsewhere; the draft release note is not
  updated.
