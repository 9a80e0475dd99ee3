# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout of release run 4](runs/pictures/layout.png)

Release 1.3 gates each SRAM port clock on its select, which takes the
workload's power from release run 3's 142.01 mW to 128.02 mW against the
goal of 138.4 mW (run record Release 1.3: clock gating). The RTL changed
for it after the freeze at `5a1ef96`, in commit `8bdca4f`. Release run 4, a
clean checkout of `23a689a` with `make signoff` on 8 threads, gave SIGNOFF
FAIL: 27 checks passed, and slack (setup -0.380 ns at ss) and clocks
(one core leaf at 151.65 ps against 150 ps at tt) failed, and every project
check passed. The working build
of the same commit gave the same netlist and final DEF, byte for byte.
Commit `96769d5` adds an ECO round that resizes for setup on the extracted
wires; `make signoff` on the working build of that commit reads -0.184 ns
at ss (from -0.380 ns) and still fails slack and clocks, since the clock pin
slew miss is not mended.
Release 1.3 is therefore not signed off. Release 1.2 (flow of commit
`4c620bf`, record `runs/release-2.rst`) remains the last release that
`--release` passed.

The flow runs from RTL to a routed, filled GDS, with 8 scan chains, a core
clock tree laid out from its sinks and balanced on each layout's own wires,
12 lane trees, scripted ECO rounds on the routed database (clock balance,
shift-mode hold, functional repair, setup resizing), and the hand-off views,
each loaded and checked.

## Targets and results

The release 1.3 column comes from release run 4 (`make signoff` on a clean
checkout of `23a689a`), and the other two from release runs 3 and 2; the
release 1.3 bounds of the last rows are set against release 1.2.

| target | bound | release 1.3 candidate (release run 4) | release run 3 | release 1.2 (release run 2) |
|---|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | 4.975 Gb/s | 4.975 Gb/s |
| event header latency | at most 7 cycles | 5 cycles (fixed) | 5 cycles (fixed) | 5 cycles |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | 11.25 cycles (simulation, no wire delay) | 11.25 cycles |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (two set aside by sign-off's rule and redrawn; the survivor is the same equivalent fault) | 29 of 30 and 20 of 20 (the survivor is equivalent, `doc/verification.rst`) | the same |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | 24 of 24 | 24 of 24 |
| setup at ss, every clock | not negative; release 1.3 keeps +0.10 ns | **-0.380 ns, failed** (71 endpoints; lane 7 queue entry load) | +0.124 ns (SRAM figures are estimates) | +0.149 ns |
| hold between registers, both modes, every corner | not negative; release 1.3 keeps +0.05 ns | +0.061 ns (worst hold or removal check); +0.083 ns register hold at ff; +0.073 ns in shift mode at ff | +0.065 ns (reset removal, ff); +0.086 ns in shift mode at ff | +0.059 ns (reset removal, ff); +0.142 ns in shift mode at ff |
| uplink output hold at ff, the serializer's 0.5 ns | not negative; release 1.3 keeps +0.20 ns | +0.070 ns, **under the +0.20 ns margin** (+0.405 ns at tt, +1.274 ns at ss) | +0.254 ns (+0.658 ns at tt, +1.753 ns at ss) | +0.242 ns |
| `clk_core` insertion delay, skew at ss | 3.5 ns, 0.6 ns (margin targets 3.2 ns, 0.45 ns) | 3.092 ns, 0.353 ns (1.189 ns, 0.139 ns at ff) | 3.100 ns, 0.355 ns (1.202 ns, 0.143 ns at ff) | 2.954 ns, 0.271 ns |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.519 ns, 0.178 ns | at most 2.599 ns, 0.193 ns | at most 2.572 ns, 0.108 ns |
| port registers within the mean (clocks check) | 0.5 ns, 1.2 ns in shift | met: uplink 0.011 ns, scan 0.147 ns | met: uplink 0.033 ns, scan 0.138 ns | uplink 0.064 ns, scan 0.172 ns |
| clock pin slew at typical | 150 ps | **151.65 ps, failed** (25 pins of one core leaf) | 143.7 ps | 145.5 ps |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 0.387 ns, 2.557 ns, 2.355 ns | 1.345 ns, 3.543 ns, 2.325 ns | 1.349 ns, 3.633 ns, 3.441 ns |
| outline | die area at most 5,053,260 um2, 45% start, aspect 1.6 | 5,053,259 um2; 47.8% final | 5,053,259 um2; 47.7% final | 48.3% final |
| signal routing | met1 to met4 | met1 to met4, no router marker, no open net | met1 to met4, no router marker, no open net | the same |
| static IR drop per rail | 3% | 0.35% (6.3 mV) | 0.41% (7.4 mV) | 0.41% (7.4 mV) |
| DRC, LVS, antennas | no marker | none; LVS passes; no antenna violation | none; LVS passes; no antenna violation | the same |
| slew, capacitance | Liberty and SDC limits | met: worst slew 0.269 ns, worst capacitance 19.39 fF against 20.15 fF | met: worst slew 0.213 ns, worst capacitance 19.4 fF against 20.15 fF | 0.197 ns; 24.7 fF against 25.65 fF |
| SRAM data, address and control input slew at ss | 0.3 ns (project limit) | at most 0.269 ns, 0 of 342 over | at most 0.212 ns, 0 of 342 over | 0.197 ns |
| channels | no logic cell between macros | none on the final database | none on the final database | none |
| scan chains | 8, flushed | 8 chains of 1,241 to 1,246 flops; every chain returns its stream | 8 chains of 1,241 to 1,246 flops; every chain returns its stream | the same |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | known in all 400 cycles | the same |
| synthesized cells | 1.5 x 36,000 | 45,105, the same netlist in every run | 44,671, the same netlist in every run | 44,832 |
| power on the workload (goal) | release 1.3: at most 138.4 mW | 128.02 mW, met | **142.01 mW, not met (open)** | 145.73 mW |
| placed standard-cell area without fill and taps | release 1.3: at most 617,057 um2 | 611,194 um2 (-3.9%) | 607,986 um2 (-4.4%) | 636,141 um2 |
| shift-mode hold delay cells | release 1.3: at most 855 | 73 | 63 | 2,567 |

## Closed and open

Closed in release 1.3:

- Each SRAM port clock has an `elc_clock_gate` on its select, open while the
  core reset is asserted and in shift. The gates hang on the core tree's
  upper trunk with a driver and one leaf, two levels ahead of the macro pin,
  so the SRAM pins stay balanced with the register leaves. The SRAMs'
  Liberty power fell from 26.56 mW to 11.96 mW, and the power goal is
  met (128.02 mW). The specification lists every clock gate with its
  enable and reset rule.
- The table of gate candidates (`make gate-candidates`) weighs every SRAM
  port and every clk_core register group of 16 or more from a layout's
  power and workload activity; only the SRAM ports were gated.
- The SRAM input buffers are `buf_4`: on one placement they took 1,589
  fewer antenna diodes than `buf_2`, 3,282 um2 less in all.
- The ECO holds the SRAM output nets through its general repair, which had
  split one by the SRAM view's fanout limit of 4, counting antenna diodes,
  and failed the pin's 27.56 fF.
- The core tree's leaf nets are held to 380 um.
- Shift-mode hold is repaired in an ECO round on the extracted wires
  (release run 3: 63 cells against release 1.2's 2,567), and the placed
  standard-cell area stays under release 1.2 less 3% (`make cell-area`).

Open:

- Setup at ss, -0.380 ns in release run 4 on the path from lane 7's queue
  tail pointer to its queue entry 20. The ECO's functional round had timed
  that path's rebuffered nets from the wire load model. On the working
  build of `96769d5` the new setup round brings it to -0.184 ns
  (sign-off, 17 endpoints), still a miss; no release run was made of that
  commit.
- Uplink output hold at ff: +0.070 ns in release run 4, under the +0.20 ns
  margin that release 1.3 keeps (release run 3: +0.254 ns).
- Clock pin slew at tt: one core leaf of 25 register bank pins gave
  151.65 ps against 150 ps in release run 4, although its net was estimated
  under the new 380 um leaf limit. The leaf limit alone does not bound the
  load. Not yet mended.
- Release 1.3 has no release run that passes, so `--release` was not run.
- `signoff/pending` lists the open items.

Known weaknesses:

- The register groups' savings in the candidate table are upper bounds from
  each register's change rate; their load rates were not measured. The
  hit count queues could save up to about 8 mW with one gate a lane.
- An idle read port now holds its last word on `dout1`, where the kit's
  model drove X after every clock edge, so the four-state reset simulation
  no longer shows an idle port as unknown once it has been read.
- Mutant 13 (the reset term of an SRAM port gate's enable held at 0) is set
  aside by sign-off's own rule, so no test shows that term is needed; the
  gate-level starts of sign-off pass with it in.
- The global routes' estimates read the long spaced trunk nets slower than
  extraction does: release run 4's core sinks read 2.975 to 3.348 ns at ss at
  global route, over the 3.2 ns target, and the extracted tree came out at
  3.092 ns with 0.353 ns of skew.
- The ECO's repairs insert buffers whose new nets the round times from the
  wire load model; the setup round resizes only, and the results are read
  again on the extracted wires and by sign-off.
- The 0.3 ns SRAM input limit is the project's report, not a constraint:
  OpenSTA's `set_max_transition` takes no pins (STA-0100), so sign-off holds
  those pins to the constraints' 1.5 ns.
- The SRAM input buffers are held from repair (`dont_touch`), so the ECO can
  neither resize them nor buffer their nets.
- The SRAM paths rest on a typical-only Liberty view, so their slacks are
  estimates. The write latency figure has no wire delay. The scan shift
  simulation has no delays.
- The views and `doc/integration.rst` are release 1.2's; the views were not
  written for a release 1.3 layout.

## RTL freeze and outline

The RTL was frozen at commit `5a1ef96`. One later commit changes it:
`8bdca4f` gates the SRAM port clocks for release 1.3's power goal (design
review, Clock gating). The others change only the flow, the constraints, the
sign-off configuration and the documents. The outline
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
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint per stage in `build/flow`, each redone when its inputs' content changes (`eco` runs four rounds on the extracted wires: the core tree's balance, shift-mode hold, the functional repair, and setup resizing) |
| `make synth-repeat` | synthesizes twice, each time in an empty folder, and fails unless both netlists have the same checksum (`make synth-repeat-fails` shows it failing on a spoiled script) |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF with the met5 straps as pins, netlists with and without supplies, SPEF and a timing model per corner, constraints per mode and corner, the pin order file, the Gray-bus and clock reports; each view is then loaded in KLayout, OpenROAD and OpenSTA and checked against the pin order file (`make views-fails` shows the check failing on a spoiled LEF). The integration notes are `doc/integration.rst` |
| `make gray-report`, `clock-report`, `sram-pin-slew`, `scan-sim`, `reset-sim` | the project's own checks, each with a `-fails` target that shows it failing on a spoiled input or limit. `sram-pin-slew` holds every SRAM data, address and control input to 0.3 ns at ss |
| `make cell-area` | placed standard-cell area without fill and tap cells, failing above 617,057.11 um2 (release 1.2 less 3%); `make cell-area-fails` shows it failing |
| `make budget` | cells and area added after synthesis by cause and stage, and power on the workload by group, from a build and its sign-off output; `BUDGET_BEFORE` adds a before-and-after table (record Release 1.3) |
| `make gate-candidates` | after `make budget`, the table of clock gate candidates of a layout: each SRAM port's select rate and each clk_core register group's change rate, with estimated saving, cost and net (record Release 1.3: clock gating) |
| `make gate-timing` | the worst setup and hold of the clock gate enables, the SRAM input pins and the SRAM read data registers in every mode and corner, read from sign-off's timing tables; it judges nothing |
| `make shift-hold-need` | how many of a layout's shift-mode hold cells its extracted wires need at 0.05 ns (record Release 1.3) |
| `make clock-levels` | a report that judges nothing: the arrival at each level of the core clock tree |
| `make pictures` | the layout, placement and congestion pictures in `runs/pictures` (needs ImageMagick's `convert`) |
| `make count-lanes` | the synthesis at 12, 16 and 20 lanes |
| `python3 tests/gen_cases.py` | rewrites the test cases from the reference model |

`build` may be a link to a scratch folder. CI runs `.ci/run` on a clean
clone with `CI=true` and an empty `HOME`; on commit `fd7a757` it passed in
1,053 s, with two layout runs on the machine at the same time, and on
commit `54baa2a` in 1,022 s with the machine otherwise idle, and on commit
`4134143` in 1,173 s with a sign-off run on the machine at the same time.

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
- `runs/release-4.rst`: release 1.3's clock gates, the gate candidates, the trial layouts and release run 4
