Bhiwandi-ELC runs
=================

Every run below was made with ``make groute`` (or ``make place``) on the
commit named, on 8 threads. Slack is the setup slack of ``clk_core`` at the
slow corner (ss, 100 C, 1.60 V) with ideal clocks, 5% derates and the
specification's uncertainties. Every ``rxclk`` had more than 6 ns to spare
in every run. Hold is the worst hold slack over the corners, with ideal
clocks, so it says little before the clock trees exist. From layout 1 the
clocks are propagated through the built trees. Sign-off run 1 gives the
figures of ``signoff run``, with parasitics extracted by the sign-off
command.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
   * - placement 1
     - ``0d9dc77``
     - placement
     - -7.995
     - -5808.8
     - not read
     - not routed
     - not run
     - 2,325,525, 47%
   * - placement 2
     - ``a8c29ac``
     - placement (global route stopped, GRT-0029)
     - -0.200
     - -0.200
     - -0.251
     - not routed
     - not run
     - 2,320,570, 47%
   * - placement 3
     - ``a8c29ac`` with the placement fixes of ``058c431``
     - global route
     - -0.579
     - -1.716
     - -0.237
     - 0
     - not run
     - 47%
   * - placement 4
     - as 3, with the balanced CRC-16
     - global route
     - -1.038 (-1.318 at global route)
     - -11.399 (-37.122)
     - -0.213
     - 0
     - not run
     - 47%
   * - placement 5
     - ``058c431``
     - global route
     - -0.517 (-1.021 at global route)
     - -0.517 (-3.209)
     - -0.224
     - 0
     - not run
     - 46.9%
   * - placement 6
     - as 5, hard column blockage
     - placement
     - -1.036
     - -1.036
     - not read
     - not routed
     - not run
     - 47%
   * - placement 7
     - as 6, repair after the moves
     - global route
     - +0.721 (-0.046 at global route)
     - 0 (-0.163)
     - -0.201
     - 0
     - not run
     - 47%
   * - placement 8
     - ``c735d7d``
     - global route
     - +0.448 (-0.445 at global route)
     - 0 (-11.307)
     - -0.214
     - 0
     - not run
     - 2,316,868, 47%
   * - placement 9
     - ``dae924a`` (a clean clone, by ``.ci/run`` and ``make groute``)
     - global route
     - +0.448 (-0.496 at global route)
     - 0 (-12.104)
     - -0.214
     - 0
     - not run
     - 46.8%

   * - layouts 1 to 4
     - ``2834daf`` to ``5a1ef96``
     - global route (layout 3 also detailed route and GDS, as a trial)
     - +0.013 to +0.200 after tree repair
     - 0
     - -0.350 (layout 3, routed, OpenRCX)
     - 0
     - not run (layout 3 trial: 883 m3.6, 3 npc.2)
     - 47%
   * - sign-off run 1
     - ``dd7638c``
     - GDS, full sign-off
     - -0.396
     - -1.666
     - -0.200 (shift mode); functional +0.020
     - 0
     - 2 (npc.2)
     - 614,494, 47.8%

   * - clock trees 1 to 12
     - ``cb97a8a`` and the trials before it
     - clock tree (12 also global route)
     - +0.054 (tree 12, at global route)
     - 0
     - not read
     - 0
     - not run
     - 47%
   * - ECO 1
     - ``44c6b6a`` on the routed database of sign-off run 1
     - ECO
     - -0.064 (from -0.395)
     - -0.064
     - +0.001 (shift mode, ff)
     - 0
     - 0 router markers
     - 47.8%
   * - sign-off run 2
     - ``cb97a8a`` to detailed routing, ECO and sign-off of ``9e36117``
     - GDS, full sign-off
     - +0.018
     - 0
     - +0.019
     - 0
     - 0
     - 609,312, 47.7%
   * - clock trees 14 to 21
     - ``cb97a8a`` placement (14 to 19), ``93a2fe0`` placement (20, 21)
     - clock tree
     - not read
     - not read
     - not read
     - not routed
     - not run
     - not read
   * - routed trial 1 (tree 19)
     - ``895abf3`` on the placement of ``cb97a8a``
     - ECO (ECO stage's extraction)
     - -0.003
     - -0.003
     - +0.051
     - 0
     - 0 router markers
     - not read
   * - routed trial 2 (tree 19)
     - ``b86965c`` on the placement of ``cb97a8a``
     - ECO (ECO stage's extraction)
     - -3.314 (router markers left)
     - -3.314
     - +0.051
     - 0
     - 519 router markers
     - not read
   * - release candidate 1
     - ``93a2fe0``
     - GDS, full sign-off
     - +0.078
     - 0
     - +0.069
     - 0
     - 0
     - 637,187, 48.3%
   * - release run (release 1.0)
     - ``5cd7c6a``
     - GDS, full sign-off
     - +0.055
     - 0
     - -0.033 (uplink output hold, ff); registers +0.111
     - 0
     - 0
     - 638,594, 48.3%
   * - ECO trial on the release run's routed database
     - ``69a747b`` on the layout of ``5cd7c6a``
     - GDS, slack, electrical and clocks checks
     - +0.054
     - 0
     - +0.051 (uplink output hold, ff)
     - 0
     - 0 router markers
     - not read
   * - sign-off run 3
     - ``69a747b``
     - GDS, full sign-off: SIGNOFF PASS
     - +0.054
     - 0
     - +0.051 (uplink output hold, ff); registers +0.111
     - 0
     - 0
     - 639,024, 48.3%
   * - sign-off run 4 (sorted synthesis)
     - ``1e03f16``
     - GDS, full sign-off: SIGNOFF FAIL (electrical), clock report fail
     - +0.085
     - 0
     - +0.059
     - 0
     - 0
     - 635,896, 48.3%
   * - ECO trial on sign-off run 4's routed database
     - ``14e6f7c`` on the layout of ``1e03f16``
     - GDS, slack, electrical and clocks checks
     - +0.085
     - 0
     - +0.059
     - 0
     - 0 router markers
     - not read
   * - ECO trial on the release run's routed database, second ECO change
     - ``fe232ab`` on the layout of ``5cd7c6a``
     - GDS, slack, electrical and clocks checks
     - +0.054
     - 0
     - +0.051
     - 0
     - 0 router markers
     - not read
   * - sign-off run 5 (release 1.1)
     - ``fe232ab`` on sign-off run 3's routed database
     - GDS, full sign-off: SIGNOFF PASS
     - +0.054
     - 0
     - +0.051 (uplink output hold, ff); registers +0.111
     - 0
     - 0
     - 639,043, 48.3%
   * - clock tree 26, routed trial on sign-off run 4's stitched placement (sorted netlist)
     - flow of ``86c18b7``
     - GDS, timing and clocks checks: 8 passed
     - +0.080
     - 0
     - +0.053
     - 0
     - 0 router markers
     - not read
   * - clock tree 26, routed trial on sign-off run 3's stitched placement (45,078 cells)
     - flow of ``86c18b7``
     - GDS, timing and clocks checks: 8 passed
     - +0.019
     - 0
     - +0.052
     - 0
     - 0 router markers
     - not read
   * - sign-off run 6 attempt and its clean checkout (sorted netlist)
     - ``bd06e82``
     - detailed route stopped (GRT-0232 in the first antenna round)
     - not read
     - not read
     - not read
     - 0
     - not finished
     - not read
   * - netlist check (45,078 cells) on the release scripts
     - ``9af1090``
     - ECO clock round: placement check failed (DPL-0011)
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - not read
   * - release run 2 (release 1.2)
     - ``73c06c7``, moved to ``9af1090`` before the ECO stage and to ``4c620bf`` before the final stage
     - GDS, full sign-off: SIGNOFF PASS
     - +0.149
     - 0
     - +0.130 (registers, ss); removal +0.059 (ff); uplink output hold +0.242 (ff)
     - 0
     - 0
     - 636,141, 48.3%
   * - release candidate A (release 1.3)
     - ``af7ee39``
     - GDS; sign-off not read (build lost with its machine)
     - +0.092 (ECO report)
     - 0
     - +0.060 (functional, ff); +0.073 (shift, ff)
     - 0
     - 7 electrical misses on one net
     - not read
   * - release candidate B
     - ``2a6f53e``
     - global route (run ended with its machine)
     - -0.045 (global route)
     - -0.045
     - not read
     - 0
     - not reached
     - not read
   * - release candidate C
     - ``b75b47d``
     - GDS, sign-off: setup and one SRAM output capacitance failed
     - -0.245
     - -2.658
     - +0.063 (ECO report, ff)
     - 0
     - 0
     - not read
   * - release candidate D (working build)
     - ``ccef4a6``
     - GDS, sign-off: SIGNOFF OPEN (power goal); floorplan check and SRAM input slew failed
     - +0.137
     - 0
     - +0.064 (ff)
     - 0
     - 0
     - 607,947, 47.7%
   * - release run 3 (release 1.3)
     - ``fd7a757``
     - GDS, full sign-off: SIGNOFF OPEN (power goal); every project check passed
     - +0.124
     - 0
     - +0.065 (reset removal, ff); uplink output hold +0.254 (ff)
     - 0
     - 0
     - 607,986, 47.7%
   * - clock gating trial (working build)
     - ``8bdca4f``
     - GDS, full sign-off: SIGNOFF FAIL (clock pin slew 152.2 ps, 25 slew and 5 capacitance misses); power 127.84 mW
     - +0.118
     - 0
     - +0.059 (ff)
     - 0
     - 0
     - 614,323, 47.8%
   * - trial with ``buf_4`` SRAM inputs (working build)
     - ``8bdca4f`` and ``buf_4``
     - GDS, ECO report only: 0 slew and 1 capacitance miss
     - +0.125 (ECO report)
     - 0
     - +0.060 (ECO report, ff)
     - 0
     - 0
     - 611,041
   * - release run 4
     - ``23a689a``
     - GDS, full sign-off: SIGNOFF FAIL (setup, clock pin slew); power 128.02 mW; every project check passed
     - -0.380
     - -8.753
     - +0.061 (ff); uplink output hold +0.070 (ff)
     - 0
     - 0
     - 611,194, 47.8%
   * - trial of the mended RTL and outline (working build)
     - ``79cb190``
     - GDS, full sign-off with the earlier cases: bench and gate-level runs failed on the cases, setup and clock pin slew passed; power 133.88 mW
     - +0.149 (-0.196 at global route)
     - 0
     - +0.051 (ff); uplink output hold not read
     - 0
     - 0
     - 619,423 (sign-off's figure), 48.0%
   * - release run 5
     - ``05eca8e``
     - GDS, full sign-off: SIGNOFF FAIL only on the three pending rows; floorplan check failed (one read mux cell in inner channel 1)
     - +0.155
     - 0
     - +0.055 (reset removal, ff); uplink output hold +0.233 (ff)
     - 0
     - 0
     - 615,818, 47.9%
   * - release run 5 moved to ``944d702``
     - ``944d702``
     - stopped in the functional ECO round, after CI on the same commit failed its floorplan check on the stitched placement
     - -2.068 (functional round's input, the moved cell's path)
     - -2.086
     - not read
     - 0
     - not reached
     - not read
   * - release run 6 (release 1.3)
     - ``4db2d54``
     - GDS, full sign-off: SIGNOFF PASS; every project check passed; power 133.18 mW
     - +0.199
     - 0
     - +0.049 (shift, ff); uplink output hold +0.052 (ff)
     - 0
     - 0
     - 616,501, 47.9%
   * - release run 7 (release 1.4)
     - ``8772436``
     - GDS, full sign-off: SIGNOFF PASS; project check cell-area failed (617,432 um2 over 617,057.11), the others passed; power 133.66 mW
     - +0.025
     - 0
     - +0.053 (reset removal, ff); uplink output hold +0.266 (ff)
     - 0
     - 0
     - 617,432, 47.9%

Records:

- First synthesis and lane count (``sizing.rst``)
- Placement 1: three long paths in the RTL (``place-1.rst``)
- Placements 2 to 9: closing the trial netlist (``place-2.rst``)
- Layouts 1 to 4: scan chains and clock trees (``layout-1.rst``)
- Sign-off run 1: the first full pass (``signoff.rst``)
- Clock trees 1 to 21: the core clock tree (``clock-tree.rst``)
- ECO 1: repair on the routed database (``eco.rst``)
- Sign-off run 2: the designed core clock tree (``signoff-2.rst``)
- Release 1.0: the release run, release candidate 1 and the routed trials of clock tree 19 (``release-1.rst``)
- Sign-off runs 3 to 5: the last misses and a repeatable synthesis (``signoff-3.rst``)
- Clock trees 22 to 29: a tree balanced on its own layout (``clock-tree-2.rst``)
- Release 1.2: one netlist from every checkout, and a core tree balanced on its own layout (``release-2.rst``)
- Release 1.3: area and power recovery, the candidates and release run 3 (``release-3.rst``)
- Release 1.3: clock gating, the gate candidates, the trials and release run 4 (``release-4.rst``)
- Release 1.3: lane decoding, SRAM port clocking and outline, release runs 5 and 6 (``release-5.rst``)
- Release 1.4: hit framing and release run 7 (``release-6.rst``)
