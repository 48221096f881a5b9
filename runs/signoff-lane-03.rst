=========================================================
signoff-lane-03: whole sign-off run of the lane, PASS
=========================================================

1. Inputs
=========

The routed lane of lane-06 at 64 neurons, with the bench and configuration
of commit e40ea44. The tile RTL around the lane in the bench and the gate
simulation is that of e40ea44; the later tile change baa06da does not touch
the lane. ``signoff run signoff/npe_lane.toml -j 5 --record`` took 46.6
minutes beside a tile run and wrote the lane's figures to
``runs/signoff.csv``.

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS npe_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Two earlier attempts on the same lane did not pass. The first stopped on
structure: with 64 neurons ``spk_neuron[6]`` is a constant output as well,
and the configuration now lists it with the reason. The second failed gate
simulation on every run: the new assertion on the published written-event
count fired at 1 ns, because the gate simulation starts the tile's RTL from
random state before any reset (commit e40ea44 holds it off until the first
reset).

3. Figures
==========

The recorded figures are given below, beside signoff-lane-02's at 80 neurons.

======================  ===============  ===============
Figure                  signoff-lane-02  signoff-lane-03
======================  ===============  ===============
Synthesized cells       30,300           25,896
Die area                8,140 um2        6,992.7 um2
Setup, func SS / FF     +23.4 / n.r.     +23.5 / +227.9 ps
Hold, func SS / FF      n.r. / +12.6     +45.9 / +11.8 ps
Setup, shift SS         +2,898.1 ps      +2,928.6 ps
Clock skew              n.r.             23.9 ps
IR drop                 n.r.             0.24%
Power (TT)              n.r.             3.38 mW
======================  ===============  ===============

n.r.: not repeated here; see the record of signoff-lane-02.
