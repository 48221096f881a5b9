# Kakisa-NPE tile

Kakisa-NPE is an eight-lane spiking-neuron processing tile for a 24-tile chip,
in ASAP7 at a 1.0 GHz core clock (SS, 0.63 V, 100 C). Spike packets arrive on
a source-synchronous link from the NoC router. The tile looks each key up in a
population table, streams the key's synaptic row from four SRAM banks and
writes the row's events into eight lane FIFOs. Each lane (`npe_lane`, a
hardened partition placed eight times) accumulates its events into
double-buffered input arrays, runs a leaky integrate-and-fire update over its
80 neurons at every tick and returns spikes to the transmit link. A power
controller per lane picks one of three performance levels from the FIFO fill.
The top (`npe_tile`) holds all 13 SRAM macros.

![Placed tile](doc/layout_tile.png)

The picture is the placed tile of run tile-11, drawn from its database by
`scripts/layout_picture.py` (`make picture` draws the routed tile once it
exists): the eight lanes in green along the south edge, their FIFO macros
north of them and the table and bank macros at the west end in dark blue, the
top's flops in red and its other cells in grey. The dense cluster above lanes
2 and 3 is where global routing overflowed.

**Status: not signed off.** The lane partition gives SIGNOFF PASS in a whole
run on its routed database (signoff-lane-02). The top is placed with its scan
chains stitched and has its clock trees (tile-11), but its global routing
ended with 21 overflowing gcells in the FIFO band above lane 2, and it has no
routed database, GDS or whole sign-off run yet. The items still open are
listed at the end and in `signoff/pending`. The RTL is frozen at commit
858ff4f (see below). The figures below come from the commits named in the
run records, the last of them 57861a6.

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
| Top at 1.0 GHz | setup and hold slack not negative | not routed; after the tree with placement parasitics: worst setup -262.0 ps, worst hold -389.4 ps | tile-11 |
| Top global routing | no overflow | 21 gcells over (18 on M6), in the FIFO band above lane 2 by the report after 20 passes | tile-11 |
| Insertion from the tile pin, `core_clk` and `pe_clk` | 550 to 650 ps at SS | `core_clk` mean 661.8 ps; `pe_clk` 614.9 ps at the FIFO read clocks, 333.8 + 254.9 ps at the lane registers (placement parasitics, as the flow measured them) | tile-11 |
| Link windows and spread | every lane inside, spread at most 40 ps | not run on a routed tile; `tx_data` 308.2 ps outside at SS after the first tree | tile-10 |
| Tile outline and channels | channels at most 12 um, M1 to M7 | die 862.650 x 155.790 um, channels 9.99 to 10.10 um | tile-11 |
| SLVT share | at most 25% | lane 13.97% routed, top 8.0% placed | lane-04, tile-11 |
| Scan chains | within one domain, as planned | lane 4,992 + 420 flops; top 4 x 661 to 662 `core_clk`, 613 `rx_clk`, 499 `ref_clk` | lane-04, tile-09 |
| Scan shift simulation | every chain shifts | lane routed: 2 chains pass; top placed with routed lanes: 22 chains pass | `make scan-shift-lane`, `make scan-shift-tile` |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | `make fourstate` |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 3.999 | CI |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 12 | CI |
| Coverage, lines and branches | at least 90% | tile 99.80% and 99.79%, lane 99.55% and 99.57% | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 90%, 95%; lane 90%, 100% | CI |
| Cells at the top (plan 18,000) | at most 54,000 synthesized | 32,336 instances at floorplan, macros included, before taps | tile-09 |
| IR drop, DRC, LVS of the top | the specification's limits | not run: no routed top | |

## RTL freeze

The RTL (`rtl/`, `models/`) is frozen at commit 858ff4f, "Compile the tile in
Icarus and add the four-state reset check", the last commit that changed it.
Coverage is in CI since then. Every later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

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
levels, the lane's flow through global placement with its flow, floorplan and
chain checks, and signoff's early runs on the placed lane and the synthesized
tile. It ends with a line `ci: N passed, N failed`.

`make signoff` builds both levels from the checkout to GDS (lane first, then
its views, then the top), runs signoff whole on each level, runs the own
checks and sums up the verdicts. It takes about three hours on eight threads.
Other targets:

| Target | What it does |
|---|---|
| `make lane-final`, `make tile-final` | one level through routing, fill, final report and GDS |
| `make lane-abstract` | the lane's LEF and Liberty, one corner a session, and its clock insertion |
| `make own-checks` | four-state simulation, scan shift at both levels, SLVT share, clock insertion, link report, flat timing |
| `make fourstate-bad`, `make scan-shift-bad`, `make link-report-bad` and the other `-bad` targets | each own check failing on its case in `tests/cases` |
| `make bench`, `make mutants`, `make picture` | signoff's bench, its mutants, the layout picture |

All results go to `build/`.

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the project's sign-off command; only its verdict SIGNOFF PASS is
  signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13
- KLayout's Python module, for the layout picture

## Open items

- The top's routing, GDS and whole sign-off run in both modes. Its global
  routing overflows in the FIFO band above lane 2, where the shared line
  buffer and the staging logic gather (tile-11); that logic needs spreading
  along the band.
- The forwarded `tx_clk` edge (design review W6): made from the falling edge
  of `core_clk`, it crosses the tree 292 ps faster than the rising edge that
  launches the data, and the flow removed the wrapper's delay cells. A
  padding chain after the inverter is in the flow, but the arrival it reads
  has not been checked against a full path report. The inverter needs its own
  branch.
- The `core_clk` tree (W7): 662 to 681 ps mean insertion against 550 to
  650 ps, and up to 161 ps lost to skew on engine-to-lane paths. The tile
  therefore repairs hold alone after its tree and skips repair at global
  route.
- The own checks on the routed top: flat timing, clock insertion and skew,
  link report, SLVT share and the scan shift simulation, each listed in
  `signoff/pending`. The link report, clock insertion and flat timing
  scripts have run only on their bad cases and on development databases.
- The top has 32,336 instances at floorplan against the planned 18,000
  cells, and the lane 30,300 synthesized cells against 25,000; the causes are
  not yet analysed.
- Two changes to the plan (grouped clock gates, the shared line buffer)
  await a review by reviewers outside the design work (doc/design_review.rst).
- The weaknesses W1 to W5 of the design review.
