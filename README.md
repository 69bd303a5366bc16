# Teal-ARX

Teal-ARX is an IHP SG13G2 chip that receives up to 16 AES67 flows carrying 64 audio channels
from an Ethernet switch, resamples every channel to the local 48 kHz media clock with a 32-tap
polyphase interpolator, and plays the channels out on eight TDM lanes. The core runs at
122.88 MHz, so one 48 kHz frame is 2,560 core cycles. The chip is one flat level, `teal_arx`,
with 56 pads, the core logic and 11 SRAM macros (eight sample banks, the coefficient memory,
the flow state and the frame buffer).

![Placed layout](runs/place_lanes1.png)

The design is not signed off. It is placed on its trial floorplan; the clock trees, routing,
GDS and the whole sign-off run are the next stage of work.

## Targets and results

| Target (slow corner 1.08 V 125 C, 5% OCV) | Result | Source |
|---|---|---|
| Core clock 122.88 MHz (8.138 ns), setup | placed: WNS -0.390 ns, TNS -2.7 ns (placement target -0.41 ns met); not routed | run place_lanes1, commit 1c5efa0 |
| Setup uncertainty 0.25 / 0.30 / 1.0 ns, hold 0.05 ns | in the constraints; `signoff run --early` passes `sdc` | `make early`, commit 1c5efa0 |
| Packet port input 6.5 ns | placed: +1.57 ns slack | run place_lanes1, commit 1c5efa0 |
| `pkt_pause` output 6.5 ns against `pkt_pause_clk` | placed: +4.12 ns slack (estimate, no clock tree) | run place_lanes1, commit 1c5efa0 |
| TDM outputs 35 ns against `tdm_bclk` | placed: -0.93 ns (estimate, no clock tree); open | run place_lanes1, commit 1c5efa0 |
| SPI input and output 18 ns | placed: input +15.85 ns, output +14.65 ns slack | run place_lanes1, commit 1c5efa0 |
| Starting utilization 52% | 56.0% on the trial core; the core outline is fixed at RTL freeze | run place_lanes1, commit 1c5efa0 |
| Frame within 2,560 cycles, 64 channels, 16 flows | 2,211 cycles, 64 channels, 16 flows | bench run workload, commit 441d233 |
| Static IR drop 2% at 1.25 x peak power | not run (needs the routed layout) | open |
| Current density 60% of the DC limit at 1.25 x peak power | not run (needs the routed layout) | open |
| About 31,000 instances | 45,989 cells at LANES 1 at first synthesis (49,946 at 2, 54,723 at 3); 51,299 in the placed run | run synth_lanes |

Hold, the fast corner, clock skew and the forwarded-clock outputs are judged only after the
clock trees are built. The pause and TDM figures above use placement parasitics and no tree, so
they are estimates.

## What is closed and what is open

Closed:

- the specification, interface and design review table (doc/), with the protocol models
  (`make model`) and the reference model (model/)
- the RTL of every unit at full size, with LANES = 1
- the self-checking bench, all 12 runs passing (commit 441d233)
- constraints for the modes `func` and `scan_shift`, arranged by clock and interface
- the flow from synthesis through placement, with the pad ring, macro placement, power grid,
  scan flops and chain stitching, and the floorplan and scan rule check

Open (see signoff/pending and tb/pending for the listed misses):

- Mutants: 22 of 30 caught over all modules (85% needed) and 16 of 20 in control logic (14
  needed), in a mutant run on this bench; the survivors are listed in signoff/pending and need
  better bench cases.
- Clock trees, routing, GDS, IR drop, current density and the whole `signoff run`: not run yet.
- Global-route overflow of 15,376 on the trial floorplan (run congestion_channel). The middle bank
  rows leave too little north-south capacity for the read buses and the lanes' wiring.
- TDM output budget: about -0.93 ns at placement without a clock tree (estimate). The TDM output
  registers and the `tdm_bclk` path are to be balanced when the trees are built.
- RTL freeze and the core outline at 52% utilization: not declared yet.
- Scan: four chains of 2,437 flops are stitched at placement; the chain shift simulation and the
  four-state reset simulation are not written yet.
- Coverage passes (98.6% of lines, 97.4% of branches, in a run outside CI) but is not yet part
  of CI.
- Clock recovery is shown on the RTL against the reference model at +500 ppm and +2% offsets;
  convergence at +-100 ppm is shown in the model alone, because whole-sample timestamps move the
  error too slowly for the bench's time budget.
- A known weakness found by reading the RTL: the sequencer writes a flow's new read position
  before its groups run but releases the trailing zero writes after them. Clock recovery can
  accept a sample at the early edge against the new position in between, so a forward
  `ts_sync` step of two or more samples can zero one such sample. No bench case shows it yet.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), Yosys with read_slang, OpenROAD, Verilator, Python 3, and rumur for `make model`. The
IHP SG13G2 PDK is read from `$PDK_ROOT` and the OpenROAD flow platform from `$FLOW_HOME`;
nothing of either is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, then synthesis, floorplan and placement, `signoff run --early` on the placed database, and the floorplan and scan rule check with its bad-input cases |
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
| scripts/ | the floorplan rule check and helpers for run records |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review and protocol models |
| runs/ | the run table, run records and pictures |
