Teal-ARX integration
====================

Teal-ARX is delivered as one flat IHP SG13G2 chip, ``teal_arx``, whose GDS contains the pad
ring, the core logic, 11 SRAM macros, the seal ring and fill. A switch feeds it a byte stream on
the west edge, it plays 64 channels on eight TDM lanes on the east edge, and a host sets it up
over SPI on the south edge. The function, sizes and margins are given in the specification, and
the ports, formats and registers in the interface. The design is not signed off, and the misses
that reach the package or the board are listed under Known limitations.

Die and pad ring
----------------

The die is 2,878 um square (8.28 mm\ :sup:`2`). The core is 2,178 um square and stands 350 um in
from every die edge. The pad rows stand 140 um inside the die edge, which leaves 70 um for the
bond pads and 70 um for the seal ring outside them. Pads are 80 um wide and 180 um deep, with
sg13g2_Corner cells in the corners and I/O fillers between the pads. Each of the 56 pads has a
70 um square bond pad directly outside it, and every signal port is a pin on the TopMetal2 of
its bond pad.

==================== ===== =====================
Pad cell             Pads  Use
==================== ===== =====================
sg13g2_IOPadIn       23    Inputs
sg13g2_IOPadOut16mA  17    Outputs
sg13g2_IOPadVdd      6     Core supply VDD
sg13g2_IOPadVss      6     Core ground VSS
sg13g2_IOPadIOVdd    2     Pad ring supply IOVDD
sg13g2_IOPadIOVss    2     Pad ring ground IOVSS
==================== ===== =====================

The pinout is carried over from the previous part. Positions count from the north end on the
west and east edges and from the west end on the north and south edges, and every pad's
instance name carries its edge and position (``u_pad_w15_pkt_pause_clk``).

====== ===== ===========================================================================
Edge   Pads  Pads by position
====== ===== ===========================================================================
West   17    1 IOVDD, 2 to 9 ``pkt_data[7]`` to ``pkt_data[0]``, 10 ``pkt_valid``,
             11 ``pkt_last``, 12 ``pkt_clk``, 13 VDD, 14 VSS, 15 ``pkt_pause_clk``,
             16 ``pkt_pause``, 17 IOVSS
East   14    1 IOVDD, 2 VDD, 3 ``tdm_bclk``, 4 ``tdm_fsync``, 5 to 12 ``tdm_data[7]`` to
             ``tdm_data[0]``, 13 VSS, 14 IOVSS
South  20    1 ``core_clk``, 2 ``rst_n``, 3 ``spi_sclk``, 4 ``spi_cs_n``, 5 ``spi_mosi``,
             6 ``spi_miso``, 7 VDD, 8 VSS, 9 ``test_mode``, 10 ``scan_en``, 11 to 14
             ``scan_in[3]`` to ``scan_in[0]``, 15 to 18 ``scan_out[3]`` to ``scan_out[0]``,
             19 VDD, 20 VSS
North  5     1 VDD, 2 VSS, 3 ``ts_sync``, 4 VDD, 5 VSS
====== ===== ===========================================================================

Bond pad coordinates are found in the abstract LEF and the GDS. The package, the bond diagram
and the package pin numbers are not set by this design. The GDS contains the kit's seal ring
around the whole die, and fill on the active, poly, metal and top metal layers. Sign-off's DRC,
with the density rules, passes with no counted marker on the layouts of runs signoff_eighth,
signoff_ninth and signoff_eleventh. The
699 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted.

Supplies
--------

=========== ======= ================================== ==========================
Supply      Pads    Edges                              Sign-off corners
=========== ======= ================================== ==========================
VDD         6       north 2, south 2, east 1, west 1   1.08, 1.20 and 1.32 V
VSS         6       north 2, south 2, east 1, west 1   ground of VDD
IOVDD       2       east 1, west 1                     3.0, 3.3 and 3.6 V
IOVSS       2       east 1, west 1                     ground of IOVDD
=========== ======= ================================== ==========================

VDD and VSS enter a core ring on TopMetal1 and TopMetal2, to which every supply pad is strapped
across its own width, and the grid carries them over the cells and the SRAMs. IOVDD and IOVSS
supply the pad ring, which joins every pad and corner cell by abutment. Sign-off's corners are
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the pads at the I/O supply in the table
(the specification, Clocks and modes). The supply tolerance at the pins, the order in which the
two supplies come up, and the decoupling are not set by this design.

Static IR drop and current density are computed from the power of the bench's sustained run,
with all 16 flows and 64 channels streaming and every bank written and read, taken from the time
that the run prints as ``peak_start_ns`` to its end. The power and IR figures below are sign-off's and the
current density the project's own check, all for run signoff_eleventh (the same figures as
runs signoff_eighth and signoff_ninth), with power at
typ_1p20V_25C.

======================================== ======================================== ================
Figure                                   Result                                   Limit
======================================== ======================================== ================
Power over the peak window               86.7 mW, of which 19.5 mW are the pads   none
Static IR drop at that power             0.44% on VDD, 0.42% on VSS               1.6% per rail
Current density at 1.25 times that power worst 0.367 of the allowance (Metal1 on  60% of the
                                         VSS), TopVia1 0.308, supply pad straps   technology
                                         0.045, clock trunks 0.191                LEF's DC limit
======================================== ======================================== ================

The 1.6% is the specification's 2% at 1.25 times the peak power. Sign-off feeds the core rails
at the core ring in front of each supply pad, so the drop in the pads, bond wires, package and
board adds to these figures, and no share of the rail is set aside for it.

Clocks and board timing
-----------------------

=================== ===== ========================================= ===========================
Pin                 Dir   Frequency                                 Source
=================== ===== ========================================= ===========================
``core_clk``        in    122.88 MHz, 25 MHz while the chains shift the board's disciplined
                                                                    oscillator
``pkt_clk``         in    100 MHz                                   the switch, with the stream
``spi_sclk``        in    at most 25 MHz, only during a frame       the host
``pkt_pause_clk``   out   100 MHz                                   ``pkt_clk`` forwarded
``tdm_bclk``        out   12.288 MHz                                ``core_clk`` divided by 10
=================== ===== ========================================= ===========================

The three input clocks are asynchronous to each other, and every crossing between them is made
inside the chip. One 48 kHz frame is 2,560 core cycles, and the oscillator keeps the phase of
local media time, which ``ts_sync`` steps only in whole samples (the specification, Media
clock). The constraints carry a setup uncertainty of 0.25 ns on the core clock, 0.30 ns on the
packet clock and 1.0 ns on the SPI clock, and a hold uncertainty of 0.05 ns. Jitter, duty cycle
and frequency tolerance at the clock pins are not set by this design.

Every budget below is counted from the reference edge at the chip's own pin, so the board
traces of the clock and of the data both come out of the board's share. For an input, the data
may change from 0.0 ns after the reference edge and must be stable by the maximum. For an
output, the maximum is what the board trace and the receiver's setup may take before the next
reference edge, and the minimum of 0.0 ns leaves the receiver no hold time after it.

=============================================== ===================================== ===========
Ports                                           Reference at the chip's pin            Budget (ns)
=============================================== ===================================== ===========
``pkt_data[7:0]``, ``pkt_valid``, ``pkt_last``  ``pkt_clk`` rising                     0.0 to 6.5
``pkt_pause``                                   ``pkt_pause_clk`` rising               0.0 to 6.5
``tdm_data[7:0]``, ``tdm_fsync``                ``tdm_bclk`` rising, launched on its   0.0 to 35
                                                falling edge
``spi_mosi``, ``spi_cs_n``                      ``spi_sclk`` falling, captured on the  0.0 to 18
                                                next falling edge
``spi_miso``                                    ``spi_sclk`` rising, sampled by the    0.0 to 18
                                                host on the next rising edge
=============================================== ===================================== ===========

Once ``pkt_pause`` has risen at its pin, the switch must send no byte more than 12 ``pkt_clk``
cycles later. The host's SPI timing (clock high and low, chip select setup and the time between
frames) is given in the interface, SPI, and the pulse rules of ``ts_sync`` in the interface,
Time sync. ``rst_n`` and ``ts_sync`` are asynchronous and pass a synchronizer inside.

The constraints time every input as driven by sg13g2_buf_4 and every output as loaded by 10 pF,
so each output's trace and receivers must not exceed 10 pF. The output pads' Liberty load limit
lies below 10 pF, so their outside pins are held to the range of the pads' tables instead. The
edge rate of the board's drivers is not set by this design.

Reset and start-up
------------------

``rst_n`` is active low and must stay low for at least 1 us. It resets every flop
asynchronously and needs no running clock to assert. The core and packet domains leave reset
through their own two-stage synchronizers, so each leaves it only on edges of its own clock.
``spi_cs_n`` must be high, with ``spi_sclk`` low, while ``rst_n`` is low and for at least 100 ns
after it rises. From then on SPI accesses are served.

After ``rst_n`` rises, the datapath runs its reset sequence of 528 core cycles (4.30 us), whose
last 512 cycles write zero to the sample banks, the flow state and the frame buffer. Until it
ends, ``pkt_pause`` stays 1 and every byte is dropped, the TDM lanes carry zero with
``tdm_bclk`` and ``tdm_fsync`` running, and STATUS reads 0x00000003. STATUS then reads 0 and the
packet port opens. The packet side drops bytes up to and including the first byte with
``pkt_last``, so the first frame that begins after the reset is dropped as well, unless the
reset ended inside a frame. The host can also reset the packet side alone or the datapath alone
through the RESET register, with the lengths given in the specification, Resets.

A host brings the chip up in this order:

#. Load all 512 coefficient words, as 1,024 writes to COEF with h = 0 before h = 1 for each
   word (1.31 ms at 25 MHz). The coefficient macro is neither reset nor swept, so it is loaded
   after every power-up, and before any flow is enabled.
#. Write LINK_OFFSET, LOOP and RESTART where their reset values do not suit. LINK_OFFSET is
   taken at each flow's first packet.
#. Write the slot map (SLOT 0 to 63).
#. Write words 0 to 3 of each flow's entry while its ENABLE is 0, then set ENABLE.
#. Where ``ts_sync`` is used, write SYNC_TIME and arm SYNC_CTRL.

ID reads 0x54415258. The fields, and the outcome of every other order, are given in the
interface, Registers and Requests that meet.

Test
----

``test_mode`` selects the shift mode and ``scan_en`` shifts the chains. Both must be held at 0
in mission use. With both at 1, every clock mux selects ``core_clk`` at 25 MHz, the clock gates
are forced open and the domain resets follow ``rst_n`` alone. Four chains run from
``scan_in[3:0]`` to ``scan_out[3:0]``, balanced to within one flop, with 9,803 flops in all in
runs signoff_ninth and signoff_eleventh. Each chain ends on a flop that has a reset, so ``scan_out`` is known after
reset. In mission use ``scan_out`` shows the last flop of each chain.

While the chains shift, the tester drives ``scan_in[3:0]`` from 0.0 to 16 ns after the rising
edge of ``core_clk`` and strobes ``scan_out[3:0]`` within the same window, 40% of the 40 ns
period. The other signal ports are held or strobed in that window too. ``tdm_data[7:0]`` and
``tdm_fsync`` are strobed against the falling edge, because their registers change on it.
``pkt_pause_clk`` and ``tdm_bclk`` carry the shift clock, so each of their edges is strobed
against the same edge of ``core_clk``.

The project constrains and checks the shift alone. A capture mode, test patterns and a test
program are not set by this design, and the SRAMs' BIST pins are tied inactive inside the chip.

Hand-off views
--------------

``make handoff`` writes the views under build/teal_arx/handoff/ from the final database and
GDS, and ``make signoff`` builds them as well. They are generated and never committed.

=========================== =================================================================
File                        Content
=========================== =================================================================
teal_arx.gds                The final layout, with seal ring and fill
teal_arx.lef                Abstract, with every occupied layer blocked and the signal pins
                            on the bond pads
teal_arx.v                  Netlist without supply pins
teal_arx_pg.v               Netlist with supply pins
teal_arx_slow.spef          Extracted wires at slow_1p08V_125C
teal_arx_fast.spef          Extracted wires at fast_1p32V_m40C
teal_arx_slow.lib           Timing model of the func mode at slow_1p08V_125C
teal_arx_fast.lib           Timing model of the func mode at fast_1p32V_m40C
teal_arx_func.sdc           Constraints of the func mode, with the clocks propagated
teal_arx_scan_shift.sdc     Constraints of the scan_shift mode, with the clocks propagated
views.sha                   SHA-256 of the ten views, written only when none is empty
=========================== =================================================================

The slow corner takes the pads' 3.0 V view. The fast corner takes the SRAMs' fast_1p32V_m55C
view and the pads' 3.6 V view, because the kit has no SRAM view at fast_1p32V_m40C. The two SPEF
files come from one extraction, with the capacitance scaled as for sign-off (1.12 at slow and
0.88 at fast). No view is written at the typical corner.

Each timing model is written in a session that loads its own corner alone. With both corners
loaded, the fast model takes slow delays in places (the divided bit clock's latency up to its
divider), which would hide hold misses at the next level. The board's driving cell is left out
of the models, because it would count the clock pads' driver into every arc. The next level
applies its own drive, while the SDC views keep the sg13g2_buf_4 drive and the 10 pF load.
Each model's timing groups are then put in one order within each pin (by related pin, timing
type and sense), since the model writer lists the same arcs in an order that can change from
one session to the next; the arcs and their values are left as written.

Known limitations
-----------------

The design is not signed off. The open items that reach integration are these:

* Sign-off's top-layer rule (Metal5) is applied to the ports, and every signal port sits on its
  bond pad's TopMetal2. The wiring stays within Metal5, and the rule stays pending as one that
  misstates the requirement for a chip with bond pads.
* Clock recovery does not settle on a small offset. A sender off by 100 ppm drives the ratio to
  its 1,000 ppm limit for about 1,100 frames at each whole-sample step (every 10,000 frames) and
  leaves it at exactly 1.0 between steps. The mean ratio equals the offset, and the ripple is a
  property of the frozen design (the specification, Clock recovery).
