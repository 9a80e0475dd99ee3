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

Changes
-------

The measurement puts the flexible power in the clock tree cells (25.4 mW
with the delay buffers), the repair buffers (13.9 mW) and the logic
(8.3 mW). The SRAMs (26.6 mW and the 30.0 mW setting) and the registers'
clock pins (33.1 mW) do not change with the layout. Each change below was
judged at the tree and global route stages on release 1.2's stitched
placement, with the cells' power estimated on placement wires from the
workload's activity (trials t1 to t4 below).

Shift-mode hold. The global route stage padded every shift-mode path under
0.25 ns on its estimates, where the extracted layout needs about 65 cells.
That repair is gone, and an ECO round between the clock round and the
functional round repairs shift-mode hold on the extracted wires with
0.08 ns at every corner, the register margin of 0.05 ns and 0.03 ns for the
new cells' own wires, which the round estimates. The round is the same code
as the functional round's hold repair with the shift constraints. On trial
t1's routed layout it added 40 cells and routed them with no marker, so the
detailed router's stop on the clock trunk (DRT-0206) that led to the repair
on global routes did not come back with the spaced rule of release 1.2.

Core tree leaves. A ``clkbuf_16`` leaf took 14.6 uW of internal power at
80 MHz on its 0.1 pF, against 6.0 uW for a ``clkinv_8``, which drives the
same load as fast (typical Liberty: 116 ps of slew at 98.5 fF, against
123 ps at 105.5 fF for the ``clkbuf_16``). Leaves of ``clkinv_8`` under
``clkbuf_16`` taps of five leaves were tried on the stitched placement
(trials t3 and t4) and in a full release candidate run at commit
``af7ee39`` (candidate A). On its extracted layout the core sinks spread
from 2.693 to 3.140 ns after the ECO clock round, against 2.683 to 2.924 ns
for release 1.2, because an inverter leaf at the end of a long wire is
slower than the mean and the leaf balance then pads every other leaf (314
delay buffers). After its ECO the clock report gave ``clk_core`` 3.144 ns
and 0.449 ns at ss, one picosecond inside the skew limit, and the ECO
report setup +0.092 ns at ss, below the 0.10 ns that the release keeps. Candidate A was therefore not
taken, and the core tree keeps release 1.2's leaves (``clkbuf_16``) and
taps (``clkinv_8`` of up to eight leaves, gate drivers ``clkbuf_16``). The
lane trees, delay buffers, SRAM input buffers and the shift-mode hold round
below were kept. Candidate A's figures were read from its reports while it
ran; its build folder was on a machine that has since been replaced and
is not kept.

Lane trees. The tree builder gave each lane 16 leaves of 4 to 13 registers
and 26 ``clkbuf_16`` in all, because its clusters could span only 80 um.
Its buffers are now ``clkbuf_8`` at most, with clusters up to 120 um.

Delay buffers. The leaf balance's delay buffers drive only the next cell of
their chain, where a ``clkbuf_2`` gives about the delay of a ``clkbuf_8``
(0.24 ns at ss) for a third of its internal power.

SRAM input buffers. A buffer beside an SRAM input drives only the pin and a
few microns of wire, so a ``buf_2`` gives about 0.1 ns of slew at ss. The
``buf_16`` at the column channel corners stay. The ``buf_2`` input is small,
so the long net into it takes more antenna diodes: 2,259 on those nets in
trial t4, against 126 with ``buf_8`` (5,300 um2 more). Release run 3 holds
5,335 diodes against release 1.2's 3,116 (5,553 um2 more), where the
smaller buffers save 2,692 um2 and 0.30 mW. If the extra diodes are the
buffers', as trial t4 suggests, they cost more area than they save. They
were kept so that the release run stayed close to the layout on which the
last ECO changes had been checked; a ``buf_4`` was not tried.

Buffers that drive only antenna diodes. Candidate A's ECO functional round
split a net's load and handed its five antenna diodes alone to a new
``clkbuf_1``, whose wire then had 2.32 ns of slew and 0.13 pF with no sink:
6 of the run's 7 electrical misses (slew and capacitance) were on that one
net. The slew and capacitance repairs do not touch a net with no sink, so
every ECO round now takes such a buffer out before legalization and
returns its diodes to the net ahead of it (``flow/eco.tcl``).

Setup margin of the ECO. Candidate A ended at +0.092 ns of setup at ss
after an ECO that repaired setup to 0.05 ns, so the ECO's setup repair now
aims at 0.12 ns, above the 0.10 ns that the release keeps.

Setup repair by sizing alone. Candidate C (commit ``b75b47d``, candidate B
with the two changes above) ended at -0.245 ns of setup at ss on the
extracted layout of its ECO, 20 endpoints in lane 3's writer. Its
functional round had read -0.294 ns, and its setup repair reached
+0.133 ns with five resizes and one split-load ``buf_1``. That buffer's new
net had no extracted wire, so the round timed it from the wire load model
(EST-0027), and once routed the buffer took 0.966 ns. The round now repairs
setup with the moves ``sizedown,sizeup`` only, which make no new net. Rerun
on candidate C's own ``eco/10_shift.odb``, six resizes reached +0.133 ns in
the round and +0.139 ns on the extracted wires of the result.

Macro outputs near a limit. Candidate C also had one SRAM read data pin
(``g_sram[2]`` ``dout1[15]``) at 28.48 fF against the Liberty's 27.56 fF at
sign-off, with its first cell 95 um away; the round had listed the net at
1.033 of the limit and left it out, since repair does not take nets that a
macro drives. Each such net is now driven from a ``buf_4`` 8 um straight
out from the pin, as the SRAM inputs are. On the same database the pin's
net fell to 11 by 8 um, and the round routed with no marker and no antenna
net.

Channel clearing. The working build of commit ``ccef4a6`` (candidate D,
candidate C with the two changes above) passed every sign-off check but
the open power goal, with setup +0.137 ns at ss, but failed two of the
project's checks. An ``a222oi_1`` reached 0.92 um into inner channel 1 at
its east end from the tree stage on. The channel clearing judged a cell by
its centre, which lay outside the soft blockage, while the floorplan check
counts a cell whose corner lies inside. A cell now counts as soon as any
part of it overlaps the blockage (``flow/legalize.tcl``).

SRAM inputs driven from beside the pin. In the same build an ``or2_0``
30 um from ``g_sram[2]`` ``addr0[2]`` gave that pin 0.478 ns at ss against the
project's 0.3 ns. The SRAM input stage kept any driver within its 40 um
reach; it now keeps only a buffer of at least the input buffer's strength,
and every other input gets a buffer (``flow/sram_inputs.tcl``).

Power recovery and placement density were tried and not taken:

* ``repair_timing -recover_power 100`` after the setup repair on the global
  routes resized 2,055 cells and saved 0.1 mW on estimates. The smaller
  drivers then took 5,916 antenna diodes, against 2,943, and left 7,734
  slew misses on the extracted wires, so the ECO's functional round stopped
  on more than 5,000 pins near the slew limit (trial t1).
* A placement density of 0.70, against 0.55, took 9% off the placed
  wire length and placement ran in 558 s against 1,386 s. Its antenna repair
  on the global routes then ran for over an hour without ending, with the
  spaced rule dropped on five trunk nets for congestion (GRT-0273), and the
  trial was stopped (t2).

.. list-table:: Trials on release 1.2's stitched placement
   :header-rows: 1

   * - trial
     - change
     - cell power on estimates (mW)
     - core sinks on global routes at ss (ns)
     - result
   * - release 1.2
     - 
     - 115.74 (global routes)
     - 3.001 to 3.305, skew 0.304
     - 
   * - t1
     - lane leaves ``clkbuf_8``, delay buffers ``clkbuf_2``, SRAM ``buf_2``,
       power recovery, shift hold in the ECO
     - 112.79 (global routes)
     - 2.972 to 3.297, skew 0.325
     - recovery dropped; ECO shift round 40 cells, no marker
   * - t2
     - new netlist, density 0.70, lane trees ``clkbuf_8`` throughout
     - not comparable (other cell names)
     - not reached
     - stopped in antenna repair
   * - t3
     - t1 without recovery, leaves ``clkinv_8``, taps ``clkbuf_16`` of 8
     - 108.22 (tree stage, t1 there: 111.45)
     - 2.903 to 3.417, skew 0.514
     - east leaves late
   * - t4
     - t3 with taps of 5 leaves
     - 110.32 (global routes)
     - 2.954 to 3.375, skew 0.421
     - taken into candidate A
   * - candidate A (``af7ee39``)
     - t4 on the new netlist, full run
     - not estimated
     - 2.693 to 3.140 extracted after the ECO clock round
     - setup +0.092 ns, 7 electrical misses on one net; not taken
   * - candidate B (``2a6f53e``)
     - A with release 1.2's core leaves and taps
     - not estimated
     - 3.068 to 3.328, skew 0.260 (global routes)
     - setup -0.045 ns at global route; run ended with its machine
   * - candidate C (``b75b47d``)
     - B with diode-only buffers taken out, ECO setup margin 0.12 ns
     - 112.0 mW of instances at sign-off (142.0 mW with ``macro_mw``)
     - 3.068 to 3.328, skew 0.260 (global routes, as B)
     - setup -0.245 ns, one SRAM output at 28.48 fF; not taken
   * - candidate D (``ccef4a6``, working build)
     - C with ECO setup repair by sizing and macro outputs buffered
     - 112.0 mW of instances at sign-off (142.0 mW with ``macro_mw``)
     - as C to the ECO
     - sign-off open on the power goal only; floorplan check and SRAM input
       slew failed; not taken


Faults left in release 1.2's flow
---------------------------------

Synthesis steps that selected nothing. ``flow/synth.tcl`` passed a braced
list with spaces to Yosys as one pattern, so the ``register_output``
selection and ``delete {t:$print t:$check}`` each selected nothing. Written
out pattern by pattern, the register marking gave the same flop and net
names as no marking, since the cleanup after flattening already keeps the
wire that a register drives, and ``chformal -remove`` already removes every
``$check`` cell, while the RTL has no ``$display``. Both steps were removed
(commit ``5f67528``). The netlist changed from 44,832 to 44,671 cells with
every flop name kept; the cause of the smaller count was not traced beyond
the changed order of the steps ahead of ABC. ``make synth-repeat`` gave the
same checksum in eight syntheses.

DPL-0011 in the ECO clock round. Release 1.2's netlist check stopped on a
tie cell whose padding held an antenna diode (record Release 1.2, The
netlist check). The antenna repair of each ECO round runs with every other
cell locked and keeps a diode off the locked cells' outlines but not off
their padding, and the diode is fixed in place, so no later legalization
moves it; the final placement check, which reads the padding, then fails.
The ECO round now puts a placement blockage one site wide on either side of
every tie cell while the antenna repair runs, and removes the blockages
after it (``flow/eco.tcl``). The 45,078-cell stitched placement is not kept
and no checkout produces it, so the case was not rerun; the cause above is
read from the check's message, the cells around the failing tie cell in
that run's log, and the repair's placement rule, and the fix was not seen
to clear that case.

CI time. ``make test`` now runs its three groups side by side (the function
checks, the flow to the stitched placement with its checks, and the
synthesis repeat), and the repeat check runs its two syntheses side by side.
The cell area check's failing case runs there on the stitched placement.
No check was dropped. On a clean clone of ``fd7a757`` with ``CI=true`` and
an empty ``HOME``, ``.ci/run`` passed in 1,053 s, with release run 3 and the
working build running on the machine at the same time; release 1.2's last
two CI runs took 1,718 s and 2,497 s.

Release run 3
-------------

Release 1.3 is the flow of commit ``fd7a757``. Release run 3 was a clean
clone of that commit beside the working checkout, never moved, with
``build`` linked to an empty folder: ``make signoff`` with 8 threads, then
``signoff run signoff/elc_top.toml --release`` on the same checkout. The
working build of the same commit, run at the same time, gave the same
synthesized netlist (sha256 ``f304a0a1...4041``), final DEF (``8916f686...``)
and final netlist (``d750a214...``), byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - release run 3
     - ``make signoff`` on a clean clone of ``fd7a757``
     - SIGNOFF OPEN: 28 passed, goals open on ``power_mw`` alone
       (142.01 mW against 138.4 mW); every project check passed; the target
       exits 1, as it asks for SIGNOFF PASS; 117 minutes
   * - release run 3
     - ``signoff run signoff/elc_top.toml --release`` on the same checkout
     - SIGNOFF FAIL: 29 passed, the record check among them; goals
       failed, since under ``--release`` nothing may be open; 24 minutes
   * - CI
     - ``.ci/run`` on a clean clone of ``fd7a757`` with ``CI=true`` and an
       empty ``HOME``, with release run 3 and the working build running
     - passed in 1,053 s (release 1.2: 1,718 s and 2,497 s); on a clean
       clone of the records commit ``54baa2a``, with the machine otherwise
       idle, in 1,022 s

Figures at ss on sign-off's extraction unless named, against release 1.2
(release run 2):

.. list-table::
   :header-rows: 1

   * - figure
     - bound kept
     - release 1.2
     - release 1.3
   * - setup, every clock
     - at least +0.10 ns
     - +0.149 ns
     - +0.124 ns
   * - hold between registers, both modes, every corner
     - at least +0.05 ns
     - +0.130 ns (functional, ss); +0.142 ns (ff, both modes); reset
       removal +0.059 ns at ff
     - +0.065 ns (functional, ff, a reset removal check, the worst); +0.086 ns
       (shift, ff)
   * - uplink output hold at ff
     - at least +0.20 ns
     - +0.242 ns
     - +0.254 ns
   * - ``clk_core`` insertion, skew
     - 3.2 ns, 0.45 ns
     - 2.954 ns, 0.271 ns
     - 3.100 ns, 0.355 ns (1.202 ns, 0.143 ns at ff)
   * - ``rxclk`` insertion, skew
     - 3.0 ns, 0.5 ns
     - at most 2.572 ns, 0.108 ns
     - at most 2.599 ns, 0.193 ns
   * - Gray buses: spread, read delay, write delay
     - 1.5 ns, 10 ns, 6 ns
     - 1.349 ns, 3.633 ns, 3.441 ns
     - 1.345 ns, 3.543 ns, 2.325 ns
   * - SRAM input slew
     - 0.3 ns
     - 0.197 ns
     - 0.212 ns
   * - clock pin slew at tt
     - 150 ps
     - 145.5 ps
     - 143.7 ps
   * - static IR drop
     - 3%
     - 0.41% (7.4 mV)
     - 0.41% (7.4 mV)
   * - DRC, LVS, antennas, router markers
     - none
     - none
     - none
   * - uplink throughput at peak input
     - at least 4.87 Gb/s
     - 4.975 Gb/s
     - 4.975 Gb/s
   * - power on the workload
     - at most 138.4 mW (goal)
     - 145.73 mW
     - 142.01 mW (-2.6%), open
   * - placed standard-cell area without fill and taps
     - at most 617,057 um2
     - 636,141 um2 (56,550 cells)
     - 607,986 um2 (56,171 cells, -4.4%)
   * - shift-mode hold delay cells
     - at most 855
     - 2,567
     - 63

The worst hold figure of sign-off is a reset removal check at ff
(``u_core_reset_sync.stage2_q`` into a synchronizer's reset), as in release
1.2, where it was +0.059 ns; the functional round repairs hold with the
register margin of 0.05 ns.

Cells, area and power by cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make budget BUDGET_RELEASE=1.3`` on the working build of ``fd7a757`` and
its sign-off output (the same layout as release run 3, by the checksums
above) gave the rows below; the release 1.2 column is the measurement at
the head of this record. The own power session gives 141.959 mW against
sign-off's 142.014 mW.

.. list-table:: Standard cells by cause, release 1.2 and release 1.3
   :header-rows: 1

   * - cause
     - cells, 1.2
     - cells, 1.3
     - area 1.2 (um2)
     - area 1.3 (um2)
   * - synthesized cells
     - 44,832
     - 44,671
     - 436,593.73
     - 436,384.78
   * - scan replacement
     - (9,963)
     - (9,963)
     - +78,710.49
     - +78,710.49
   * - synthesized cells resized after scan replacement
     - (1,720)
     - (1,681)
     - +8,847.23
     - +8,634.53
   * - scan lockup latches, port buffers, tie cells, removed cells
     - 315
     - 306
     - 2,238.38
     - 2,168.32
   * - clock tree buffers and inverters
     - 766
     - 766
     - 18,849.33
     - 15,747.60
   * - clock delay buffers (leaf balance and lane tree builder)
     - 202
     - 274
     - 3,320.69
     - 1,817.99
   * - hold delay cells, functional mode
     - 242
     - 267
     - 2,422.33
     - 2,672.56
   * - hold delay cells, shift mode
     - 2,567
     - 63
     - 25,692.14
     - 630.60
   * - repair buffers
     - 4,199
     - 4,178
     - 46,474.57
     - 45,366.01
   * - SRAM input buffers
     - 311
     - 311
     - 5,194.98
     - 2,502.40
   * - antenna diodes
     - 3,116
     - 5,335
     - 7,797.47
     - 13,350.30
   * - **placed standard cells without fill and tap cells**
     - **56,550**
     - **56,171**
     - **636,141.36**
     - **607,985.61**

.. list-table:: Power on the workload at tt_025C_1v80, release 1.2 and release 1.3
   :header-rows: 1

   * - group
     - 1.2 (mW)
     - 1.3 (mW)
   * - clock tree buffers and inverters
     - 23.250
     - 21.567
   * - clock delay buffers
     - 2.192
     - 1.394
   * - clock muxes and clock gates
     - 0.360
     - 0.322
   * - register clock pins
     - 33.053
     - 33.046
   * - registers, without their clock pins
     - 5.792
     - 5.897
   * - combinational logic
     - 8.288
     - 8.386
   * - repair buffers
     - 13.877
     - 13.521
   * - hold delay cells, functional mode
     - 0.308
     - 0.330
   * - hold delay cells, shift mode
     - 0.800
     - 0.033
   * - SRAM input buffers
     - 0.762
     - 0.461
   * - port buffers, tie cells and antenna diodes
     - 0.318
     - 0.332
   * - SRAMs, Liberty and ``macro_mw`` setting
     - 56.563
     - 56.563
   * - leakage
     - 0.107
     - 0.107
   * - **total (own session)**
     - **145.670**
     - **141.959**

The power goal
~~~~~~~~~~~~~~

Release 1.3 saves 3.7 mW, where the goal needs 7.3 mW. The SRAMs (56.6 mW,
30 mW of it the ``macro_mw`` setting) and the registers' clock pins
(33.0 mW) are 63% of the total and do not change with the layout. What the
layout could still give lies in the clock tree cells (21.6 mW) and the
repair buffers (13.5 mW), most of which is the switching of the wires that
they drive. The three cuts tried beyond those taken each gave
something away: leaves of ``clkinv_8`` (trial t4 against t1: -2.5 mW on the global routes'
estimates; candidate A: setup +0.092 ns and a core skew of 0.449 ns), power recovery by downsizing
(trial t1: 0.1 mW, then 7,734 slew misses) and a denser placement (trial
t2: antenna repair did not end). Clock gating of the registers that hold
their value would cut the 33 mW of clock pins where it is worth most, but
the flow infers no clock gates and the core tree is built from a map of
ungated sinks; that is a change of the synthesis and the tree, not made in
release 1.3. The goal therefore stands open in ``signoff/pending``.

Not run
~~~~~~~

* ``make pictures`` and ``make views -j3`` were run on release run 3's
  build after its ``make signoff``: every view loaded and agreed with the pin
  order file, and the Gray-bus and clock reports of the views had no line
  over a limit. ``doc/integration.rst`` keeps release 1.2's figures.
* ``make shift-hold-need`` was not run on release 1.3's layout.
* ``make budget`` has no release 1.2 ``summary.json`` on this machine, so
  the release 1.2 columns above are copied from this record's own tables,
  not from a ``BUDGET_BEFORE`` run.
* No ``buf_4`` SRAM input buffer was tried.
