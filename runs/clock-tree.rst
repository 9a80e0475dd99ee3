Clock trees 1 to 21: the core clock tree
=======================================

Sign-off run 1 measured the ``clk_core`` tree at 7.061 ns of insertion and
2.092 ns of skew at the slow corner, against 3.5 ns and 0.6 ns. Its clock
path to the latest register (``g_sram[1].u_sram.read_data[19]``) read:

.. code-block:: text

    18    0.343    1.469    1.038   13.513 ^ clk_core (in)
     2    0.241    0.624    1.078   14.591 ^ u_core_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_8)
     1    0.161    0.270    0.578   15.168 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     7    0.475    0.305    0.437   17.107 ^ clkbuf_5_31_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.024    0.118    1.750   18.857 ^ clkbuf_leaf_283_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

Three causes stood out. The tree builder had moved the core clock mux from
the pin to the middle of the die (1,510 um, 1,112 um), so the port drove
1.1 mm of wire, and antenna repair then hung 17 diodes on that net
(0.343 pF, 1.47 ns of slew). The SRAM leaf buffers were fed from the
nearest register leaf's input net, which put leaves 365 to 760 um away on
upper tree nets, and the 1.6 mm net of ``clkbuf_5_31`` gave its leaves
1.75 ns. Under all that, the builder's tree had seven buffer levels below
the mux, because its H-tree spanned the whole die to reach the merger and
SRAM registers in the east.

Each run below builds the core tree on the stitched placement of sign-off
run 1 (clock trees 1 to 11) or of the moved pin (clock tree 12), and reads
it with ``scripts/clock_levels.tcl`` at the slow corner on placement
parasitics. The figures are estimates. Clock tree 11 was also carried to
global routing.

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - latest register (ns)
     - mean (ns)
     - earliest (ns)
     - what the run showed
   * - 1
     - 15 regions by k-means, a tap at each region centre and leaves of
       40, four trunk buffers and a root, all ``clkbuf_16``
     - 5.343
     - 4.886
     - 3.708
     - every level loaded with 0.47 to 0.68 pF: the root 1.25 ns, each
       trunk 1.2 ns
   * - 2
     - levels built from the leaves up, fanouts 8, 6 and 4
     - 5.427
     - 4.886
     - 3.922
     - k-means groups of 1 to 21 nodes, nets of 0.01 to 0.84 pF
   * - 3
     - root and upper trunk as ``clkinv_16``, two inversions that cancel
     - 4.762
     - 4.223
     - 3.176
     - each inverting level 0.2 to 0.3 ns faster
   * - 4
     - groups of nearly equal size
     - 5.375
     - 3.421
     - 3.026
     - most registers at 3.4 ns, but two taps carrying SRAM leaves 500 to
       1,200 um away had 0.84 pF
   * - 5
     - SRAM leaves under the taps with the register leaves, groups split
       where the star of wires is too long
     - 5.100
     - 4.311
     - 3.438
     - the star length overstated dense leaves threefold: 570 leaves and
       10 upper trunk inverters on the root
   * - 6
     - net length taken as the larger of the half perimeter and
       0.8 sqrt(n A), leaves of 30 within 500 um
     - 4.766
     - 4.147
     - 3.339
     - the root drove 7 inverters across the die (1.23 ns)
   * - 7
     - splits at leaves and taps only
     - 4.491
     - 3.505
     - 3.025
     - the upper trunk grouped by equal size mixed the east with the west
   * - 8
     - upper trunk grouped by place alone
     - 4.393
     - 3.816
     - 3.024
     - the east branch (0.68 pF) 0.8 ns later than the lane band
   * - 9
     - east branches on a repeater beside the root
     - 4.536
     - 3.516
     - 2.928
     - the repeater drove 3.3 mm: the east now 0.7 ns late
   * - 10
     - an east root inverter beside the mux, in parallel with the root
     - 4.256
     - 3.618
     - 3.055
     - the gated branches the latest (gate 0.93 ns)
   * - 11
     - lane gates one level up on the upper trunk, leaves of 26, delay
       buffers ahead of taps more than 0.4 ns early
     - 3.886
     - 3.560
     - 3.265
     - at global route (``make clock-report``, estimated): 3.643 ns and
       0.603 ns at ss, 1.429 ns and 0.227 ns at ff; no overflow
   * - 12
     - ``clk_core`` pin below the middle of the lane band; taps
       (``clkinv_8``) and lower trunk (``clkinv_16``) inverting as well;
       the lane trees built by the tree builder alone; design repair after
       the tree; delay buffers ahead of taps more than 0.3 ns early
     - 3.444
     - 3.068
     - 2.871
     - clock report at the tree: 3.444 ns and 0.574 ns at ss, 1.516 ns and
       0.342 ns at ff, every ``rxclk`` within 2.926 ns and 0.091 ns. At
       global route: 3.280 ns and 0.609 ns at ss, 1.382 ns and 0.282 ns at
       ff, setup +0.054 ns after repair, no overflow

Clock tree 11 left each lane's reset synchronizers, which the tree builder
had been given apart from the lane's gated net, a nanosecond ahead of the
gated registers (``rxclk_0`` skew 1.050 ns at global route). Clock tree 12
builds the lane trees with the builder's own balancing and the core mux
parted from its net for the time, which brought every lane back under
0.1 ns of skew.

The delay buffers of clock tree 12 ahead of early taps left the skew at
the slow corner 0.009 ns over its limit at global route, with the latest
leaf at the read registers of ``g_sram[3]`` in the east and the earliest
in the lane band. The sign-off layout (clock tree 13, sign-off run 2, commit
``cb97a8a`` on 8 threads) pads every tap and gate to within 0.20 ns of the
latest leaf. Its 56 delay buffers gave, on estimated parasitics:

.. list-table::
   :header-rows: 1

   * - checkpoint
     - ``clk_core`` at ss
     - ``clk_core`` at ff
     - every ``rxclk`` at ss
   * - clock tree
     - 3.581 ns, skew 0.535 ns
     - 1.601 ns, skew 0.362 ns
     - at most 2.877 ns, skew at most 0.083 ns
   * - global route
     - 3.404 ns, skew 0.539 ns
     - 1.431 ns, skew 0.285 ns
     - at most 2.815 ns, skew at most 0.088 ns

The latest sinks at global route were lane 4's gated registers
(``u_aligned_sync.stage1_q``) at ss and ``g_sram[1].u_sram.read_data[0]``
at ff, and the earliest a register bank counter. The gated branches set the
insertion delay: a lane gate takes 0.8 to 0.9 ns at ss, about a lower trunk
inverter and a tap together.

The trunk nets carried twice the width and spacing on met3 and met4 up to
this layout. The detailed router left all 12 of them open, the net from the
core clock mux to the root among them, with min-area markers on met3 and
met4 (sign-off run 2, first ECO). The clock tree stage no longer assigns
the rule, and the ECO stage routes those nets again without it.

Clock trees 14 to 19: gate drivers and leaf balance
---------------------------------------------------

Sign-off run 2 read the ``clk_core`` tree at 3.492 ns and 0.741 ns at ss
on extracted parasitics. Its per-level report and a per-cell reading of
the same database gave two causes:

- Each lane gate (``sdlclkp_4``) drove its four to ten leaves over the
  lane itself, with antenna diodes on some of those nets: 0.50 to 0.87 ns
  of slew at its output, 0.83 to 1.07 ns through the gate and 0.50 to
  0.65 ns through its leaves. The gated registers were the latest sinks
  (``g_lane[4]`` at 3.492 ns).
- The SRAM clock pins were the earliest sinks (2.751 ns). Against the
  estimates on the global routes of the same run, the extracted SRAM
  leaves came out 0.15 to 0.18 ns earlier, the branches of the east root
  0.06 to 0.38 ns earlier, and the lane band 0.03 to 0.09 ns later.

Read on the routed database of sign-off run 2, placement estimates with
the clock wires taken as met4 followed the extracted leaf arrivals with a
standard deviation of 0.053 ns, against 0.089 ns with the stock met3
clock wires; the taps and gates, 0.070 ns against 0.126 ns. With met4
wires the SRAM leaves came out 0.11 ns earlier against the register leaves
than estimated.

Each tree below was built on the stitched placement of commit ``cb97a8a``
(unchanged since), 8 threads, and read at ss with
``scripts/clock_levels.tcl`` on placement estimates (met3 clock wires,
as in every earlier row). From tree 17 the balance itself is judged on
met4 estimates, and the last column also gives the leaf outputs that the
met4 estimates predict on extracted wires, by the offsets measured on
sign-off run 2 (register leaves +0.301 ns, gated leaves +0.367 ns, SRAM
leaves +0.194 ns).

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - latest register (ns)
     - mean (ns)
     - earliest (ns)
     - what the run showed
   * - 14
     - a ``clkbuf_16`` beside each lane gate drives its leaves; SRAM
       leaves get delay buffers of their own
     - 3.484
     - 3.229
     - 2.944
     - gated leaves 3.119 to 3.371 ns, no longer the latest; a tap on
       the north edge with three leaves 850 um apart the latest (its
       leaves 3.48 ns); leaves of one to five pins up to 0.54 ns early
   * - 15
     - taps split where their net would pass 600 um; delay buffers ahead
       of each early leaf
     - not read
     - not read
     - not read
     - latest leaf 3.281 ns; the leaf balance read no arrivals, because
       the timing graph was not brought up to date after the new buffers
   * - 16
     - the timing graph brought up to date before the leaf balance
     - 3.266
     - 3.041
     - 2.863
     - 83 leaf delay buffers; the balance band of 0.20 ns and the 0.28 ns
       buffer step leave 0.40 ns
   * - 17
     - balance judged on met4 clock wires, SRAM leaves judged 0.11 ns
       early
     - 3.284
     - 2.934
     - 2.740
     - predicted on extracted wires: leaf outputs 2.668 to 3.060 ns
       (0.392 ns)
   * - 18
     - leaves balanced to a band of 0.10 ns
     - not read
     - not read
     - not read
     - 197 leaf delay buffers; predicted 2.735 to 3.080 ns (0.345 ns).
       A leaf's delay buffer loads its tap less than the leaf did, so
       its neighbours came out earlier than read
   * - 19
     - leaves balanced in two rounds
     - 3.284
     - 3.009
     - 2.867
     - 197 and 23 leaf delay buffers; predicted 2.802 to 3.080 ns
       (0.278 ns)

Tree 19 was carried through detailed routing and the ECO stage (commit
``895abf3`` for the tree, ``41f3afb`` to ``895abf3`` for the flow after
it). On the extraction of the ECO stage's session of the routed database
(``make clock-report`` with ``ODB=build/flow/10_route.odb`` and the ECO's
parasitics):

.. list-table::
   :header-rows: 1

   * - checkpoint
     - ``clk_core`` at ss
     - ``clk_core`` at ff
     - every ``rxclk`` at ss
   * - global route, estimated
     - 3.203 ns, skew 0.516 ns
     - 1.412 ns, skew 0.348 ns
     - skew at most 0.109 ns
   * - detailed route, extracted
     - 3.275 ns, skew 0.517 ns
     - 1.286 ns, skew 0.265 ns
     - at most 2.514 ns, skew at most 0.096 ns

The extracted leaf outputs ran from 2.756 to 3.274 ns. Against the met4
estimates the register leaves came out 0.363 ns later on average (standard
deviation 0.057 ns), the gated leaves 0.306 ns (0.024 ns) and the SRAM
leaves 0.279 ns (0.112 ns). The latest sink is the clock pin of
``g_sram[1]``, whose leaf came out 0.60 ns later than its estimate: its
tap hangs on a lower trunk net of 1.2 mm and an east root net of 3.1 mm,
the nets whose estimates err most. Without it the leaves span 0.40 ns. The
earliest leaves are at the south-east taps and in the gated lanes 9 to 11.
The skew meets its limit with 0.08 ns to spare; the balance is still an
estimate, and the figures of the release run are those of sign-off.

Clock trees 20 and 21: repeaters on the east root
-------------------------------------------------

The first release candidate (commit ``93a2fe0``, clock tree 19's scripts
on a placement of its own) read ``clk_core`` at 3.558 ns and 0.727 ns at
ss on the ECO stage's extraction, with ``u_merger.framer.up_data[56]`` in
the east the latest sink. The east root inverter drove four upper trunk
inverters 1.9 to 3.5 mm away on one net: their inputs switched 0.4 to
0.7 ns after the root with up to 1.54 ns of slew, which the met4 estimates
of the balance did not show. Trees 20 and 21 put ``clkbuf_16`` repeaters on
those branches. Both were built on the stitched placement of that
candidate and read as trees 17 to 19; the prediction uses the offsets
measured on the routed trial of tree 19 (register leaves +0.363 ns, gated
leaves +0.306 ns, SRAM leaves +0.279 ns).

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - latest register (ns)
     - mean (ns)
     - earliest (ns)
     - what the run showed
   * - 20
     - a repeater every 1,200 um of each east branch (7 repeaters)
     - not read
     - not read
     - not read
     - east trunk inputs at 1.74 to 2.29 ns with 0.07 to 0.08 ns of slew
       on met4 estimates; the latest leaf 0.30 ns later than without
       repeaters, so the balance took the whole tree later: predicted
       3.230 to 3.525 ns, over the 3.5 ns insertion limit
   * - 21
     - a repeater every 1,800 um (3 repeaters)
     - 3.516
     - 3.211
     - 3.031
     - predicted 3.024 to 3.325 ns (0.301 ns)

The release run (run record Release 1.0) built tree 21's scripts on a
placement of its own, which differed from the candidate's (its synthesized
netlist had 45,078 cells against 45,074): 2 east repeaters and 489 delay
buffers. On sign-off's extraction it read 3.442 ns and 0.500 ns at ss and
1.298 ns and 0.173 ns at ff, within the limits.
