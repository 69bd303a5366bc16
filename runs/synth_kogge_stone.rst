Carry lookahead for the wide adders
===================================

After the parser fix in the RTL, the worst clk_core paths ran through the lanes'
48-bit accumulate, which the default techmap builds as a ripple carry:

.. code-block:: text

   Startpoint: u_core.g_lane[0].u_lane.acc[1]$_DFFE_PN0P_
   Endpoint: u_core.g_lane[0].u_lane.acc[47]$_DFFE_PN0P_

Synthesis now maps the carry lookahead units with the Kogge-Stone map of the kit's
flow (``platforms/common/lcu_kogge_stone.v``, read in place). The same RTL was placed
and timed both ways:

================== ========== ==========
Figure             Ripple     Kogge-Stone
================== ========== ==========
cells              48,577     50,562
clk_core WNS       -2.803 ns  -2.101 ns
clk_core TNS       -81.5 ns   -64.9 ns
hold WNS           1.335 ns   0.974 ns
TDM output (prop.) -0.334 ns  -0.943 ns
================== ========== ==========

The worst path moved to the sequencer's read-position step
(``u_rs_sequencer.step_add[0]`` to ``advance[31]``, -2.10 ns), which is left to the
RTL. The TDM output figure moves with the placement of the TDM registers and is
an estimate before the clock tree.
