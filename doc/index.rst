====================
Kakisa-NPE tile
====================

Kakisa-NPE is an eight-lane spiking-neuron processing tile in ASAP7, built for
a 1.0 GHz core clock at the slow corner. Spike packets arrive on a
source-synchronous link, are looked up in a population table and expand into
synaptic events for eight lanes. Each lane integrates its events, runs a
leaky integrate-and-fire update at every tick and scales its own clock and
rail with its load. The top level is ``npe_tile``, and each lane is a copy of
the hardened partition ``npe_lane``.

The tile is described in the documents below.

.. table:: Documents

   ==========================  ================================================================
   Document                    Content
   ==========================  ================================================================
   :doc:`plan`                 units, memories, floorplan, clock trees, power grid and budgets
   :doc:`interface`            ports, formats, register map, resets and link protocol
   :doc:`integration`          clocks, resets, link timing, supply and hand-off views for chip
                               integration
   :doc:`link_timing`          window margins of every link wire at SS and FF, generated
   :doc:`design_review`        faults found in the plan, their fixes and covering runs
   :doc:`release_1.2`          contents and sign-off state of release 1.2
   ==========================  ================================================================

.. toctree::
   :hidden:

   plan
   interface
   integration
   link_timing
   design_review
   release_1.2
