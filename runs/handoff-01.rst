==============================================================
handoff-01: hand-off views and link timing sheet of tile-15
==============================================================

1. Inputs
=========

The routed tile of tile-15, the routed lane of lane-04 with the views that
``make lane-abstract`` wrote from it, and the per-corner extraction of
signoff-tile-02, at commit a015542 with the hand-off targets not yet
committed. The databases were named on the command line, and every session
ran on at most 3 threads:

.. code-block:: text

   make link-sheet LINK_RUN=tile-15 TILE_RESULTS=<tile-15 results> \
     LANE_VIEWS=<lane-04 views> LANE_RESULTS=<lane-04 results>
   make handoff TILE_RUN=tile-15 LANE_RUN=lane-04 TILE_RESULTS=<tile-15 results> \
     LANE_VIEWS=<lane-04 views> LANE_RESULTS=<lane-04 results> \
     TILE_PARASITICS=<signoff-tile-02 parasitics>

``LANE_PARASITICS`` was left at its default, which held no sign-off run, so
the lane's SPEF came from the hand-off's own extraction. That file equals
signoff-lane-02's ``SS.spef`` except for its date line. An earlier run of
the same command with signoff-lane-02's folder took that run's files instead;
both give the same SDC files, byte for byte.

2. Hand-off views
=================

``make handoff`` took 500.8 s: 4.8 minutes to copy and write the 22 files of
``build/handoff``, of which the four SDC sessions took 45 to 85 s each, and
3.6 minutes for the read-back. The lane views' stamp matched the
lane database. The tile's SPEF came from signoff-tile-02, whose database has
the same md5 as tile-15's ``6_final.odb``. The three corner files of each
level are one extraction.

The read-back check printed the lines below (``build/handoff/check.log``).

.. code-block:: text

   abstract: LEF npe_lane.lef, macro npe_lane class BLOCK, 76.518 x 106.380 um,
     198 signal pins, supply pins VDD VSS
   abstract: LEF pin shapes by layer M3 198 M5 28, obstructions on LVTN LVTP
     M1 M2 M3 M4 M5 RVTN RVTP SLVTN SLVTP
   abstract: Liberty npe_lane_{slow,typical,fast}.lib, cell npe_lane, 200 pins
   gds npe_lane: top cell npe_lane, 76.518 x 106.380 um, 151 cells, 32 layers;
     box matches the LEF SIZE
   gds npe_tile: top cell npe_tile, 862.650 x 155.790 um, 248 cells, 41 layers;
     8 placements of npe_lane; cells without shapes: fakeram_256x128
     fakeram_256x64 fakeregfile_128x64
   npe_lane func: 29694 instances, 198 ports; SPEF SS, TT, FF read, 504 drivers
     without parasitics; 2 clocks, setup 23.35 ps, hold 44.56 ps at SS
   npe_lane shift: setup 2898.07 ps, hold 44.56 ps at SS
   npe_tile func: 36720 instances (21 macros), 275 ports; SPEF SS, TT, FF read,
     61 drivers without parasitics; 12 clocks, setup -161.33 ps, hold 5.90 ps
   npe_tile shift: setup 3507.22 ps, hold 5.90 ps at SS
   flat: npe_tile.v with npe_lane.v linked, 8 of 8 lanes from the netlist,
     274272 instances in all
   handoff_check: PASS

Each SDC gives the same clocks and worst slack at SS on the hand-off netlist
and SPEF in OpenSTA as the project's SDC on the routed database in OpenROAD.
The tile's figures are those of signoff-tile-02 at ``func`` SS and ``shift``
SS, and the lane's those of signoff-lane-02. The drivers without parasitics
are the tree's dummy loads (``clkload``, 492 in the lane and 53 at the top),
ports that drive nothing (12 reserved ``evf_rdata`` bits of the lane, the six
reserved ``rx_data`` bits of the tile) and two placement buffers of the top,
``place15430`` and ``place15431``, whose outputs drive no load. The mean
register arrivals at SS written into the tile's SDC header are 607.8 ps for
``core_clk``, 518.3 ps for ``ref_clk`` and 180.7 ps for ``rx_clk``, and
284.7 ps for ``pe_clk`` and 165.7 ps for ``ref_clk`` in the lane.

A first run failed its read-back, as it should: the check compared the
Liberty pins with the LEF's signal pins only, and the views' VDD and VSS pins
stood out. The check now compares all pins. A run with a lane database other
than the one the views came from stopped at the stamp before copying
anything.

3. Link timing sheet
====================

``make link-sheet`` took 91.0 s, nearly all of it in the link report.
It reproduced the report of tile-15 and wrote the sheet with every timed wire
inside its window. The worst figures are given below.

.. code-block:: text

   receive SS 36 +132.7 +80.3 -54.7 to -37.6 17.1 pass
   receive FF 36 +159.4 +95.4 -54.6 to -45.7 8.9 pass
   transmit SS 34 +73.6 +160.1 +14.8 to +49.8 35.0 pass
   transmit FF 34 +98.7 +169.5 +12.1 to +35.1 23.1 pass
   link_sheet: PASS

From the netlist, ``rx_data[37:32]`` drive no cell and have no capture flop,
and ``tx_data[39:32]`` are driven by TIELOx1 cells, which is what the report
marks as reserved. No link data or clock path passes a macro.

4. Clock insertion at FF
========================

For the integration notes, ``scripts/clock_insertion.tcl`` ran once more on
the same inputs as ``make clock-insertion``, with FF views in
``INSERTION_LIBS``. The SS run (208.6 s) reproduced tile-15's figures. At FF
(197.3 s) ``core_clk`` lies at 355.2 to 436.0 ps (mean 384.9, skew 80.9),
each ``pe_clk`` at 285.9 to 331.5 ps (means 314.1 to 314.8), and the skew
across them is 150.2 ps. The script's limits hold at SS only, so its verdict
at FF means nothing, and its header prints the corner as slow whatever views
it reads.

5. Not checked
==============

The GDS files were read for their top cell, outline and lane placements
only, with no DRC or LVS. The SDC files were compared at SS only, on worst
slack and clock count, not path by path. The TT and FF SPEF were read back
without timing. The Liberty views were compared with the LEF by pin names,
not against a timing run of the lane netlist. The pin maps and the lane's
timing summary were not checked against another source. A tile abstract and
a tile timing view are not written.
