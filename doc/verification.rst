Bhiwandi-ELC verification
=========================

The reference model (``model/elc_model.py``) predicts, from the lane inputs,
every word on the uplink with its cycle, and every hit word's SRAM write with
its cycle. The testbench (``tb/elc_tb.sv``) drives the same inputs into
``elc_top`` and compares. Both read the case files in ``tests/cases/``,
which ``tests/gen_cases.py`` writes with the model. The files are generated
and committed, and the generator rewrites them exactly.

Clocks in simulation
--------------------

Simulation runs with a 1 ps resolution. The core clock period is 12476 ps
and every ``rxclk`` period is 15594 ps, both within 0.01 % of the
specification's. Every first edge is at an odd picosecond, so that no rising
edge of ``rxclk`` ever meets one of ``clk_core`` (both periods are even).
Each case gives its own first edges and periods in its configuration file,
and a case may run a lane clock faster than specified to reach the limits of
the packet writer.

The ``scan_capture`` case runs with ``scan_mode`` at 1 and ``scan_en`` at 0.
The testbench then puts the case's core clock, with a period of 40000 ps, on
``scan_clk`` and holds ``clk_core`` and every ``rxclk`` low. The case gives
every lane the scan clock's edges, so each lane's data change 2000 ps after a
rising edge of ``scan_clk``, and every rule below that names ``clk_core``
applies to ``scan_clk`` instead.

Lane stimulus
-------------

Each lane carries a continuous bit stream of characters, K28.5 when idle,
encoded with a correct running disparity that starts negative. Character
``n`` of a lane is the one whose last bit the DUT's input register holds at
rising edge ``n`` of that lane's ``rxclk`` (edges counted from 0 at the
first edge). With a bit offset ``k`` the raw word at edge ``n`` is
``{C[n][9-k:0], C[n+1][9:10-k]}``, so the character still completes at edge
``n``. The testbench changes ``rxdata`` 2000 ps after each rising edge.

Case files
----------

Every file is read with ``$readmemh``. Unused fields are zero.

``config.hex`` holds one 64-bit value per line.

.. list-table::
   :header-rows: 1

   * - line
     - value
   * - 0
     - core clock period (ps)
   * - 1
     - first rising edge of ``clk_core`` (ps)
   * - 2
     - time at which ``rst_n`` first rises (ps). It falls at 1 ps, so
       that every asynchronous reset sees an edge from any start state.
   * - 3
     - time at which the run ends (ps)
   * - 4 + 2l
     - ``rxclk[l]`` period (ps), l = 0 to 19
   * - 5 + 2l
     - first rising edge of ``rxclk[l]`` (ps)
   * - 44 + l
     - initial bit offset of lane l (0 to 9)
   * - 64
     - 1 for a scan capture case, else 0

``stim.hex`` holds one 128-bit command per line, in time order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:120
     - kind
   * - 119:112
     - lane
   * - 111:64
     - time: an ``rxclk`` edge number for lane commands, else ps
   * - 63:0
     - payload

.. list-table:: Command kinds
   :header-rows: 1

   * - kind
     - command
     - payload
   * - 1
     - hit: four data characters at edges ``n`` to ``n + 3``
     - hit word in bits 31:0
   * - 2
     - one character at edge ``n`` in place of a comma
     - bits 9:0 the raw character as sent, bit 16 set when the encoder's
       running disparity must follow it, bits 31:24 the byte and bit 32
       the K flag when it is a valid character to be encoded
   * - 3
     - bit offset change from edge ``n``
     - new offset in bits 3:0
   * - 4
     - lane clock stops at time (ps), the line is held low
     - 
   * - 5
     - lane clock starts again at time (ps), period unchanged
     - 
   * - 16
     - register write, handshake starts at time (ps) or when the previous
       register command has finished, whichever is later
     - address in bits 23:16, data in bits 15:0
   * - 17
     - register read and compare
     - address in bits 23:16, expected data in bits 15:0, compare mask in
       bits 47:32
   * - 18
     - ``rst_n`` low at time (ps) for a length
     - length in ps
   * - 19
     - register read, value only printed
     - address in bits 23:16

``expect.hex`` holds one 160-bit line per uplink word in the order sent.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:128
     - core cycle in which the word is on ``up_data``
   * - 127:96
     - for a header, the core cycle in which its crossing closed
   * - 95:64
     - 1 for an event header, 2 for a data word, 3 for a padded data word
   * - 63:0
     - the word

``writes.hex`` holds one 128-bit line for every hit word that is written
to an SRAM.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:96
     - core cycle that ends with the SRAM write edge
   * - 95:48
     - time of the ``rxclk`` edge at which the input register held the last
       bit of the hit (ps)
   * - 47:32
     - SRAM number (``2q`` or ``2q + 1``) in bits 35:32, address in bits
       44:36
   * - 31:0
     - the word as stored

Testbench timing
----------------

The model's cycles hold only if the testbench drives and samples exactly as
follows.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - register command start ``S``
     - the command's time, or 2000 ps after ``reg_ack`` fell for the
       previous command, whichever is later
   * - address, data and ``reg_write``
     - set at ``S``
   * - ``reg_req`` rises
     - at ``S + 12500`` ps
   * - ``reg_rdata`` sampled, ``reg_req`` falls
     - 2000 ps after the edge that raises ``reg_ack``
   * - command finished
     - when ``reg_ack`` falls
   * - uplink word
     - counts in cycle ``k`` when ``up_valid`` is high at the edge that ends
       cycle ``k``
   * - a word or SRAM write in a cycle cut by ``rst_n``
     - lost
   * - kind 2 character with bit 16 set
     - afterwards the encoder's running disparity is positive for more than
       five ones, negative for fewer than five, unchanged for five
   * - clock stop and start
     - no rising edge at or after the stop time, the first edge after a
       start at the start time, and edge numbers keep counting

Core cycle ``k`` is the cycle that begins at the ``k``-th rising edge of
``clk_core`` after the edge that starts cycle 0 (specification, Crossing
counter and close), counted again after every ``rst_n`` pulse.

Runs
----

The testbench has at most twelve runs, chosen by ``+test=NAME``, and all of
them together take less than 40 seconds in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - every lane at full link rate with a spread of arrival delays, offsets
       and thresholds, the sustained figures
   * - ``isolated``
     - a lone hit on every lane, word parity, slot phase and counter phase,
       and hits 57 and 58 crossings behind
   * - ``late``
     - late hits 58 to 63 behind with and without a packet, closed and early
       crossings, hits older than the open packet, deskew
   * - ``consecutive``
     - packets in consecutive crossings, a crossing that closes while a lane
       still streams an older packet, a 30-hit packet beside packets in N and
       N+3
   * - ``burst``
     - one hit per lane in each of 20 crossings, the 31-hit and 32-packet
       limits
   * - ``lane_reset``
     - a disabled lane configured and enabled, disable in mid-traffic, a
       stopped ``rxclk``, re-enable after a disable closed a packet, every
       lane disabled and enabled again on an idle link, and every lane
       enabled once more while its link sends pairs of hits with one K28.5
       between pairs, with status and counters read after each enable
   * - ``reset``
     - ``rst_n`` pulses of 50 ns across a Gray pointer transfer, with lane
       enables, and an access right after
   * - ``registers``
     - every register, reset values, counters and the colliding requests
   * - ``errors``
     - code and disparity errors, every wrong D.x.7 form, K characters in a
       hit and alignment loss on every lane, then on every lane an error
       amid back-to-back hits, a bit slip while pairs of hits stream, a K
       other than K28.5 amid back-to-back hits and a bit slip of 300
       characters amid back-to-back hits
   * - ``counter_align``
     - front ends at crossing 2000, ``LANE_SKEW`` and ``XING_ADJ``
   * - ``maps``
     - packet-map and flag-map positions on every lane
   * - ``scan_capture``
     - every clock taken from ``scan_clk``, every lane enabled and aligned,
       ``l + 1`` invalid characters on lane ``l``, and the status and error
       counters of every lane read

The workload run prints ``FIGURE uplink_gbps``,
``FIGURE header_latency_max`` and ``FIGURE write_latency_max``. The uplink
figure counts 64 bits for each header and data word and 32 for a padded
word, from the first close to the end of the run. Every run
prints one line for each event header with its crossing, close cycle and
latency, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Locks and link errors
---------------------

The last parts of ``lane_reset`` and ``errors`` check how a lane frames its
hits after a lock and after a link error (specification, 8b/10b decoder and
hit assembly).

Each lane's disparity error counter is cleared while the lane is disabled.
After the idle enable in ``lane_reset``, every lane must read 0 disparity
errors, and the locking commas of the twelve lanes include both forms of
K28.5. In the enable while hits stream, the first hit after the lock starts
at positive running disparity on even lanes and at negative running
disparity on odd lanes. Both hits of that pair must be written, and no lane
may count a code or disparity error.

In ``errors``, each lane sends seven back-to-back hits with one K28.5
before the sixth, and the third hit carries one erroneous character in
place of a byte. Lanes 0 to 5, and again lanes 6 to 11, carry a code error
in the first, second and fourth byte, then a disparity error in the same
three bytes. The third to fifth hits must be lost and the other four
written. Each lane then sends twelve pairs of hits with one K28.5 between
pairs and changes its bit offset in the fourth pair, at character
``l mod 9`` of that pair (character 8 is the K28.5). Every hit after the
comma that relocks the lane must be written.

Each lane then sends six hits H0 to H5, back to back but for one K28.5
before H4, with a K character other than K28.5 in place of byte
``l mod 3`` of H1 and the four characters after it alike at both running
disparities. Lanes 0 to 10 take the eleven such K characters in order, and
lane 11 takes K28.0 again. K28.1, K28.2, K28.6, K23.7, K27.7, K29.7 and
K30.7 come from a single bit error: the link sends a data byte whose code
group at that running disparity is one bit from the K's, the line flips
that bit, and the character after the four is a disparity error at the
decoder. K28.0, K28.3, K28.4 and K28.7 are one bit from no data code group
of the same column, so they are sent whole. H1 to H3 and the word of the
four characters must not be written, and H0, H4 and H5 must be.

Last, each lane sends four hits, changes its bit offset, and sends 75 more
hits back to back, 300 characters with no K28.5, before commas and four
hits more. The generator draws hits and offset until the first garbled
character is a code error at the decoder and at least one garbled
character decodes as a K other than K28.5 with four data characters after
it, which an assembly framed by any K would take as a hit (one to three
per lane).
No hit sent during the slip may be written, and the hits before it and
after the relock must be.

The generator refuses the case unless the model gives these outcomes and
no lane delivers a hit that it was not sent. In the slips among hit pairs,
the garbled characters before the first error can make up a hit, whose
crossing can then drop the hits after the relock as older than its packet.
Where that happens, the generator moves the slip to another bit offset.

Scan capture
------------

The model has no scan mode. It runs the ``scan_capture`` case as a
functional case whose clocks all have the scan clock's edges, and the
generator refuses the case unless the model gives the values that the case
states for every lane ``l``.

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``LANE_STATUS``
     - 1
   * - ``LANE_CODE_ERRORS``
     - ``l + 1``
   * - ``LANE_DISPARITY_ERRORS``
     - 0
   * - ``LANE_ALIGN_LOSSES``
     - 0

A lane whose clock mux ignored ``scan_mode`` would see no clock edge at all
and read 0 for its status and code errors. The disparity error counters
are not cleared after the enables, because a lane counts no disparity error
at its locking comma in either form, and the lanes of this case lock on
both. The invalid character is ``0101011111``, which leaves the running
disparity positive both by its sub-blocks and by its count of ones, so the
encoder and the decoder stay in step. The case sends no hit, because the
specification gives the memories' behaviour in shift mode only. The uplink
must therefore stay idle and no SRAM may be written.

Mutants
-------

``signoff run signoff/elc_top.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. On commit ``5a1ef96`` every control
mutant was caught, and 29 of the 30 others. The survivor (mutant 10) holds
``scan_mode`` at 0 on the stage reset mux of lane 11's
``u_rx_block_reset_sync``. That mux then passes ``async_rst_n`` instead of
``scan_rst_n``, but in scan mode both carry ``rst_n``, because the core
reset that feeds ``async_rst_n`` is itself bypassed to ``rst_n``. No input
sequence can tell the two apart, so no test can catch the mutant. The tool's
proof did not settle it within its minute, so it is counted as a survivor.

The SRAM port clock gates change the draw. On commits ``4213bc1`` and
``05eca8e`` and in release run 6 (``4db2d54``) the tool
set one mutant aside by its own rule, without proof, and drew another in
its place: mutant 9 holds ``scan_en`` at 0 on the test enable of SRAM 5's
read port gate, which changes only what the port sees in scan. Every
control mutant was caught again, one was proved equivalent and redrawn,
and 29 of the 30 others were caught. The survivor is the same fault as
before, now mutant 11. Lines and branches were covered in full.
