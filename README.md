# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout of release 1.3](runs/pictures/layout.png)

Release 1.3 is the layout of the flow of commit `fd7a757`, which recovers
the area that release 1.2's margins spent (run record Release 1.3: area and
power recovery). In release run 3, a clean checkout of that commit, `make
signoff` with 8 threads gave SIGNOFF OPEN (28 checks passed; open: goals, on the
power goal alone; frozen, rebuilt, levels, faults and record not
applicable), and every project check passed, and `signoff run
signoff/elc_top.toml --release` on the same checkout then gave
SIGNOFF FAIL (29 passed, the record check among them;
failed: goals, since under `--release` nothing may be open). Every sign-off check and every project check passes. The one
item open is the goal of release 1.3 on the workload's power: 142.0 mW
against 138.4 mW, listed in `signoff/pending`. Release 1.3 is therefore not
signed off. Release 1.2 (flow of commit `4c620bf`, records up to `d718b30`, record
`runs/release-2.rst`) remains the last release that `--release` passed.

The flow runs from RTL to a routed, filled GDS, with 8 scan chains, a core
clock tree laid out from its sinks and balanced on each layout's own wires,
12 lane trees, scripted ECO rounds on the routed database (clock balance,
shift-mode hold, functional repair), and the hand-off views, each loaded and
checked. The RTL is frozen at commit `5a1ef96`.

## Targets and results

Figures come from release run 3 (`make signoff` on a clean checkout of
`fd7a757`) and release run 2 (release 1.2) unless the run column names
another. The release 1.3 bounds of the last three rows are set against
release 1.2.

| target | bound | release 1.3 (release run 3) | release 1.2 (release run 2) |
|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | 4.975 Gb/s |
| event header latency | at most 7 cycles | 5 cycles (fixed) | 5 cycles |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | 11.25 cycles |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (the survivor is equivalent, `doc/verification.rst`) | the same |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | 24 of 24 |
| setup at ss, every clock | not negative; release 1.3 keeps +0.10 ns | +0.124 ns (SRAM figures are estimates) | +0.149 ns |
| hold between registers, both modes, every corner | not negative; release 1.3 keeps +0.05 ns | +0.065 ns (reset removal, ff); +0.086 ns in shift mode at ff | +0.059 ns (reset removal, ff); +0.142 ns in shift mode at ff |
| uplink output hold at ff, the serializer's 0.5 ns | not negative; release 1.3 keeps +0.20 ns | +0.254 ns (+0.658 ns at tt, +1.753 ns at ss) | +0.242 ns |
| `clk_core` insertion delay, skew at ss | 3.5 ns, 0.6 ns (margin targets 3.2 ns, 0.45 ns) | 3.100 ns, 0.355 ns (1.202 ns, 0.143 ns at ff) | 2.954 ns, 0.271 ns |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.599 ns, 0.193 ns | at most 2.572 ns, 0.108 ns |
| port registers within the mean (clocks check) | 0.5 ns, 1.2 ns in shift | met: uplink 0.033 ns, scan 0.138 ns | uplink 0.064 ns, scan 0.172 ns |
| clock pin slew at typical | 150 ps | 143.7 ps | 145.5 ps |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 1.345 ns, 3.543 ns, 2.325 ns | 1.349 ns, 3.633 ns, 3.441 ns |
| outline | die area at most 5,053,260 um2, 45% start, aspect 1.6 | 5,053,259 um2; 47.7% final | 48.3% final |
| signal routing | met1 to met4 | met1 to met4, no router marker, no open net | the same |
| static IR drop per rail | 3% | 0.41% (7.4 mV) | 0.41% (7.4 mV) |
| DRC, LVS, antennas | no marker | none; LVS passes; no antenna violation | the same |
| slew, capacitance | Liberty and SDC limits | met: worst slew 0.213 ns, worst capacitance 19.4 fF against 20.15 fF | 0.197 ns; 24.7 fF against 25.65 fF |
| SRAM data, address and control input slew at ss | 0.3 ns (project limit) | at most 0.212 ns, 0 of 342 over | 0.197 ns |
| channels | no logic cell between macros | none on the final database | none |
| scan chains | 8, flushed | 8 chains of 1,241 to 1,246 flops; every chain returns its stream | the same |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | the same |
| synthesized cells | 1.5 x 36,000 | 44,671, the same netlist in every run | 44,832 |
| power on the workload (goal) | release 1.3: at most 138.4 mW | **142.01 mW, not met (open)** | 145.73 mW |
| placed standard-cell area without fill and taps | release 1.3: at most 617,057 um2 | 607,986 um2 (-4.4%) | 636,141 um2 |
| shift-mode hold delay cells | release 1.3: at most 855 | 63 | 2,567 |

## Closed and open

Closed in release 1.3:

- Shift-mode hold is repaired on the extracted wires of the routed layout,
  in an ECO round with 0.08 ns, in place of the global route stage's repair
  at 0.25 ns on estimates. The routed layout holds 63 shift-mode
  hold cells against release 1.2's 2,567. The functional paths between the
  lane trees and the core tree that shift mode times are live in a scan
  test's capture cycle, so they keep the margin and no exception (record
  Release 1.3, Cross-tree paths in a scan test).
- Placed standard-cell area without fill and tap cells is 607,986 um2,
  4.4% below release 1.2's 636,141 um2. `make cell-area` fails above
  617,057 um2 (release 1.2 less 3%) and runs in `make signoff`;
  `make cell-area-fails`, part of `make test`, shows it failing.
- The lane trees use `clkbuf_8` at most, the core tree's delay buffers are
  `clkbuf_2`, and the SRAM input buffers beside the pins are `buf_2`.
- `flow/synth.tcl`'s two steps that selected nothing are removed; the
  netlist is 44,671 cells, sha256 `f304a0a1...4041`, in every synthesis run
  (`make synth-repeat` and release run 3).
- The ECO's antenna repair keeps diodes off the tie cells' padding
  (DPL-0011 of release 1.2's netlist check; cause in the record, the case
  itself not rerun).
- The ECO repairs setup by resizing only, since a buffer that it inserts has
  no extracted wire; it takes out a buffer that drives only antenna diodes,
  and it drives a macro output near its limit from a buffer beside the pin.
- The channel clearing moves a cell that overlaps a channel at all, and the
  SRAM input stage keeps only a buffer as the driver beside a pin.
- `make test` runs its three groups side by side and the synthesis repeat
  check runs its two syntheses side by side: CI passed in 1,053 s on a
  clean clone of `fd7a757`, with two layout runs on the machine at the same
  time, and in 1,022 s on `54baa2a` with the machine otherwise idle
  (release 1.2's CI: 1,718 s and 2,497 s).

Open:

- Power on the workload is 142.0 mW against release 1.3's goal of
  138.4 mW (release 1.2: 145.7 mW, so 2.6% less against 5%). Of it, 56.7 mW
  are the SRAMs (30 mW of it the `[power] macro_mw` setting) and 39.0 mW
  the registers with their clock pins, which only clock gating would cut;
  the flow infers none, and the RTL has none. The goal stands in
  `signoff/pending`, so `make signoff` ends SIGNOFF OPEN and `--release`
  does not pass.

Known weaknesses:

- The `buf_2` SRAM input buffers come with about 2,200 more antenna diodes
  than release 1.2's `buf_8` (5,335 against 3,116 in all, 5,553 um2 more),
  where the smaller buffers save 2,692 um2 and 0.30 mW. They were kept
  so that release run 3 stayed close to the layout on which the last ECO
  changes were checked; a `buf_4` was not tried.
- The 0.3 ns SRAM input limit is the project's report, not a constraint:
  OpenSTA's `set_max_transition` takes no pins (STA-0100), so sign-off holds
  those pins to the constraints' 1.5 ns.
- The global routes' estimates read the long spaced trunk nets slower than
  extraction does, so the ECO's clock round still moves tens of delay
  buffers on the routed layout.
- The ECO's hold and slew repairs still insert buffers whose new nets the
  round times from the wire load model; their results are read again on
  the extracted wires of the ECO's output (`eco_report_func`,
  `eco_report_shift`) and by sign-off, but not repaired again.
- The SRAM input buffers are held from repair (`dont_touch`), so the ECO can
  neither resize them nor buffer their nets.
- The SRAM paths rest on a typical-only Liberty view, so their slacks are
  estimates. The write latency figure has no wire delay. The scan shift
  simulation has no delays.
- The DPL-0011 fix was not seen to clear the case that showed it, whose
  netlist no checkout produces now.

## RTL freeze and outline

The RTL was frozen at commit `5a1ef96`. Later commits change only the flow,
the constraints, the sign-off configuration and the documents. The outline
was sized at RTL freeze for 45% starting utilization with the west-east side
1.6 times the north-south side, and the floorplan takes it as fixed figures:

| quantity | value |
|---|---|
| die | 2,836.36 x 1,781.60 um |
| core | 2,816.12 x 1,759.84 um |
| die area | 5,053,259 um2 (core 4,955,921 um2) |

## Using the repository

The tools that the project needs are on the machine: `signoff` (the
sign-off command, which judges every result), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 and make, with the
sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in
`$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: model self-test, case check, `signoff --only lock,design,bench,coverage,mutants`, the flow to the stitched placement, the floorplan and scan chain check with its failing case, `signoff --early` on the stitched placement, and the synthesis repeat check with its failing case. The goals are judged only by the full run, because the die area goal needs the final layout |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run` with every check (recording `runs/signoff.csv`), then the Gray-bus report, the clock report, the clock tree level report, the SRAM input slew report, the floorplan check on the final database, the scan shift simulation and the four-state reset simulation; fails at the end if any of them failed |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint per stage in `build/flow`, each redone when its inputs' content changes (`eco` runs three rounds on the extracted wires: the core tree's balance, shift-mode hold, and the functional repair) |
| `make synth-repeat` | synthesizes twice, each time in an empty folder, and fails unless both netlists have the same checksum (`make synth-repeat-fails` shows it failing on a spoiled script) |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF with the met5 straps as pins, netlists with and without supplies, SPEF and a timing model per corner, constraints per mode and corner, the pin order file, the Gray-bus and clock reports; each view is then loaded in KLayout, OpenROAD and OpenSTA and checked against the pin order file (`make views-fails` shows the check failing on a spoiled LEF). The integration notes are `doc/integration.rst` |
| `make gray-report`, `clock-report`, `sram-pin-slew`, `scan-sim`, `reset-sim` | the project's own checks, each with a `-fails` target that shows it failing on a spoiled input or limit. `sram-pin-slew` holds every SRAM data, address and control input to 0.3 ns at ss |
| `make cell-area` | placed standard-cell area without fill and tap cells, failing above 617,057.11 um2 (release 1.2 less 3%); `make cell-area-fails` shows it failing |
| `make budget` | cells and area added after synthesis by cause and stage, and power on the workload by group, from a build and its sign-off output; `BUDGET_BEFORE` adds a before-and-after table (record Release 1.3) |
| `make shift-hold-need` | how many of a layout's shift-mode hold cells its extracted wires need at 0.05 ns (record Release 1.3) |
| `make clock-levels` | a report that judges nothing: the arrival at each level of the core clock tree |
| `make pictures` | the layout, placement and congestion pictures in `runs/pictures` (needs ImageMagick's `convert`) |
| `make count-lanes` | the synthesis at 12, 16 and 20 lanes |
| `python3 tests/gen_cases.py` | rewrites the test cases from the reference model |

`build` may be a link to a scratch folder. CI runs `.ci/run` on a clean
clone with `CI=true` and an empty `HOME`; on commit `fd7a757` it passed in
1,053 s, with two layout runs on the machine at the same time, and on
commit `54baa2a` in 1,022 s with the machine otherwise idle. Later commits
change only the README and the run records.

## Documents

- `doc/specification.rst`: the design, units, pipeline and latency tables,
  formats, clocks, modes, floorplan, clock trees and scan chains
- `doc/interface.rst`: ports, registers, colliding requests and resets
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification.rst`: the case files, the testbench timing, the runs and the mutants
- `doc/integration.rst`: the guide for the top-level owner: outline, pins, supplies, clocks, budgets, resets, scan and the limits of the views
- `runs/index.rst`: the table of runs and their records
- `runs/release-1.rst`: the release run of release 1.0
- `runs/signoff-3.rst`: sign-off runs 3 to 5 and release 1.1
- `runs/clock-tree-2.rst`: clock trees 22 to 29, the tree balanced on its own layout
- `runs/release-2.rst`: release 1.2, its runs and the netlist check
- `runs/release-3.rst`: release 1.3, the measurement of release 1.2, the changes, the candidates and release run 3
