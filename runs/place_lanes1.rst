Placement with one lane and the pipelined RTL
=============================================

The RTL with the protocol-model rulings, the writer's skid buffer and the wide adds split into
16-bit steps was synthesized at LANES = 1 (51,299 cells) and taken through the floorplan with the
middle channel blocked, scan replacement, the grid, placement, chain stitching and repair
(``make timing``). Timing is at slow_1p08V_125C with 5% derates, ideal clocks and placement
parasitics. The floorplan rule check passes (``make checks``) at 56.0% utilization of the trial
core (1,061,324 um2 of cells and 1,450,899 um2 of SRAMs), with four chains of 2,437 flops.

.. image:: place_lanes1.png
   :width: 480

The worst clk_core path now runs from the frame counter's parity bit to a bank's address
register. It is wire delay on a weak gate, not logic depth:

.. code-block:: text

   2    0.11    2.17    1.95    5.38 ^ _45803_/Y (sg13g2_nor3_1)
   ...
                                  7.76   data arrival time
                                  7.37   data required time
                                 -0.39   slack (VIOLATED)

The packet port's input path is the pad alone (0.91 ns after the 6.5 ns budget), with 1.57 ns
of slack.

===================== ==================== ===================
Figure                Before (place_fifth) This run
===================== ==================== ===================
LANES                 2                    1
cells after synthesis 50,789               51,299
clk_core setup WNS    -2.402 ns            -0.390 ns
clk_core setup TNS    -20.8 ns             -2.717 ns
hold WNS              1.771 ns             1.288 ns
packet input          1.660 ns             1.567 ns
SPI input / output    4.63 / 15.2 ns       15.85 / 14.65 ns
pause output          4.2 ns               4.12 ns (estimate)
TDM output            -0.33 ns             -0.93 ns (estimate)
===================== ==================== ===================

The clk_core target at placement (no worse than -0.41 ns, 5% of the period) is met. The pause and
TDM figures propagate the forwarded clock through its own pad without a clock tree, so they are
estimates. The TDM miss is open: the TDM output registers and the ``tdm_bclk`` path are to be
balanced when the clock trees are built. The global-route overflow of this floorplan
(congestion_channel, 15,376) is open too. Hold at the fast corner and the clock trees were not
run.
