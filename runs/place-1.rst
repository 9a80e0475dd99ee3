Placement 1: three long paths in the RTL
========================================

The first placement of the 12-lane netlist (RTL of commit ``0d9dc77``, the
flow's floorplan, power grid, scan replacement and timing-driven placement)
was timed at the slow corner with ideal clocks, 5% derates and the
specification's uncertainties. ``clk_core`` failed badly. The ``rxclk`` figures of this report (above
12 ns) are not worst slacks, as the record of placements 2 to 8 explains.

::

   place: clk_core   WNS   -7.995 ns  TNS  -5808.776 ns  5036 failing endpoints
   place: rxclk_0    WNS   12.549 ns  TNS      0.000 ns  0 failing endpoints

Grouping the failing endpoints by start and end register showed three
families of paths.

.. list-table::
   :header-rows: 1

   * - worst slack
     - path
     - cause
   * - -7.995 ns
     - ``flag_map_q`` of every writer to ``u_crossing_counter.xing``,
       ``adjust_value`` and ``reg_rdata``
     - the quiet state ORs every lane's maps and queue and feeds the
       counter's correction adder in the same cycle
   * - -3.264 ns
     - ``u_crossing_counter.xing`` to the writers' maps, queues and header
       registers (354 endpoints)
     - the counter crosses the die to each lane, and the writer stage then
       subtracts it from the hit's crossing in a ripple of ``maj3`` cells
       before the packet rules and the 73-bit map update
   * - -2.459 ns
     - ``g_sram[5]`` ``dout1`` to ``u_merger.data_second``
     - SRAM read data comes after the falling edge and had half a cycle to
       cross the macro field through 30 repeaters

Fixes in the RTL (commit ``a8c29ac``):

- The quiet state is a register, and an idle writer now also has an empty
  offset stage, so the correction can never meet a hit in flight.
- The offset stage places each hit against the counter of the next cycle,
  and the writer keeps the open packet's distance from the counter in a
  register, so the writer stage has no subtraction left.
- Each SRAM wrapper registers ``dout1`` beside its macro. Lane select moved
  from cycle 2 into cycle 1, so the first read comes one cycle earlier and
  the event header stays at close plus 5 cycles. The uplink stream is the
  same cycle for cycle, which the eleven bench runs confirm against the
  reference model.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS
     - clk_core TNS
     - failing endpoints
   * - placement 1 (``0d9dc77``)
     - -7.995 ns
     - -5808.8 ns
     - 5036
   * - placement 2 (``a8c29ac``)
     - -0.200 ns
     - -0.200 ns
     - 1

Not checked in this run: hold (the clocks were ideal), electrical limits
and routing.
