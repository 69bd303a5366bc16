Closure trial
=============

Run signoff_sixth ended with the same setup miss that its ECO round read after both passes
(-0.025 ns on ten bank data registers), four slew and load misses, and the scan input pad's net
in_scan_in[0] over the Metal2 antenna ratio. The ECO round's log shows why the setup miss stayed.
Its setup repair runs after the slew and load repair, the fanout buffer removal and the buffers
beside weak drivers, and each of those re-estimates the nets that it touches from placement. In
both passes the repair then reported ``No setup violations found`` (RSZ-0098), while the
extraction that followed read the miss again. Loaded with the routed parasitics alone, the same
final database gave the repair all eleven endpoints (RSZ-0094), and it met them with two cells
resized and one buffer.

flow/closure.tcl is a new stage between the ECO round and the bit clock's hold round. Each of its
rounds repairs setup first, then puts an sg13g2_buf_8 beside each driver that still misses a slew
or load limit, then repairs hold, and wires again only the nets that it touched. The router's
antenna rounds now also move a gate that the diodes cannot mend (flow/incremental.tcl,
``move_antenna_gates``). The trial ran the stage on run signoff_sixth's ECO database at eight
threads (flow/run.tcl with the stage's script, from a build folder that links that run's eco
folder).

The first attempt stopped in detailed routing with DRT-0206 on in_core_clk and in_pkt_clk, whose
trunk wires the ECO round leaves open (flow/trunks.tcl wires them again at the end). Each closure
round now wires the trunks again from their global routes, and the second attempt ran through:

.. code-block:: text

   closure: before setup slow worst -0.025 at u_core.g_bank[6].u_bank.data_q[20]$_SDFF_PP0_/D, 10 endpoints miss
   closure: before 4 nets miss a slew or load limit inside the pad ring
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   closure: round 1, 4 drivers that miss a slew or load limit buffered
   incremental: antenna round 3, 1 nets break a rule
   incremental: antenna net in_scan_in\[0\]: 12 diodes out, gate hold33694 moved to 1819.975 628.905 um
   incremental: antenna round 4, 1 nets break a rule
   [INFO GRT-0015] Inserted 1 diodes.
   closure: after round 1 setup slow worst met, 0 endpoints miss
   closure: after round 1 0 nets miss a slew or load limit inside the pad ring
   closure: after route violations 0 antenna nets 0

======================================= ================== ==================
Closure stage's own figures             Before             After one round
======================================= ================== ==================
Setup, slow, func (worst, endpoints)    -0.025 ns, 10      +0.09 ns, 0
Hold, slow and fast (bit clock apart)   met                met
Slew or load misses inside the ring     4                  0
Antenna nets                            1                  0
Router violations                       0                  0
======================================= ================== ==================

The gate went to the nearest point 40 um clear of the SRAM row and its halo, about 310 um north
of the pad's pin, and one diode beside it mended the net. The stage took 83 minutes beside a detailed
routing run of twelve threads (load about 19); its own routing passes are most of that.

Not run on this database: the bit clock's fast hold round, the trunks round, the GDS and
sign-off. The hold report's worst figures at the fast corner (-2.39 ns, removal into the TDM
registers) are the bit clock's latency taken from the slow corner with both corners loaded,
which flow/bit_hold.tcl times at the fast corner alone. The figures above are the flow's own
extraction, which read the same -0.025 ns as sign-off before the round. The layout that
carries the stage is run signoff_seventh.
