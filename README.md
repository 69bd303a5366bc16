# Teal-ARX

Teal-ARX is an IHP SG13G2 chip that receives up to 16 AES67 flows carrying 64 audio channels
from an Ethernet switch, resamples every channel to the local 48 kHz media clock with a 32-tap
polyphase interpolator, and plays the channels out on eight TDM lanes. The core runs at
122.88 MHz, so one 48 kHz frame is 2,560 core cycles. The chip is one flat level, `teal_arx`,
with 56 pads, the core logic and 11 SRAM macros (eight sample banks, the coefficient memory,
the flow state and the frame buffer).

![Routed layout](runs/signoff_second.png)

The design is not signed off. The RTL is frozen at commit 5b87759. The chip is placed on its
freeze outline (a 2,178 um core in a 2,878 um die), with scan, clock trees, repair against the
global routes (74 overflow), a detailed route with no router violation and one antenna net left,
and a GDS with seal ring and fill. The latest layout was judged by `signoff run` with every
check but `drc` (run signoff_second); `drc` ran to the end only on the GDS of the run before it
(run signoff_first), where it failed only the density rules that the present fill meets. What
fails is listed in signoff/pending and below. The figures name the run behind each.

## Targets and results

| Target (slow corner 1.08 V 125 C, 5% OCV) | Result | Source |
|---|---|---|
| Core clock 122.88 MHz (8.138 ns), setup | routed: clk_core WNS -2.693 ns at slow (func), 536 of 11,122 endpoints, on nets that the router took round the flow-state macro; +0.051 ns after repair at global route (routes' parasitics), -0.47 ns after its reroute | run signoff_second |
| Hold at the slow and fast corners | func: -0.60 ns at slow, -0.27 ns at fast (25 and 36 endpoints), worst from playout into the TDM shift register, whose hold the flow's repair leaves out; scan_shift: -3.68 ns at slow on shift paths, which the flow never sees (the mission mode disables the scan-data checks) | run signoff_second |
| Setup uncertainty 0.25 / 0.30 / 1.0 ns, hold 0.05 ns | in the constraints; `sdc` passes, with the pad-port budgets counted from the clock pin | run signoff_second |
| Packet port input 6.5 ns, `pkt_pause` output 6.5 ns against `pkt_pause_clk` | budgets pass `sdc`; slack +0.47 ns on the inputs (`pkt_last`) and +0.04 ns on `pkt_pause` at slow | run signoff_second |
| TDM outputs 35 ns against `tdm_bclk` | slack +2.19 ns at slow; the shift mode strobes them on the falling edge | run signoff_second |
| SPI input and output 18 ns | budgets pass `sdc`; slack +6.76 ns at slow; SPI port registers within the port skew | run signoff_second |
| Starting utilization 52% | 52% at freeze by construction (core 2,178 um); 56.6% on the routed database with scan, tie cells, repair and hold buffers | specification, Floorplan; run signoff_second |
| Frame within 2,560 cycles, 64 channels, 16 flows | 2,211 cycles, 64 channels, 16 flows | bench run workload |
| Static IR drop 2% at 1.25 x peak power | 0.46% on VDD and 0.43% on VSS at the peak workload's 67.4 mW on the core supply (84.9 mW with the pads), against sign-off's 1.6% at 1.0 x (the 2% at 1.25 x); `ir` passes | run signoff_second |
| Current density 60% of the DC limit at 1.25 x peak power | every strap, via, rail and supply-pad strap within 60% of the LEF's DC limit at 1.25 x the workload's power (worst 0.34 of that allowance, Metal1 on VDD; pads 0.07); the own check passes | run signoff_second |
| About 31,000 instances | 45,989 cells at LANES 1 at first synthesis; 55,522 at freeze, with the units kept as modules for placement | runs synth_lanes, congestion_units |

## What is closed and what is open

Closed:

- the specification, interface and design review table (doc/), with the protocol models
  (`make model`) and the reference model (model/)
- the RTL of every unit at full size, with LANES = 1, frozen at commit 5b87759
- the self-checking bench, all 12 runs passing, with coverage (98.6% of lines, 97.4% of
  branches) and mutants passing in CI
- constraints for the modes `func` and `scan_shift`, arranged by clock and interface, with the
  pad-port budgets counted from the clock pin (`sdc` passes), and the crossings listed for
  sign-off (`crossings` passes)
- the flow from synthesis to GDS: pad ring with the supply pads strapped to the core ring, macro
  placement, power grid, scan flops and four chains with lockup latches, a tie cell per load,
  the core clock's tree in a north and a south half, the SRAM clock lead (review finding R15),
  the trunk rule, global routing with repair against the routes, detailed routing with three
  antenna rounds, fillers, and the GDS with seal ring and fill that meets the kit's density deck
- sign-off's `grid`, `macros`, `ir`, `power`, `lvs`, `crossings`, `sdc` and `routing` apart from
  its top-layer row
- the own checks (scan shift, four-state, current density, signal layers) and `make signoff`,
  each own check seen to fail on a bad input
- `make ci` passes on a clean clone in about 27 minutes

Open (signoff/pending lists every miss of run signoff_second with its figure):

- Setup and electrical after routing: -2.69 ns at slow, 182 pins over the slew limit and 110
  over the load limit at slow. The misses sit on nets that go round the flow-state macro, which
  stands halfway across the north band, and on nets through the gaps of the middle bank rows;
  the router made them longer than the global routes the repair saw. Moving the macro into the
  west zone raised global-route overflow from 58 to 1,242 (runs expA and expB), so it stayed.
  The ECO round on the routed database (flow/eco.tcl) still stops in `repair_timing`
  (RSZ-0074), so no repair follows detailed routing.
- Hold: the TDM shift register's inputs (-0.60 ns at slow), left out of the flow's two-corner
  repair because that session gives the divided bit clock the slow corner's latency at the fast
  corner too; and the shift paths of scan_shift (-3.68 ns at `scan_in[0]`), whose scan-data
  checks the mission constraints switch off in the flow's repair.
- `clocks`: clock-pin slew 391 ps at typical at 11 pins (a lockup latch's GATE_N among them,
  limit 150 ps); in scan_shift the packet port registers spread 1.279 ns from the core tree's
  mean (limit 1.2).
- scan_shift output setup: the forwarded clock outputs carry the core clock in that mode, and
  their falling edge is judged against the rising strobe (-4.81 ns at `pkt_pause_clk`).
- One antenna net (`u_core.local_time[6]`, ratio 236 against 200).
- `routing:top_layer`: the locked top layer (Metal5) is applied to ports, and every signal port
  of the chip sits on its bond pad's TopMetal2. The requirements route signals on Metal1 to
  Metal5, which the own signal-layer check confirms for the wiring; the row stays pending as a
  limit that misstates the requirement for a chip with bond pads.
- `drc` has no verdict on this GDS: its run was stopped after 1 h 40 min with the main deck
  still running (the density deck and four extra decks had ended clean). On the previous GDS
  only the metal density rules failed, and the new fill passes the kit's density deck.
- Clock recovery is shown on the RTL against the reference model at +500 ppm and +2% offsets;
  convergence at +-100 ppm is shown in the model alone.
- A known weakness found by reading the RTL: the sequencer writes a flow's new read position
  before its groups run but releases the trailing zero writes after them, so a forward
  `ts_sync` step of two or more samples can zero one early-edge sample. No bench case shows it.
- Mutant 107 (parser division start) survives; it only delays a header by up to 7 cycles.
- CI takes about 27 minutes on a clean clone, over the 20-minute aim.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`, with NumPy), Python 3, and rumur for `make model`. The
IHP SG13G2 PDK is read from `$PDK_ROOT` and the OpenROAD flow platform from `$FLOW_HOME`;
nothing of either is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis, floorplan and placement, `signoff run --early` on the placed database, and the floorplan and scan rule check with its bad-input cases |
| `make signoff` | every stage to the GDS, then `signoff run`, the floorplan and scan rules on the final database and the own checks (hours, outside CI) |
| `make cts`, `make global`, `make route`, `make eco`, `make gds` | the clock trees, global and detailed routing, the ECO round on the routed database, and the GDS with seal ring and fill |
| `make own-checks`, `make signoff-check-fails` | the scan shift, four-state, current-density and signal-layer checks, and each check on its bad input |
| `make place` | synthesis, floorplan, pad ring, macros, grid, scan and placement under build/teal_arx/ |
| `make timing` | slow-corner timing of the placed design |
| `make congestion` | global route of the placed design and its congestion map |
| `make bench` | the bench runs through `signoff` |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model` | the two protocol models (outside CI) |
| `make lanes LANES=n` | cell count at another lane count |

Each stage keeps its database under build/teal_arx/STAGE/ and runs again only when the content
of its inputs changes. build/ may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench |
| model/ | the reference model, its vector generator and the protocol models |
| tests/cases/ | generated vectors and the flow checks' bad inputs |
| constraints/ | SDC by clock and interface |
| flow/ | the Tcl flow |
| scripts/ | the floorplan rule check, the own checks, the GDS scripts and helpers for run records |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review and protocol models |
| runs/ | the run table, run records and pictures |
