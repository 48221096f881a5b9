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

The picture is the routed tile of run tile-15, drawn from its database by
`scripts/layout_picture.py` (`make picture`): the eight lanes in green along
the south edge, their FIFO macros north of them and the table and bank macros
at the west end in dark blue, the top's flops in red and its other cells in
grey. Wires are not drawn.

**Status: not signed off.** The lane partition gives SIGNOFF PASS in a whole
run on its routed database (signoff-lane-02). The top is routed to GDS with
no routing violation (tile-15, flow of commit d25f0b2). Its sign-off run
without drc (signoff-tile-02) leaves setup at the slow corner short by
161.3 ps, hold short by 10.6 ps at FF and 5 pins over the slew limit, as
listed below and in `signoff/pending`. The last whole sign-off run of the
top, drc included, is signoff-tile-01 on tile-14. The RTL is frozen at commit
858ff4f (see below).

## Targets and results

The figures below come from the runs named in the last column. Run records
are in `runs/`, with the table `runs/runs.csv` and signoff's recorded figures
in `runs/signoff.csv`. Timing is at the slow and fast corners with extracted
parasitics unless a row says otherwise. SRAM timing rests on the platform's
typical-only views, derated by 10%, and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks passed | signoff-lane-02 |
| Lane at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup +23.4 ps, hold +12.6 ps (signoff, extracted) | signoff-lane-02 |
| Lane routing, DRC, LVS, IR | clean, 1% drop | 0 violations after 5 detailed-route passes; drc, lvs, grid, ir pass | lane-04, signoff-lane-02 |
| Lane outline | rectangle, aspect at most 1.5, 54% start, M1 to M5 | die 76.518 x 106.380 um, core 74.358 x 104.220 um, aspect 1.40, 53.9% at floorplan, 57% routed | lane-04 |
| Lane cells (plan 25,000) | at most 50,000 | 30,300 synthesized (signoff synth_cells) | signoff-lane-02 |
| Lane mean insertion behind its pin | top pads to 600 ps | `pe_clk` 254.9 ps, `ref_clk` 136.1 ps (SS) | lane-04 |
| Top sign-off | SIGNOFF PASS | not signed off: without drc, slack, clocks and electrical stay open, while gatesim, ir, lvs and 16 other checks pass; the last whole run, on tile-14, failed on six checks, drc and lvs passing | signoff-tile-02, signoff-tile-01 |
| Top at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup -161.3 ps (func SS, 700 endpoints), hold -10.6 ps (FF, 16 endpoints) (signoff, extracted) | signoff-tile-02 on tile-15 |
| Top routing | no overflow, clean detailed route | no overflow; 0 violations after 5 detailed-route passes | tile-15 |
| Insertion from the tile pin, `core_clk` and `pe_clk`, with skew | 550 to 650 ps at SS, skew at most 100 ps | `core_clk` 569.8 to 669.0 ps (skew 99.2, latest `u_bank0`'s clock); `pe_clk0..7` 554.5 to 607.4 ps (skew 35.5 to 52.0); 114.4 ps across all (`make clock-insertion`, extracted) | tile-15 |
| Link windows and spread | every lane inside, spread at most 40 ps | every wire inside at SS and FF: worst receive +132.7 / +80.3 ps, transmit +73.6 / +160.1 ps (setup / hold, SS); spread receive 17.1 and 8.9 ps, transmit 35.0 and 23.1 ps (SS, FF) (`make link-report`, extracted) | tile-15 |
| Tile outline and channels | channels at most 12 um, M1 to M7 | die 862.650 x 155.790 um, channels 9.99 to 10.10 um, routed on M2 to M7 | tile-15 |
| SLVT share | at most 25% | lane 13.97%, top 8.67% (routed) | lane-04, tile-15 |
| Scan chains | within one domain, as planned | lane 4,992 + 420 flops; top 4 x 661 to 662 `core_clk`, 613 `rx_clk`, 499 `ref_clk` | lane-04, tile-15 |
| Scan shift simulation | every chain shifts | lane routed: 2 chains pass; routed top with routed lanes: 22 chains pass (Verilator) | `make scan-shift-lane` on lane-04, `SCAN_SIM=verilator make scan-shift-tile` on tile-15 |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | `make fourstate` |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 3.999 | CI |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 12 | CI |
| Coverage, lines and branches | at least 90% | tile 99.80% and 99.79%, lane 99.55% and 99.57% | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 93.3%, 95.0%; lane 90%, 100% | CI |
| Cells at the top (plan 18,000) | at most 36,000 synthesized | 32,315 synthesized (signoff synth_cells) | signoff-tile-01 |
| Flat timing, both netlists and SPEF | setup and hold not negative | func SS setup `core_clk` -161.3 ps, the register read bound -31.1 ps, `pe_clk` -15.7 ps; hold -10.9 ps (FF) (`make flat-timing`) | tile-15, lane-04 |
| Top IR drop | at most 2% (the top's share) | VDD 1.61%, VSS 1.43% at `u_evf2`, fed at the M8 crossings | signoff-tile-02 |
| Top DRC and LVS | clean | drc 3 of 3 and lvs 7 of 7 items pass on tile-14; lvs 7 of 7 pass on tile-15, whose drc has not run | signoff-tile-01, signoff-tile-02 |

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
levels side by side, the lane's flow through global placement with its flow,
floorplan and chain checks, and signoff's early runs on the placed lane and
the synthesized tile. It ends with a line `ci: N passed, N failed`. A clean
clone of commit baa06da ran it in 21.2 minutes with `env -i` and an empty
HOME (10 passed), while a tile run shared the machine.

`make signoff` builds both levels from the checkout to GDS (lane first, then
its views, then the top), runs signoff whole on each level, runs the own
checks and sums up the verdicts. It takes about four and a half hours on
eight threads (tile-15 took 2.7 hours from floorplan to GDS, detailed
routing on 14 threads, and a whole sign-off run of the top about an hour).
Other targets:

| Target | What it does |
|---|---|
| `make lane-final`, `make tile-final` | one level through routing, fill, final report and GDS |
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
- KLayout's Python module, for the layout picture

## Open items

- Setup at the slow corner (signoff-tile-02 on tile-15): -161.3 ps on 700
  endpoints, all from the line ring to the lanes' staging and write logic.
  On the worst path the data take 1,004 ps, a third of it in a chain of three
  placement buffers that carries one select line to about 100 loads, and the
  launch clock comes 118.9 ps after the capture clock. The two leaves stand
  6 um apart but hang on different halves of the `core_clk` tree, whose
  halves are not balanced against each other once routed. The tree step
  should balance its first division, and the select lines need buffering
  along the FIFO band. If that does not close it, the ring's broadcast needs
  another register stage (design review W7). Setup repair on the global
  routes ran 30 minutes without converging and was dropped (tile-15).
- Hold at FF misses by 10.6 ps on 16 scan inputs of the chains' first
  flops, and 5 pins exceed the slew limit (worst 0.410 ns at a hold buffer
  placed on the global routes). Both are meant for a scripted ECO on the
  routed tile, which is not written yet.
- `core_clk` insertion reaches 669.0 ps at `u_bank0`'s clock pin, above the
  650 ps allowed: the far SRAMs' leaf buffers stand beside their parent
  nets' drivers and drive up to 130 um of wire to the pins.
- Clock slew reaches 103.1 ps at TT on 7 pins of the leaf that clocks
  `u_transmit.pick_lane_q`, against 60 ps; the cause is not yet analysed.
- Signoff's drc check has not run on tile-15. Its whole sign-off run is
  still to come.
- `make signoff` has not been run from a clean checkout from end to end.
  Each of its stages ran on its own.
- The link ECO (`make tile-eco`) was written for tile-14, whose transmit
  wires spread by 62.5 ps. On tile-15 the spread is 35.0 ps at SS without
  it, so it is not part of the flow; its detailed route swept the whole die
  (eco-01).
- Three mutants of the tile survive and cannot be seen at the ports. Lane 6's
  FIFO write register bit 60 stuck at 1 only acts on its hold path, which the
  macro never writes, and the bit is reserved. The inverted write clock of
  `u_evf0` stores each word half a cycle early from the same register
  outputs, which only a timed simulation could show (W5). Without its
  asynchronous clear, lane 5's `pe_clk` reset synchronizer enters reset one
  `pe_clk` edge late, inside the 8 reset cycles, while the lane's other
  synchronizers hold its outputs at their reset values.
- The top has 32,336 instances at floorplan against the planned 18,000
  cells, and the lane 30,300 synthesized cells against 25,000; the causes are
  not yet analysed.
- Two changes to the plan (grouped clock gates, the shared line buffer)
  await a review by reviewers outside the design work (doc/design_review.rst).
- The weaknesses W1 to W3 and W5 to W7 of the design review.
