# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout of release 1.1](runs/pictures/layout.png)

The block is signed off: `signoff run` gave SIGNOFF PASS (29 checks
passed; frozen, rebuilt, levels, faults and record not applicable) and
every project check passed, in sign-off run 5 on the flow of commit
`fe232ab` (record `runs/signoff-3.rst`, figures in `runs/signoff.csv`).
Release 1.1 is that layout. Sign-off run 5 is the clone of sign-off run 3,
`make signoff` on a clean checkout of commit `69a747b` beside the working
checkout with 8 threads, which also gave SIGNOFF PASS; the clone was moved
to `fe232ab`, whose flow differs only in the ECO stage, and `make signoff`
there rebuilt the ECO stage, fill and GDS from sign-off run 3's routed
database and ran every check again. Later commits change only the
documents, the run records, the pictures and the views' figures. The flow
runs from RTL to a routed, filled GDS, with 8 scan chains, a core clock
tree laid out from its sinks and 12 lane trees, a scripted ECO stage on
the routed database, and the hand-off views, each loaded and checked. The
RTL is frozen at commit `5a1ef96`. Release 1.0 (commit `a41ac09`, record
`runs/release-1.rst`) had three misses, which release 1.1 closes.

## Targets and results

Figures come from sign-off run 5 (flow of commit `fe232ab`) unless the run
column names another.

| target | bound | measured | run |
|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | bench `workload`, sign-off run 5 |
| event header latency | at most 7 cycles | 5 cycles (fixed) | bench, every run |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | bench, every run |
| coverage | 90% of lines and branches | 100% and 100% | sign-off run 5 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (the survivor is equivalent, `doc/verification.rst`) | sign-off run 5 |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | sign-off run 5 |
| setup at ss, every clock | not negative | +0.054 ns (SRAM figures are estimates) | sign-off run 5 |
| hold between registers, both modes, every corner | not negative | +0.111 ns (functional, ss), +0.156 ns (shift) | sign-off run 5 |
| uplink output hold, the serializer's 0.5 ns | not negative | +0.051 ns at ff, +0.384 ns at tt, +1.277 ns at ss (release 1.0: -0.033 ns at ff) | sign-off run 5 |
| `clk_core` insertion delay, skew at ss | 3.5 ns, 0.6 ns | 3.442 ns, 0.500 ns (1.298 ns, 0.173 ns at ff); sign-off run 1 had 7.061 ns and 2.092 ns | clock report, sign-off run 5 |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.514 ns, 0.095 ns | clock report, sign-off run 5 |
| port registers within the mean (clocks check) | 0.5 ns, 1.2 ns in shift | met: uplink 0.046 ns, scan 0.064 ns | sign-off run 5 |
| clock pin slew at typical | 150 ps | 145 ps | sign-off run 5 |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 1.399 ns, 3.599 ns, 2.340 ns | Gray-bus report, sign-off run 5 |
| outline | die area at most 5,053,260 um2, 45% start, aspect 1.6 | 5,053,259 um2; 48.3% final | sign-off run 5 |
| signal routing | met1 to met4 | met1 to met4, no router marker, no open net | sign-off run 5 |
| static IR drop per rail | 3% | 0.42% (7.6 mV), 147.8 mW on the workload | sign-off run 5 |
| DRC, LVS, antennas | no marker | none; LVS passes; no antenna violation | sign-off run 5 |
| slew, capacitance | Liberty and SDC limits | met: worst slew 1.434 ns against 1.5 ns, no pin over its capacitance limit (release 1.0: 1.514 ns and 20.16 fF) | sign-off run 5 |
| channels | no logic cell between macros | none on the final database | floorplan check, sign-off run 5 |
| scan chains | 8, flushed | 8 chains of 1,241 to 1,246 flops, each begins and ends on the core tree; every chain returns its stream | scan shift simulation, sign-off run 5 |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | reset simulation, sign-off run 5 |
| synthesized cells | 1.5 x 36,000 | 45,078 | sign-off run 5 |

## Closed and open

Closed: every check of `signoff run` and every project check. The last
three misses of release 1.0 were closed in the ECO stage (run record
Sign-off runs 3 to 5): it reads the extracted wires before the
constraints, so that the uplink budgets count from the register that
sign-off chooses and the uplink outputs get hold repair at ff; it repairs
again, with a 15% margin, every net that holds a pin within 3% of a slew or
capacitance limit on the extracted wires; and it strengthens weak buffers
on long nets. `signoff/pending` is empty. The hand-off views were built by
`make views` from the release 1.1 layout and each one loaded and checked
(`doc/integration.rst` gives their figures).

Open: nothing is pending. `signoff run signoff/elc_top.toml --release` was
not run.

Known weaknesses:

- Synthesis does not repeat exactly. Serial runs of the same inputs gave
  two netlists (45,074 and 45,078 cells), because `splitnets` and the
  renaming leave the design's objects in an order that changes from run to
  run, and ABC maps another order differently. Sorting the design after
  each `splitnets` made 16 runs in a row give one netlist, but that
  netlist's layout (sign-off run 4) built a core tree of 3.562 ns and
  0.712 ns skew at ss, over its limits, so the sorted synthesis was taken
  out again. The unchanged script gave the 45,078-cell netlist of sign-off
  runs 3 and 5 in 5 of 7 serial runs and the 45,074-cell one in 2. With
  the 45,078-cell netlist the layout repeats exactly (sign-off run 3's
  logs and final DEF equalled the release run's and an ECO trial's); a
  checkout whose synthesis gives the other netlist builds another layout,
  which no run has signed off.
- The core tree is balanced on estimates calibrated on the release
  netlist's layouts (run record Clock trees 1 to 21). Its skew meets the
  0.6 ns limit with 0.10 ns to spare and its insertion 3.5 ns with
  0.058 ns, and another netlist's tree missed both.
- The uplink output hold at ff has 0.051 ns to spare.
- The ECO's repair of nets near a limit trusts the repair's own view of a
  net to within its 15% margin.
- The SRAM paths rest on a typical-only Liberty view, so their slacks are
  estimates. The write latency figure has no wire delay. The scan shift
  simulation has no delays.
- The shift-mode hold repair on the global routes pads every path under
  0.25 ns (about 2,100 delay cells), far more than the routed layout needs
  (shift hold +0.156 ns at ff).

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
clone with `CI=true` and an empty `HOME`; on commit `fe232ab` it passed in
15 minutes. Later commits change only the documents, run records, pictures
and the views' figures.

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
