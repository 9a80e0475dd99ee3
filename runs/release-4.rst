Release 1.3: clock gating
=========================

Release run 3 met the area and shift-hold targets of release 1.3 and
measured 142.01 mW on the workload against the power goal of 138.4 mW.
The SRAMs' 26.56 mW of Liberty power there is clock pin power alone,
about 2.21 mW for each of the twelve port clock pins, because the kit's
SRAM view charges the same energy for every clock edge, selected or not.
Release 1.3 therefore gates each SRAM port clock on its select.

Gate candidates
---------------

The candidates were read from release run 3's layout and its workload
activity. ``make budget`` gave each instance's power and clock pin power,
``scripts/register_clocks.tcl`` traced each register's clock pin to its port
and gate, and ``scripts/gate_candidates.py`` read the select rate of each SRAM
port from the duty of its ``csb`` pin and the change rate of every register
from its outputs::

   make budget gate-candidates BUDGET_FLOW=<release run 3>/flow BUDGET_SIGNOFF=<release run 3>/signoff/elc_top BUDGET_OUT=<folder>

An SRAM port's select is its load condition, so its rate is exact. A
register group's change rate is only a lower bound of its load rate, so its
saving in the table is an upper bound. The cost of a gate is the gate at the
full clock rate (7.1 uW, the mean of the 12 lane core gates), its driver at
the gated rate (49.4 uW at the full rate) and one node on the upper trunk
(7.9 uW, an upper trunk inverter over its three nodes). The leaves behind a
gate run at the gated rate too, and are counted in the saving (1.58 uW a
register). The SRAM ports' old leaves, which the gated leaves replace, are
not counted, so their cost is slightly high.

.. list-table:: SRAM ports, release run 3's workload
   :header-rows: 1

   * - port
     - select rate
     - saving (mW)
     - cost (mW)
     - net (mW)
   * - write ports (``clk0``) of SRAMs 0, 2, 4
     - 0.704, 0.703, 0.704
     - 0.658 each
     - 0.050 each
     - 0.608 each
   * - write ports of SRAMs 1, 3, 5
     - 0.464, 0.462, 0.462
     - 1.192 to 1.196
     - 0.038 each
     - 1.154 to 1.158
   * - read ports (``clk1``) of SRAMs 0, 1 (quad 0)
     - 0.554
     - 0.992 each
     - 0.042 each
     - 0.950 each
   * - read ports of SRAMs 2, 3 (quad 1)
     - 0.249
     - 1.670 each
     - 0.027 each
     - 1.642 each
   * - read ports of SRAMs 4, 5 (quad 2)
     - 0.115
     - 1.968 each
     - 0.021 each
     - 1.947 each
   * - all twelve
     -
     -
     -
     - 14.373

.. list-table:: Register groups of 16 or more on clk_core, upper bounds
   :header-rows: 1

   * - group
     - registers, gates
     - change rate
     - saving at most (mW)
     - cost (mW)
     - load condition in the RTL
   * - writer hit count queue (``queue_entry_q``)
     - 1,920, one a lane
     - 0.002
     - 9.134
     - 0.181
     - a packet close (lane 0: 0.115 of the cycles, from ``queue_tail_q[0]``),
       so about 8.1 mW at most
   * - writer flag map (``flag_map_q``)
     - 876, one a lane
     - 0.000
     - 4.701
     - 0.179
     - every cycle; a gate needs a new enable for the map's changes
   * - writer packet map (``packet_map_q``)
     - 876, one a lane
     - 0.231
     - 3.583
     - 0.316
     - every cycle, as the flag map
   * - error counters (``counter``)
     - 384, one a lane
     - 0.000
     - 2.061
     - 0.179
     - an error event
   * - writer pending hit (``pending_data_q``)
     - 384, one a lane
     - 0.092
     - 1.663
     - 0.234
     - a hit
   * - writer header crossing (``header_crossing_q``)
     - 288, one a lane
     - 0.119
     - 1.209
     - 0.250
     - a packet open
   * - writer hit stage (``stage_hit_q``)
     - 384, one a lane
     - 0.396
     - 1.106
     - 0.414
     - a hit
   * - hit assembly (``hit_q``), behind the lane core gate
     - 384, one a lane
     - 0.396
     - 1.102
     - 0.414
     - a decoded byte; a second gate level
   * - merger slot start and count
     - 143, one each
     - 0.089, 0.095
     - 0.409, 0.285
     - 0.019, 0.020
     - an event load
   * - SRAM read data (``read_data``)
     - 192, one an SRAM
     - 0.098 to 0.422
     - 0.088 to 0.137
     - 0.020 to 0.036
     - every cycle; the plan's enable is the read select of the cycle before
       (0.115 to 0.554)
   * - framer, merger data and CRC registers
     - 16 to 64, one each
     -
     - 0.077 to 0.171 each
     - 0.015 to 0.040
     -

The twelve SRAM port gates alone bring the estimate to about 127.6 mW,
10.8 mW under the goal and 9.3 mW under the 136.9 mW that the release aims
at, so no register group was gated. The hit count queues are the largest
group left, about 8 mW at most on one gate a lane enabled by the packet
close. The flag and packet maps load in every cycle, so their bounds need
an RTL enable that does not exist. The read data registers would save
about 0.4 mW on the plan's enable. None of these were measured on a trial
tree. The elastic buffer entries are not gated (design review G4).

The RTL change
--------------

Each ``elc_sram_512x32`` has two ``elc_clock_gate`` cells. The write port's
gate is enabled by the write select, the read port's by the read select,
both ORed with the asserted core reset, and ``scan_en`` opens both in shift,
where both ports are deselected. The macro latches its select at the rising
edge, so every edge at which a port was selected before still reaches it,
and an idle port sees no edge. The read select comes from the merger's
registered read state, and the write select from the quad arbiter's slot
mux of the lanes' registered requests. The read data register stays on the
ungated clock.

The change is after the RTL freeze at ``5a1ef96``, for the power goal. It
was read against the specification and the plan before the first
synthesis, with the four findings of the design review's clock gating
section (G1 to G4) in mind. The reading found nothing serious. It noted
that an idle read port now holds its last word on ``dout1`` where the kit's
model drove X after every clock edge, so the four-state reset simulation no
longer shows an idle port as unknown once it has been read, and that the
write port gates of SRAMs 1, 3 and 5, whose ``clk0`` faces the column
channel, are moved into the rows by legalization. The merger uses the read
data only in the cycles that follow its own reads.

The netlist is 45,105 cells (45,111 with the SRAMs in Yosys's count),
against release run 3's 44,671, sha256 ``94ffb2b0...0d2569b``. ABC maps the
whole design again, so the 430 cells more are spread over the logic, not
only the 12 gates and their enables.

Trial layout
------------

The flow of ``8bdca4f`` (SRAM port gates, ``buf_2`` SRAM input buffers)
was run to GDS and signed off as a trial. The tree stage treats an SRAM port
gate as it treats a lane core gate: the gate stands at the nearest free
place outside its macro's halo, drives a ``clkbuf_16`` beside it and one
``clkbuf_16`` leaf for the macro pin, and hangs on the upper trunk. It is
therefore reached two levels ahead of the macro pin, and the leaf balance
judges the macro pin as a sink.

.. list-table:: Trial layout (``8bdca4f``) against release run 3
   :header-rows: 1

   * - figure
     - release run 3
     - trial
   * - core sinks at the tree stage, ss, estimates
     - 2.634 to 2.910 ns
     - 2.681 to 2.968 ns
   * - core sinks at global route, ss, estimates
     - 3.068 to 3.328 ns
     - 3.015 to 3.305 ns
   * - global route overflow
     - none
     - none
   * - sign-off ``power_mw``
     - 142.01 mW
     - 127.84 mW
   * - SRAMs' Liberty power
     - 26.56 mW
     - 11.97 mW
   * - sign-off verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF FAIL: 27 passed; clocks and electrical failed; goals passed

The gates saved 14.59 mW of SRAM power against the 14.37 mW net estimate.
The trial failed two checks:

- ``clocks``: one core leaf of 26 register clock pins reached 152.2 ps at
  tt against 150 ps. The tree stage had estimated its net at 446 um, under
  the 450 um limit, and it drove 0.138 pF where most leaves drive 0.09 pF.
  Every leaf of the trial over 135 ps had an estimate above 380 um, and 18
  of its 317 leaves did. The leaf limit is now 380 um (commit ``23a689a``).
- ``electrical``: 25 slew and 5 capacitance misses at ss. The ECO's general
  repair counted the eight antenna diodes on the read data net of
  ``g_sram[0]`` bit 23 against the SRAM view's default fanout limit of 4 and
  split the net between two ``clkdlybuf4s15_1``, which legalization put
  400 um from the pin, so the pin drove 106 fF against 27.56 fF. The macro
  output nets are now held through that repair (commit ``8987a06``); those
  near a limit still get a buffer beside the pin. The slew misses, up to
  1.984 ns on a 620 um read data net, came from the same round and did not
  occur on the ``buf_4`` layout below, which was routed from the same
  placement.

SRAM input buffers
------------------

The same trial placement was routed a second time from its tree stage with
``buf_4`` SRAM input buffers in place of ``buf_2``. The figures are from
each layout's final database, with the ECO's own extraction for the slew:

.. list-table:: SRAM input buffers on one placement
   :header-rows: 1

   * - figure
     - ``buf_2``
     - ``buf_4``
   * - antenna diodes
     - 5,911 (14,791.69 um2)
     - 4,322 (10,815.37 um2)
   * - SRAM input buffers
     - 311 (2,502.40 um2)
     - 311 (3,175.55 um2)
   * - other placed standard cells
     - 597,028.85 um2
     - 597,050.12 um2
   * - placed standard-cell area, without fill and taps
     - 614,322.94 um2
     - 611,041.04 um2
   * - worst SRAM data, address and control input slew at ss
     - not read
     - 0.238 ns (``addr0[8]`` of SRAM 1, from a column channel ``buf_16``)

The ``buf_4`` layout is 3,282 um2 smaller, so release 1.3 uses ``buf_4``.
Release 1.2's ``buf_8`` was not run on this placement.

Release run 4
-------------

Commit ``23a689a`` carries the gates, the ``buf_4`` SRAM input buffers, the
ECO's hold on the macro output nets and the 380 um leaf limit. Release run 4
was a clean clone of it beside the working checkout, never moved, with
``build`` linked to an empty folder, and ``make signoff`` with 8 threads.
The working build of the same commit, run at the same time, gave the same
synthesized netlist (sha256 ``94ffb2b0...0d2569b``), final DEF
(``ace564e3...``) and final netlist (``1665b319...``), byte for byte.

.. list-table:: Release run 4 (``23a689a``) against release run 3 (``fd7a757``)
   :header-rows: 1

   * - figure
     - bound kept
     - release run 3
     - release run 4
   * - sign-off verdict of ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF OPEN (goals)
     - SIGNOFF FAIL: 27 passed; slack and clocks failed
   * - setup at ss
     - at least +0.10 ns
     - +0.124 ns
     - **-0.380 ns** (71 endpoints, 8.753 ns in all)
   * - hold, both modes, every corner
     - at least +0.05 ns
     - +0.065 ns (reset removal, ff); +0.086 ns in shift
     - +0.061 ns (worst check); +0.083 ns register hold at ff; +0.073 ns
       in shift at ff
   * - uplink output hold at ff
     - at least +0.20 ns
     - +0.254 ns
     - **+0.070 ns** (+0.405 ns at tt, +1.274 ns at ss)
   * - ``clk_core`` insertion and skew at ss, SRAM pins among the sinks
     - 3.2 ns, 0.45 ns
     - 3.100 ns, 0.355 ns
     - 3.092 ns, 0.353 ns (1.189 ns, 0.139 ns at ff)
   * - ``rxclk`` insertion and skew
     - 3.0 ns, 0.5 ns
     - at most 2.599 ns, 0.193 ns
     - at most 2.519 ns, 0.178 ns
   * - clock pin slew at tt
     - 150 ps
     - 143.7 ps
     - **151.65 ps** (25 pins of one core leaf)
   * - Gray buses: spread, read delay, write delay
     - 1.5 ns, 10 ns, 6 ns
     - 1.345 ns, 3.543 ns, 2.325 ns
     - 0.387 ns, 2.557 ns, 2.355 ns
   * - slew and capacitance
     - Liberty and SDC limits
     - met
     - met: worst slew 0.269 ns, capacitance 19.39 fF against 20.15 fF
   * - SRAM input slew at ss
     - 0.3 ns
     - 0.212 ns
     - 0.269 ns (``addr0[8]`` of SRAM 1, from a column channel ``buf_16``),
       0 of 342 over
   * - static IR drop
     - 3%
     - 0.41%
     - 0.35%
   * - DRC, LVS, antennas
     - none
     - none
     - none
   * - throughput and latencies
     - 4.87 Gb/s, 7 and 12 cycles
     - 4.975 Gb/s, 5 and 11.25
     - 4.975 Gb/s, 5 and 11.25
   * - power on the workload
     - at most 138.4 mW
     - 142.01 mW
     - 128.02 mW (SRAMs' Liberty power 11.96 mW)
   * - placed standard-cell area, without fill and taps
     - at most 617,057 um2
     - 607,986 um2
     - 611,194 um2
   * - synthesized cells
     - 54,000
     - 44,671
     - 45,105

The clock gating checks and the SRAM pins, read from release run 4's
timing tables by ``make gate-timing`` (worst of each group, in ns):

.. list-table::
   :header-rows: 1

   * - group
     - setup at ss
     - setup at tt
     - setup at ff
     - hold at ss
     - hold at tt
     - hold at ff
   * - SRAM port gate enables, functional mode
     - +0.347
     - +5.923
     - +8.197
     - +3.651
     - +1.906
     - +1.220
   * - lane gate enables, functional mode
     - +2.710
     - +7.079
     - +8.869
     - +2.506
     - +1.210
     - +0.737
   * - SRAM input pins, functional mode
     - +0.320
     - +6.020
     - +8.262
     - +1.447
     - +0.794
     - +0.513
   * - SRAM read data registers from ``dout1``, functional mode
     - +2.846
     - +4.072
     - +4.602
     - +6.792
     - +6.621
     - +6.534
   * - SRAM port gate enables, shift mode
     - +7.753
     - +9.825
     - +10.668
     - no check
     - no check
     - no check

In shift mode ``scan_en`` holds every gate open, so the enables have no
hold check there. No exception is set on a gate enable. On release run 3's
tables, which have no SRAM port gate, the report stops at its first table,
as it must.

The core tree read 2.975 to 3.348 ns at ss at global route, on estimates,
which is over the 3.2 ns target. Release run 3 had read 3.068 to 3.328 ns
there and 3.100 ns extracted, so routing went ahead, and the extracted tree
came out at 3.092 ns. The ECO's clock round left 108 router markers, which
the shift round's routing cleared.

Three figures miss, so release run 4 is not a release:

- Setup at ss, -0.380 ns. The worst path runs from the hit count queue's
  tail pointer of lane 7 to the load of its entry 20, through the entry
  decode (``nand4_1`` and ``nor2_1``) and two weak repeaters (a
  ``clkbuf_1`` and a ``buf_2``). The ECO's functional round had read it at
  -0.010 ns, because its slew and capacitance repairs had rebuffered nets of
  that path, which the round then timed from the wire load model (EST-0027),
  and its sizing stopped there. The extracted wires of its output put the
  path at -0.379 ns, and 71 endpoints missed in all.
- Clock pin slew at tt, 151.65 ps against 150 ps, on the 25 register bank
  pins of one core leaf (``clkbuf_core_leaf_14_11``). Its net was estimated
  at 390 um on the final sink places, and the tree stage had it under the
  new 380 um limit, so the wire limit alone does not bound a leaf's load.
  The same leaf gave 145.8 ps on the trial layout.
- Uplink output hold at ff, +0.070 ns against the +0.20 ns margin kept since
  release 1.2 (release run 3: +0.254 ns). It passes sign-off, but the
  margin is lost. The cause was not traced.

``signoff run --release`` was not run on this checkout, since the setup
and clock slew misses already fail it.

Setup round
-----------

Commit ``96769d5`` adds a fourth ECO round after the functional one. It
reads the functional round's extracted wires and only resizes for setup,
with the same 0.12 ns margin, and then repairs hold as the functional round
does, so every net that it times keeps its extracted wires.

The round was run on the working build of ``23a689a`` from its routed
database (the flow of ``96769d5`` reruns the four rounds on it). It found
130 endpoints under its 0.12 ns margin, resized 52 cells and added none,
and read the worst path at +0.003 ns on its own view when it stopped. The
extracted wires of its output, read by the ECO's report session, put the
same lane 7 queue entry paths at -0.184 ns (TNS -1.257 ns), against
-0.379 ns before the round. Resizing changes the input pins that the
extracted wires load, so the round's own view was still 0.19 ns too
optimistic. Hold stayed at +0.062 ns at ff, and the slew and capacitance
misses stayed at zero.

The round halves the miss but does not close it, and it leaves the margin
of +0.10 ns far off. The path is long in logic: the queue tail pointer feeds
an entry decode whose ``nand4_1`` and ``nor2_1`` each drive the five load
muxes of an entry, behind two repeaters, for about 10.7 ns of data path at
ss. Sizing alone on a routed layout does not recover that. A fix at the tree
or placement stage, or a registered entry select in the RTL, was not tried.
``make signoff`` on this working build (8 threads, beside CI) gave SIGNOFF
FAIL: 27 passed; slack (-0.184 ns at ss, 17 endpoints, 1.257 ns in all) and
clocks (the same leaf at 151.65 ps) failed, as the ECO's report had shown.
Its project checks were not read for this record.

Power
-----

``make budget`` on release run 4's build and sign-off output, against
release run 3's (the instance table's 127.95 mW plus nothing else; sign-off's
``power_mw`` is 128.02 mW):

.. list-table:: Power on the workload by group (mW)
   :header-rows: 1

   * - group
     - release 1.2 (release run 2)
     - release run 3
     - release run 4
   * - clock tree buffers and inverters
     - 23.3 with the delay buffers
     - 21.567
     - 22.088
   * - clock delay buffers
     -
     - 1.394
     - 1.478
   * - clock muxes and clock gates
     -
     - 0.322
     - 0.378
   * - register clock pins
     - 33.1
     - 33.046
     - 33.046
   * - registers without their clock pins, logic, repair and hold cells
     -
     - 28.167
     - 28.161
   * - SRAM input buffers, port buffers, tie cells and diodes
     -
     - 0.793
     - 0.867
   * - SRAMs, Liberty
     - 26.70
     - 26.563
     - 11.823
   * - SRAMs, ``macro_mw`` setting
     - 30.00
     - 30.000
     - 30.000
   * - leakage
     -
     - 0.107
     - 0.107
   * - total of the table (sign-off's ``power_mw``)
     - 145.73
     - 141.959 (142.01)
     - 127.948 (128.02)

.. list-table:: Cells and area (release run 4 from ``make budget``)
   :header-rows: 1

   * - figure
     - release 1.2 (release run 2)
     - release run 3
     - release run 4
   * - synthesized cells
     - 44,832
     - 44,671
     - 45,105
   * - placed standard cells without fill and taps
     - 56,550
     - 56,171
     - 55,728
   * - placed standard-cell area without fill and taps
     - 636,141 um2
     - 607,986 um2
     - 611,194 um2
   * - antenna diodes
     - 3,116
     - 5,335
     - 4,414
   * - shift-mode hold delay cells
     - 2,567
     - 63
     - 73

The gates cut the SRAMs' Liberty power by 14.74 mW, against 14.37 mW of net
saving on the estimate, and the clock network grew by 0.66 mW, most of it
the 18 more leaves of the 380 um limit and the gates' own branches. The
goal of 138.4 mW is met with 10.4 mW to spare. Release 1.2's groups are those
of the release 1.3 area and power record, where the tree cells and delay
buffers were counted together.

Not checked
-----------

- No release run of ``96769d5`` was made, and its working build's project
  checks were not read.
- The views were not written for a release 1.3 layout, and
  ``doc/integration.rst`` keeps release 1.2's figures.
- ``make shift-hold-need`` was not run on a release 1.3 layout of this
  flow.
- The register groups' load rates were not measured; their savings are
  upper bounds.
- ``buf_8`` SRAM input buffers were not run on this placement.
- The cause of the uplink output hold loss (+0.070 ns at ff) was not traced.
- CI (``.ci/run`` on a clean clone with ``CI=true`` and an empty ``HOME``)
  passed on ``4134143`` in 1,173 s, with the sign-off run of ``96769d5``
  on the machine at the same time.
