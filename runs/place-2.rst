Placements 2 to 9: closing the trial netlist
============================================

After the RTL fixes of placement 1, each run found one cause, and each fix
went into the next run. Slack is that of ``clk_core`` at the slow corner
with ideal clocks, 5% derates and the specification's uncertainties. Up to
run 6 the report gave a clock with no failing endpoint the slack of a path
that ends at that clock, not its worst one, so the ``rxclk`` figures of
those runs (above 12 ns) are not worst slacks. From run 7 the report takes
the worst slack over every endpoint of each clock.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS
     - global route WNS
     - worst path or fault
   * - 2
     - RTL fixes of placement 1
     - -0.200 ns
     - stopped (GRT-0029)
     - ``repair_design`` used ``sky130_fd_sc_hd__probe_p_8``, whose output is
       on met5, and 73 pins on the ``scan_mode`` net had 5.3 ns of slew
   * - 3
     - probe and low-power cells kept out of repair, scan nets freed from
       case analysis while ``repair_design`` runs
     - -0.579 ns
     - not reported (a fault in the report loop)
     - ``up_data`` through a 14-level chain of ``xnor3`` cells into the
       CRC-16 register
   * - 4
     - each CRC-16 bit one balanced XOR tree
     - -1.038 ns
     - -1.318 ns
     - the window distance adders, mapped as ripple chains of ``maj3``
       cells of about 0.9 ns a bit
   * - 5
     - carry chains mapped to Sklansky prefix adders
     - -0.517 ns
     - -1.021 ns
     - descriptor queue count into the packet rules; six quad-select cells
       left in the channels
   * - 6
     - hard blockage over the column channel, taps under it removed
     - -1.036 ns
     - not run
     - a quad-select cell moved out of a channel after repair, driving a
       long wire unbuffered (5.1 ns)
   * - 7
     - ``repair_design`` and ``repair_timing`` (0.3 ns margin) again after
       the moves
     - +0.721 ns
     - -0.046 ns (8 endpoints)
     - a probe cell (``sky130_fd_sc_hd__probec_p_8``) used as a repeater in
       an inner channel, which the floorplan check caught, since the
       exclusion pattern covered only ``probe_*``
   * - 8
     - every probe cell kept out of synthesis and repair
     - +0.448 ns
     - -0.445 ns (66 endpoints)
     - at placement the merger's lane-select loop into ``read_pointer``; at
       global route the writer's packet map and queue count into the close
       and start logic; the early sign-off run failed the tap rule, since
       8% of the rows under the column channel had lost their taps
   * - 9
     - the rows under the column channel cut away (``dae924a``, a clean
       clone, by ``.ci/run`` and ``make groute``)
     - +0.448 ns
     - -0.496 ns (63 endpoints)
     - as run 8; the early sign-off run passes every check that it runs

Run 4 shows that the balanced CRC-16 tree alone did not help: with the CRC
path gone, the placement of that run put the lane writers further from the
crossing counter, and the ripple adders of the window check became the worst
path. Runs 2 and 5 differ only in synthesis settings and small RTL changes,
so the spread between them (0.3 ns) is about the noise of one placement.

The channel blockages are soft, so that repeaters can stand in them, and
the global placer still leaves a few cells there. The placement script moves
every logic cell out of a soft channel to its nearest free side and
legalizes again, up to four rounds. The SRAM wrappers' read registers are
left beside their macros. The column channel lies between macros along its
whole length, so a cell in it had no short way out; from run 6 it is a hard
blockage.

Global routing of runs 3 to 9 found no overflow on any layer, with about
18% of the routing resources used (``pictures/congestion.png``, drawn from run 8, whose placement slacks equal run 9).

Not run: clock trees, detailed routing, DRC, and hold with real clocks. The
SRAM paths rest on the macro's typical-only Liberty with a 10% derate, so
their figures are estimates.

Run 9 is the trial netlist of commit ``dae924a``. It gave the same placement slacks as run 8,
and its figures at the slow corner are:

::

   place: clk_core   WNS    0.448 ns  TNS      0.000 ns  0 failing endpoints
   place: rxclk_0    WNS    7.015 ns  TNS      0.000 ns  0 failing endpoints
   groute: clk_core   WNS   -0.496 ns  TNS    -12.104 ns  63 failing endpoints
   Total          2052235        374412           18.24%             0 /  0 /  0

.. list-table:: Run 9
   :header-rows: 1

   * - item
     - figure
   * - synthesized cells
     - 44,886
   * - die, core
     - 2,836.36 x 1,781.60 um, 2,816.12 x 1,759.84 um
   * - utilization
     - 44.9% at floorplan, 46.8% placed
   * - ``clk_core`` setup WNS, placement / global route
     - +0.448 ns / -0.496 ns
   * - worst ``rxclk`` setup WNS, placement / global route
     - +6.563 ns / +6.256 ns
   * - hold, ideal clocks
     - -0.214 ns; at ``rxdata`` +1.02 ns or more on every lane
   * - global-route overflow
     - 0 on every layer, 18.2% of the resources used
   * - read address at ``addr1[8]`` of ``g_sram[4]`` (south edge)
     - arrives at 2.66 ns, 9.34 ns of slack

The lane-select loop (``u_merger.read_pointer``) is the worst ``clk_core``
endpoint at placement, which is where design review R8 expected it. The
read address fan-out to the south-edge ``addr1[8:7]`` pins has more than
9 ns to spare.
