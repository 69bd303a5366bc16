Antenna repeater trial
======================

Every round of run signoff_eighth left one net that breaks the antenna rule, the reset of the
packet pause register ``u_core.u_pkt_rx.pkt_pause`` beside its pad. Its driver, the placement
buffer ``place19181``, stands 824 um away beside the packet data registers, and the router ran
the wire down to the register as one 823 um piece of Metal2. The diode rounds placed ten diodes
beside the register, but the router joined them to that piece only through Metal3, so the Metal2
piece was still open to the gate when it was etched:

.. code-block:: text

   Net: net19181
     Pin:   u_core.u_pkt_rx.pkt_pause$_DFF_PN1_/RESET_B (sg13g2_sdfrbpq_1)
       Layer: Metal2
         Cumulative area ratio:  506.86
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Since commit 1750940 the gate move takes only a net's single load that is a buffer, inverter or
delay cell, so the register, one of three loads, stayed where it was (in run signoff_seventh the
move had taken it 836 um from its pad). The new step puts repeaters on the wire of such a gate
instead: an sg13g2_buf_2 every 250 um on the straight line from the gate to its driver, each
driving the next, with the net's diodes taken out.

The trial ran that step and the router's rounds of commit 1750940 (four threads) on run
signoff_eighth's closure database, with the clock trunks wired again first as the rounds do:

.. code-block:: text

   trial: before 1 antenna nets
   incremental: antenna net net19181: 3 repeaters from u_core.u_pkt_rx.pkt_pause$_DFF_PN1_ over 854.3 um
   incremental: antenna round 1, 0 nets break a rule
   trial: after route violations 0 antenna nets 0

========================================= ================== ==================
Figure (the flow's own extraction, slow)  closure database   after the trial
========================================= ================== ==================
Antenna nets                              1 (net19181)       0
Router violations                         0                  0
Recovery at the pause register's reset    not read           +6.94 ns
Worst setup in func                       met                +0.08 ns
Worst hold in func                        met                +0.17 ns
========================================= ================== ==================

The three buffers add 1.19 ns to the reset's path, which has 10 ns of the packet clock. No
GDS was streamed from this database and sign-off did not run on it. The bit clock's hold round
and the last round, which follow the closure round, were not run after the trial, and a layout
built by ``make gds`` with the step would differ from run signoff_eighth from its ECO round on.
