Sign-off runs 3 to 5: the last misses and a repeatable synthesis
================================================================

The release run (run record Release 1.0) ended on three misses: the uplink
output hold at the fast corner (-0.033 ns on 25 of 66 outputs), two pins of
one net at a slew of 1.514 ns against 1.5 ns, and one pin at 20.16 fF
against 20.15 fF, all at the slow corner but the hold. This record gives
their causes, the ECO trial that closed them on the release run's routed
database, sign-off run 3 (a clean checkout with the new ECO stage), the
cause of the synthesis that did not repeat, sign-off run 4 (a clean
checkout with a repeatable synthesis, whose new netlist's core tree missed
its skew), the second ECO change that run 4 called for, and sign-off run 5
(the release netlist's layout with that ECO stage).

ECO trial on the release run's routed database
----------------------------------------------

Cause of the output hold miss. The uplink budgets count from the register
nearest the mean arrival of ``clk_core`` (``at_mean_arrival`` of the
sign-off command's SDC helper), and that register is chosen when the
constraints are read. The ECO stage read the constraints first and the
SPEF after, so the register was chosen on unextracted wires. Its view of
the fast-corner hold of the uplink outputs was then 0.08 ns better than
sign-off's, which reads the SPEF first: the ECO reported +0.049 ns after
its repair where sign-off found -0.033 ns, and so repaired nothing there.
A session on the release layout that read the three corners' SPEF first
and the constraints after read ``up_data[52]`` at -0.034 ns at ff, as
sign-off did.

Cause of the slew and capacitance misses. The ECO's repair judges nets on
its own estimate of the wires of the incremental global route. The
extracted wires put ``_59118_/Y`` (an ``a222oi_1``, which has no larger
size, 77 um from the ``inv_2`` that it drives) at 1.514 ns and the
``nor4_1`` ``_67173_/Y`` at 20.16 fF, both of which the repair's view read
just inside the limits.

Changes to the ECO stage (commit ``69a747b``):

- The SPEF of every corner is read before the constraints.
- Before the incremental global route, every net whose worst pin comes
  within 3% of a slew or capacitance limit on the extracted wires at ss is
  listed. After the general repair, each listed net gets a repair of its
  own with a 15% margin. Clock nets, held nets and nets that a macro drives
  are left out and named in the log. A report that yields no line stops
  the stage (seen once, when the report command's body was run outside the
  procedure and printed nothing).

The trial ran the ECO stage, fill and GDS of commit ``69a747b`` on a copy
of the release run's build folder (the stages up to detailed routing were
not run again, since their inputs were unchanged), 4 threads. Figures of
the ECO stage's own extraction (kit rules per corner):

.. list-table::
   :header-rows: 1

   * - figure
     - ``10_route.odb``
     - release run's ``11_eco.odb``
     - trial's ``11_eco.odb``
   * - functional setup worst, ss
     - -0.617 ns
     - +0.055 ns
     - +0.054 ns
   * - functional hold worst, ss, tt, ff
     - +0.110, +0.097, -0.121 ns (TNS -1.871 ns at ff, SPEF read first)
     - +0.112, +0.100, +0.049 ns (constraints read first)
     - +0.112, +0.100, +0.051 ns
   * - shift hold worst, ss, tt, ff
     - not read
     - +0.776, +0.346, +0.158 ns
     - +0.776, +0.346, +0.158 ns
   * - slew and capacitance misses, ss
     - 152 and 16
     - 2 and 0
     - 0 and 0
   * - router markers, antenna nets
     - 0 and 0
     - 0 and 0
     - 0 and 0

The trial listed 29 nets near a limit (worst ``g_sram[3].u_sram.read_data[13]``
at 1.285 of its capacitance limit before any repair, the release run's
three pins among them, none left out), found 8 of them still over the 15%
margin after the general repair (each a slew on the repair's view), and inserted 1 buffer and resized 7 cells
for them. Hold repair inserted 64 delay cells (24 in the release run). The
round added 68 cells, resized 30, moved 1 and routed 332 nets again, with
one antenna round.

``signoff run --only slack,electrical,clocks`` on the trial layout, with its
own ``--out`` and 8 jobs, and the release pending list:

.. code-block:: text

    FAIL  slack        45 of 46 items passed, 108 s
            fail pending/output_hold/func/ff_n40C_1v95: nothing fails under the pending row ...: remove the row
    FAIL  electrical   19 of 21 items passed, 108 s
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
            fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
    PASS  clocks       46 of 46 items passed, 279 s
    figures: period_ns=12.475 setup_slack_ns=0.053792 hold_slack_ns=0.051477

Every item passed; the three failures are the pending rows with nothing
under them, and the rows were removed from ``signoff/pending``.

Sign-off run 3
--------------

``make signoff`` on a clean clone of commit ``69a747b`` at
``/work/release4``, beside the working checkout, with ``build`` a link to an
empty scratch folder and 8 threads. Its synthesis gave the release run's
netlist (45,078 cells, the same checksum), and every stage repeated the
release run: the logs of placement, stitching, clock trees, shift-mode
repair and global route had no other line, the ECO stage's log equalled
the trial's, and its final DEF had the trial's checksum. The layout took 63
minutes (detailed route 29), ``signoff run`` with every check and
``--record`` 21 minutes, then the project's own checks.

.. code-block:: text

    PASS  slack        45 of 45 items passed, 179 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  clocks       46 of 46 items passed, 399 s
    PASS  lvs          10 of 10 items passed, 752 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS elc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(every other check passed as well; ``record`` wrote 16 figures to
``runs/signoff.csv`` and compares none). The lock check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - sign-off run 3
   * - uplink output hold, ss, tt, ff
     - +0.950, +0.242, -0.033 ns
     - +1.277, +0.384, +0.051 ns (worst ``up_data[6]``)
   * - uplink output setup at ss
     - not read
     - +3.899 ns (``up_data[17]``)
   * - setup at ss, hold between registers (functional ss, ff; shift ff)
     - +0.055; +0.111, +0.203; +0.156 ns
     - +0.054; +0.111, +0.203; +0.156 ns
   * - worst slew and capacitance at ss
     - 1.514 ns (``_59118_/Y``), 20.16 fF against 20.15 fF
     - 1.434 ns at ``g_sram[2]`` ``addr0[4]``; no pin over its capacitance
       limit (``_57067_/Y`` 13.01 fF against 13.74 fF)
   * - port skew, clock pin slew at tt
     - 0.065 ns, 145 ps
     - 0.065 ns (``scan_clk``; uplink 0.046 ns), 145 ps
   * - placed cells, utilization, cell area
     - 57,645, 48.3%, 638,594 um2
     - 57,687, 48.3%, 639,024 um2
   * - power, IR drop
     - 147.7 mW, 7.6 mV (0.42%)
     - 147.8 mW, 7.6 mV (0.42%)

The project's own checks all passed, with the release run's figures to
within 0.001 ns: the Gray-bus report (48 of 48; write pointers at most
2.340 ns, read at most 3.599 ns, spread at most 1.399 ns), the clock report
(``clk_core`` 3.442 ns and skew 0.500 ns at ss, 1.298 ns and 0.173 ns at ff;
every ``rxclk`` within 2.514 ns and 0.095 ns), the clock tree level report,
the SRAM input slew report (clock pins 0.069 to 0.090 ns), the floorplan
and chain check, the scan shift simulation (8 chains) and the four-state
reset simulation.

Synthesis repeatability
-----------------------

Two clean runs of the same synthesis inputs had given 45,074 and 45,078
cells (release candidate 1 and the release run). Synthesis was run again
and again from one scratch clone, one run after the other, each from an
empty netlist stamp, and the netlists compared by checksum. ABC's input was
kept (``abc -nocleanup``) in the runs that name it, and the design was
written after each step in one set of runs.

.. list-table::
   :header-rows: 1

   * - synthesis script
     - runs
     - netlists
   * - as in the release run
     - 7 (serial; 3 of them while an ECO stage ran beside them)
     - 45,078 cells 5 times, 45,074 twice; ABC's input differed between the two
   * - ``read_slang --threads 1``
     - 4
     - 45,111 cells 3 times, 44,918 once
   * - ``YOSYS_MAX_THREADS=1``
     - 5
     - 45,074 cells 3 times, 45,078 twice
   * - front end only (``read_slang``, ``hierarchy``), design written
     - 6
     - the same design 6 times
   * - design written after each step
     - 5
     - the same design after the coarse and fine steps, the adder map and
       the second fine step in all 5; another one after ``splitnets`` and
       the renaming in each of the 5 (the split wires in another order)
   * - ``sort`` after ``hierarchy``
     - 5
     - 44,787 cells 3 times, 44,619 twice
   * - ``sort`` after each ``splitnets`` (commit ``1e03f16``)
     - 13 with ABC's input kept, then 3 with the committed script
     - 44,832 cells all 16 times, one checksum

ABC mapped one input to one output every time (outputs of equal input
differed only in their date line). The cause lies in the order of the
objects that ``splitnets`` and the renaming leave, not in threads.
Commit ``1e03f16`` sorted the design by name after each ``splitnets``.
The netlist changes with it (44,832 cells against 45,078), so the layout
of sign-off run 4 is new. Sixteen equal runs do not prove that no other
step varies; the clean checkout of sign-off run 4 gave the same checksum
once more.

Sign-off run 4
--------------

``make signoff`` on a clean clone of commit ``1e03f16`` at
``/work/release5``, beside the working checkout, 8 threads, with the
sorted synthesis and the first ECO change. Layout 68 minutes (placement
15, detailed route 27), then ``signoff run`` with every check and
``--record`` and the own checks.

.. code-block:: text

    FAIL  electrical   15 of 19 items passed, 179 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst ANTENNA_4306/DIODE 2.265 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire15156/X 124.2 fF (at most 81.49)
            (and the same two in shift mode)
    SIGNOFF FAIL elc_top (not signed off): 28 passed; failed: electrical; ...

Every other check passed: setup +0.085 ns at ss, uplink output hold
+0.068 ns at ff (``up_data[52]``), hold between registers +0.135 ns (ss)
and +0.213 ns (ff), shift hold +0.185 ns, port skew 0.112 ns, clock pin
slew 145.8 ps, 57,513 placed cells (48.3%), 146.9 mW, IR drop 7.5 mV
(0.42%). Of the own checks, the Gray-bus report (48 of 48), the clock tree
level and SRAM input slew reports, the floorplan check and both
simulations passed, and the clock report failed:

.. code-block:: text

    clk_core  ss_100C_1v60   8466   2.577   3.222   2.850   3.562   3.500   0.712   0.600  fail
    clk_core  ff_n40C_1v95   8466   0.985   1.290   1.089   1.426   3.500   0.337   0.600  pass
    FAIL clk_core at ss_100C_1v60: insertion 3.562 ns over 3.500 ns
    FAIL clk_core at ss_100C_1v60: skew 0.712 ns over 0.600 ns

The latest sink is the SRAM clock pin ``g_sram[1]`` ``clk1`` (3.562 ns at
ss, on its own SRAM leaf), the latest register 3.463 ns, and the earliest
sink ``g_sram[0].u_sram.read_data[9]`` (2.850 ns). The tree's balance rests
on estimates calibrated on the release netlist's layouts (run record Clock
trees 1 to 21), and the new netlist's placement moved the sinks. A new
calibration needs routed runs that this round did not have, so commit
``94b16dc`` takes the sorted synthesis out again. The synthesis stays as in
the release run and does not repeat exactly (listed in the README).

Cause of the electrical miss. One scan net, from the hold buffer
``hold12812`` (buf_4) at x = 1,130 um to the ``SCD`` pin of
``g_sram[1].u_sram.read_data[2]`` at x = 2,144 um, came out of detailed
routing at 2.92 ns with antenna diodes along it. The ECO listed it, but
its general repair split it with a ``clkbuf_1`` (``wire15156``) that then
drove 640 um and 18 diodes, and the near-limit repair worked only on the
driver side, the net that it had listed.

Second ECO change (commit ``14e6f7c``, with the rule moved into the ECO
stage by commit ``fe232ab`` and otherwise the same):

- every pin near a limit is kept, and after the general repair the net
  that holds each such pin now is repaired with the margin;
- each ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2`` on a signal net
  whose pins span more than 250 um becomes a ``buf_4``, by the global route
  stage's rule, written out in the ECO stage so that the stages before
  routing stay unchanged.

On sign-off run 4's routed database (a copy of its build folder; ECO, fill
and GDS only, 4 threads) the ECO made 8 weak buffers ``buf_4`` and repaired
35 nets near a limit. Its extraction had no slew or capacitance miss (19
and 1 in sign-off run 4), setup +0.084 ns and hold +0.058 ns at ff, with no
router marker and no antenna net. ``signoff run --only
slack,electrical,clocks`` on that layout (4 jobs, own ``--out``):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 161 s
    PASS  slack        45 of 45 items passed, 161 s
    PASS  clocks       46 of 46 items passed, 332 s
    figures: period_ns=12.475 setup_slack_ns=0.085177 hold_slack_ns=0.059396

The clock report was not run on it; its tree is sign-off run 4's.

Sign-off run 5
--------------

The second ECO change was tried on the release run's routed database
first (commit ``fe232ab``, a copy of the first trial's build folder; ECO,
fill and GDS only, 4 threads): it made 8 weak buffers ``buf_4`` and
repaired 30 nets that held 208 pins near a limit, and its extraction had
no slew or capacitance miss, setup +0.054 ns, hold +0.051 ns at ff and no
router marker. ``signoff run --only slack,electrical,clocks`` on it passed
all three (setup +0.054 ns, hold +0.051 ns).

Sign-off run 5 is the clone of sign-off run 3 at ``/work/release4``, moved
to commit ``fe232ab``, whose flow differs from ``69a747b`` only in the ECO
stage and whose configuration differs only in the SRAM waiver's reason
text. ``make signoff`` there found every stage up to detailed routing
unchanged by the hash of its inputs, and ran the ECO stage, fill, GDS,
``signoff run`` with every check and ``--record``, and the project's own
checks. The layout up to detailed routing is therefore sign-off run 3's,
which came from a clean checkout, and its final DEF has the second trial's
checksum. The lock check passed.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 184 s
    PASS  slack        45 of 45 items passed, 187 s
    PASS  clocks       46 of 46 items passed, 413 s
    PASS  drc          3 of 3 items passed, 1138 s
    SIGNOFF PASS elc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: every check passed

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 5
   * - setup at ss
     - +0.054 ns (``g_lane[9]`` packet map into a queue entry)
   * - uplink output hold, ss, tt, ff
     - +1.277, +0.384, +0.051 ns (``up_data[6]``); output setup +3.898 ns
       at ss
   * - hold between registers: functional ss, tt, ff; shift ff
     - +0.111 (``rxdata[69]``), +0.100, +0.203; +0.156 ns
   * - worst slew and capacitance at ss
     - 1.434 ns at ``g_sram[2]`` ``addr0[4]`` (limit 1.5 ns); ``_57067_/Y``
       13.01 fF (limit 13.74 fF)
   * - port skew at ss: uplink, scan
     - 0.046 ns, 0.064 ns; clock pin slew 145.0 ps at tt
   * - synthesized and placed cells, utilization, cell area
     - 45,078 and 57,686, 48.3%, 639,043 um2
   * - power, IR drop, wire
     - 147.8 mW, 7.6 mV (0.42%), 3.19 m, no router marker, no DRC marker
   * - clock report
     - ``clk_core`` 3.442 ns and 0.500 ns at ss, 1.298 ns and 0.173 ns at
       ff; every ``rxclk`` within 2.514 ns and 0.095 ns
   * - Gray-bus report, floorplan check, scan shift and reset simulations
     - pass (48 of 48 buses; 8 chains)

Release 1.1 is this layout. ``make views -j3`` in the same clone built
every hand-off view from it and loaded each one in KLayout, OpenROAD and
OpenSTA against the pin order file; the reference arrivals in the hand-off
SDC and the timing models' offsets from flat timing (``rxdata`` up to
0.26 ns better at ss, outputs within 0.001 ns) equal release 1.0's to the
last digit shown. ``make views-fails`` then failed the LEF without
``up_sof``, as it must. The layout, placement and congestion pictures
come from this layout.

What remains thin: the core tree's skew meets 0.6 ns with 0.10 ns to
spare and its insertion 3.5 ns with 0.058 ns, and a new netlist's tree
missed both (sign-off run 4); the uplink output hold at ff has 0.051 ns;
the ECO's near-limit repair trusts the repair's view of a net to within
its 15% margin.
