# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Placement 8](runs/pictures/placement.png)

The block is not signed off. The RTL, reference model, testbench,
constraints and the flow through placement and global routing are in place.
The clock trees, routing, GDS and the full sign-off run are not built yet.

## Targets and results

Figures come from commit `dae924a`, from one run of `.ci/run` on a clean clone (892 s) followed by `make groute` in that clone, which the run records call placement 9. The pictures are of placement 8, whose placement figures are the same.

| target | bound | measured | run |
|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | bench `workload` |
| event header latency | at most 7 cycles | 5 cycles (fixed) | bench, every run |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | bench, every run |
| truncation flags | equal to the reference model | equal in all 11 runs | bench |
| mutants caught | 26 of 30 and 14 of 20 | every mutant drawn | `signoff --only mutants` |
| `clk_core` setup at placement, slow corner | WNS above -0.62 ns (trial target) | +0.448 ns (lane-select loop) | placement 9 |
| `rxclk` setup at placement, slow corner | WNS above -0.78 ns (trial target) | +6.563 ns | placement 9 |
| `clk_core` setup at global route | met at sign-off | -0.496 ns, 63 endpoints (writer close logic) | placement 9 |
| starting utilization | 45% | 44.9% at floorplan, 46.8% placed | placement 9 |
| outline aspect, west-east to north-south | 1.6 | 1.6 (core 2,816.12 x 1,759.84 um) | placement 9 |
| global-route overflow | none | 0 on every layer | placement 9 |
| synthesized cells | 1.5 x 36,000 | 44,886 | `make synth` |
| early sign-off (constraints, taps) | PARTIAL, no failure | PARTIAL, 5 of 5 checks pass | placement 9 |
| insertion delay, skew, Gray buses, IR drop, DRC, LVS | specification | not run | open |

## Closed and open

Closed at this commit: the specification and interface documents, the
design review table (each finding with its run), the reference model and
its cases, the full RTL, the testbench with eleven runs against the model,
mutation testing, the constraints of both modes, and the flow through
placement and global routing with the floorplan check.

Open: scan stitching and the scan shift simulation, clock trees, routing,
ECO, GDS, the Gray-bus report, clock insertion and skew, power and IR drop,
coverage, the four-state reset simulation, and every sign-off check that
needs a routed database. Setup at global route misses by 0.496 ns on
`clk_core` (placements record). Design review items R6 (Gray-bus part), R8
and R9 wait for those stages. The locked planned size of 72,000 cells is
twice the specification's 36,000, so the sign-off configuration tightens
the size bar to 54,000 cells (signoff/pending, row `locked-cells`).

Known weaknesses: from a random RTL start state (Verilator's
`+verilator+rand+reset+2`) the `registers`, `reset` and `lane_reset` runs
fail, because flip-flops behind a disabled lane's gated clock never see an
edge of their asynchronous reset and keep their random values; the sign-off
bench starts from zeros and passes. The write latency figure has no wire
delay, and the SRAM paths rest on a typical-only Liberty view, so their
slacks are estimates. The 31-hit and 32-packet limits are exercised on
three lanes only.

## Using the repository

The tools that the project needs are on the machine: `signoff` (the
sign-off command, which judges every result), Yosys with `read_slang`,
OpenROAD, Verilator, Python 3 and make, with the sky130A PDK in
`$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, case check, `signoff --only lock,design,bench,mutants,goals`, the flow to placement, the floorplan check and its failing case, and `signoff --early` on the placed database |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `groute` | the flow, one checkpoint per stage in `build/flow`, each redone when its inputs' content changes |
| `make pictures` | the placement and congestion pictures in `runs/pictures` (needs ImageMagick's `convert`) |
| `make count-lanes` | the synthesis at 12, 16 and 20 lanes |
| `python3 tests/gen_cases.py` | rewrites the test cases from the reference model |

`build` may be a link to a scratch folder. CI runs `.ci/run` on a clean
clone.

## Documents

- `doc/specification.rst`: the design, units, pipeline and latency tables,
  formats, clocks, modes, floorplan and their derived sizes
- `doc/interface.rst`: ports, registers, colliding requests and resets
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification.rst`: the case files and the testbench timing
- `runs/index.rst`: the table of runs and their records
