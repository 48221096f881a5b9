======================================================================
make-signoff-03: make signoff resumed from the route repair
======================================================================

1. Inputs
=========

The build folder of make-signoff-02 (a clean clone of commit b3367c9 with
the bench commits up to 0450a64) had survived on the build machine. Its top
database failed signoff's routing check (no wire patch) and lvs (4 M2 wire
ends missing from the GDS) in signoff-tile-08. Commit 398d849 makes the
route repair write its database as soon as its detailed route returns,
ahead of the extraction that drops the router's wire patches. The same
clone took commits 398d849, a833683, a24929b and 73b7807 and ran
``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=11 LANE_SIGNOFF_JOBS=3
SIGNOFF_RUN=make-signoff-03``. The figures below are read from the run's
logs, reports and ``build/signoff/stages.log``.

The run is therefore not one run from a clean checkout: the top's stages up
to the route stage and its first swaps are make-signoff-02's, and the route
repair, second swaps, fill, final report, GDS, both whole sign-off runs, the
own checks and the hand-off views are this run's.

2. The flow's stamps
====================

Commit 398d849 also takes the scripts of the top's post-route steps
(``route_repair.tcl``, ``route_repair_run.tcl``, ``route_vt_swap.tcl``) out
of each level's content hash (``scripts/flow_stamp.sh``) and makes each one
a source of its own step's stamp (``scripts/step_stamp.sh``), so that a
change to one of them remakes that step and the ones after it, not the
level. The new hash has a new value for the same content, so the ledgers of
the build folder were carried to it by hand, after these checks:

* the old formula on the clone's checkout gave the hashes in the ledgers
  (lane ``89c34f21``, top ``f5abf6f2``), so the results were made from that
  content;
* the new formula, run on the old checkout and on the new one, gave the same
  values (lane ``f195108b``, top ``c911713d``), so no input that the stages
  read had changed;
* the stamps of the route stage and the first swaps were saved again under
  the new formula, and those of the route repair, the second swaps and the
  GDS were removed, so that those steps ran.

The log of the carry is ``build/flow/stamp_carry.log`` in the build folder.

The first start of ``make signoff`` (00:02) then made the lane's final
report and GDS again: ``flow_stamp.sh`` touched the kept files folder by
folder, so ``logs/6_report.log`` came out older than its input
``results/6_1_fill.odb``. The new final report gave a byte-identical
database but a SPEF with a new date line, so the lane views' stamp changed
and the views would have been written again, which would have changed the
top's hash and rebuilt the top. The run was stopped before the top's flow
started. Commit a833683 leaves the SPEF's date line out of the views' stamp,
makes the top hash the views' own content, and adds the lane GDS to the
sources of the top's GDS step. A second attempt (00:20) touched the files in
the order of their dates, but the kernel's coarse file clock had given
several files one date, the order among them was lost, and the lane's
floorplan, placement and tree were made again before the run was stopped.
Commit a24929b gives kept files strictly increasing dates, 1 ms apart, in
their present order with ties broken by name. The top's ledger was carried
once more to the hash over the views' content (``4c3b6cbb``), after
``cmp`` showed each view byte-identical to a copy taken before any view was
written again; a dry run of the platform's make for the top's stages then
found nothing to remake, after three calls of ``flow_stamp.sh`` in a row.

The lane was then made again from its floorplan by ``make lane-final
lane-abstract`` (12 threads, beside the route repair). Its ``6_final.odb``
came out byte-identical to the database of make-signoff-02 (SHA-256
``5e3ad76a...``, the hash that signoff-lane-07 recorded), and its five views
byte-identical to the copies, so the top's hash did not change.

3. Steps
========

==============================  ==============================================
Step                            Result
==============================  ==============================================
Route repair run alone          00:42 to 02:01 by ``make tile-route-repair``
(12 threads)                    beside the lane: the same repair as
                                make-signoff-02 (capture clock delays on 10
                                leaf nets, 97 cells added, 155 nets changed,
                                the wires of 38,906 nets routed again from the
                                guides: 15,448 violations after the first pass
                                and 0 after the eighth); the database written
                                before the report's extraction; then hold
                                +1.6 ps and no slew or capacitance miss
``make signoff`` from 02:09     lane stages, views, route stage, first swaps
                                and route repair kept by their stamps
Swaps again                     -8.5 ps before, 6 swaps, +0.1 ps with the wires
                                as extracted (patches in place) and the
                                transmit outputs left out; the same as
                                make-signoff-02
Fill, final report, GDS         done at 02:26; the DEF holds 70,908 wire
                                patches
Lane whole sign-off (3 jobs)    SIGNOFF PASS, 26 checks passed, 02:09 to
                                03:29 (signoff-lane-09); its recorded figures
                                equal those in ``runs/signoff.csv``
Top, routing and lvs (8 jobs,   both PASS (``--only routing,lvs``, 02:27 to
by hand, while the lane ran)    02:39): the 4 wire ends that signoff-tile-08
                                missed in the GDS are not missing
Top, drc (8 jobs, by hand)      PASS on 246 of 1,230 windows, 02:45 to 03:39
Top whole sign-off (11 jobs,    SIGNOFF PASS, 28 checks passed, 03:29 to
``--record``)                   04:31 (signoff-tile-09); see section 4
Lane release run (3 jobs, by    SIGNOFF PASS, 27 checks passed, ``record``
hand, from 02:53)               among them (signoff-lane-10)
Own checks of make signoff      from 04:31: ``fourstate`` pass,
                                ``scan-shift-lane`` pass;
                                ``scan-shift-tile`` pass at 05:20 (Icarus,
                                the routed tile with the routed lanes, 22
                                chains, 0 mismatches); ``slvt-share`` and
                                ``link-report`` pass, ``clock-insertion``
                                FAIL with the figures of section 5;
                                ``flat-timing`` and the hand-off views had
                                not ended at the commit of these files
Own checks by hand              from 04:49, beside the above, by ``make
                                CHECK CHECKS_DIR=build/checks_hand``:
                                ``slvt-share`` pass; ``link-report`` pass;
                                ``flat-timing`` pass in ``func`` and
                                ``shift`` at SS and FF; ``clock-insertion``
                                FAIL (section 5)
Hand-off views, by hand         ``make handoff LANE_RUN=make-signoff-03
                                TILE_RUN=make-signoff-03`` first stopped on
                                the lane views' stamp, which it still read
                                the old way (fixed in a99e92b); then every
                                view was written and read back:
                                ``handoff_check: PASS``
Link timing sheet               ``make link-sheet LINK_RUN=make-signoff-03
                                CHECKS_DIR=build/checks_hand`` wrote
                                ``doc/link_timing.rst``: every wire inside
                                its window at SS and FF; spread receive 12.2
                                and 5.5 ps, transmit 27.2 and 20.3 ps
==============================  ==============================================

4. Sign-off of the top (signoff-tile-09)
========================================

``signoff run signoff/npe_tile.toml -j 11 --record --out
build/signoff/npe_tile``, started by ``make signoff`` once the lane's whole
run had ended, gave SIGNOFF PASS with 28 checks passed; lock, frozen,
antenna, rebuilt, faults and record were not applicable (the clone has no
lock to compare; the record wrote 24 figures). The worst figure of each
kind:

======================  =====================================================
Item                    Result
======================  =====================================================
setup, ``func``         SS +0.07 ps (``u_mem_access.counter_index_q[2]`` to
                        ``u_mem_access.read_data[22]``), TT +172.3 ps, FF
                        +175.3 ps (both ``rx_data[31]`` to its capture flop)
setup, ``shift``        SS +3,764.2 ps, TT +4,045.3 ps, FF +4,195.5 ps
hold, both modes        SS +10.7 ps, TT +1.4 ps (both ``scan_in[17]`` to
                        ``u_ring.pending[74]``), FF +1.6 ps (lane 4's discard
                        counter bit 30 to lane 3's, on the scan chain)
output setup and hold   at least +26.9 ps and +54.1 ps
slew and capacitance    no pin over at any corner; worst slew 290.3 ps at SS
                        (limit 320), worst load 18.2 fF (limit 23.0)
clock port skew         ``core_clk`` 44.7 ps at SS (limit 50), ``rx_clk``
                        20.9 ps, ``ref_clk`` 13.7 ps; clock slew at most
                        29.0 ps at TT
IR drop                 VDD 1.52%, VSS 1.61% (limit 2%), at ``u_evf2``
routing, lvs            pass; no wire, via or pin of the database is
                        missing from the GDS
drc                     pass on 246 of the die's 1,230 windows (91,896
                        markers in the 18 rules that stock blocks break too,
                        not judged)
mutants                 pass; survivors 2, 29 and 100, as listed in the
                        README
size, cells             32,910 synthesized at the top; die 121,054 um2
======================  =====================================================

Setup at SS passes by 0.07 ps, so any change to the top's placement or
routing has to be judged again. make-signoff-02's database, without its
wire patches, gave +0.1 ps in signoff-tile-08 and in the flow's second
swaps; with the patches the flow's swaps gave the same +0.1 ps, and signoff
0.07 ps.

5. Own checks
=============

Flat timing (both netlists linked, each level's extracted SPEF, one sta
session a mode and corner) gives, in ``func``: ``core_clk`` setup +0.1 ps
and hold +10.6 ps at SS, setup +250.4 and hold +1.6 ps at FF; ``pe_clk0``
to ``pe_clk7`` setup at least +4.5 ps at SS, where the lane alone gives
+23.5 ps; hold at least +2.6 ps at FF; the register read bound met by 182.5
ps at SS. One endpoint is unconstrained in each session, the ``tx_clk``
port, as before.

The clock insertion check fails. At SS, ``core_clk`` reaches its sinks
552.3 to 689.6 ps after the tile pin (mean 600.7, skew 137.3 ps against
100), the latest at ``u_evf2.u_ram/wclk``; ``pe_clk0`` to ``pe_clk7``
reach theirs 549.0 to 614.2 ps after their pins (skew 49.6 to 65.0 ps), the
earliest at ``u_evf7.u_ram/rclk``, 1 ps before the window; across all
clocks the skew is 140.6 ps. tile-24 gave 564.1 to 683.2 ps and 119.0 ps
of skew; the route repair's capture clock delays on 10 leaves, which
bought setup at SS, widen the spread. Signoff's own clock checks (port skew
of ``core_clk`` 44.7 ps against 50, clock slew at most 29.0 ps) pass.
The item stays in ``signoff/pending``.

6. Not run
==========

The end of ``make signoff`` (its flat timing, hand-off views and summary)
had not come at the commit of these files; the same targets had passed by
hand (section 3). A top release run (signoff-tile-10, ``signoff run --release -j 6 --out
build/signoff/npe_tile.release``, 04:10 to 05:42) passed 28 checks, drc (on
246 windows) and mutants among them, and failed ``record``: at 05:03 the
build clone's ``runs/signoff.csv``, which signoff-tile-09 had just written,
was reset to the committed file so that the link sheet's generator would
see a clean checkout, and the release run then compared its figures with
the older ones (setup -0.068107 ns recorded, 5 bench figures missing).
signoff-tile-09's figures are in ``runs/signoff.csv`` on main; the release
run has to be made again.
