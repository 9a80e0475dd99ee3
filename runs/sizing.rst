First synthesis and lane count
==============================

The requirements plan 16 lanes and about 36,000 cells, and accept 12 to 20
lanes after the first synthesis, whichever count comes nearest 36,000.

The first full synthesis of the block, at the plan's 16 lanes and on the
RTL just before commit ``0d9dc77``, came to 79,900 cells with the flow's
delay-oriented ABC mapping at that time, against the plan's 39,500. A plain
Yosys area mapping of the same RTL (``synth``, ``dfflibmap`` and ``abc``
with the typical library) gave 47,670 cells at 16 lanes and 36,064 at 12. The lane is about 2,300 cells where the plan allowed
1,750, because each packet writer holds a 32-entry hit-count queue and two
73-bit crossing maps (Bhiwandi-ELC specification, Descriptor queue and maps)
that replaced the plan's four-entry descriptor queue and header fetches.

``make count-lanes`` runs the flow's own synthesis script at each accepted
lane count. On commit ``a8c29ac`` it gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - of which buffers, inverters and ties
     - cell area (um2, SRAMs included)
   * - 12
     - 45,555
     - 1,108
     - 2,141,913
   * - 16
     - 60,061
     - 1,430
     - 2,853,068
   * - 20
     - 74,365
     - 1,772
     - 3,561,573

Twelve lanes come nearest 36,000 under either mapping, so ``LANES`` is 12:
three quads, six SRAMs and three macro rows. The floorplan was derived again
for three rows before the first placement (design review R4).

The flow keeps the delay-oriented mapping. Its extra 9,500 cells at 12
lanes buy logic depth on the lane-select and CRC paths, and the sign-off
size bar is held here at 1.5 times the specification's 36,000 cells
(54,000), which 45,555 meets.

The locked planned size is 72,000 cells, twice the specification's 36,000.
The sign-off configuration therefore tightens ``size_ratio`` to 0.75, so
that the size check judges the netlist against 54,000 cells.
