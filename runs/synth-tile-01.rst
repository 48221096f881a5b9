================================================
synth-tile-01: the top's cells by unit
================================================

1. Inputs
=========

The RTL of commit a015542 with the default of ``NEURONS`` set to 64 in the
lane and tile files, and the settings of ``flow/npe_tile/config.mk``. The
lane is read from its Liberty view as a black box, as in the flow. The view is
that of lane-04 (80 neurons), whose ports are those of the lane at 64. Two
runs were made, each in a build folder of its own:

* flat, the flow's settings unchanged;
* hierarchical, with ``SYNTH_HIERARCHICAL=1`` and
  ``SYNTH_MINIMUM_KEEP_SIZE=0``, so that every module is kept and named after
  its instance.

``scripts/synth_units.py`` reads the hierarchical ``synth_stat.txt`` and sums
each kept module into the outermost instance above it (a write side's
pointer synchronizer into its write side).

2. Cells by unit
================

.. table:: Cells of the top by instance, hierarchy kept

   ======================  =======  ======  ========  ==========  =======  =======  =========
   Instance                Cells    Flops   Buffers   Inverters   Logic    Macros   Area um2
   ======================  =======  ======  ========  ==========  =======  =======  =========
   ``u_rx``                3,933    676     430       379         2,448    0        496.1
   ``u_ring``              3,852    521     644       572         2,115    0        431.0
   ``u_reg``               2,820    440     467       358         1,555    0        337.6
   ``u_mem_access``        2,452    42      398       428         1,584    0        225.2
   ``g_lane[0].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[1].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[2].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[3].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[4].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[5].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[6].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``g_lane[7].u_stage``   1,536    59      178       154         1,145    0        154.9
   ``u_transmit``          1,208    222     167       126         693      0        154.3
   ``u_lookup``            889      128     52        99          610      0        114.0
   ``g_lane[0].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[1].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[2].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[3].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[4].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[5].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[6].u_write``   747      138     128       107         374      0        95.8
   ``g_lane[7].u_write``   747      138     128       107         374      0        95.8
   ``u_decode``            718      129     41        137         411      0        91.5
   ``u_tick``              571      59      53        62          397      0        67.2
   ``u_streamer``          194      20      27        18          129      0        22.2
   ``u_tx_credit``         171      20      8         23          120      0        21.7
   ``u_credit_return``     106      22      5         8           71       0        15.4
   ``u_resets``            93       28      0         42          23       0        14.3
   top level               15       0       6         0           1        8        35,328.9
   ``u_tx_clk``            4        0       3         1           0        0        0.3
   ``u_evf0``              2        0       0         0           1        1        275.2
   ``u_evf1``              2        0       0         0           1        1        275.2
   ``u_evf2``              2        0       0         0           1        1        275.2
   ``u_evf3``              2        0       0         0           1        1        275.2
   ``u_evf4``              2        0       0         0           1        1        275.2
   ``u_evf5``              2        0       0         0           1        1        275.2
   ``u_evf6``              2        0       0         0           1        1        275.2
   ``u_evf7``              2        0       0         0           1        1        275.2
   ``u_bank0``             1        0       0         0           0        1        1,375.9
   ``u_bank1``             1        0       0         0           0        1        1,375.9
   ``u_bank2``             1        0       0         0           0        1        1,375.9
   ``u_bank3``             1        0       0         0           0        1        1,375.9
   ``u_pop``               1        0       0         0           0        1        688.0
   total                   35,311   3,883   4,749     4,341       22,317   21
   ======================  =======  ======  ========  ==========  =======  =======  =========

The macros are the eight lanes at the top level, the 13 SRAMs inside their
wrappers. The area column counts them too. The tile has no clock gate.

3. Against the flat synthesis
=============================

.. table:: Standard cells of the top, lanes and macros left out

   ==========  ==============  ======  ========  ==========  =======
   Synthesis   Cells           Flops   Buffers   Inverters   Logic
   ==========  ==============  ======  ========  ==========  =======
   Flat        31,879          3,787   4,188     2,488       21,416
   Kept        35,290          3,883   4,749     4,341       22,317
   Difference  3,411 (10.7%)   96      561       1,853       901
   ==========  ==============  ======  ========  ==========  =======

The flops agree unit by unit, by the names in the flat netlist, except in
the FIFO write sides: 126 each flat, 138 kept. Twelve bits of each write
register hold the reserved bits ``[61:56]`` and ``[29:24]`` of the FIFO word,
which are constant, and only the flat synthesis sees that across the module
edge. The other difference is inversions and fanout buffers at the module
edges. The flat cell area is 47,459.6 um2 with the lanes and SRAMs, the kept
one 47,718.9 um2. signoff's ``synth_cells`` of the top was 32,315 at 80
neurons (signoff-tile-01), from its own synthesis.

4. What the large units hold
============================

Staging, each of eight, 1,536 cells
   59 flops: the held event (24), its flag and wait count (3), the 32-bit
   discard count. The logic selects from the whole line buffer: the oldest
   line with work (96 event bits and 4 mask bits, 4 to 1), its first three
   events (three 24-bit 4 to 1 selects), the 64-bit word from four forms, and
   the discard count's adder. The select of the line is repeated in every
   unit because each lane takes from its own oldest line.

FIFO write side, each of eight, 747 cells
   138 flops: write register 64 and address 7, write and accept flags, word
   pointer 8 in binary and 7 more in Gray (its top bit is the binary one)
   with 8 at the output, read pointer synchronizer 16, event counts 26. The
   logic is the load enable and reset of each bit, the full and empty
   compares and the counts.

Receive link, 3,933 cells
   676 flops: the 16-entry FIFO of 34 bits (544), 36 capture flops,
   pointers and Gray counts, 28 synchronizer flops, the 32-bit drop count.
   The logic is mostly the write enable and reset of each stored bit and the
   16 to 1 read select of 34 bits; 430 buffers spread the captured word to
   16 entries. The capture flops of ``rx_data[37:32]`` are removed by
   synthesis, flat and kept alike (design review, W3).

Line buffer, 3,852 cells
   521 flops: 4 x 4 x 24 event bits, 4 x 8 x 4 pending bits, 4 markers,
   head 2 and count 3. The logic is the 4 to 1 bank select of the line, the
   lane decode of the masks, the write enable of each slot and the clear of
   each pending bit by eight lanes. 644 buffers carry the buffer's bits to
   the eight staging units.

Register block, 2,820 cells
   440 flops: access data 128, line and table words 128, lane request 49,
   read data 32, key base and its hold 42, tick period 24, access address 16.
   The logic is the decode and the read selects, among them the 8 to 1
   select of the lanes' read data. The 128-bit access register copies 96
   bits of the line or table words, which cannot change while the access
   waits, so about 96 flops and their selects serve no function that the
   words themselves do not.

Memory access, 2,452 cells
   42 flops. The logic is two 512-bit to 32-bit read selects, one of a bank
   word (4 banks by 4 words) and one of the 16 counters, and the address
   selects of the five macros.

Transmit, 1,208 cells
   222 flops: eight request synchronizers (16), the eight channels' neurons
   (64), request and grant registers, the packet register and the 32-bit
   packet count.

Judged by each unit's flops and the selects that its RTL implies, the
cells serve their units' functions, except the 96 copied flops of the
register block and the reserved write-register bits of the kept hierarchy.
The check was not made cell by cell.

5. Commands
===========

.. code-block:: text

   make -o lane-abstract tile-synth FLOW_BUILD=build/flow_tile_flat FLOW_THREADS=1 \
     LANE_VIEWS=build/lane_views                                                 187.1 s
   make -o lane-abstract tile-synth FLOW_BUILD=build/flow_tile_hier FLOW_THREADS=1 \
     LANE_VIEWS=build/lane_views SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0   193.1 s
   python3 scripts/synth_units.py \
     build/flow_tile_hier/npe_tile/reports/asap7/npe_tile/base/synth_stat.txt

``-o lane-abstract`` keeps make from building the lane to GDS for its views.
``build/lane_views`` holds copies of lane-04's LEF and slow and fast Liberty.
