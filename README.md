# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout](runs/pictures/layout.png)

The block is not signed off. The flow runs from RTL to a routed, filled
GDS, with 8 scan chains and 13 clock trees, and `make signoff` runs every
check of the sign-off command and the project's own scripts. That run
(sign-off run 1, on the layout of commit `dd7638c`) gave SIGNOFF FAIL: the misses below are listed in
`signoff/pending` with their figures, and are the next work. The RTL is
frozen at commit `5a1ef96`.

## Targets and results

Figures come from sign-off run 1 (`make signoff` on a clean clone, layout of
commit `dd7638c`; record `runs/signoff.rst`, figures in `runs/signoff.csv`),
except where the run column names another.

| target | bound | measured | run |
|---|---|---|---|
| uplink throughput at peak input | at least 4.87 Gb/s | 4.975 Gb/s | bench `workload` |
| event header latency | at most 7 cycles | 5 cycles (fixed) | bench, every run |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | bench, every run |
| truncation flags | equal to the reference model | equal in all 12 runs | bench |
| coverage | 90% of lines and branches | 100% and 100% | sign-off run 1 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (the survivor is equivalent, `doc/verification.rst`) | sign-off run 1 |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | sign-off run 1 |
| setup at ss, `clk_core` | not negative | -0.396 ns, 7 endpoints into SRAM `din0` (SRAM figures are estimates) | sign-off run 1 |
| setup at ss, every `rxclk` | not negative | met | sign-off run 1 |
| hold, functional mode, every corner | not negative | +0.020 ns (ff) | sign-off run 1 |
| hold, shift mode | not negative | -0.200 ns (tt), -0.158 ns (ff) | sign-off run 1 |
| `clk_core` insertion delay, skew | 3.5 ns, 0.6 ns | 7.061 ns, 2.092 ns at ss (2.491 ns, 0.739 ns at ff) | clock report |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.546 ns, 0.115 ns | clock report |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 1.307 ns, 2.363 ns, 3.450 ns | Gray-bus report |
| starting utilization, outline aspect | 45%, 1.6 | 44.9% at floorplan, 47.8% final; core 2,816.12 x 1,759.84 um | sign-off run 1 |
| signal routing | met1 to met4 | met1 to met4, no router marker | sign-off run 1 |
| static IR drop per rail | 3% | 0.42% (7.5 mV), 146.1 mW on the workload | sign-off run 1 |
| DRC, LVS | no marker | 2 npc.2 markers; LVS passes | sign-off run 1 |
| antennas | no violation | 2 nets | sign-off run 1 |
| slew, capacitance | Liberty and SDC limits | 717 slew and 60 capacitance misses at ss | sign-off run 1 |
| scan chains | 8, flushed | 8 chains of 1,241 to 1,246 flops, 12 lockup latches, every chain returns its stream | scan shift simulation |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | reset simulation |
| synthesized cells | 1.5 x 36,000 | 45,074 | sign-off run 1 |

## Closed and open

Closed: the specification, interface, review and verification documents,
the reference model and its cases, the RTL (frozen, below), the testbench
with twelve runs, coverage and mutants in CI, the constraints of both modes,
and the flow from synthesis through scan stitching, clock trees, global and
detailed routing, fill, GDS and the hand-off views, with `make signoff`
and the project's own checks. The Gray-bus limits, the rxclk insertion and
skew, IR drop, LVS, functional hold, equivalence, crossings and the gate
simulations pass. Design review items R6, R9 and R10 pass on the routed
layout.

Open, each in `signoff/pending` with its figure (sign-off run 1): the
`clk_core` tree (insertion 7.061 ns and skew 2.092 ns at ss, which also
gives the uplink port skew of 0.590 ns and a clock pin slew of 1,466 ps),
setup at ss (-0.396 ns into SRAM `din0`), hold in shift mode (-0.200 ns),
slew and capacitance misses (SRAM `dout1` and read registers, antenna
diodes on long nets), 2 antenna nets, 2 npc.2 DRC markers, the scan port
skew in shift mode, and one logic cell in a channel of the final layout.
The ECO stage only reports the routed timing: its repair with an incremental
reroute stopped in the detailed router with DRT-1010 (`runs/signoff.rst`),
so the last violations are not fixed by ECO yet. The locked planned size
of 72,000 cells is twice the specification's 36,000, so the sign-off
configuration tightens the size bar to 54,000 cells (row `locked-cells`).
The design has 12 lanes and so 13 functional clocks and 24 Gray buses,
where the specification's plan has 16, 17 and 32.

Known weaknesses: the SRAM paths rest on a typical-only Liberty view, so
their slacks are estimates. The write latency figure has no wire delay. The
scan shift simulation has no delays, so the lockup latches' timing rests on
the shift-mode timing, which misses hold. The hand-off timing models are
written from the functional constraints with their driving cells. The
clone of sign-off run 1 had no locked limits beside it, so its `lock` check
was not applicable, as in any clone without them; `lock` passes in the working tree.

## RTL freeze

The RTL was frozen at commit `5a1ef96`, after the scan shift simulation
found the lane enables clearing the reset synchronizers while the chains
shift. Later commits change only the flow, the constraints, the sign-off
configuration and the documents. A later RTL change needs the review of
the design review document and a new full run.

The outline that the 45% starting utilization produced, from the
synthesized netlist after scan replacement:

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
| `make test` | the test command of CI: model self-test, case check, `signoff --only lock,design,bench,coverage,mutants,goals`, the flow to the stitched placement, the floorplan and scan chain check with its failing case, and `signoff --early` on the stitched placement |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run` with every check (recording `runs/signoff.csv`), then the Gray-bus report, the clock report, the floorplan check on the final database, the scan shift simulation and the four-state reset simulation; fails at the end if any of them failed |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint per stage in `build/flow`, each redone when its inputs' content changes |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, netlist, SPEF, constraints and a timing model per corner |
| `make gray-report`, `clock-report`, `scan-sim`, `reset-sim` | the project's own checks, each with a `-fails` target that shows it failing on a spoiled input |
| `make pictures` | the layout, placement and congestion pictures in `runs/pictures` (needs ImageMagick's `convert`) |
| `make count-lanes` | the synthesis at 12, 16 and 20 lanes |
| `python3 tests/gen_cases.py` | rewrites the test cases from the reference model |

`build` may be a link to a scratch folder. CI runs `.ci/run` on a clean
clone; on commit `95f1d84` it passed in about 17 minutes with `CI=true` and
an empty `HOME`.

## Documents

- `doc/specification.rst`: the design, units, pipeline and latency tables,
  formats, clocks, modes, floorplan, clock trees and scan chains
- `doc/interface.rst`: ports, registers, colliding requests and resets
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification.rst`: the case files, the testbench timing, the runs and the mutants
- `runs/index.rst`: the table of runs and their records
