# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout of release 1.2](runs/pictures/layout.png)

The block is signed off at the flow of commit `4c620bf`. In release run 2,
a clean checkout beside the working checkout, `make signoff` with 8
threads gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable) and every project check passed, and
`signoff run signoff/elc_top.toml --release` on commit `f4c0ef3`, whose
changes after `4c620bf` are the records and the SRAM pins' reason, then gave
SIGNOFF PASS (30 passed, the record check among them; frozen, rebuilt,
levels and faults not applicable)
(record `runs/release-2.rst`, figures in `runs/signoff.csv`). Release 1.2
is that layout. The clone was made at `73c06c7` and moved twice while its
run went on, to `9af1090` before its ECO stage and to `4c620bf` before its
final stage; each move changed only the scripts of the stages that ran
after it, and make reran those stages by input hash. Its synthesis gave the
netlist that every other synthesis gave, and its databases, final DEF and final
netlist were byte for byte those of the working build. The flow runs
from RTL to a routed, filled GDS, with 8 scan chains, a core clock tree
laid out from its sinks and balanced on each layout's own wires, 12 lane
trees, scripted ECO rounds on the routed database, and the hand-off views,
each loaded and checked. The RTL is frozen at commit `5a1ef96`. Release
1.1 (commit `fe232ab`, record `runs/signoff-3.rst`) was signed off on a
netlist that its synthesis gave in only 5 of 7 runs.

## Targets and results

Figures come from release run 2, `make signoff` on a clean checkout with
the flow of commit `4c620bf`, unless the run column names another.

| target | bound | measured | run |
|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | bench `workload`, release run 2 |
| event header latency | at most 7 cycles | 5 cycles (fixed) | bench, every run |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | bench, every run |
| coverage | 90% of lines and branches | 100% and 100% | release run 2 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (the survivor is equivalent, `doc/verification.rst`) | release run 2 |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | release run 2 |
| setup at ss, every clock | not negative | +0.149 ns (SRAM figures are estimates) | release run 2 |
| hold between registers, both modes, every corner | not negative | +0.130 ns (functional, ss), +0.142 ns (functional and shift, ff); reset removal +0.059 ns at ff | release run 2 |
| uplink output hold, the serializer's 0.5 ns | not negative | +0.242 ns at ff, +0.637 ns at tt, +1.730 ns at ss (release 1.1: +0.051 ns at ff) | release run 2 |
| `clk_core` insertion delay, skew at ss | 3.5 ns, 0.6 ns (margin targets 3.2 ns, 0.45 ns) | 2.954 ns, 0.271 ns (1.134 ns, 0.120 ns at ff); release 1.1 had 3.442 ns and 0.500 ns | clock report, release run 2 |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.572 ns, 0.108 ns | clock report, release run 2 |
| port registers within the mean (clocks check) | 0.5 ns, 1.2 ns in shift | met: uplink 0.064 ns, scan 0.172 ns | release run 2 |
| clock pin slew at typical | 150 ps | 145.5 ps | release run 2 |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 1.349 ns, 3.633 ns, 3.441 ns | Gray-bus report, release run 2 |
| outline | die area at most 5,053,260 um2, 45% start, aspect 1.6 | 5,053,259 um2; 48.3% final | release run 2 |
| signal routing | met1 to met4 | met1 to met4, no router marker, no open net | release run 2 |
| static IR drop per rail | 3% | 0.41% (7.4 mV), 145.7 mW on the workload | release run 2 |
| DRC, LVS, antennas | no marker | none; LVS passes; no antenna violation | release run 2 |
| slew, capacitance | Liberty and SDC limits | met: worst slew 0.197 ns, worst capacitance 24.7 fF against 25.65 fF (release 1.1: 1.434 ns) | release run 2 |
| SRAM data, address and control input slew at ss | 0.3 ns (project limit) | at most 0.197 ns, 0 of 342 over (release 1.1: 1.434 ns, 257 over) | SRAM input slew report, release run 2 |
| channels | no logic cell between macros | none on the final database | floorplan check, release run 2 |
| scan chains | 8, flushed | 8 chains of 1,241 to 1,246 flops, each begins and ends on the core tree; every chain returns its stream | scan shift simulation, release run 2 |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | reset simulation, release run 2 |
| synthesized cells | 1.5 x 36,000 | 44,832, the same netlist in every run | release run 2, `make synth-repeat` |

## Closed and open

Closed:

- Synthesis repeats. It sorts the design after each `splitnets`, and
  `make synth-repeat`, part of `make test` and so of CI, synthesizes twice
  from empty folders and compares the checksums (44,832 cells, sha256
  `69c91942...2a35`, in every run, folder and checkout tried;
  `make synth-repeat-fails` fails a spoiled script).
- The core clock tree is balanced on its own layout, with no offset taken
  from an earlier layout: in two rounds on placement estimates, two on the
  global routes and one in a first ECO round on the extracted wires, each
  from the slowest branch that the layout has. The mux drives one root
  beside it, which drives a `clkbuf_16` for each branch (run records Clock
  trees 22 to 29 and Release 1.2).
- The trunk, the branch drivers and repeaters, and the lane tree roots keep
  a rule of double spacing on met3 and met4 to the final layout, with no
  router marker. The cause of the open nets of the earlier rule is in the
  record Release 1.2.
- Every SRAM data, address and control input is driven from a buffer beside
  its pin, and the SRAM input slew report fails above 0.3 ns at ss.
- The hand-off views were rebuilt by `make views` on release run 2's
  layout, and each one loaded and checked (`doc/integration.rst` gives
  their figures).
- `signoff run --release` passed, and `signoff/pending` is empty.

Open:

- The same scripts do not yet close the 45,078-cell netlist of release
  1.1. Its tree balanced on the extracted wires (clock round target
  3.044 ns), but the clock round's final placement check failed
  (DPL-0011): an antenna diode of its antenna round stands inside a tie
  cell's padding. Setting the padding before the round's first placement,
  and legalizing the round's diodes again, each left the same failure, and
  neither is in the flow. With the flow of `86c18b7` (tree 26, one chain of
  delay buffers per leaf) the same netlist closed: 3.099 ns and 0.250 ns at
  ss, and `signoff --only timing,clocks` passed (run record Clock trees 22
  to 29).

Known weaknesses:

- The 0.3 ns SRAM input limit is the project's report, not a constraint:
  OpenSTA's `set_max_transition` takes no pins (STA-0100), so sign-off holds
  those pins to the constraints' 1.5 ns.
- The global routes' estimates read the long spaced trunk nets up to
  0.36 ns slower than extraction does, so the ECO's clock round still moves
  about a hundred delay buffers on the routed layout. That round changes
  clock arrivals after the shift-mode hold repair of the global route
  stage, whose 0.25 ns margin covers it; shift hold is reported, not
  repaired, after it.
- The SRAM input buffers are held from repair (`dont_touch`), so the ECO can
  neither resize them nor buffer their nets.
- Two steps of `flow/synth.tcl` select nothing, because a braced argument
  with spaces reaches Yosys as one pattern: the `register_output` attribute
  is never set, and `delete {t:$print t:$check}` deletes nothing
  (`chformal -remove` and `check -assert -mapped` cover the second).
  Fixing them changes the netlist, so they were left as they are.
- The SRAM paths rest on a typical-only Liberty view, so their slacks are
  estimates. The write latency figure has no wire delay. The scan shift
  simulation has no delays.
- The shift-mode hold repair on the global routes pads every path under
  0.25 ns, far more than the routed layout needs.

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
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint per stage in `build/flow`, each redone when its inputs' content changes (`groute` includes the shift-mode hold repair on the global routes, and `eco` a round that balances the core tree on the extracted wires before the repair round) |
| `make synth-repeat` | synthesizes twice, each time in an empty folder, and fails unless both netlists have the same checksum (`make synth-repeat-fails` shows it failing on a spoiled script) |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF with the met5 straps as pins, netlists with and without supplies, SPEF and a timing model per corner, constraints per mode and corner, the pin order file, the Gray-bus and clock reports; each view is then loaded in KLayout, OpenROAD and OpenSTA and checked against the pin order file (`make views-fails` shows the check failing on a spoiled LEF). The integration notes are `doc/integration.rst` |
| `make gray-report`, `clock-report`, `sram-pin-slew`, `scan-sim`, `reset-sim` | the project's own checks, each with a `-fails` target that shows it failing on a spoiled input or limit. `sram-pin-slew` holds every SRAM data, address and control input to 0.3 ns at ss |
| `make clock-levels` | a report that judges nothing: the arrival at each level of the core clock tree |
| `make pictures` | the layout, placement and congestion pictures in `runs/pictures` (needs ImageMagick's `convert`) |
| `make count-lanes` | the synthesis at 12, 16 and 20 lanes |
| `python3 tests/gen_cases.py` | rewrites the test cases from the reference model |

`build` may be a link to a scratch folder. CI runs `.ci/run` on a clean
clone with `CI=true` and an empty `HOME`; on commit `bd06e82` it passed in
42 minutes, with three layout runs on the machine at the same time, and on
commit `ed606bd` in 29 minutes (1,718 s). Later commits change only the
README and the run records.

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
