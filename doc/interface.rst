Bhiwandi-ELC interface
======================

This page gives what you see at the ports and through the register port of
``elc_top``. The function behind it is in the Bhiwandi-ELC specification.
``LANES`` is the lane count (12 to 20, a multiple of four).

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - width
     - direction
     - clock
     - use
   * - west
     - ``rxdata``
     - 10 x LANES
     - in
     - ``rxclk[l]``
     - lane ``l``'s character on bits ``10l+9`` to ``10l``, bit ``10l+9``
       first on the link, launched on the rising edge of ``rxclk[l]``
   * - west
     - ``rxclk``
     - LANES
     - in
     - 
     - recovered lane clocks, 15.593 ns. A lane clock can run faster than
       15.593 ns, as long as its period stays longer than that of
       ``clk_core``.
   * - east
     - ``up_data``
     - 64
     - out
     - ``clk_core``
     - event words, zero while ``up_valid`` is low
   * - east
     - ``up_valid``
     - 1
     - out
     - ``clk_core``
     - ``up_data`` holds an event header or a data word
   * - east
     - ``up_sof``
     - 1
     - out
     - ``clk_core``
     - ``up_data`` holds an event header
   * - north
     - ``reg_req``
     - 1
     - in
     - async
     - request of the four-phase handshake
   * - north
     - ``reg_ack``
     - 1
     - out
     - ``clk_core``
     - acknowledge
   * - north
     - ``reg_write``
     - 1
     - in
     - async
     - 1 for a write, held while ``reg_req`` is high
   * - north
     - ``reg_addr``
     - 8
     - in
     - async
     - register address, held while ``reg_req`` is high
   * - north
     - ``reg_wdata``
     - 16
     - in
     - async
     - write data, held while ``reg_req`` is high
   * - north
     - ``reg_rdata``
     - 16
     - out
     - ``clk_core``
     - read data, valid while ``reg_ack`` is high
   * - south
     - ``clk_core``
     - 1
     - in
     - 
     - core clock, 12.475 ns
   * - south
     - ``rst_n``
     - 1
     - in
     - async
     - reset, active low
   * - south
     - ``scan_clk``
     - 1
     - in
     - 
     - scan clock, 40 ns, shift mode only
   * - south
     - ``scan_mode``
     - 1
     - in
     - static
     - 1 selects ``scan_clk`` for every clock
   * - south
     - ``scan_en``
     - 1
     - in
     - static
     - 1 shifts the scan chains and opens every clock gate
   * - south
     - ``scan_in``
     - 8
     - in
     - ``scan_clk``
     - scan chain inputs
   * - south
     - ``scan_out``
     - 8
     - out
     - ``scan_clk``
     - scan chain outputs, 0 until the chains are stitched

Uplink
------

``up_data``, ``up_valid`` and ``up_sof`` come straight from registers on
``clk_core``. Each event is one header word with ``up_sof`` high, followed
by its data words in consecutive cycles or with idle cycles between them
(``up_valid`` low). An event ends where the next header starts. The header
of crossing ``N`` is on ``up_data`` exactly 5 cycles after the crossing
closes, so headers are at least two cycles apart. Formats are in the
specification (Framer).

Register port
-------------

The register port is a four-phase handshake. You set ``reg_addr``,
``reg_write`` and, for a write, ``reg_wdata``, and then raise ``reg_req``.
The block synchronizes ``reg_req`` with two flip-flops, performs the access
in the next cycle, and raises ``reg_ack`` with ``reg_rdata`` at the end of
that cycle, so ``reg_ack`` rises in the third ``clk_core`` cycle after the
first edge that sees ``reg_req`` high. You then lower ``reg_req``, and
``reg_ack`` falls about three cycles later. Address and data must stay
stable from 12.5 ns before ``reg_req`` rises until ``reg_ack`` is seen
high.

A write takes effect at the edge that raises ``reg_ack``. ``reg_rdata``
shows the register's value from that edge for a read, and 0 for a write, and
keeps it until the next access. The block never raises ``reg_ack`` while the
``clk_core`` domain is in reset. A request that is high when the reset ends
is served as if it had just risen.

Addresses that no register uses read as 0, ignore writes and are
acknowledged like the others.

Lane registers
~~~~~~~~~~~~~~

Lane ``l`` (0 to ``LANES - 1``) has eight registers at ``8l`` to ``8l + 7``.
Every one of them is on ``rst_n`` alone, so you can write and read a lane
while it is disabled.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - content
   * - 0
     - ``LANE_CTRL``
     - 0
     - RW
     - 0
     - lane enable
   * - 
     - 
     - 7:4
     - RW
     - 0
     - crossing offset added to each hit, 0 to 8. A write of 9 to 15 stores 8.
   * - 1
     - ``LANE_THRESHOLD``
     - 11:0
     - RW
     - 0
     - hits with a smaller amplitude are discarded
   * - 2
     - ``LANE_STATUS``
     - 0
     - RO
     - 0
     - receiver aligned, synchronized into ``clk_core``, and the lane
       enabled (0 from the edge at which the enable is written to 0)
   * - 3
     - ``LANE_CODE_ERRORS``
     - 7:0
     - RO, write clears
     - 0
     - characters not in the code table
   * - 4
     - ``LANE_DISPARITY_ERRORS``
     - 7:0
     - RO, write clears
     - 0
     - characters with the wrong running disparity
   * - 5
     - ``LANE_ALIGN_LOSSES``
     - 7:0
     - RO, write clears
     - 0
     - falls of the aligned state while the lane is enabled
   * - 6
     - ``LANE_DROPS``
     - 7:0
     - RO, write clears
     - 0
     - hits dropped by the window, order, packet or queue rules
   * - 7
     - ``LANE_SKEW``
     - 11:0
     - RO
     - 0
     - ``(c - x) mod 4096`` of the last hit that reached the writer, also
       while the lane is disabled, with ``c`` its corrected crossing and
       ``x`` the counter. Changes at the edge that ends the writer stage
       (``C1 + 5``).
   * - 
     - 
     - 15
     - RO
     - 0
     - a hit has reached the writer since ``rst_n``

Counters saturate at 255. A write of any value to a counter clears it.
A counter takes an event one cycle after the register that detects it: a
code or disparity error at the edge after the decode register loads the
character (``C1 + 4``), a drop at the edge after the writer stage
(``C1 + 6``), and an alignment loss two edges after the synchronized
aligned state falls.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - content
   * - 0xF0
     - ``ELC_ID``
     - 15:0
     - RO
     - 0xEC00 + LANES
     - identification and lane count
   * - 0xF1
     - ``XING``
     - 11:0
     - RO
     - 0
     - crossing counter
   * - 0xF2
     - ``XING_ADJ``
     - 11:0
     - RW
     - 0
     - correction still to be added to the counter, 0 once applied
   * - 0xF3
     - ``ELC_STATUS``
     - 0
     - RO
     - 0
     - the block was quiet in the cycle before (every lane disabled, and
       every offset stage and writer empty)

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a lane event in the cycle in which its counter is cleared
     - the clear wins and the event is counted, so the counter reads 1
   * - a lane event in the cycle in which its counter is read
     - the read shows the value before the event
   * - a counter at 255 and a further event
     - stays 255
   * - a write to a disabled lane's registers
     - takes effect, as for an enabled lane
   * - a read of a disabled lane
     - settings and counters as stored, ``LANE_STATUS`` 0
   * - an offset or threshold write while hits arrive
     - a hit uses the value that is in the register when it reaches the
       offset stage, and the order against the write's edge decides
   * - a write of ``XING_ADJ`` while lanes are enabled
     - the correction waits until the block is quiet, and a later write
       replaces it
   * - a read of ``XING`` in the cycle of a step
     - the value before the step
   * - a lane disabled while one of its hits is in flight
     - a hit that reaches the writer after the enable has cleared is
       discarded without count or flag, and the open packet closes

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` low
     - every register of the block, all 17 domains, asynchronously
     - SRAM contents (never read before they are written)
     - 50 ns, four ``clk_core`` cycles
   * - ``LANE_CTRL`` enable at 0
     - the lane's receiver and buffer write side (``rxclk``) and its buffer
       read side, decoder and assembly (``clk_core``), asynchronously, also
       with ``rxclk`` stopped
     - lane registers, counters, writer, queue, maps and ring pointers
     - none beyond one register write, because the reset asserts
       asynchronously

``rst_n`` is released in each domain at the second rising edge of that
domain's clock after ``rst_n`` rises, and the lane reset at the second
edge after the enable is written to 1. The register port serves a request
from the third ``clk_core`` cycle after that release. A lane's receiver
finds alignment after two commas at one offset. 50 ns covers four
``clk_core`` and three ``rxclk`` periods, longer than the reset
synchronizers, the register handshake and the Gray pointer synchronizers
need, since all of them clear asynchronously.
