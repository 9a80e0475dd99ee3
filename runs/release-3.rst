Release 1.3: area and power recovery
====================================

Release 1.2 measured
--------------------

Release 1.3 starts from the layout of release 1.2, which is the build of
release run 2 (flow of commit ``4c620bf``). Its cells and its power on the
workload were broken down by cause with ``make budget``, run on that build
folder and its sign-off output on one thread::

   make budget BUDGET_RELEASE=1.2 BUDGET_FLOW=<build>/flow BUDGET_SIGNOFF=<build>/signoff/elc_top BUDGET_OUT=<folder>

The target reads the databases where they lie and rebuilds nothing. It takes
about a minute and writes the tables below to ``budget.rst`` in its output
folder, with one line per instance in ``instances.tsv``. It stops on a missing
file, a line that it cannot read, a cell that no rule names, or sums that
differ from sign-off's figures.

Cells and area
~~~~~~~~~~~~~~

``scripts/stage_cells.tcl`` lists the instances of every stage database, and
of the synthesized netlist linked on the kit's LEF views, with their masters
and sizes. ``scripts/cell_budget.py`` then books each instance of the final
database on the stage since which it has been present, and on its kind, which
its name and master give. A synthesized cell stays a synthesized cell whatever
its name (some register names begin with ``hold``). When its master changes,
the change in area is booked on the stage that made it, and the change at
``2_scan.odb`` is the scan replacement. The resized rows give the number of
cells in parentheses, since they add area but no cells.

.. list-table:: Standard cells of the release 1.2 layout by cause
   :header-rows: 1

   * - cause
     - database
     - cells
     - area (um2)
   * - synthesized cells
     - ``synth.v``
     - 44,832
     - 436,593.73
   * - scan replacement
     - ``2_scan.odb``
     - (9,963)
     - +78,710.49
   * - synthesized cells resized
     - ``5_place.odb``
     - (1,577)
     - +8,240.40
   * - synthesized cells resized
     - ``6_stitch.odb``
     - (25)
     - +36.28
   * - synthesized cells resized (clock muxes and gates among them)
     - ``7_cts.odb``
     - (38)
     - +270.26
   * - synthesized cells resized
     - ``9_groute.odb``
     - (54)
     - +187.68
   * - synthesized cells resized
     - ``11_eco.odb``
     - (26)
     - +112.61
   * - synthesized tie cells removed
     - ``5_place.odb``
     - -2
     - -7.51
   * - scan lockup latches
     - ``6_stitch.odb``
     - 15
     - 233.97
   * - port buffers
     - ``6_stitch.odb``
     - 234
     - 1,756.68
   * - tie cells
     - ``5_place.odb``
     - 68
     - 255.24
   * - clock tree buffers and inverters
     - ``7_cts.odb``
     - 766
     - 18,849.33
   * - clock delay buffers, leaf balance
     - ``7_cts.odb``
     - 134
     - 1,844.27
   * - clock delay buffers, leaf balance
     - ``9_groute.odb``
     - 5
     - 68.82
   * - clock delay buffers, leaf balance
     - ``eco/10_balance.odb``
     - 15
     - 206.45
   * - clock delay buffers, lane tree builder
     - ``7_cts.odb``
     - 48
     - 1,201.15
   * - hold delay cells, functional mode
     - ``7_cts.odb``
     - 236
     - 2,362.27
   * - hold delay cells, shift mode
     - ``8_shift.odb``
     - 45
     - 450.43
   * - hold delay cells, functional mode
     - ``9_groute.odb``
     - 0
     - 0.00
   * - hold delay cells, shift mode
     - ``9_groute_shift.odb``
     - 2,522
     - 25,241.71
   * - hold delay cells, functional mode
     - ``11_eco.odb``
     - 6
     - 60.06
   * - repair buffers
     - ``5_place.odb``
     - 3,638
     - 32,615.03
   * - repair buffers
     - ``6_stitch.odb``
     - 341
     - 9,083.71
   * - repair buffers
     - ``7_cts.odb``
     - 8
     - 203.95
   * - repair buffers
     - ``9_groute.odb``
     - 206
     - 4,548.11
   * - repair buffers
     - ``11_eco.odb``
     - 6
     - 23.77
   * - SRAM input buffers
     - ``9_groute.odb``
     - 311
     - 5,194.98
   * - antenna diodes
     - ``9_groute.odb``
     - 2,943
     - 7,364.56
   * - antenna diodes
     - ``10_route.odb``
     - 167
     - 417.90
   * - antenna diodes
     - ``11_eco.odb``
     - 6
     - 15.01
   * - **placed standard cells without fill and tap cells**
     - ``final.odb``
     - **56,550**
     - **636,141.36**
   * - tap cells
     - ``3_floorplan.odb``
     - 39,322
     - 49,199.69
   * - fill cells
     - ``final.odb``
     - 327,647
     - 2,221,384.23

Each cell counts on the stage that added it, at its final size, so a repair
buffer that the global route stage made a ``buf_4`` stays in the placement
row. One hold delay cell of ``9_groute_shift.odb`` is a ``buf_4``, the other
2,521 are ``dlygate4sd3_1``.

Sign-off's placement figures, ``placed_cells`` 56,550 and ``cell_area_um2``
636,141.36 um2, count every instance of the LEF classes CORE and CORE
ANTENNACELL with the area of its bounding box. That is every standard cell
but the fill cells (CORE SPACER) and the tap cells (CORE WELLTAP), with the
antenna diodes and tie cells. The SRAMs count apart (``macro_area_um2``
1,707,230.84 um2). The rows above the placed total add up to both figures
exactly, and release 1.3's 3% is 19,084 um2 of that total.

.. list-table:: Cells added after synthesis, every stage
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - share of the placed area (%)
   * - repair buffers
     - 4,199
     - 46,474.57
     - 7.3
   * - hold delay cells (shift mode 2,567 cells, 25,692.14 um2)
     - 2,809
     - 28,114.46
     - 4.4
   * - clock tree buffers and inverters
     - 766
     - 18,849.33
     - 3.0
   * - synthesized cells resized after scan replacement
     - (1,707)
     - +8,847.24
     - 1.4
   * - antenna diodes
     - 3,116
     - 7,797.48
     - 1.2
   * - SRAM input buffers
     - 311
     - 5,194.98
     - 0.8
   * - clock delay buffers (leaf balance 154, lane tree builder 48)
     - 202
     - 3,320.68
     - 0.5
   * - port buffers
     - 234
     - 1,756.68
     - 0.3
   * - tie cells
     - 68
     - 255.24
     - 0.0
   * - scan lockup latches
     - 15
     - 233.97
     - 0.0

The repair buffers are named by the step that inserted them. The timing-driven
global placement keeps its resizer's buffers (``place``), and the slew,
capacitance and wire length repairs name theirs ``wire``, ``load_slew``,
``max_length`` and ``max_cap``.

.. list-table:: Repair buffers by name
   :header-rows: 1

   * - name
     - database
     - cells
     - area (um2)
     - power (mW)
   * - ``place``
     - ``5_place.odb``
     - 2,993
     - 18,850.58
     - 9.182
   * - ``wire``
     - ``5_place.odb``
     - 631
     - 13,401.60
     - 3.403
   * - ``load_slew``
     - ``6_stitch.odb``
     - 269
     - 7,299.50
     - 0.021
   * - ``wire``
     - ``9_groute.odb``
     - 193
     - 4,386.71
     - 1.146
   * - ``wire``
     - ``6_stitch.odb``
     - 65
     - 1,621.56
     - 0.068
   * - 11 other names and stages
     - 
     - 48
     - 914.62
     - 0.056

Power
~~~~~

Sign-off's ``power_mw`` of 145.73 mW is its instance table
(``power/instances.tsv``, 115.73 mW) and 30.00 mW more, which is the
``[power]`` setting of the locked limits, ``macro_mw`` of 5 mW for each of the
6 SRAMs. Sign-off adds that setting to each instance of the macro (``signoff
help layout``, power), so its ``macro_power_mw`` of 56.70 mW is the SRAMs'
Liberty power of 26.70 mW and the 30.00 mW. The setting is the IR-drop
assumption of the requirements, so those 30.00 mW stay in every layout's
figure, and release 1.3's 138.4 mW leaves 108.4 mW for the table.

``scripts/power_groups.tcl`` reads what sign-off's power check reads: the
final database, the typical Liberty of the cells and of the SRAM, sign-off's
typical extraction, its port loads and the workload's activity of every pin.
It computes every instance's power once on the workload, and once with every
register pin but the clock held at zero activity with its duty kept. The
internal power that the registers keep then is that of their clock pins, and
the registers' row holds the rest. Switching power is booked on the driver of
each net, so the clock nets' wires and the clock pins' capacitance lie with
the clock tree cells. The clock network cells are found by tracing from the
clock ports through buffers, inverters, the clock muxes and the clock gates
to the register and SRAM clock pins. Leakage has a row of its own.

.. list-table:: Power of release 1.2 on the workload at tt_025C_1v80 in functional mode
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share (%)
   * - clock tree buffers and inverters
     - 766
     - 9.272
     - 13.978
     - 23.250
     - 16.0
   * - clock delay buffers
     - 202
     - 1.580
     - 0.612
     - 2.192
     - 1.5
   * - clock muxes and clock gates
     - 37
     - 0.225
     - 0.135
     - 0.360
     - 0.2
   * - register clock pins
     - 
     - 33.053
     - 0.000
     - 33.053
     - 22.7
   * - **clock network**
     - 
     - 
     - 
     - **58.855**
     - **40.4**
   * - registers, without their clock pins
     - 9,978
     - 2.042
     - 3.751
     - 5.792
     - 4.0
   * - combinational logic
     - 34,830
     - 3.317
     - 4.971
     - 8.288
     - 5.7
   * - repair buffers
     - 4,199
     - 2.791
     - 11.086
     - 13.877
     - 9.5
   * - hold delay cells, functional mode
     - 242
     - 0.206
     - 0.102
     - 0.308
     - 0.2
   * - hold delay cells, shift mode
     - 2,567
     - 0.564
     - 0.236
     - 0.800
     - 0.5
   * - SRAM input buffers
     - 311
     - 0.558
     - 0.203
     - 0.762
     - 0.5
   * - port buffers, tie cells and antenna diodes
     - 3,418
     - 0.156
     - 0.162
     - 0.318
     - 0.2
   * - SRAMs, Liberty
     - 6
     - 26.563
     - 0.000
     - 26.563
     - 18.2
   * - SRAMs, ``macro_mw`` setting
     - 
     - 30.000
     - 
     - 30.000
     - 20.6
   * - leakage, every cell and SRAM
     - 
     - 
     - 
     - 0.107
     - 0.1
   * - **total**
     - 
     - 
     - 
     - **145.670**
     - 100.0

The registers count the 15 scan lockup latches. Eight buffers on the scan
clock inputs are traced as clock network cells but carry no activity in
functional mode, so they stay in their rows of repair and port buffers.

The own session gives 115.670 mW for the instances against sign-off's
115.731 mW (-0.05%), well within the 0.5% that the script allows. The whole
difference lies on the SRAM outputs. Sign-off reads its own copy of the SRAM
Liberty, in which the ``dout`` arcs are combinational rather than
``falling_edge``. With the kit's file, which this session reads, the timer
books no switching power on the 192 read data nets (0.029 mW), and the read
registers and the 16 buffers on those nets take 0.032 mW less. Sign-off's own
groups follow from the same table.

.. list-table:: Own session against sign-off's figures
   :header-rows: 1

   * - figure
     - sign-off (mW)
     - own session (mW)
     - groups above
   * - instance table, internal
     - 80.353
     - 80.328
     - 
   * - instance table, switching
     - 35.271
     - 35.236
     - 
   * - instance table, leakage
     - 0.107
     - 0.107
     - 
   * - ``clock_power_mw``
     - 25.801
     - 25.801
     - clock tree buffers and inverters, delay buffers, muxes and gates
   * - ``sequential_power_mw``
     - 38.868
     - 38.846
     - registers with their clock pins
   * - ``combinational_power_mw``
     - 24.363
     - 24.354
     - every other standard cell
   * - ``macro_power_mw``
     - 56.698
     - 56.669
     - SRAMs, Liberty and ``macro_mw``
   * - ``power_mw``
     - 145.731
     - 145.670
     - all

The breakdown rests on the workload's activity from a simulation without cell
delays, so glitches are not counted, and on the SRAM's typical-only Liberty,
so the SRAM rows are estimates. The clock pin share assumes that a register's
clock pin power depends on the state of its other pins, which the kept duty
holds, and not on their transitions.

Shift-mode hold cells
~~~~~~~~~~~~~~~~~~~~~
Release 1.2's final layout holds 2,567 delay cells from the two shift-mode
hold repairs. The global route stage added 2,522 ``dlygate4sd3_1`` with a
margin of 0.25 ns on its own wire estimates, and the functional ECO round
has since made one of them a ``buf_4``. The tree stage added 45 more with
0.05 ns on placement estimates. This record measures how many of them the
routed, extracted layout needs at the register hold margin of 0.05 ns, and
which of the paths they pad are live in a scan test.


``make shift-hold-need SHIFT_HOLD_RELEASE=1.2`` runs ``scripts/shift_hold_need.tcl`` in OpenROAD on
2 threads. It names the cells by comparing each repair stage's database with
its input (``9_groute_shift.odb`` with ``9_groute.odb``, ``8_shift.odb`` with
``7_cts.odb``). It then times ``final.odb`` with the shift constraints and
the extracted SPEF of each corner, reads the worst hold path of all 20,091
endpoints at ss, tt and ff, sets every arc of the cells to zero delay and
times the layout again. Last, it puts cells back, taking those nearest the
start of each short path first, until every endpoint meets 0.05 ns at every
corner, and checks the result with a full timing update.

A zero-delay cell keeps the wires on both of its sides at their extracted
delay, and the driver ahead of it keeps the small load of the cell's input.
Without the cell that driver would see the load of the net behind it, which
only delays the path further, so the slack without the cells errs low.
The run was made on release 1.2's build with the SPEF of the ECO stage
(``eco/final``) and again with sign-off's own extraction. Both gave the same
counts and the same short endpoints, whose slacks differ by at most 8 ps.
The figures below are those of the ECO stage's SPEF. With sign-off's, the
layout as built reads 0.571, 0.256 and 0.142 ns at ss, tt and ff.


.. code-block:: text

   Padded endpoints (worst path at ff_n40C_1v95 through an added cell): 2550
     meeting 0.05 ns without any added cell: 2498
     short of 0.05 ns without the added cells: 52
   Other endpoints short of 0.05 ns without the added cells: 3
   Corner that decides the short endpoints: ss_100C_1v60 16, tt_025C_1v80 6, ff_n40C_1v95 33
   Delay of one cell at ff_n40C_1v95 (smallest early arc): mean 0.374 ns, from 0.170 to 0.604 ns
   Cells needed, each short endpoint alone (shortfall / mean delay, rounded up, summed): 70
   Cells that meet 0.05 ns without their own delay, each judged alone: 2529
   Cells needed, shared along common paths (put back until every endpoint meets 0.05 ns): 65
     by stage: shift 30, groute_shift 35

.. list-table:: Worst hold slack of every endpoint in shift mode (ns)
   :header-rows: 1

   * - corner
     - all 2,567 cells
     - no cell
     - 65 cells put back
   * - ss_100C_1v60
     - 0.577
     - -0.684
     - 0.376
   * - tt_025C_1v80
     - 0.264
     - -0.484
     - 0.118
   * - ff_n40C_1v95
     - 0.150
     - -0.356
     - 0.051

.. list-table:: Padded endpoints by slack without the cells, worst corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
   * - below -0.3
     - 16
   * - -0.3 to 0
     - 15
   * - 0 to 0.05
     - 21
   * - 0.05 to 0.1
     - 13
   * - 0.1 to 0.2
     - 745
   * - 0.2 to 0.3
     - 1,699
   * - 0.3 to 0.5
     - 41

Of the 2,550 padded endpoints, 2,482 lie on paths within one tree. Of
these, 2,181 are scan inputs (``SCD``) along the chains, such as the buffer
entries of the lane trees (688) and the writers' descriptor queues (677),
and 301 are ``D`` pins, such as the writer's hit register (168). Every one
of them keeps at least 0.076 ns without its cells. They were padded
because the global route repair asked 0.25 ns of every endpoint on its
estimates.

Only 55 endpoints fall short of 0.05 ns without the cells, and every one of
them is a functional ``D`` path between a lane tree and the core tree.

.. list-table:: Short endpoints
   :header-rows: 1

   * - path
     - direction
     - short
     - worst slack without the cells (ns)
   * - ``read_gray_q`` to ``u_read_gray_sync.stage1_q`` (lanes 0 to 9)
     - core to lane
     - 35 of 48
     - -0.684 (ss)
   * - ``entry_q`` to ``read_data_q`` (lane 10)
     - lane to core
     - 10 of 120
     - -0.002 (ff)
   * - ``write_gray_q`` to ``u_write_gray_sync.stage1_q`` (lanes 10, 11)
     - lane to core
     - 8 of 48
     - -0.074 (ff)
   * - ``u_rx.state_q`` to ``u_aligned_sync.stage1_q`` (lanes 10, 11)
     - lane to core
     - 2 of 12
     - 0.007 (ff)

The cause is the skew between trees in shift mode, where every tree hangs
from ``scan_clk``. At ss the scan clock reaches lane 0's clock mux through
seven repeaters at 2.994 ns, against 0.739 ns at the core mux, so lane 0's
read synchronizer is clocked at 4.625 ns and the core's read pointer at
2.932 ns. In the south lanes the order is reversed, and at ff lane 10's
write synchronizer is clocked at 1.246 ns against 0.905 ns at its write
pointer. Because the skew grows with the cell delays, the slow corner
decides the read pointers of lanes 0 to 3, so a repair of these paths must
judge every corner and not the fast corner alone.

The layout therefore needs about 65 of its 2,567 cells, 35 of the global
route stage's and 30 of the tree stage's. Since no two short endpoints share
a data path, each needs at least one cell of its own, which puts the least
possible count at 55. Both figures are far below a third of 2,567 (856).

Cross-tree paths in a scan test
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The four kinds of short path above are the only functional paths between
trees in shift mode. The lane enable and the core reset reach no register across
trees there, because every reset synchronizer takes ``rst_n`` directly
while ``scan_mode`` is 1 (Bhiwandi-ELC specification, Clock trees and scan
chains). The shift constraints hold ``scan_en`` at 1, so while the chains
shift each flop takes ``SCD`` and its ``D`` is unused. The ``D`` checks stay
timed only because the kit's Liberty gives the flops' ``D`` setup and hold
no condition on ``SCE``. They time the capture cycle instead, in which
``scan_en`` is 0 and every flop takes its ``D`` at one edge of ``scan_clk``
through the same muxes and trees. The clock gates then follow their enables
rather than ``scan_en``, but their clock arcs are the same, so the
shift-mode figures are the capture figures.

These paths are live in a scan test and keep the margin of 0.05 ns at every
corner on the extracted layout. A capture pulse reaches all 13 trees at
once, and the synchronizer first stages and the buffer read registers are
scan flops on the chains. The design has no clock or enable by which one
tree could sit out a capture. Even the receive-path clock gates are open in
scan mode whatever ``rst_n`` is, because both of their enable terms then
come from ``rst_n`` through the synchronizer bypasses. A hold race on
these paths would make the captured value depend on the skew, where the
test pattern expects the value from before the edge. Only a test program
that masks those flops' captures could ignore them, at the cost of the
coverage behind them, so no hold exception is written for them.

Runs of the measurement
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - run
     - parasitics
     - cells needed (put back, each endpoint alone)
     - time
   * - ``make shift-hold-need`` on release 1.2's build
     - ECO stage extraction, ``eco/final``
     - 65, 70
     - 97 s
   * - the same, ``SHIFT_HOLD_SPEF_DIR`` on sign-off's extraction
     - sign-off parasitics
     - 65, 70
     - 106 s
   * - the same with a missing SPEF folder
     - none
     - fails, as it must (make exit 2)
     - 2 s

Not checked
^^^^^^^^^^^

* The layout was not changed. The figures rest on zero-delay cells, and the
  merged nets were neither routed nor extracted again.
* Functional-mode hold without the cells was not timed. The same-tree paths
  run through the same trees below the muxes in both modes, so their
  shift-mode slack of at least 0.076 ns should hold there too.
* The 65 cells are the ones that were already placed. A new repair on the
  extracted wires may need somewhat more or fewer than that, but no fewer
  than 55.
* The capture cycle has no constraints of its own. It was judged from the
  shift-mode ``D`` checks for the reason given above.
