Scan enable and test mode without buffers
=========================================

The first congestion run (global routing of the third placement) found one net with
8,231 pins besides the clocks:

.. code-block:: text

   [INFO GRT-0002] Maximum degree: 8231

It was the scan enable, which reaches every scan flop. Mission mode holds
``scan_en`` and ``test_mode`` constant by case analysis, and repair leaves a constant
net alone, so neither net got a buffer tree although shift mode drives both. The
placement script now lifts the two constants around ``repair_design`` and sets them
again before detailed placement.

On the same netlist (47,856 cells) the last repair then inserted 1,721 buffers in
218 nets, utilization went from 54.0% to 54.3%, and the widest routed net became
the unbuffered core clock (4,715 pins), which the clock tree will take. Timing did
not move:

================== ========== ==========
Figure             Before     After
================== ========== ==========
clk_core WNS       -2.575 ns  -2.575 ns
clk_core TNS       -1279.1 ns -1279.2 ns
hold WNS           1.646 ns   1.646 ns
recovery WNS       2.274 ns   2.414 ns
utilization        54.0%      54.3%
================== ========== ==========

The next RTL (48,577 cells) placed at 54.6% with clk_core WNS -2.803 ns and TNS
-81.5 ns. Its worst paths now run through the lanes' 48-bit accumulators
(``g_lane[0].u_lane.acc[1]`` to ``acc[47]``).

.. image:: place_fourth.png
   :width: 480

Global routing with the clock nets left out still had overflow after ten extra
iterations; that run and the clock tree were not finished.
