=====================================================
signoff-lane-02: whole sign-off run of the lane, PASS
=====================================================

1. Inputs
=========

The routed lane of lane-04, unchanged since signoff-lane-01, with the bench
and configuration of commit "List the lane's crossings and reserved pins, and
stop judging packets during shift". ``signoff run signoff/npe_lane.toml -j 8
--record`` took 32.8 minutes and wrote the lane's figures to
``runs/signoff.csv``.

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS npe_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The checks that failed in signoff-lane-01 now pass: gatesim 24 of 24,
structure 7 of 7 and crossings 11 of 11. The recorded figures are listed in
the next table.

==================  ============
Figure              Value
==================  ============
setup slack         +23.4 ps
hold slack          +12.6 ps
cell area           4,416 um2
core area           7,749.6 um2
die area            8,140.0 um2
synthesized cells   30,300
power               3.55 mW
wire length         117,253 um
==================  ============

Slack by mode and corner, from the run's figures, is given in the next table.

======  ======  ============  ==========
Mode    Corner  Setup         Hold
======  ======  ============  ==========
func    SS      +23.4 ps      +44.6 ps
func    FF      +221.6 ps     +12.6 ps
shift   SS      +2,898.1 ps   +44.6 ps
shift   FF      +3,247.7 ps   +12.6 ps
======  ======  ============  ==========

For the lane's own registers signoff gives a clock latency of 284.7 ps, a skew
of 33.7 ps and a port skew of 20.1 ps.

The antenna check is not applicable because the kit has no antenna rules, and
the LVS check traced metal and vias to the cells' pins without extracting
devices, since ASAP7 has no LVS deck; both are the tool's own notes.
