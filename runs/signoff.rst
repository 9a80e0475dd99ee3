Sign-off run 1: the first full pass
===================================

``make signoff`` ran on a clean clone of commit ``0ec7a28`` with commits up
to ``dd7638c`` taken in before each stage that they change (the ECO stage,
the final netlist names and the sign-off configuration), so the layout is
that of ``dd7638c``. It rebuilt the flow from synthesis to GDS in about 80
minutes on 8 threads (global route 28 minutes with its repair and antenna
rounds, detailed route 36 minutes with three antenna rounds), ran
``signoff run`` with every check in 33 minutes (DRC 22 of them), and then the
project's own checks. ``runs/signoff.csv`` holds the run's recorded figures.

The command gave SIGNOFF FAIL, with 23 checks passing and antenna, drc,
slack, clocks and electrical failing. Every miss stands in
``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - function: bench, coverage, mutants, gatesim
     - pass: 12 runs, 100% of lines and branches, 29 of 30 and 20 of 20
       mutants, every run on both netlists from three random starts and all ones
   * - logic: size, equiv, rtl, structure, crossings
     - pass: 45,074 synthesized cells, 6,993 crossings with a listed scheme
   * - layout: placement, macros, grid, routing, power, ir
     - pass: 47.8% utilization, no router marker, 146.1 mW on the workload,
       IR drop 7.5 mV (0.42%)
   * - antenna
     - fail: 2 nets over the met1 ratio (595.5 and 414.1 against 400)
   * - drc
     - fail: 2 npc.2 markers beside tie cells
   * - lvs
     - pass
   * - slack
     - fail: setup -0.396 ns at ss (7 endpoints into SRAM ``din0``), hold in
       shift mode -0.200 ns; hold in functional mode passes at every corner
       (worst +0.020 ns at ff)
   * - clocks
     - fail: uplink port skew 0.590 ns against 0.5, scan port skew 1.696
       against 1.2, clock pin slew 1,466 ps at typical on 73 pins
   * - electrical
     - fail: 717 slew and 60 capacitance misses at ss
   * - sdc, constrained, exceptions, corners, parasitics
     - pass

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Gray-bus report
     - pass: all 24 buses at both corners, write pointers at most 3.450 ns
       (lane 10, ss) against 6 ns, read pointers at most 2.363 ns against
       10 ns, spread at most 1.307 ns (lane 1 read, ss) against 1.5 ns
   * - clock report
     - fail: ``clk_core`` insertion 7.061 ns at ss against 3.5 ns, skew
       2.092 ns at ss and 0.739 ns at ff against 0.6 ns. Every ``rxclk``
       passes, at most 2.546 ns of insertion and 0.115 ns of skew
   * - floorplan and chain check, final database
     - fail: one logic cell (``_58920_``) in inner channel 1. The check
       first failed on its own reading of fill cells and port buffers, which
       was fixed after the run and run again on the same database
   * - scan shift simulation
     - pass: 8 chains (1,241 to 1,246 flops, 12 lockup latches), each
       returns its own stream
   * - four-state reset simulation
     - pass: 400 cycles after reset with every output known

Causes and next fixes
---------------------

The core tree is the main miss. Its latest sinks are SRAM read registers
that the tree builder hung on an upper net 1.6 mm long (the clock slew
miss), and the SRAM leaf buffers of the clock tree stage were fed from that
same kind of net. Feeding each SRAM leaf from the nearest leaf's own output
and splitting the core tree by region are the next changes. The shift-mode
hold misses are functional ``D`` paths between lane and core trees, which
the shift stage repaired at placement parasitics only. The npc.2 markers
come from the shift and global route stages, which legalize without the
tie cell's padding. The ECO stage reports the routed timing but makes no
repair, because its incremental reroute stopped with DRT-1010.
