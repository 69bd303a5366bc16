Sixth whole run: the clock-tree, global-route and bit-clock hold changes built
==============================================================================

Run signoff_fifth left hold at -0.0095 ns on two bit-clock registers at the fast corner, one clock
buffer at a fanout of 16, one clock pin slewing 174.7 ps and one load at 304.8 fF. The fixes for
those were committed after that layout and are built here for the first time. This run was built
with ``make gds`` (``BUILD=/var/cache/teal_arx_build/sixth``) from commit ba9e03f, the frozen RTL
of commit dee320e, and signed off from a snapshot of commit 480ba23. The commits between the two
change only the bench and the README, so the layout is the same at both. The layout picture is
runs/signoff_sixth.png.

Changes
-------

- The global route's repairs may not use sg13g2_buf_1 or sg13g2_buf_2 (commit f113b8e).
- The clock-tree stage divides tree nets over the fanout limit with sg13g2_buf_16, and gives
  registers far from their leaf buffer a buffer of their own (commit 51d195d). Here it divided
  one net and buffered two registers.
- A stage after the ECO round repairs the bit clock's hold at the fast corner, in a session with
  only that corner loaded (``make bit-hold``, commit 881cabb).
- Placement retries legalization in a wider window (commit 27ad0f0). It was not needed here.

Flow
----

=============================== ============================ ============================
Stage                           signoff_fifth                signoff_sixth
=============================== ============================ ============================
Global route, after repair      -1.66 ns, TNS -263.19 ns     -0.74 ns, TNS -5.16 ns
Overflow after the reroutes     71                           63
Design area at global route     2,720,832 um2 (57%)          2,730,590 um2 (58%)
ECO round, own extraction       -0.499 ns (25) to met        -0.950 ns (14), -0.035 ns (10)
                                                             after pass 1, -0.025 ns (10)
                                                             after pass 2
ECO round, slew and load misses 84 to 1                      82 to 7 to 4
Bit-clock hold stage            not in the build             fast met before and after
                                                             (3 buffers at its margin)
Last round, shift hold          fast -0.127 ns (10) to met   fast -0.109 ns (16) to met
Router violations               0                            0
Antenna nets left               0                            1 (in_scan_in[0])
=============================== ============================ ============================

Hold buffers: clock-tree stage 263, bit clock 998 at slow and 145 at fast, shift mode 926,
global route 30, ECO round 39 and 8, bit-clock stage 3, last round 56.

Stage times: place 382 s, cts 281 s and 137 s of hold sessions, global route 1,539 s, detailed
route 2,580 s, ECO round 5,586 s in two passes (12 threads), bit-clock hold 3,011 s and last
round 3,074 s (8 threads each), GDS 186 s. The bit-clock and last rounds took about 50 minutes
each instead of 15 and 18, because each spent three antenna rounds of about five minutes on the
one pad net that none of them could mend (see Antenna below). Commit 29cd1fc now ends the antenna
rounds when a round leaves as many nets as the one before.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 6 --record`` (``--out
build/signoff_sixth``), and drc on its own (``--only drc -j 3 --out build/drc_sixth``), both
from the snapshot of commit 480ba23 on the final GDS.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
bench        pass     17 of 17 items; 37.5 s by its count, beside the drc decks
coverage     pass     98.6% of lines, 97.3% of branches
crossings    pass
placement    pass     80,294 cells, 57.9% of the core
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        open     setup -0.025 ns at slow in func on 10 endpoints (TNS -0.175 ns); hold
                      met in both modes at every corner (+0.037 ns at fast)
clocks       pass     the clock-pin slew is 126.6 ps at typical (limit 150); port skew passes;
                      only the pending row from run signoff_fifth failed, and it is removed
electrical   open     three loads over 300 fF and one SRAM input slew at slow; no fanout miss
antenna      fail     in_scan_in[0], Metal2 ratio 443.19 at hold33694/A (at most 200)
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     84.7 mW over the peak window, 68.1 mW of it without the pads (R11)
ir           pass     0.41% on VDD, 0.41% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     26 of 26 items
mutants      pass     27 of 30 and 19 of 20 caught; the same survivors as before
goals        pass
drc          pass     0 counted markers in 8,633 s (863 rules and density)
============ ======== ======================================================================

The power window starts at 355,203 ns, against 480,203 ns in run signoff_fifth, because the
bench of commit fa1c8c8 loads fewer coefficients before its peak; the window is the workload's
14 frames of playout.

What the new stages closed
--------------------------

The bit clock's hold at the fast corner now passes (+0.037 ns worst in func), so the stage run
in a session of the fast corner alone did what run bit_hold_trial showed. The SPI clock's root
buffer no longer drives sixteen leaves, and the packet pause register has a clock buffer beside
it (126.6 ps worst clock-pin slew, against 174.7 ps). The global route's repair now ends at
-0.74 ns and TNS -5.16 ns, close to run gexp.

What is still open
------------------

Setup misses by 0.025 ns on ten bank data registers, all on one path shape: the zero sweep's
enable register drives a chain of placement buffers of the smallest sizes, with slews of 1.0 to
1.4 ns, out to every bank.

.. code-block:: text

     4  176.8083    1.1151    1.0975    3.9153 ^ u_core.u_reset_ctrl.sweep_en$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    10  328.9628    1.0419    1.0382    4.9535 ^ place23447/X (sg13g2_buf_2)
     7  376.8674    0.5840    0.8304    5.7838 ^ place23434/X (sg13g2_buf_4)
     5  222.1668    1.4038    1.5368    7.3207 ^ place23427/X (sg13g2_buf_1)
     ...
                                        -0.0253   slack (VIOLATED)

The ECO round's own extraction read the same -0.025 ns after its second and last pass, so its
figure agrees with sign-off's. Its passes gained only 10 ps each. Its setup repair, which
follows the slew, load and buffering steps, reported no setup violation in either pass; run
closure_trial gives the cause, and there the same repair, run first on the routed parasitics of
this database, met the endpoints with two cells resized and one buffer. The first pass buffered
36 detoured nets and 28 weak drivers, and its rerouting then lengthened other nets. The same
holds for the electrical misses. The ECO round read all four after its second pass:

============================================ =========== ==========
Pin                                          Value       Limit
============================================ =========== ==========
u_core.g_bank[7].u_bank.odd_q/Q              378.9 fF    300 fF
place23471/X                                 321.9 fF    300 fF
u_core.u_pi_loop._11719_/Y                   302.7 fF    300 fF
u_core.g_bank[0].u_bank.u_sram.u_macro/A_WEN  0.641 ns    0.595 ns
============================================ =========== ==========

Antenna
-------

The scan input pad in_scan_in[0] drives its first gate, a shift-mode hold buffer (hold33694)
placed 400 um away, north of the SRAM row on the south edge. The pad faces that row and the
120 um channel between its two SRAMs, which carries a placement blockage, so no cell can stand
near the pad. The routing stage
ended with this net and one other over the rule. Every later round put one more diode on it, 19
to 60 um from the gate, and the router joined each diode to the net only on Metal3, so the
Metal2 piece at the gate kept its ratio of 443.19. The kit's pad abstract gives the pad's output
pin no diffusion area, so nothing on the pad side counts. A trial on the ECO database with a
buffer beside the pad failed, because the legalizer had to move the buffer 242 um, past the SRAM
row. A global-route repair with jumpers alone found no violation on the global routes, probably
because they count the diodes as joined.

A third trial on the final database (run antenna_trial, no GDS) worked. It removed the net's 16
diodes, moved hold33694 100 um north to a spot with free sites around it, and routed the net
again. The router then took a long Metal4 run to the gate (ratio 604), and the next antenna
round put one diode 11 um from the gate, after which check_antennas found no net and the router
no violation. The flow does not yet do this by itself. That would take a step after the antenna
rounds that, for each net still over the rule, removes its diodes and moves the gate to free
room.

Other notes
-----------

During the ECO round's second pass, the global router wrote its congestion report under a
garbled file name in the working folder (the checkout's root), instead of under the stage's
folder. The file was deleted, and nothing else was affected.

drc ran on its own (``--only drc -j 3 --out build/drc_sixth``, 8,633 s) on the final GDS and
passes with no counted marker, as in run signoff_fifth. The 699 markers where a bond pad meets
its I/O cell lie inside the kit's black boxes and are not counted.

Own checks
----------

From the same snapshot on the final database: the floorplan and scan rules pass (0 rules
broken), the scan shift passes on all four chains (9,803 flops), the four-state run passes
(166,515 output samples, none unknown), current density passes at 1.25 times the workload's
power (worst 0.317 of the allowance, TopVia1 on VSS; Metal1 0.313; pads 0.044; clock trunks
0.227), and the signal layers pass (76,200 routed signal nets, none above Metal5).
