# Teal-ARX

Teal-ARX is an IHP SG13G2 chip that receives up to 16 AES67 flows carrying 64 audio channels
from an Ethernet switch, resamples every channel to the local 48 kHz media clock with a 32-tap
polyphase interpolator, and plays the channels out on eight TDM lanes. The core runs at
122.88 MHz, so one 48 kHz frame is 2,560 core cycles. The chip is one flat level, `teal_arx`,
with 56 pads, the core logic and 11 SRAM macros (eight sample banks, the coefficient memory,
the flow state and the frame buffer).

![Routed layout](runs/signoff_third.png)

The design is not signed off. The RTL is frozen at commit 5b87759. The chip is placed on its
freeze outline (a 2,178 um core in a 2,878 um die), with scan, clock trees, repair against the
global routes (87 overflow), a detailed route with no router violation and six antenna nets
left, and a GDS with seal ring and fill. The latest layout (run signoff_third, flow of commit
64be98f) was judged by `signoff run` with every check but `drc`, and then re-timed with the
shift-mode constraints of commit a090dd0; `drc` ran on its own on the same GDS (see the run
record). What fails is listed in signoff/pending and below. The figures name the run behind
each.

## Targets and results

| Target (slow corner 1.08 V 125 C, 5% OCV) | Result | Source |
|---|---|---|
| Core clock 122.88 MHz (8.138 ns), setup | routed: clk_core WNS -0.605 ns at slow (func), 62 of 11,131 endpoints, TNS -14.9 ns; -0.37 ns after repair at global route by the flow's estimate | run signoff_third |
| Hold at the slow and fast corners | func: passes at slow, typical and fast (worst +0.007 ns at fast, an SRAM data input); scan_shift: -0.259 ns at fast on 23 scan data pins | run signoff_third |
| Setup uncertainty 0.25 / 0.30 / 1.0 ns, hold 0.05 ns | in the constraints; `sdc` passes, with the pad-port budgets counted from the clock pin | run signoff_third |
| Packet port input 6.5 ns, `pkt_pause` output 6.5 ns against `pkt_pause_clk` | budgets pass `sdc`; slack +0.72 ns on the inputs (`pkt_data[4]`) and +0.45 ns on `pkt_pause` at slow | run signoff_third |
| TDM outputs 35 ns against `tdm_bclk` | slack +2.16 ns at slow; the shift mode strobes them on the falling edge | run signoff_third |
| SPI input and output 18 ns | budgets pass `sdc`; slack +17.9 ns on the inputs and +14.2 ns on `spi_miso` at slow; SPI port registers within the port skew | run signoff_third |
| Starting utilization 52% | 52% at freeze by construction (core 2,178 um); 56.7% on the routed database with scan, tie cells, repair and hold buffers | specification, Floorplan; run signoff_third |
| Frame within 2,560 cycles, 64 channels, 16 flows | 2,211 cycles, 64 channels, 16 flows | bench run workload |
| Static IR drop 2% at 1.25 x peak power | 0.42% on VDD and 0.43% on VSS at the peak workload's 67.9 mW on the core supply (82.7 mW with the pads), against sign-off's 1.6% at 1.0 x (the 2% at 1.25 x); `ir` passes | run signoff_third |
| Current density 60% of the DC limit at 1.25 x peak power | every strap, via, rail and supply-pad strap within 60% of the LEF's DC limit at 1.25 x the workload's power (worst 0.345 of that allowance, Metal1 on VDD; pads 0.074); the own check passes | run signoff_third |
| About 31,000 instances | 45,989 cells at LANES 1 at first synthesis; 55,522 at freeze, with the units kept as modules for placement | runs synth_lanes, congestion_units |

## What is closed and what is open

Closed:

- the specification, interface and design review table (doc/), with the protocol models
  (`make model`) and the reference model (model/)
- the RTL of every unit at full size, with LANES = 1, frozen at commit 5b87759
- the self-checking bench, all 12 runs passing, with coverage (98.6% of lines, 97.4% of
  branches) and mutants (27 of 30 and 19 of 20 caught, the four survivors equivalent at the
  ports) passing in CI
- constraints for the modes `func` and `scan_shift`, arranged by clock and interface, with the
  pad-port budgets counted from the clock pin; `sdc`, `constrained`, `exceptions` and
  `crossings` pass
- the flow from synthesis to GDS: pad ring with the supply pads strapped to the core ring, macro
  placement, power grid, scan flops and four chains with lockup latches, a tie cell per load,
  the core clock's tree in a north and a south half, buffered clock gates and muxes, the SRAM
  clock lead (review finding R15), the trunk rule, hold repair one corner or mode at a time,
  global routing with repair against the routes, detailed routing with three antenna rounds,
  fillers, and the GDS with seal ring and fill that meets the kit's density deck
- wire estimates fitted to sign-off's extraction (`scripts/fit_rc.py` writes `flow/rc.tcl`)
- sign-off's `grid`, `macros`, `ir`, `power`, `lvs`, `crossings`, `gatesim`, `rtl`, `equiv`
  and `routing` apart from its top-layer row
- the own checks (scan shift, four-state, current density, signal layers, floorplan and scan
  rules) and `make signoff`, each own check seen to fail on a bad input

Open (signoff/pending lists every miss of run signoff_third with its figure):

- Setup after routing: -0.605 ns at slow on 62 endpoints, clock recovery into the sequencer's
  flow-state write data through single-strength cells on long wires. The ECO round on the
  routed database (`make eco`) now runs to the end; run on this layout as a trial it took the
  miss to -0.285 ns on 53 endpoints and the slow slew and load misses to 22 and 7, as
  sign-off's slack and electrical checks read it, but it is not yet part of the GDS build.
- Electrical: 125 slew and 12 load misses at slow, 4 load misses at typical.
- Shift-mode hold: -0.259 ns at fast on 23 scan data pins, which lost up to 0.31 ns between
  the clock-tree stage's repair and sign-off. The repair now keeps 0.35 ns there (commit
  a090dd0), which has not been through a run.
- `clocks`: clock-pin slew 564 ps at typical on 43 registers of the flow-table entries, whose
  gated trees' leaf nets span up to 430 um (limit 150 ps).
- Six antenna nets after three rounds (worst ratio 710 against 200).
- `routing:top_layer`: the locked top layer (Metal5) is applied to ports, and every signal port
  of the chip sits on its bond pad's TopMetal2. The requirements route signals on Metal1 to
  Metal5, which the own signal-layer check confirms for the wiring; the row stays pending as a
  limit that misstates the requirement for a chip with bond pads.
- `drc` fails on this GDS with 543 markers in five rules (8,415 s): the supply pads' straps to
  the core ring break TV2.a and TV2.b (401 TopVia2 size and spacing markers) and Slt.c (10
  places wider than the 30 um that TopMetal1 and TopMetal2 may be without a slit), and the
  frame buffer's south edge, which has no keep-out, breaks NW.b1 against the cell row below
  it (132). Every other rule passes, the density rules among them.
- Clock recovery is shown on the RTL against the reference model at +500 ppm and +2% offsets;
  convergence at +-100 ppm is shown in the model alone.
- A known weakness found by reading the RTL: the sequencer writes a flow's new read position
  before its groups run but releases the trailing zero writes after them, so a forward
  `ts_sync` step of two or more samples can zero one early-edge sample. No bench case shows it.
- The bench's twelve runs take over the 40 s aim: 43.4 s by their own wall times in a run beside
  drc (three cores busy), against 34.6 s before the header hand-over check, which took the
  offsets run from 1.9 to 3.6 s. A measurement on an idle machine has not been made.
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
