First synthesis: buffers from the mapper
========================================

The first synthesis of the full RTL (LANES = 2) mapped with the kit flow's ABC area
script gave 106,017 cells, of which 56,332 were buffers:

.. code-block:: text

      106017 1.26E+06 cells
       49405 3.59E+05   sg13g2_buf_1
        2981  2.7E+04   sg13g2_buf_2
        2155 3.13E+04   sg13g2_buf_4
        1705 4.02E+04   sg13g2_buf_8
        8714 4.27E+05   sg13g2_dfrbpq_1

The buffers come from the script's ``buffer -c`` pass, which sizes fanout before
placement has any wire lengths. The flow now runs the same script without that pass,
and placement buffers by slew, capacitance and fanout (``repair_design``).

Cell counts after the change, from ``make lanes LANES=N`` (pads and SRAMs included,
no scan, no placement buffers):

===== ====== ============
LANES Cells  Area (um2)
===== ====== ============
1     45,989 749,000
2     49,946 805,000
3     54,723 857,000
===== ====== ============

Every value lies above the 31,000 instances that the requirements estimate. The
nearest is one lane. The sequencer, parser, writer and clock recovery make up most
of the logic, and a lane adds about 4,400 cells.

With the Kogge-Stone carry map and a later RTL, one lane gave 51,310 cells and three
lanes 60,090. The count for two lanes on that RTL was not taken, because the next
RTL stopped synthesis (conflicting drivers on ``u_pi_loop.base``), so the figures
of the two snapshots do not compare.
