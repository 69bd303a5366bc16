# Teal-ARX

Teal-ARX is an IHP SG13G2 chip that receives up to 16 AES67 flows carrying 64 audio channels
from an Ethernet switch, resamples every channel to the local 48 kHz media clock with a 32-tap
polyphase interpolator, and plays the channels out on eight TDM lanes. The core runs at
122.88 MHz, so one 48 kHz frame is 2,560 core cycles. The chip is one flat level, `teal_arx`,
with 56 pads, the core logic and 11 SRAM macros (eight sample banks, the coefficient memory,
the flow state and the frame buffer).

![Routed layout](runs/signoff_first.png)

The design is not signed off. The RTL is frozen at commit 5b87759. The chip is placed on its
freeze outline (a 2,178 um core in a 2,878 um die), with scan, clock trees, a global route of
75 overflow, a detailed route with one short left, and a GDS with seal ring and fill. The first
whole `make signoff` ran on that layout (run signoff_first); what it failed is listed in
signoff/pending and below. The figures name the run behind each.

## Targets and results

| Target (slow corner 1.08 V 125 C, 5% OCV) | Result | Source |
|---|---|---|
| Core clock 122.88 MHz (8.138 ns), setup | routed, not repaired: clk_core WNS -11.374 ns at slow (func), 1,056 of 11,122 endpoints; -3.079 ns at typical. After the trees (placement parasitics) +0.08 ns | run signoff_first; run route_crossing (exp7) |
| Hold at the slow and fast corners | routed: -1.71 ns at slow and -0.60 ns at fast (func), -2.71 ns in scan_shift at slow | run signoff_first |
| Setup uncertainty 0.25 / 0.30 / 1.0 ns, hold 0.05 ns | in the constraints; `sdc` fails on the port budgets (below), the rest of it passes | run signoff_first |
| Packet port input 6.5 ns, `pkt_pause` output 6.5 ns against `pkt_pause_clk` | the budgets are written against the mean clock arrival, and sign-off judges pad ports against the pin edge, so `sdc` rejects them ([2.075, 8.575] ns); func slack on these ports is not yet meaningful | run signoff_first |
| TDM outputs 35 ns against `tdm_bclk` | func: see slack; scan_shift output setup -4.55 ns at `tdm_data[4]` | run signoff_first |
| SPI input and output 18 ns | `sdc` rejects the budgets as above; SPI port-register skew 1.246 ns (limit 1.2) | run signoff_first |
| Starting utilization 52% | 52% at freeze by construction (core 2,178 um); 54.5% placed with scan, tie cells and repair buffers | specification, Floorplan; `make ci` on commit 345b7e9 |
| Frame within 2,560 cycles, 64 channels, 16 flows | 2,211 cycles, 64 channels, 16 flows | bench run workload |
| Static IR drop 2% at 1.25 x peak power | 0.45% on VDD and 0.47% on VSS at the peak workload's 66.9 mW, against sign-off's 1.6% at 1.0 x (the 2% at 1.25 x); `ir` passes | run signoff_first |
| Current density 60% of the DC limit at 1.25 x peak power | every strap, via and rail segment within 60% of the LEF's DC limit at 1.25 x the workload's power (worst 0.43 of it, Metal1 on VSS); fails because no grid wire joins the twelve core supply pads' pins to the ring | run signoff_first |
| About 31,000 instances | 45,989 cells at LANES 1 at first synthesis; 55,522 at freeze, with the units kept as modules for placement | runs synth_lanes, congestion_units |

## What is closed and what is open

Closed:

- the specification, interface and design review table (doc/), with the protocol models
  (`make model`) and the reference model (model/)
- the RTL of every unit at full size, with LANES = 1, frozen at commit 5b87759
- the self-checking bench, all 12 runs passing, with coverage (98.6% of lines, 97.4% of
  branches) and mutants passing in CI
- constraints for the modes `func` and `scan_shift`, arranged by clock and interface, and the
  crossings listed for sign-off
- the flow from synthesis to GDS: pad ring with the supply pads joined to the core ring, macro
  placement, power grid, scan flops and four chains with lockup latches, a tie cell per load,
  the core clock's tree in a north and a south half, the SRAM clock lead (review finding R15),
  the trunk rule, global routing (75 overflow), detailed routing, antenna repair, fillers, and
  the GDS with seal ring and fill
- the own checks (scan shift, four-state, current density, signal layers) and `make signoff`,
  each own check seen to fail on a bad input
- `make ci` passes on a clean clone in about 27 minutes

Open (signoff/pending lists every miss of run signoff_first with its figure):

- Timing and electrical: no repair ran after the clock-tree stage. Routed nets are far longer
  than the placement estimate in the north of the west zone, so setup misses by up to 11.4 ns
  and 568 pins break the slew limit at slow. The ECO round (flow/eco.tcl) is written and was run
  twice on the routed database; both times `repair_timing` stopped with RSZ-0074 (guides not
  restored for every pin), so the GDS comes from the unrepaired route.
- Port budgets: written against the mean clock arrival; sign-off judges pad ports against the
  pin edge (`sdc`).
- The SPI chain's lead ends on a synchronizer's first stage, which then also feeds the lockup
  latch (`crossings`).
- Routing and LVS: five shorts, four of them the pad ring's corner nets against the supplies
  (fixed in commit 0d5f7ae, not yet rerun) and one Metal5 short left by the router; 18 nets
  over the antenna ratio.
- `routing:top_layer`: the locked top layer (Metal5) is applied to ports, and every signal port
  of the chip sits on its bond pad's TopMetal2. The requirements route signals on Metal1 to
  Metal5, which the own signal-layer check confirms for the wiring; the row stays pending as a
  limit that misstates the requirement for a chip with bond pads.
- IOVDD and IOVSS have no feed points in `power.sources` (`grid`).
- The core supply pads are not joined to the core ring by any grid wire (own current-density
  check); sign-off's IR analysis, fed at points on the ring in front of the pads, passes.
- `drc` was still running when this was written (see run signoff_first).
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
