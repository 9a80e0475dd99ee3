# Bhiwandi-ELC

Bhiwandi-ELC is a zero-suppressed e-link concentrator for a detector readout
hub ASIC. It takes 8b/10b e-links from the hub's PHY, stores each lane's hits
in SRAM rings sorted by bunch crossing, and sends one 64-bit event per
non-empty crossing to the uplink serializer. It is one flat block,
`elc_top`, in sky130hd at an 80.16 MHz core clock, built at `LANES = 12`
(three quads and six `sky130_sram_2kbyte_1rw1r_32x512_8`), the lane count
that the first synthesis chose (run record First synthesis and lane count).

![Routed layout of release run 7](runs/pictures/layout.png)

Release 1.4 mends the hit framing of release 1.3: only K28.5 frames hits,
and any other K character is a link error to the hit assembly, so after a
link error no hit is assembled until the next K28.5 (run record Release 1.4:
hit framing). Release run 7 built the layout of `8772436` in a clean
checkout with 8 threads, and `make signoff` there, at `5e8d16a`, which
changes no input of the flow, gave SIGNOFF PASS with 29 checks passed. Of
the project's own checks, `cell-area` failed, 375 um2 over its bound
(Open, below), and every other one passed. `signoff run --release` on the
same layout at `e8dc541`, with that miss in `signoff/pending`, gave SIGNOFF
PASS with 30 checks passed. Release 1.4 is therefore signed off on release
run 7, with the project's area bound and setup margin missed. The figures
below come from that run.

The flow runs from RTL to a routed, filled GDS, with 8 scan chains, a core
clock tree laid out from its sinks and balanced on each layout's own wires,
12 lane trees, scripted ECO rounds on the routed database (clock balance,
shift-mode hold, functional repair, setup resizing), and the hand-off views,
each loaded and checked.

## Targets and results

The release 1.4 column comes from release run 7 (record
`runs/release-6.rst`), the release 1.3 column from release run 6 (`make
signoff` on a clean checkout of `4db2d54`, record `runs/release-5.rst`),
and the release 1.2 column from release run 2. The margins and the bounds
of the last rows were set for release 1.3 and are kept. Paths through an
SRAM and the power rest on the SRAMs' typical-only view and are estimates.

| target | bound | release 1.4 (release run 7) | release 1.3 (release run 6) | release 1.2 (release run 2) |
|---|---|---|---|---|
| uplink throughput at peak input (64 bits a header or data word, 32 a padded word, from the first close to the end of the workload) | at least 4.87 Gb/s | 4.975 Gb/s | 4.975 Gb/s | 4.975 Gb/s |
| event header latency | at most 7 cycles | 5 cycles (fixed) | 5 cycles (fixed) | 5 cycles |
| hit write latency | at most 12 cycles | 11.25 cycles (simulation, no wire delay) | 11.25 cycles (simulation, no wire delay) | 11.25 cycles |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (one set aside by sign-off's rule and redrawn; the survivor is the same equivalent fault) | the same | the same |
| gate simulation, both netlists | every run, random and all-ones starts | 24 of 24 | 24 of 24 | 24 of 24 |
| setup at ss, every clock | not negative; the project keeps +0.10 ns | +0.025 ns (`u_merger.data_valid` to `up_data[53]`), **under the +0.10 ns margin** | +0.199 ns | +0.149 ns |
| hold between registers, both modes, every corner | not negative; the project keeps +0.05 ns | +0.053 ns reset removal at ff; +0.070 ns register hold at ff in both modes | +0.049 ns in shift mode at ff, 1 ps under the margin | +0.059 ns; +0.142 ns in shift mode at ff |
| uplink output hold at ff, the serializer's 0.5 ns | not negative; the project keeps +0.20 ns | +0.266 ns (+0.671 ns at tt, +1.782 ns at ss) | +0.052 ns, under the margin | +0.242 ns |
| `clk_core` insertion delay, skew at ss | 3.5 ns, 0.6 ns (margin targets 3.2 ns, 0.45 ns) | 3.176 ns, 0.313 ns (1.210 ns, 0.129 ns at ff) | 3.181 ns, 0.304 ns | 2.954 ns, 0.271 ns |
| `rxclk` insertion delay, skew | 3.0 ns, 0.5 ns | at most 2.654 ns, 0.196 ns | at most 2.602 ns, 0.164 ns | at most 2.572 ns, 0.108 ns |
| port registers within the mean (clocks check) | 0.5 ns, 1.2 ns in shift | met: uplink 0.048 ns, scan 0.111 ns | uplink 0.022 ns, scan 0.144 ns | uplink 0.064 ns, scan 0.172 ns |
| clock pin slew at typical | 150 ps | 134.92 ps | 136.17 ps | 145.5 ps |
| Gray buses, both corners | 1.5 ns spread, 10 ns delay, 6 ns on write pointers | 1.335 ns, 3.473 ns, 2.331 ns | 0.425 ns, 2.533 ns, 2.345 ns | 1.349 ns, 3.633 ns, 3.441 ns |
| outline | die area at most 5,053,260 um2, 45% start, west-east side 1.6 times north-south | 2,843.2 x 1,777.0 um, ratio 1.600, 5,052,366 um2; 47.9% final | the same | ratio 1.592 (**missed**) |
| signal routing | met1 to met4 | met1 to met4, no router marker, no open net | the same | the same |
| static IR drop per rail | 3% | 0.38% (6.85 mV) | 0.38% (6.8 mV) | 0.41% (7.4 mV) |
| DRC, LVS, antennas | no marker | none; LVS passes; no antenna violation | the same | the same |
| slew, capacitance | Liberty and SDC limits | met: worst slew 0.221 ns, worst capacitance 25.29 fF against 26.56 fF | met: worst slew 0.277 ns, capacitance 23.59 fF against 24.73 fF | 0.197 ns; 24.7 fF against 25.65 fF |
| SRAM data, address and control input slew at ss | 0.3 ns (project limit) | at most 0.221 ns, 0 of 342 over | at most 0.277 ns | 0.197 ns |
| channels | no logic cell between macros | none on the final database | none on the stitched or the final database | none |
| scan chains | 8, flushed | 8 chains of 1,258 to 1,262 flops; every chain returns its stream | 8 chains of 1,258 to 1,262 flops | 8 chains |
| control outputs after reset (four-state) | never unknown | known in all 400 cycles | known in all 400 cycles | the same |
| synthesized cells | 1.5 x 36,000 | 44,586, the same netlist in every run | 45,086 | 44,832 |
| power on the workload (goal, an estimate on the SRAMs' typical view) | at most 138.4 mW | 133.66 mW, met (estimate) | 133.18 mW | 145.73 mW |
| placed standard-cell area without fill and taps (project check) | at most 617,057 um2 | 617,432 um2, **375 um2 over, failed** | 616,501 um2 | 636,141 um2 |
| shift-mode hold delay cells | at most 855 | 78 (45 at the tree stage, 33 in the ECO) | 110 (55 at the tree stage, 55 in the ECO) | 2,567 |

## Closed and open

Closed in release 1.4:

- Only K28.5 frames hits. A K character other than K28.5 is a link error to
  the hit assembly, as a code or disparity error is: it clears the framed
  flag and the partial hit, and it is counted nowhere. After a link error
  no hit is assembled until the next K28.5, so the hits up to that K28.5
  are lost and none is made up from the characters after the error (bench
  `errors`: each K other than K28.5 amid back-to-back hits, seven of them
  from a single bit error, and on every lane a bit slip of 300 characters
  amid back-to-back hits; the run fails on the RTL of `df6090f`).

Closed in release 1.3:

- A lane writes the comma that locks it into the elastic buffer with a start
  mark, and the decoder judges that comma at either running disparity. A
  lane enabled or relocked on a clean link counts no disparity error and
  frames its first hit from the right byte, whatever the transmitter's
  running disparity (bench `lane_reset` and `errors`, which fail on the RTL
  of `86ddd53`).
- After a link error the hit assembly takes no data until it is framed
  again; a code or disparity error amid back-to-back hits no longer frames
  the next hits across two hits (bench `errors`).
- Each SRAM port clock gate passes one deselecting edge after the port's
  last access, so no port is held selected while its clock is stopped. An
  assertion in `elc_sram_512x32` checks it in every run. The gates' saving
  on the SRAMs' typical view, at most 10.32 mW (26.56 mW ungated in release
  run 3, 16.24 mW in release run 6), is an upper bound, because that view
  charges a deselected edge as much as a selected one.
- The die has the outline ratio of 1.6 (2,843.2 x 1,777.0 um), and the
  floorplan check measures the die.
- `flow/sram_inputs.tcl` keeps a driver beside an SRAM pin only if it is at
  least as strong as the input buffer.
- A full descriptor queue is found by comparing the queue pointers. The
  count's subtract, add and compare held about 5 ns of the 10.6 ns path from
  a lane's queue tail pointer to its queue entries, the setup miss of
  release run 4.
- The core tree's leaf nets are held to 350 um, which leaves room for the
  sinks that move after the tree (release run 4's 151.65 ps leaf).
- The channel clearing also moves a cell that lies within a macro's halo
  at a channel's edge.
- The specification gives 27 hits for one crossing, how hits are framed on
  the link, when map bit 0 clears, when `LANE_SKEW` changes, and that a
  lane clock may run faster than 15.593 ns while its period stays longer
  than that of `clk_core`.

Open:

- The placed standard-cell area is 617,432 um2 in release run 7, 375 um2
  (0.06%) over the project's bound of 617,057.11 um2 (release 1.2 less 3%),
  so the project check `cell-area` fails and `make signoff` ends with
  `signoff: not passed: cell-area`. The K28.5 compare costs about 150 um2
  over the 12 lanes; the rest came with the new netlist's synthesis and
  repair (logic +1,053 um2, antenna diodes -623 um2 against release run
  6). The miss stands in `signoff/pending` under a key of the project's
  own; no area was recovered.
- Setup at ss is +0.025 ns in release run 7, under the +0.10 ns margin that
  the project keeps (release run 6: +0.199 ns). Sign-off holds it to 0 and
  passes. The worst path runs from `u_merger.data_valid` to the uplink
  register `up_data[53]`; the margin was not repaired.
- The timing views and the integration figures are of release run 7; a
  route of the top to the LEF's pins and LVS of `elc_top.pg.v` against
  `elc_top.gds` were not run with the views.

Known weaknesses:

- The characters between a bit slip and the loss of alignment are written
  at the old offset. Garbled characters before the first link error among
  them that decode as data can make up a hit, which no receiver can refuse,
  and its crossing can then drop the lane's next hits as older
  (specification, Lane receiver; design review L4). The `errors` case
  moves its slips among hit pairs off the offsets where this happens.
- Every `rxclk` is timed at 15.593 ns only, although a faster lane clock is
  allowed (design review L3).
- The SRAM paths and the SRAMs' power rest on a typical-only Liberty view,
  so their slacks and the power figure are estimates. The write latency
  figure has no wire delay. The scan shift simulation has no delays.
- The register groups' savings in the candidate table of release run 3 are
  upper bounds from each register's change rate; their load rates were not
  measured.
- The global routes' estimates read the long spaced trunk nets slower than
  extraction does, so the global route stage balances the core tree to a
  later target than the extracted wires need, and the ECO's clock round
  takes delay buffers out again.
- The ECO's repairs insert buffers whose new nets the round times from the
  wire load model; the setup round resizes only, and the results are read
  again on the extracted wires and by sign-off.
- The 0.3 ns SRAM input limit is the project's report, not a constraint:
  OpenSTA's `set_max_transition` takes no pins (STA-0100), so sign-off holds
  those pins to the constraints' 1.5 ns.
- The SRAM input buffers are held from repair (`dont_touch`), so the ECO can
  neither resize them nor buffer their nets.
- Some bounds are near: the die area is 894 um2 under the goal, the power
  4.7 mW under its goal, and the Gray bus spread 0.165 ns under its 1.5 ns
  limit (lane 9's write pointer at ss, release run 7).

## RTL freeze and outline

The RTL was frozen at commit `5a1ef96`. Later commits change it for release
1.3: `8bdca4f` gates the SRAM port clocks (design review, Clock gating),
`c85469a` and `ead5732` mend the lane decoding and the SRAM port clocking
(design review, Lane decoding and SRAM port clocking), and `af234b3`
rewrites the full-queue term for timing. For release 1.4, `8772436` frames
hits on K28.5 only (design review, Hit framing on K characters). The outline was sized at RTL freeze
for 45% starting utilization, and the flow settings fix the die at the ratio
of 1.6 within the die area goal:

| quantity | value |
|---|---|
| die | 2,843.2 x 1,777.0 um (5,052,366 um2) |
| core | 2,822.56 x 1,754.40 um (4,951,899 um2), 6,136 sites and 645 rows |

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
commit `54baa2a` in 1,022 s with the machine otherwise idle, on commit
`4134143` in 1,173 s with a sign-off run on the machine at the same time,
on commit `4db2d54` in 1,039 s beside release run 6, and on commit
`5e8d16a` in 1,001 s beside release run 7.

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
- `runs/release-5.rst`: release 1.3's lane decoding, SRAM port clocking and outline, release runs 5 and 6
- `runs/release-6.rst`: release 1.4's hit framing and release run 7
