Placement and timing of the full RTL
====================================

The full RTL (LANES = 2, 47,856 cells after synthesis) was taken through the
floorplan, scan replacement, power grid, global placement, chain stitching, repair
and detailed placement, then timed at slow_1p08V_125C with 5% derates, ideal clocks
and placement parasitics. The placed design fills 54.0% of the core (969,719 um2
of cells and 1,450,899 um2 of SRAMs).

Scan data checks in mission mode
--------------------------------

The first timing run reported scan paths in mission mode, where scan enable is held
low by case analysis:

.. code-block:: text

   u_core.u_tdm_tx.shift_q[131]$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)   39.70   50.77  -11.07 (VIOLATED)
   u_core.u_spi_slave.addr_q[1]$_DFFE_NN0P_/SCD (sg13g2_sdfrbpq_1) 38858.54 38860.59   -2.05 (VIOLATED)

The timer keeps the SCD setup check whatever SCE holds, although the Liberty
conditions it on SCE. A false path to the SCD pins removed the paths but also the
bound on the clock crossings that the chains make, which ``signoff run --early``
rejected (``clk_core to clk_pkt: no bound on the paths to ...SCD``). The mission
mode now disables the CLK to SCD check arcs of the scan flops, with that reason in
the constraint file, and the early run passes.

SPI chip select release
-----------------------

The release of the SPI reset by ``spi_cs_n`` was checked against the rising edge
2 ns after the falling edge that its input delay counts from (recovery slack
-1.45 ns). In mode 0 the first rising edge comes at least 20 ns after chip select
falls, so the check now has a multicycle of two rising edges (slack 16.99 ns).

Results
-------

The first run (50,003 cells) read the summary's slack in seconds, so its clk_core
figures are missing. The second (47,296 cells) had the SPI multicycle and a false
path to the SCD pins, the third (47,856 cells) the disabled scan arcs in its place.

===================== ========== ========== ==========
Figure                First      Second     Third
===================== ========== ========== ==========
clk_core setup WNS    not read   -5.221 ns  -2.646 ns
clk_core setup TNS    not read   -2869.1 ns -1075.1 ns
hold WNS              not read   1.015 ns   1.324 ns
packet input          1.574 ns   1.494 ns   1.270 ns
pause output          -2.361 ns  -2.660 ns  -2.755 ns
TDM output            -0.568 ns  -0.668 ns  -0.392 ns
SPI input             -1.448 ns  15.877 ns  16.992 ns
SPI output            15.010 ns  15.049 ns  14.910 ns
===================== ========== ========== ==========

The clk_core misses are in the RTL: 765 of the failing endpoints start at
``u_jb_writer.sample_index`` and end in ``u_pkt_parser`` (about 60 gate levels
through the writer's window compare into the parser's ready), the rest in
``u_pi_loop`` and the lanes. The RTL changed between the runs.

The pause and TDM budgets are measured against the forwarded clocks with ideal
clocks, which leaves out the output pad (4.5 ns at 10 pF) that the forwarded clock
also passes. With only the forwarded clocks propagated the pause output reads
+3.53 ns and the TDM outputs +0.02 ns; sign-off measures both after the clock tree.
Routing, clock tree, hold repair and the fast corner were not run.
