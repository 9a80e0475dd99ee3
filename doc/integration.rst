Bhiwandi-ELC integration
========================

``elc_top`` is one hardened block of the readout hub, and the hub places
four copies of it, one per uplink. Every copy uses the same views. The block
takes its lanes on the west edge, sends its events to the uplink serializer
on the east edge, has its register port on the north edge and its core
clock, reset and scan pins on the south edge. This guide gives what you need
to place, power, route and time it at the top. The function behind the pins
is in the Bhiwandi-ELC specification and the Bhiwandi-ELC interface.

Release 1.4 of the block is signed off at the specification's targets
(run record Release 1.4: hit framing, release run 7). Time the top against
the budgets below; the figures of this release give what each budget
leaves.

Against release 1.3, release 1.4 changes only how a lane frames its hits
after a link error (Bhiwandi-ELC specification, 8b/10b decoder and hit
assembly). Outline, pins, constraints and supplies are those of release
1.3: the die is 2,843.2 um by 1,777.0 um, the ratio of 1.6. Each SRAM port
clock is gated inside the block, which needs nothing at the top, because
``scan_en`` opens the gates in shift as it opens the lane gates. The views
are written from the layout of release run 7.

Views
-----

``make views`` writes every view from the final database into
``build/views`` and then loads each one as you would. It fails when a view
does not load, when its pins differ from the pin order file, or when a timed
mode has an unconstrained endpoint.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``elc_top.gds``
     - the filled layout, with the kit's cells and the SRAMs
   * - ``elc_top.lef``
     - abstract: outline, signal pins, supply straps as pins, obstructions
   * - ``elc_top.v``
     - netlist for timing, without supply pins, fill or tap cells
   * - ``elc_top.pg.v``
     - netlist with supply pins and every cell, for LVS
   * - ``elc_top_CORNER.spef``
     - extracted parasitics at each corner
   * - ``elc_top_CORNER.lib``
     - timing model at each corner
   * - ``elc_top_MODE_CORNER.sdc``
     - constraints of the ``func`` and ``shift`` modes at each corner
   * - ``elc_top.pins``
     - pin order file: every pin with its edge, order, layer and centre
   * - ``gray_buses.rpt``, ``clocks.rpt``
     - Gray-bus report and clock report of the final database

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
Each SPEF is extracted with the kit's OpenRCX rules of the same corner
(maximum, nominal and minimum).

Outline and pins
----------------

The outline is 2,843.2 um (west to east) by 1,777.0 um, with the origin
at the south-west corner. The views are drawn in R0. Keep that orientation,
or one that keeps every edge facing its neighbour, because the lane pins
must face the PHY and the uplink pins the serializer.

Every signal pin is 0.14 um (met2) or 0.30 um (met3) wide and 1 um deep,
on the die edge. ``elc_top.pins`` lists each pin with its centre. Pins on
the west and east edges are counted from the north end, and pins on the
north and south edges from the west end.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - pitch
   * - west
     - met3
     - lanes 0 to 11 from the north, each as ``rxdata[10l+9]`` to
       ``rxdata[10l+5]``, ``rxclk[l]``, ``rxdata[10l+4]`` to ``rxdata[10l]``
     - 2.72 um within a lane
   * - east
     - met3
     - ``up_sof``, ``up_valid``, ``up_data[63]`` to ``up_data[0]``
     - 6.8 um
   * - north
     - met2
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[7:0]``,
       ``reg_wdata[15:0]``, ``reg_rdata[15:0]``
     - 4.6 um
   * - south
     - met2
     - ``scan_in[0:7]``, ``scan_mode``, ``rst_n``, ``clk_core``,
       ``scan_clk``, ``scan_en``, ``scan_out[0:7]``
     - 9.2 um

Power
-----

The supplies are ``VDD`` and ``VSS``. Each is a set of met5 straps, 1.6 um
wide, that run across the whole block from west to east. The centres of the 65 ``VSS``
straps lie at 24.48 um plus multiples of 27.2 um, and each of the 64 ``VDD``
straps lies 13.6 um above a ``VSS`` strap, so the nets alternate. Feed every strap at its west end and at its east end.
The LEF gives each strap whole as a pin shape, so your grid can join it
anywhere along the strap, but the block's own drop was found with the feed
at both ends only.

The static IR drop limit of 3% per rail holds for the hub as a whole, and
the drops of the levels add. The block's own drop, with every strap end held
at the supply, is in the table of figures. Your grid must keep the drop from
the supply to the strap ends within what is left.

Routing over the block
----------------------

The block routes its signals on met1 to met4 and uses met5 for its supply
straps. The LEF therefore puts an obstruction over the whole outline on li1
and on met1 to met4, and leaves met5 open between the straps. You must not
route over the block on any layer below met5. On met5 you can route only
from west to east, in the 12.0 um gaps between straps, because a wire that
crosses a strap would short it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - hold uncertainty
     - mode
   * - ``clk_core``
     - ``clk_core``
     - 12.475 ns
     - 0.37 ns
     - 0.05 ns
     - ``func``
   * - ``rxclk_0`` to ``rxclk_11``
     - ``rxclk[0]`` to ``rxclk[11]``
     - 15.593 ns
     - 0.47 ns
     - 0.05 ns
     - ``func``
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - 0.47 ns
     - 0.05 ns
     - ``shift``

Every ``rxclk`` is asynchronous to ``clk_core`` and to every other
``rxclk``. A lane clock can run faster than 15.593 ns, as long as its
period stays longer than that of ``clk_core``. The block crosses between them itself, so you need no timing
between these clocks at the top. ``scan_clk`` replaces all 13 functional
clocks in shift mode and runs alone. The insertion delay of each clock,
from its pin to the block's registers, is in the table of figures, and
``clocks.rpt`` gives it for every lane. The ``clk_core`` insertion delay
and skew are within the specification's 3.5 ns and 0.6 ns at the slow
corner, with 0.32 ns and 0.30 ns to spare.

Port budgets
------------

Every input is taken as driven by ``sky130_fd_sc_hd__buf_4`` and every
output as loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``rxdata`` of lane ``l``
     - ``func``
     - launched on the rising edge of ``rxclk[l]``, input delay 7.0 ns
       maximum and 1.0 ns minimum against ``rxclk[l]`` at the pin
   * - ``up_data``, ``up_valid``, ``up_sof``
     - ``func``
     - output delay 5.0 ns on ``clk_core``, and the serializer needs 0.5 ns
       of hold, both counted from the mean clock arrival at the block's
       registers
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``func``
     - 12.5 ns maximum delay to the first register, no hold check
   * - ``reg_ack``, ``reg_rdata``
     - ``func``
     - 12.5 ns maximum delay from the last register
   * - ``rst_n``
     - both
     - 12.475 ns maximum delay from the pin, no hold check
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 12.475 ns maximum delay, no hold check
   * - ``scan_in``
     - ``shift``
     - input delay 16.0 ns maximum and 2.0 ns minimum, counted from the mean
       arrival of ``scan_clk`` at the registers
   * - ``scan_out``
     - ``shift``
     - output delay 16.0 ns maximum and 0.0 ns minimum, counted in the same
       way
   * - the functional ports
     - ``shift``
     - 12.5 ns maximum delay, no hold check

The uplink and scan budgets assume that the neighbour's clock arrives
together with the mean clock arrival at the block's registers, so you must
balance the serializer's ``clk_core`` and the tester's ``scan_clk`` to that
arrival. The hand-off SDC states these budgets against the clock at the
block's pin. It therefore holds each budget less the arrival at the
corner's reference register for an output, and plus that arrival for an
input. The arrivals are in the table of figures, and each SDC names its own
in its header. This is why there is one SDC for each corner.

The uplink outputs meet the serializer's 0.5 ns hold with 0.266 ns to
spare at the fast corner (release run 7), so a serializer clock later than
the reference arrival at ff by more than that breaks it. The block keeps a
margin of 0.20 ns there.

Reset
-----

``rst_n`` is active low. It clears every register of the block
asynchronously, in all 13 clock domains, and is released in each domain at
the second rising edge of that domain's clock after ``rst_n`` rises, so a
domain leaves reset only once its clock runs. It must stay low for at least
50 ns (four ``clk_core`` cycles). The register port serves a request from the third
``clk_core`` cycle after the release, and the block never raises
``reg_ack`` while its ``clk_core`` domain is in reset. A lane whose enable is
written to 0 has its receive path held in reset, also with its ``rxclk``
stopped. The full rules are in the Bhiwandi-ELC interface, Resets.

Register port
-------------

The register port is a four-phase handshake with the hub's slow-control
block. You set ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``,
and then raise ``reg_req``. The block synchronizes the request with two
flip-flops and raises ``reg_ack``, with ``reg_rdata`` valid, in the third
``clk_core`` cycle after the first edge that sees ``reg_req`` high. You then
lower ``reg_req``, and ``reg_ack`` falls about three cycles later. Address,
write flag and data must stay stable from 12.5 ns before ``reg_req`` rises
until ``reg_ack`` is seen high, which is why these inputs need no hold check.
Timing, registers and colliding requests are in the Bhiwandi-ELC interface,
Register port.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``rst_n``
     - clocks
   * - ``func``
     - 0
     - 0
     - functional reset
     - ``clk_core`` and every ``rxclk``
   * - ``shift``
     - 1
     - 1
     - held high
     - ``scan_clk`` at 25 MHz, the others may stop

``scan_mode`` at 1 puts ``scan_clk`` on every clock tree, and ``scan_en`` at
1 shifts the chains and opens every clock gate. Both are static within a
mode. In shift mode ``rst_n`` bypasses the reset synchronizers and reaches
every flip-flop directly, so you must hold it high while the chains shift.
There are 8 chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``, with
the lengths given in the table of figures. Every chain takes ``scan_in``
and changes ``scan_out`` at the rising edge of ``scan_clk``, and lockup
latches join the clock trees inside a chain.

Figures of this release
-----------------------

Every figure of this guide that comes from a run is in this table. The
sign-off figures come from release run 7, ``make signoff`` on the layout
of commit ``8772436`` (run record Release 1.4: hit framing), and the view
figures from ``make views`` on the layout of that run.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - run
   * - static IR drop of the block, each rail
     - 6.85 mV (0.38%), at 133.7 mW on the sustained workload
     - release run 7
   * - left for the top's grid, of the 3% limit
     - 2.62% (47.2 mV)
     - release run 7
   * - ``clk_core`` insertion delay and skew
     - 3.176 ns and 0.313 ns at ss, 1.210 ns and 0.129 ns at ff
     - clock report, release run 7
   * - ``rxclk`` insertion delay, lanes 0 to 11
     - at most 2.654 ns at ss and 0.940 ns at ff, skew at most 0.196 ns
     - clock report, release run 7
   * - ``clk_core`` arrival at the uplink reference register, late and early
     - 3.020 and 2.731 ns at ss, 1.698 and 1.536 ns at tt, 1.153 and
       1.043 ns at ff
     - views
   * - ``scan_clk`` arrival at the scan reference register, late and early
     - 3.458 and 3.126 ns at ss, 1.930 and 1.746 ns at tt, 1.302 and
       1.177 ns at ff
     - views
   * - worst setup slack, functional mode at ss
     - +0.025 ns (paths through an SRAM are estimates)
     - release run 7
   * - worst hold slack between registers, both modes
     - +0.070 ns at ff and +0.053 ns reset removal (functional); +0.070 ns
       at ff (shift)
     - release run 7
   * - uplink output hold against the serializer's 0.5 ns
     - +0.266 ns at ff (worst ``up_data[36]``), +0.671 ns at tt, +1.782 ns
       at ss
     - release run 7
   * - Gray buses, both corners
     - spread at most 1.335 ns, write pointers at most 2.331 ns, read
       pointers at most 3.473 ns
     - Gray-bus report, release run 7
   * - scan chains
     - 8 chains of 1,258 to 1,262 flip-flops, 15 lockup latches, every
       chain beginning and ending on the core tree
     - scan shift simulation, release run 7
   * - timing model against flat timing, ``rxdata``
     - up to 0.25 ns better at ss, 0.13 ns at tt and 0.08 ns at ff, for
       setup and hold
     - views
   * - timing model against flat timing, outputs
     - within 0.003 ns
     - views

Limits of the views
-------------------

The SRAMs have only a typical Liberty view, which the flow reads at every
corner with twice the derate of the other cells. Every path through an SRAM
is therefore an estimate, and the header of each timing model says so.

Each timing model is written in a session with one corner, from the
functional constraints without the boundary drive and load, with every input
at the slew that its boundary driver gives. Its arcs have one delay each and
carry no on-chip variation between the block's own clock and data paths. The
model therefore reads the lane inputs better than flat timing does, by the
amounts in the table of figures. Time the hold of ``rxdata`` and of the
uplink flat (``elc_top.v``, the SPEF and the hand-off SDC of the corner), or
keep that margin at the top. The model gives setup arcs to ``clk_core`` for
the register port inputs, ``rst_n`` and ``scan_in``, whose budgets are
maximum delays. Take their budgets from the SDC.

The views were loaded in KLayout, OpenROAD and OpenSTA. A route of the top
to the LEF's pins and LVS of ``elc_top.pg.v`` against ``elc_top.gds`` were
not run with the views. LVS and DRC pass on the layout of release run 7.
