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

![Routed tile](doc/layout_tile.png)

The picture is the routed tile of run tile-14, drawn from its database by
`scripts/layout_picture.py` (`make picture`): the eight lanes in green along
the south edge, their FIFO macros north of them and the table and bank macros
at the west end in dark blue, the top's flops in red and its other cells in
grey. Wires are not drawn.

**Status: not signed off.** The lane partition gives SIGNOFF PASS in a whole
run on its routed database (signoff-lane-02). The top is routed to GDS with
no routing violation (tile-14), and its first whole sign-off run
(signoff-tile-01, on tile-14 before the link ECO) lists the misses below and
in `signoff/pending`: setup at the slow corner by 184.7 ps, hold by up to
23.7 ps, slew, clock slew, the final-netlist simulation of one test, and the
top's IR drop. The RTL is frozen at commit 858ff4f (see below). The figures
below come from the runs named in the table. The routed tile comes from the
flow of commit 48e9b7a, and its flat timing figures from the constraints of
commit 95a043c.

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
| Top sign-off | SIGNOFF PASS | FAIL: 23 checks pass; gatesim, ir, slack, clocks, electrical and sdc fail | signoff-tile-01 |
| Top at 1.0 GHz, SS and FF, both modes | setup and hold slack not negative | setup -184.7 ps (func SS), hold -23.7 ps (FF) (signoff, extracted) | signoff-tile-01 |
| Top routing | no overflow, clean detailed route | no overflow; 0 violations after 5 detailed-route passes; signoff routing passes | tile-14, signoff-tile-01 |
| Insertion from the tile pin, `core_clk` and `pe_clk`, with skew | 550 to 650 ps at SS, skew at most 100 ps | `core_clk` 588.1 to 712.4 ps (skew 124.3); `pe_clk0..7` 554.6 to 607.5 ps (skew 36.5 to 51.9); 157.8 ps across all (`make clock-insertion`, extracted) | tile-14 |
| Link windows and spread | every lane inside, spread at most 40 ps | every wire inside at SS and FF: worst receive +143.2 / +69.6 ps, transmit +74.0 / +87.9 ps (setup / hold, SS); spread receive 19.9 and 11.5 ps, transmit 62.5 and 41.7 ps (SS, FF) (`make link-report`, extracted) | tile-14 |
| Tile outline and channels | channels at most 12 um, M1 to M7 | die 862.650 x 155.790 um, channels 9.99 to 10.10 um, routed on M2 to M7 | tile-14 |
| SLVT share | at most 25% | lane 13.97%, top 7.52% (routed) | lane-04, tile-14 |
| Scan chains | within one domain, as planned | lane 4,992 + 420 flops; top 4 x 661 to 662 `core_clk`, 613 `rx_clk`, 499 `ref_clk` | lane-04, tile-14 |
| Scan shift simulation | every chain shifts | lane routed: 2 chains pass; routed top with routed lanes: 22 chains pass (Verilator) | `make scan-shift-lane`, `make scan-shift-tile` on tile-14 |
| Four-state simulation | no control output unknown after reset | tile and lane pass, 21 outputs | `make fourstate` |
| Events into lane FIFOs per `core_clk` cycle | at least 3.8 | 3.999 | CI |
| Lane events per `pe_clk` cycle, one neuron back to back | at least 0.98 | 1.000 | CI |
| Receive pins to first FIFO word, uncontended | at most 16 cycles | 12 | CI |
| Coverage, lines and branches | at least 90% | tile 99.80% and 99.79%, lane 99.55% and 99.57% | CI |
| Mutants caught | 85% of 30, 70% of 20 | tile 90%, 95%; lane 90%, 100% | CI |
| Cells at the top (plan 18,000) | at most 36,000 synthesized | 32,315 synthesized (signoff synth_cells) | signoff-tile-01 |
| Flat timing, both netlists and SPEF | setup and hold not negative | func SS setup `core_clk` -184.7 ps, `pe_clk` -32.1 ps; hold -23.7 ps (FF) (`make flat-timing`) | tile-14, lane-04 |
| Top IR drop | at most 2% (the top's share) | VDD 2.53%, VSS 2.34% at `u_evf0`, fed at the M8 crossings | signoff-tile-01 |
| Top DRC and LVS | clean | drc 3 of 3 and lvs 7 of 7 items pass | signoff-tile-01 |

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
checks and sums up the verdicts. It takes about four and a half hours on
eight threads (tile-14 took 2.1 hours from floorplan to GDS, and a whole
sign-off run of the top about an hour).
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

All results go to `build/`.

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the project's sign-off command; only its verdict SIGNOFF PASS is
  signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13
- KLayout's Python module, for the layout picture

## Open items

- The top's sign-off (signoff-tile-01). Setup at SS misses by 184.7 ps on
  paths from the line ring to the lanes' write and staging logic. On the worst
  one the data path alone takes 1,066 ps, and clock skew adds 77 ps (design
  review W7), so the path needs another register stage or shorter wires as
  well as a better tree. Hold misses by up to 23.7 ps at FF; 31 pins
  exceed the slew limit and the transmit flops' leaf the clock slew limit;
  `scan_in[20]` has no port buffer; the top's IR drop is 2.53% against its 2%
  share; and the final netlist fails the `levels` test after signoff's reset
  (the synthesized netlist passes). Each is listed in `signoff/pending`.
- The `core_clk` tree (W7): leaf nets span up to 154 um, and the SRAM clock
  pins hung on them arrive up to 712 ps after the pin.
- The transmit wires spread by 62.5 ps at SS against 40 ps. The link ECO
  (`make tile-eco`) is written to close it, but its detailed route swept the
  whole die (34 minutes for the first pass) and was stopped (eco-01); it has
  to be confined to the link strip. Until it is, `make signoff`, the own
  checks and the figures above read the tile without the ECO.
- `make signoff` has not been run from a clean checkout from end to end.
  Each of its stages ran on its own.
- The top has 32,336 instances at floorplan against the planned 18,000
  cells, and the lane 30,300 synthesized cells against 25,000; the causes are
  not yet analysed.
- Two changes to the plan (grouped clock gates, the shared line buffer)
  await a review by reviewers outside the design work (doc/design_review.rst).
- The weaknesses W1 to W5 of the design review.
