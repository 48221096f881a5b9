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

The picture is the routed tile of run tile-19, drawn from its database by
`scripts/layout_picture.py` (`make picture`): the eight lanes in green along
the south edge, their FIFO macros north of them and the table and bank macros
at the west end in dark blue, the top's flops in red and its other cells in
grey. Wires are not drawn.

**Status: not signed off.** The lane gives SIGNOFF PASS. The top is routed
to GDS (tile-19) and fails sign-off: it misses setup at SS, and seven checks
could not read its netlist. The figures come from the runs named in each
row, made from commits d942454 to 0a7ed3b (tile-19's netlist from the RTL
text of d942454, whose function 0a7ed3b keeps). The current commit also
renames the `core_clk` tap nets, which no run has used yet.

- Closed: the lane passes sign-off in a whole run and in a release run on
  its routed database (signoff-lane-04, signoff-lane-05, lane-07). The
  outlines meet the specification's goals: lane 70.956 x 98.550 um (6,993
  um2 of 7,050), tile 818.154 x 147.960 um (121,054 um2 of 123,000). The top
  synthesizes to 31,556 cells, within the bound of 36,000, since the staging
  units read their events in two levels (proved equal to the one-level read).
  The top routes with no overflow and no detailed-route violation, and its
  routed database is repaired for hold and slew in the route stage. The link
  report passes at SS and FF on tile-19. The plan's changes had their review
  (design review findings 16 to 29).
- Open: setup at SS on the top (-259.3 ps, signoff-tile-03), the register
  read bound (-31.4 ps), the `core_clk` insertion window and skew, clock slew
  and port skew, the slew and capacitance limits, the tap net names that
  stopped seven checks, routing and lvs findings, drc on the top, the top's
  scan shift simulation, and the top's release run. See the open items
  below and `signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column. Run records
are in `runs/`, with the table `runs/runs.csv` and signoff's recorded figures
in `runs/signoff.csv`. Timing is at the slow and fast corners with extracted
parasitics unless a row says otherwise. SRAM timing rests on the platform's
typical-only views, derated by 10%, and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks passed; release run PASS | signoff-lane-04, signoff-lane-05 |
| Lane at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup +23.5 ps (SS), hold +11.8 ps (FF) | signoff-lane-04 |
| Lane routing, DRC, LVS, IR | clean, 1% drop | 0 violations after 5 detailed-route passes; drc, lvs, grid pass; IR 0.24% | lane-07, signoff-lane-04 |
| Lane outline | rectangle, aspect at most 1.5, 54% start, M1 to M5, at most 7,050 um2 | die 70.956 x 98.550 um (6,993 um2), core aspect 1.40, 53.9% at floorplan | lane-07 |
| Lane cells (plan 25,000) | at most 50,000 | 25,896 synthesized | signoff-lane-04 |
| Lane mean insertion behind its pin | top pads to 600 ps | `pe_clk` 243.3 ps, `ref_clk` 133.7 ps (SS) | lane-07 |
| Top sign-off | SIGNOFF PASS | FAIL in a run without drc and the function checks: 9 checks pass; 7 could not load the routed netlist (tap nets named like their buffers, renamed at commit 0981067, not rerun); slack, clocks and electrical open; routing, lvs and parasitics fail | signoff-tile-03 |
| Top at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup -259.3 ps at SS in `func` (223 of 10,962 endpoints), +87.8 (TT), +101.2 (FF); `shift` +3,521.5 ps at SS; hold +37.9 (SS), +21.0 (TT), +5.4 ps (FF) | signoff-tile-03 |
| Top routing | no overflow, clean detailed route | no overflow; 0 violations after 7 passes, and after the route repair's 4 | tile-19 |
| Insertion from the tile pin, `core_clk` and `pe_clk`, with skew | 550 to 650 ps at SS, skew at most 100 ps | `core_clk` 551.7 to 731.6 ps (mean 618.3, skew 180.0); `pe_clk0` to `pe_clk7` 548.9 to 614.1 ps (skew 52.1 to 65.1); across all 182.7 ps | tile-19, lane-07 (`make clock-insertion`) |
| Link windows and spread | every lane inside, spread at most 40 ps | every wire inside at SS and FF; spread receive 8.0 and 8.0 ps, transmit 19.7 and 13.5 ps (SS, FF) | tile-19 (`make link-report`) |
| Tile outline and channels | at most 123,000 um2, channels at most 12 um, M1 to M7 | die 818.154 x 147.960 um (121,054 um2), channels 10.044 um | tile-19 |
| SLVT share | at most 25% | lane 3.14%, top 5.66% (routed) | lane-07, tile-19 |
| Scan chains | within one domain, as planned | lane 2 chains; top 4 `core_clk`, 1 `rx_clk`, 1 `ref_clk` | lane-07, tile-19 |
| Scan shift simulation | every chain shifts | lane: both chains pass (lane-07); top: its routed netlist compiles in neither Verilator nor Icarus (tap net names, fixed at the current commit, not rerun) | lane-07, tile-19 |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | `make fourstate` at 0a7ed3b |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 4.000 spread over all lanes; 4.000 with lane-sorted rows | CI, signoff-lane-04 |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 13 | CI |
| Coverage, lines and branches | at least 90% | tile 99.82% and 99.80%, lane 99.55% and 99.57% | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 93.3%, 95.0%; lane 90%, 100% | CI |
| Cells at the top (plan 18,000) | at most 36,000 synthesized | 31,556 synthesized | tile-18, signoff-tile-03 |
| Flat timing, both netlists and SPEF | setup and hold not negative | func SS: `core_clk` setup -259.3 ps, the register read bound -31.4 ps, `pe_clk0` to `pe_clk7` +4.8 to +5.8 ps; hold at least +2.5 ps; 1 unconstrained endpoint (the `tx_clk` port) in each session | tile-19, lane-07 (`make flat-timing`) |
| Top IR drop | at most 2% (the top's share) | not run on tile-19 (the routed netlist did not load); tile-15: VDD 1.61%, VSS 1.43% | signoff-tile-03, signoff-tile-02 |
| Top DRC and LVS | clean | lvs: 2 M2 wires of the database missing from the GDS; drc on tile-19 not finished at this commit | signoff-tile-03 |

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
of commit f2da8df ran it with `env -i` and an empty HOME in 21.3 minutes,
while the top's drc shared the machine: `ci: 12 passed, 0 failed`. The
commits after it change only the README and `signoff/pending`.

`make signoff` builds both levels from the checkout to GDS (lane first, then
its views, then the top), runs signoff whole on each level, runs the own
checks, writes the hand-off views and sums up the verdicts. It has not yet
run from a clean checkout end to end; its stages ran one at a time. The lane
took 71 minutes to GDS and views (lane-07) and its whole sign-off run 34
minutes; tile-19 took about 3.5 hours from placement to GDS beside other
runs, 2 hours of it in the route stage with its repair.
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

- Setup at SS on the top: -259.3 ps on 223 endpoints (signoff-tile-03, on
  tile-19). The staging decision reads the line buffer's state and its
  lane's full and empty flags and updates the buffer in one cycle, so the
  buffer, the staging units and the write sides must stand together, while
  the write data must reach eight FIFO macros along 600 um of band. Three
  placements were tried and recorded: a region of their registers timed
  (tile-17, -3.6 ps after the tree step) but did not route (tile-18, overflow
  110,592 around `u_evf1`); no region routes (tile-19) but puts lane 7's
  staging unit 330 um from its write side; a region with their gates too
  (tile-20) neither routes nor times. A fix likely needs the RTL: a register
  stage on the flags or the word between staging and a write side placed at
  its macro, with the full decision counting the word in flight.
- `core_clk` insertion 551.7 to 731.6 ps with 180.0 ps of skew at SS, against
  550 to 650 ps and 100 ps (`make clock-insertion` on tile-19). The latest
  sinks are staging registers in the largest tap's tree (1,340 registers);
  tap 7, with 76 registers at the far end of the spine, sets the padding of
  every other tap. `pe_clk7` reaches `u_evf7`'s read clock at 548.9 ps.
- The `core_clk` tap nets had their buffers' names, so the SPEF's inner nodes
  of those 8 nets read as buffer pins (signoff's parasitics check), and
  neither Verilator nor Icarus compiles the routed netlist, which stops the
  top's scan shift simulation. The current commit renames the nets; no run
  has used it yet.
- The register read bound into `u_mem_access` misses by 31.4 ps at SS in
  flat timing of tile-19 (it missed by 31.1 ps on tile-15, before its read
  selects were registered); its cause on tile-19 has not been read.
- Slew and capacitance on the top after the route repair: 14 pins over the
  0.32 ns slew limit at SS (worst 0.558 ns) and one over capacitance
  (signoff-tile-03).
- LVS on the top: 2 M2 wires of the database are missing from the GDS
  (signoff-tile-03); not analysed.
- drc on the top's final database: its run on tile-19 had not finished when
  this commit was made. The signoff routing check also found Corner_Spacing
  markers on M2 to M5 (4,281 in all) that the detailed router did not report.
- The route repair (`route_repair.tcl`, in the route stage) works in the
  same session as the detailed route, but its detailed route swept the whole
  tile again, 50 minutes for 16 cells (tile-19). Run alone from its
  checkpoint in a new session (`make tile-route-repair`), the router on the
  lane started from scratch against the routed wires and was stopped with
  514,341 violations in its first pass (lane-07); that path is not usable.
- `make signoff` has not run end to end from a clean checkout; its stages
  ran one at a time in this session. The top's release run has not been
  started, since the top is not signed off.
- Three mutants of the tile survive and cannot be seen at the ports: lane 6's
  FIFO write register bit 60 stuck at 1 only acts on its hold path, which the
  macro never writes, and the bit is reserved; the inverted write clock of
  `u_evf0` stores each word half a cycle early from the same register
  outputs, which only a timed simulation could show (W5); without its
  asynchronous clear, lane 5's `pe_clk` reset synchronizer enters reset one
  `pe_clk` edge late, inside the 8 reset cycles. Lane mutant 24 (the
  parameter copy repeating) shows only as the time a written parameter takes
  to reach `pe_clk`, which the interface does not bound.
- Design review findings still open: 20 (the staging placement, above), 22
  (the 16-cycle bound holds only with the lane FIFO empty, accepted), 28 and
  29 (the spine's SRAM clocks and hold at the FIFO write pins: hold passes
  on tile-19, the window does not), and the weaknesses W1, W2, W5 and W6.
- The hand-off views and the link timing sheet were rebuilt from tile-19
  and lane-07 (handoff-02: 22 files, read-back check passed), from a top
  that is not signed off. The integration notes and the draft release note
  still give tile-15's figures in places.
