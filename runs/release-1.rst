Release 1.0: the release run
============================

The release run is ``make signoff`` on a clean clone of commit ``5cd7c6a``
at ``/work/release3``, beside the working checkout, with ``build`` a link
to an empty scratch folder and 8 threads. It built the layout from
synthesis to GDS in 73 minutes (placement 9, clock tree 3, global route 5
with the shift-mode hold repair 1.5, detailed route 33 with two antenna
rounds, ECO 11), then ran ``signoff run`` with every check and
``--record`` (22 minutes, most of it DRC) and the project's own checks.
``make views -j3`` then built and loaded every hand-off view from the same
layout. Release 1.0 is commit ``5cd7c6a`` plus commits that change only the
documents, the run records, the pictures and ``signoff/pending``; no flow
file, constraint or RTL file changed after ``5cd7c6a``.

The lock check passed (0 of 1 locked files missing or changed). The block
is not signed off: the run ended SIGNOFF FAIL on the uplink output hold at
the fast corner (0.033 ns short) and on three electrical pins (two slews
0.014 ns and one capacitance 0.01 fF over their limits). Every project
check passed.

ECO on the routed database
--------------------------

Figures of the ECO stage's own extraction (kit rules per corner).

.. list-table::
   :header-rows: 1

   * - figure
     - ``10_route.odb``
     - ``11_eco.odb``
   * - functional setup worst and TNS, ss
     - -0.617 ns, -1.705 ns
     - +0.055 ns, 0
   * - functional hold worst, ss, tt, ff
     - +0.110, +0.097, -0.038 ns
     - +0.112, +0.100, +0.049 ns
   * - shift hold worst, ss, tt, ff
     - not read
     - +0.776, +0.346, +0.158 ns
   * - slew and capacitance misses, ss
     - 152 and 16
     - 2 and 0
   * - router markers, antenna nets
     - 0 and 0
     - 0 and 0

The round added 27 cells, resized 23, moved 1, kept 57,512 in place and
routed 253 nets again, with one antenna round. The worst setup path before
it ran from the lane writers' flag maps into ``quiet``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - function: bench, coverage, mutants, gatesim
     - pass: 12 runs, 100% of lines and branches, 29 of 30 and 20 of 20
       mutants, 24 of 24 gate simulations
   * - logic: size, equiv, rtl, structure, crossings
     - pass: 45,078 synthesized cells
   * - layout: placement, macros, grid, routing, power, ir
     - pass: 57,645 placed cells, 48.3% utilization, no router marker,
       147.7 mW on the workload, IR drop 7.6 mV (0.42%)
   * - antenna, drc, lvs
     - pass
   * - slack
     - fail: uplink output hold -0.033 ns at ff, 25 of 66 outputs (worst
       ``up_data[52]``, 0.489 ns in all); met at ss (+0.950 ns) and tt
       (+0.242 ns). Setup +0.055 ns at ss; hold between registers
       +0.111 ns (ss), +0.367 ns (tt), +0.203 ns (ff), shift mode +0.156 ns
   * - clocks
     - pass: uplink port registers within 0.065 ns of their mean, clock pin
       slew 145 ps at typical
   * - electrical
     - fail: slew 1.514 ns against 1.5 ns at ss on ``_59118_/Y`` and
       ``_59119_/A`` (one net), capacitance 20.16 fF against 20.15 fF on
       ``_67173_/Y``
   * - sdc, constrained, exceptions, corners, parasitics, goals
     - pass, the die area goal at 5,053,259 um2

The run read the pending list of commit ``5cd7c6a``, whose rows (sign-off
run 2) no longer matched the misses, so its verdict is FAIL.
``signoff/pending`` now lists the three misses above with their figures.
A second ``signoff run`` on the same layout, in the same clone moved to
commit ``8c11850`` (which changes only that list and documents), with
``-j 12`` and its own ``--out`` and without ``--record``, gave:

.. code-block:: text

    OPEN  electrical   15 of 19 items passed, 117 s
    OPEN  slack        44 of 45 items passed, 120 s
    SIGNOFF OPEN elc_top (not signed off): 28 passed; open: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Gray-bus report
     - pass, 48 of 48: write pointers at most 2.340 ns against 6 ns, read
       pointers at most 3.599 ns against 10 ns, spread at most 1.399 ns
       against 1.5 ns
   * - clock report
     - pass: ``clk_core`` 3.442 ns and skew 0.500 ns at ss (limits 3.5 and
       0.6 ns), 1.298 ns and 0.173 ns at ff; latest sink
       ``u_register_bank.gen_lane[3].counter[19]``, earliest
       ``g_sram[5].u_sram.read_data[25]``. Every ``rxclk`` within 2.514 ns
       and 0.095 ns
   * - clock tree levels
     - mux 0.622 ns, root 1.285 ns, east root 1.202 ns and its 2 repeaters
       1.907 to 1.927 ns, upper trunk 1.411 to 2.034 ns, lower trunk
       1.737 to 2.518 ns, gates 2.160 to 2.458 ns and their drivers 2.580
       to 2.844 ns, taps 2.344 to 2.861 ns, leaves 2.942 to 3.431 ns,
       SRAM clock pins 3.081 to 3.413 ns (ss, 489 delay buffers)
   * - SRAM input slew report
     - judges nothing: clock pins 0.069 to 0.090 ns from the ``clkbuf_16``
       beside each pin, data and address pins up to 1.434 ns
       (``g_sram[2]`` ``addr0[4]``), against the view's 0.04 ns. The
       waiver of the 0.04 ns in the sign-off configuration cites the
       figures of sign-off run 2 (0.073 to 0.087 ns)
   * - floorplan and chain check, final database
     - pass: no logic cell in a channel, every chain begins and ends on the
       core tree
   * - scan shift simulation
     - pass: 8 chains of 1,241 to 1,246 flip-flops, each returns its own
       stream
   * - four-state reset simulation
     - pass: 400 cycles after reset with every output known

Views
-----

``make views`` built every view of the release layout and loaded it: the
GDS and abstract LEF in KLayout and OpenROAD, the netlists, SPEF, timing
models and hand-off SDC of each corner and mode in OpenSTA, each checked
against the pin order file. The timing models read ``rxdata`` up to 0.26 ns
(ss), 0.13 ns (tt) and 0.09 ns (ff) better than flat timing, and the
outputs within 0.001 ns. ``make views-fails`` on the same views passed:
the layout and LEF checks both failed the LEF without ``up_sof``, as they
must.

Causes and next steps
---------------------

- Uplink output hold at ff: the east branches now have repeaters (clock
  tree 21), which brought the uplink registers near the mean clock arrival
  (port skew 0.065 ns against 0.590 ns in sign-off run 1) and left their
  outputs 0.033 ns short of the serializer's hold at ff. No stage repairs
  the output hold against the mean-based budget; the ECO's hold repair
  meets the register-to-register hold only. Next: hold repair on the
  uplink outputs in the ECO stage, with the budget read from the built
  tree.
- The two slews and the capacitance are within 1% of their limits after
  the ECO's own view, which read the same pins just inside them.
- The synthesized netlists of two clean runs of the same synthesis inputs
  differed (45,074 cells in release candidate 1, 45,078 here), so the flow
  does not repeat exactly from synthesis; the cause was not found.
Release candidate 1 (commit ``93a2fe0``)
----------------------------------------

``make signoff`` on a clean clone of commit ``93a2fe0`` beside the working
checkout, 8 threads, built the layout of clock tree 19's scripts on a
placement of its own, with the SRAM input drivers and long-net repeaters
strengthened on the global routes and the ECO repairing to the limits. The
ECO stage took setup at ss from -0.124 ns to +0.077 ns and the slew and
capacitance misses from 177 and 12 to 2 and 1, with no router marker.

``signoff run`` gave SIGNOFF FAIL with 27 checks passing:

- clocks: port skew of the uplink registers 0.5002 ns against 0.5 ns
  (``u_merger.framer.up_data[56]`` at 3.395 ns, mean 2.895 ns), and clock
  pin slew 154.78 ps at tt against 150 ps on 26 of 9,978 pins (worst
  ``g_lane[4].u_lane.u_writer.queue_entry_q[16][1]``).
- electrical: slew 1.55 and 1.538 ns at the inputs of the east upper trunk
  inverters ``clkinv_core_trunk_1_0`` and ``_4``, and 51.51 fF on
  ``g_sram[2]`` ``dout1[3]`` against its 27.56 fF.
- setup +0.078 ns and hold +0.069 ns; power 146.6 mW, IR drop 7.5 mV
  (0.42%); antenna, DRC and LVS pass.

The clock report failed: ``clk_core`` 3.565 ns and 0.737 ns at ss (1.431 ns
and 0.403 ns at ff), every ``rxclk`` within 2.568 ns and 0.094 ns. The
Gray-bus report, the floorplan check, the scan shift and the reset
simulations passed. The late east branches (run record Clock trees 1 to
21, trees 20 and 21) led to the release run's tree.
Routed trials of clock tree 19
------------------------------

Two trials carried clock tree 19 (run record Clock trees 1 to 19) through
detailed routing and the ECO stage, on the stitched placement of commit
``cb97a8a`` in a scratch build, 8 threads. Figures are those of the ECO
stage's own extraction (kit rules per corner), at ss unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1 before ECO
     - trial 1 after ECO
     - trial 2 before ECO
     - trial 2 after ECO
   * - flow
     - commit ``895abf3``
     -
     - commit ``b86965c``: SRAM input drivers and long-net repeaters
       strengthened on the global routes, ECO repair 10% inside the slew
       and capacitance limits
     -
   * - functional setup worst, TNS
     - -0.506 ns, -0.798 ns
     - -0.003 ns, -0.003 ns
     - -0.192 ns, -2.570 ns
     - -3.314 ns (router markers left)
   * - functional hold worst, ss, tt, ff
     - +0.104, +0.094, -0.019 ns
     - +0.106, +0.097, +0.051 ns
     - +0.105, +0.096, -0.013 ns
     - +0.100, +0.098, +0.051 ns
   * - shift hold worst, ss, tt, ff
     - not read
     - +0.787, +0.363, +0.202 ns
     - not read
     - +0.775, +0.368, +0.203 ns
   * - slew and capacitance misses
     - 199 and 20
     - 30 and 2
     - 94 and 15
     - 14 and 2
   * - router markers
     - 0
     - 0
     - 0
     - 519 (453 shorts, 66 spacing)

Trial 1 read ``clk_core`` at 3.275 ns and 0.517 ns at ss and 1.286 ns and
0.265 ns at ff on its routed database (run record Clock trees 1 to 19). Its
setup miss after the ECO was the path from the lane writers' flag maps into
``quiet``, launched 3.050 ns and captured 2.641 ns after the clock edge
(early clock), through four ``buf_2`` repeaters on long nets that took
3.0 ns together. Of its 30 slew misses, 28 were within 0.02 ns of the
1.5 ns limit; ``g_sram[0]`` ``din0[24]`` (1.58 ns) was driven straight by a
register over 515 um.

Trial 2 strengthened 129 SRAM input drivers to ``buf_8``, put 7 ``buf_8``
beside other drivers and made 430 long-net repeaters ``buf_4`` on the
global routes. Before its ECO the setup miss was 0.3 ns smaller and the
electrical misses half as many. Its ECO repaired to 10% inside the slew
and capacitance limits, which also buffered SRAM read data nets beside the
macro pins; the detailed router left 453 shorts and 66 spacing markers
there, mostly between those nets (``g_sram[0].u_sram.read_data``). The ECO
stage therefore repairs to the limits again (commit ``7dafdda``), as it did
in trial 1.
