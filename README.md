# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout of release 1.0](runs/pictures/layout.png)

The block is not signed off. Release 1.0 is the layout of the release
run: `make signoff` on a clean checkout of commit `5cd7c6a`, beside the
working checkout, 8 threads (record `runs/release-1.rst`, figures in
`runs/signoff.csv`). Later commits change only the documents, the run
records, the pictures and `signoff/pending`. `signoff run` gave SIGNOFF
FAIL on three misses, each now listed in `signoff/pending` with its figure
(SIGNOFF OPEN when run again with that list); every project check passed. The flow runs from RTL to a routed, filled
GDS, with 8 scan chains, a core clock tree laid out from its sinks and 12
lane trees, a scripted ECO stage on the routed database, and the hand-off
views, each loaded and checked. The RTL is frozen at commit `5a1ef96`.

## Targets and results

Figures come from the release run (commit `5cd7c6a`) unless the run column
names another.

| target | bound | measured | run |
|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | bench `workload`, release run |
| event header latency | at most 7 cycles | 5 cycles (fixed) | bench, every run |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | bench, every run |
| coverage | 90% of lines and branches | 100% and 100% | release run |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (the survivor is equivalent, `doc/verification.rst`) | release run |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | release run |
| setup at ss, every clock | not negative | +0.055 ns (SRAM figures are estimates) | release run |
| hold between registers, both modes, every corner | not negative | +0.111 ns (functional, ss), +0.156 ns (shift) | release run |
| uplink output hold, the serializer's 0.5 ns | not negative | **-0.033 ns at ff** on 25 of 66 outputs; +0.950 ns at ss, +0.242 ns at tt | release run |
| `clk_core` insertion delay, skew at ss | 3.5 ns, 0.6 ns | 3.442 ns, 0.500 ns (1.298 ns, 0.173 ns at ff); sign-off run 1 had 7.061 ns and 2.092 ns | clock report, release run |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.514 ns, 0.095 ns | clock report, release run |
| port registers within the mean (clocks check) | 0.5 ns, 1.2 ns in shift | met, uplink at most 0.065 ns | release run |
| clock pin slew at typical | 150 ps | 145 ps | release run |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 1.399 ns, 3.599 ns, 2.340 ns | Gray-bus report, release run |
| outline | die area at most 5,053,260 um2, 45% start, aspect 1.6 | 5,053,259 um2; 48.3% final | release run |
| signal routing | met1 to met4 | met1 to met4, no router marker, no open net | release run |
| static IR drop per rail | 3% | 0.42% (7.6 mV), 147.7 mW on the workload | release run |
| DRC, LVS, antennas | no marker | none; LVS passes; no antenna violation | release run |
| slew, capacitance | Liberty and SDC limits | **2 pins at 1.514 ns** against 1.5 ns, **1 pin at 20.16 fF** against 20.15 fF | release run |
| channels | no logic cell between macros | none on the final database | floorplan check, release run |
| scan chains | 8, flushed | 8 chains of 1,241 to 1,246 flops, each begins and ends on the core tree; every chain returns its stream | scan shift simulation, release run |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | reset simulation, release run |
| synthesized cells | 1.5 x 36,000 | 45,078 | release run |

## Closed and open

Closed in the release run: setup at every corner, hold between registers
in both modes, the `clk_core` insertion delay and skew (the core tree's
gates now drive their leaves through a buffer, its east branches are
repeated, and its leaves are balanced on met4 wire estimates; run record
Clock trees 1 to 21), the port skew and clock pin slew, antennas, DRC,
LVS, routing, IR drop, the channels, the scan and reset simulations and
the Gray-bus report, besides the function and logic checks that passed
before. The hand-off views were built by `make views` from the release
layout and each one loaded and checked (`doc/integration.rst` gives their
figures).

Open, each in `signoff/pending` with its figure (release run):

- Uplink output hold at ff: -0.033 ns on 25 of 66 outputs (worst
  `up_data[52]`, 0.489 ns in all) against the serializer's 0.5 ns. No stage
  repairs the output hold against its budget; the integration notes say
  how the top can cover it.
- Slew 1.514 ns against 1.5 ns at ss on one net (`_59118_/Y`, `_59119_/A`).
- Capacitance 20.16 fF against 20.15 fF at ss on `_67173_/Y`.
- The release run read the pending list of commit `5cd7c6a`, whose rows
  no longer matched these misses, so its verdict is FAIL. A second
  `signoff run` on the same layout with the new pending list (commit
  `8c11850`, no `--record`) gave SIGNOFF OPEN: 28 checks passed, slack and
  electrical open (`runs/release-1.rst`).
  `signoff run signoff/elc_top.toml --release` was not run, because items
  are pending.

Known weaknesses: the SRAM paths rest on a typical-only Liberty view, so
their slacks are estimates. The write latency figure has no wire delay. The
scan shift simulation has no delays. The core tree is balanced on
estimates calibrated on earlier layouts (run record Clock trees 1 to 21),
and its skew met the 0.6 ns limit with 0.10 ns to spare. Two clean runs of
the same synthesis inputs gave netlists of 45,074 and 45,078 cells, so the
flow does not repeat exactly from synthesis; the cause was not found. The
shift-mode hold repair on the global routes pads every path under 0.25 ns
(about 2,100 delay cells), far more than the routed layout needs (shift
hold +0.156 ns at ff).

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
| `make test` | the test command of CI: model self-test, case check, `signoff --only lock,design,bench,coverage,mutants`, the flow to the stitched placement, the floorplan and scan chain check with its failing case, and `signoff --early` on the stitched placement. The goals are judged only by the full run, because the die area goal needs the final layout |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run` with every check (recording `runs/signoff.csv`), then the Gray-bus report, the clock report, the clock tree level report, the SRAM input slew report, the floorplan check on the final database, the scan shift simulation and the four-state reset simulation; fails at the end if any of them failed |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint per stage in `build/flow`, each redone when its inputs' content changes (`groute` includes the shift-mode hold repair on the global routes) |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF with the met5 straps as pins, netlists with and without supplies, SPEF and a timing model per corner, constraints per mode and corner, the pin order file, the Gray-bus and clock reports; each view is then loaded in KLayout, OpenROAD and OpenSTA and checked against the pin order file (`make views-fails` shows the check failing on a spoiled LEF). The integration notes are `doc/integration.rst` |
| `make gray-report`, `clock-report`, `scan-sim`, `reset-sim` | the project's own checks, each with a `-fails` target that shows it failing on a spoiled input |
| `make clock-levels`, `sram-pin-slew` | reports that judge nothing: the arrival at each level of the core clock tree, and the slew at every SRAM input with its driver |
| `make pictures` | the layout, placement and congestion pictures in `runs/pictures` (needs ImageMagick's `convert`) |
| `make count-lanes` | the synthesis at 12, 16 and 20 lanes |
| `python3 tests/gen_cases.py` | rewrites the test cases from the reference model |

`build` may be a link to a scratch folder. CI runs `.ci/run` on a clean
clone with `CI=true` and an empty `HOME`; on commit `bac76ad` it passed in
17 minutes. Later commits change only the documents and run records.

## Documents

- `doc/specification.rst`: the design, units, pipeline and latency tables,
  formats, clocks, modes, floorplan, clock trees and scan chains
- `doc/interface.rst`: ports, registers, colliding requests and resets
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification.rst`: the case files, the testbench timing, the runs and the mutants
- `doc/integration.rst`: the guide for the top-level owner: outline, pins, supplies, clocks, budgets, resets, scan and the limits of the views
- `runs/index.rst`: the table of runs and their records
- `runs/release-1.rst`: the release run of release 1.0
