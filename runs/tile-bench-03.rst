======================================================================
tile-bench-03: resets read as data by logic outside them
======================================================================

1. Inputs
=========

A lane reset while the lane's spike waited at the transmit side sent a
packet for neuron 0 of that lane. The round robin, reset by ``rst_core_n``
alone, granted the lane's old request at the first ``core_clk`` edge of
``rst_pe_n``, the edge that also cleared the lane's neuron register, and the
pick register took the cleared neuron one edge later. Every place where
logic outside a reset reads flops that the reset clears only at its next
edge was then read again, in the top's RTL and in the lane's.

Three more places of the same kind were found:

- the transmit side's key base register, cleared by the key base
  crossing's reset while spikes granted before it are built into packets
  two edges later (``rst_ref_n`` alone);
- the register block's ``access_done``, which could see a stale
  acknowledge at the first ``ref_clk`` edge of ``rst_core_n`` after the
  ``core_clk`` side had already cleared the read data;
- the lane's ``pe_clk`` end of the parameter and snapshot handshakes,
  which read the ``ref_clk`` end's request toggles and data before that end
  had seen its first ``ref_clk`` edge of the reset.

Commit e344ece keeps the transmit side's neuron and key base registers
through their resets and masks ``access_done`` with the crossing's reset.
Commit f2f6959 gates the lane's requests with the ``ref_clk`` end's
synchronizer output. Commit 8067d2d adds three bench cases
(``reset_with_spike_waiting`` in ``+test=reset_pe``,
``reset_ref_in_transmit`` in ``+test=reset_ref`` and
``read_across_core_reset`` in ``+test=reset_core``).

The bench was built with Verilator as signoff builds it, once against the
RTL of d785eee (before the repair) and once against f2f6959, both with the
bench of 8067d2d, and the three tests were run in each.

2. Results
==========

On the RTL before the repair each new case fails:

.. code-block:: text

   117361500 ERROR round 2: lane 1 packet 4 carried neuron 0, expected 5 (reset 58.1 ns after TICK_NOW)
   126919500 ERROR round 11: lane 1 packet 24 carried neuron 0, expected 25 (reset 217.5 ns after TICK_NOW)
   28066000 ERROR spike key 0x0000070c does not carry KEY_BASE 0x5a5a5800
   28067000 ERROR spike key 0x0000000c does not carry KEY_BASE 0x5a5a5800
   37012300 ERROR table word 0x107c read 0x00000000 with rst_core_n 36 ns into the read, expected 0xd2e14b78

The read case fails at 36, 38, 40 and 42 ns into the read. On the repaired
RTL all three tests pass, and 23 of the 24 lane resets fall inside lane 1's
spikes.

.. table:: Before and after

   ==================================  ===================  ==============
   Case                                RTL of d785eee       f2f6959
   ==================================  ===================  ==============
   lane reset, spike waiting           2 of 24 rounds fail  pass
   ``rst_ref_n`` with spikes leaving   2 packets, base 0    pass
   ``rst_core_n`` across a table read  4 of 32 reads fail   pass
   ==================================  ===================  ==============

``signoff run --only lock,design,bench,mutants,coverage`` on fd1718e passed
at both levels, with the same survivors as before: tile mutants 2 and 100,
lane mutants 6, 23 and 24.

3. Not covered
==============

The lane's handshake fault has no bench case that fails without the gate.
It needs ``rst_pe_n`` to reach the lane's ``ref_clk`` synchronizer after a
``ref_clk`` edge and its ``pe_clk`` synchronizer before the next
``pe_clk`` edge, so it shows only with skew between the two synchronizers,
which the zero-delay bench does not have. It was found by reading the RTL,
and a hand-made run with that skew, outside the repository, showed zero
parameters taken as loaded.
