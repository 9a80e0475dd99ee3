Bhiwandi-ELC specification
==========================

Bhiwandi-ELC is a zero-suppressed e-link concentrator for the readout hub.
It takes ``LANES`` 8b/10b e-links (planned 16) from the hub's PHY, stores each
lane's hits in SRAM rings sorted by bunch crossing, and sends one 64-bit event
per non-empty crossing to the uplink serializer. The block is one flat
sign-off level, ``elc_top``, in sky130hd with a core clock of 80.16 MHz
(12.475 ns). What is seen at the ports and registers is in the interface
specification (Bhiwandi-ELC interface, all sections).

``LANES`` is the only top-level parameter. It is a multiple of four from 12
to 20. Four lanes and one pair of SRAMs form a quad, so there are
``LANES/4`` quads and ``LANES/2`` SRAMs.

Data path
---------

Each lane runs in two clock domains. The receiver runs on the lane's own
``rxclk``. Everything after the elastic buffer runs on ``clk_core``.

.. list-table:: Units
   :header-rows: 1

   * - unit (module)
     - domain
     - function
   * - lane receiver (``elc_lane_rx``)
     - rxclk
     - input register, comma search at 10 offsets, alignment state machine,
       barrel shift, buffer write side
   * - elastic buffer (``elc_elastic_buffer``)
     - both
     - 8 x 11-bit store, Gray pointers and their synchronizers, read register
   * - 8b/10b decoder (``elc_decoder_8b10b``)
     - clk_core
     - code and running-disparity check, K flag
   * - hit assembly (``elc_hit_assembly``)
     - clk_core
     - four data characters into one 32-bit hit, offset and threshold
   * - packet writer (``elc_packet_writer``)
     - clk_core
     - window check, packets in the ring, descriptor queue, flag and packet
       maps, close information
   * - quad write arbiter (``elc_quad_arbiter``)
     - clk_core
     - fixed write slots of four lanes on the two SRAM write ports
   * - merger (``elc_merger``)
     - clk_core
     - event slots, lane select, ring read addressing, read data
   * - framer (``elc_framer``)
     - clk_core
     - event header, 64-bit packing, CRC-16, truncation flags, output register
   * - register bank (``elc_register_bank``)
     - clk_core
     - four-phase register port, lane settings and counters
   * - crossing counter (``elc_crossing_counter``)
     - clk_core
     - 12-bit counter, step every second cycle, alignment correction
   * - wrappers
     - mixed
     - ``elc_sram_512x32``, ``elc_clock_gate``, ``elc_clock_mux``,
       ``elc_reset_sync``, ``elc_sync``

Words and characters
~~~~~~~~~~~~~~~~~~~~

A 10-bit character is written ``abcdei fghj`` with ``a`` in bit 9 and ``j``
in bit 0. Bit 9 is sent first on the link. The comma is K28.5
(``0011111010`` at negative running disparity, ``1100000101`` at positive).
Idle is a stream of K28.5.

A hit is four data characters, first byte in bits 31:24. Hits can follow
each other back to back or with K28.5 between them.

.. list-table:: Hit word
   :header-rows: 1

   * - bits
     - field
   * - 31:20
     - crossing number. The front end's value on the link, and the
       corrected value (front end's value plus the lane offset, modulo 4096)
       once the hit has passed the offset stage.
   * - 19:12
     - channel
   * - 11:0
     - amplitude

Lane receiver
~~~~~~~~~~~~~

The input register loads ``rxdata`` of the lane at every rising edge of
``rxclk``. A second register holds the previous input word. The 20-bit
window ``W = {previous, current}`` is searched at the ten offsets
``k = 0..9``, where the candidate character at offset ``k`` is
``W[9+k:k]``. The last bit of every candidate therefore lies in the current
input word, so a character is complete in the cycle in which the input
register holds its last bit.

The alignment state machine has three states.

.. list-table:: Alignment
   :header-rows: 1

   * - state
     - comma at the candidate offset
     - comma at another offset
   * - SEARCH
     - (no candidate yet)
     - candidate := lowest offset with a comma, go to CHECK
   * - CHECK
     - go to LOCKED, offset := candidate
     - candidate := that offset, stay in CHECK
   * - LOCKED
     - stay
     - candidate := that offset, go to CHECK (alignment is lost)

A comma is a candidate equal to either form of K28.5. When commas are found
at several offsets in one cycle, the lowest offset counts. In every cycle
that begins in LOCKED, the character at the locked offset is written into
the elastic buffer at the next rising edge of ``rxclk``. In the cycle in
which a comma at the candidate offset takes CHECK to LOCKED, that comma is
written in the same way, with a start mark, so the core side learns the
link's running disparity and framing from it at every lock. Nothing else is
written in a cycle that begins in SEARCH or CHECK. The character in the
cycle that loses alignment is written, without a start mark. The state
``aligned`` (LOCKED) is sent to ``clk_core`` through a two-flop
synchronizer, and every fall of the synchronized level counts one alignment
loss.

The characters between a bit slip and the comma that shows the loss of
alignment are still written at the old offset. From the first of them that
is a link error to the hit assembly, no hit is assembled until the next
K28.5 (8b/10b decoder and hit assembly). Garbled characters before that
error that decode as valid data can make up a hit that the link did not
send, and its crossing can then have the lane's next hits dropped as older
than its packet (Packet writer, rule 4).

Elastic buffer
~~~~~~~~~~~~~~

The buffer has 8 entries of 11 bits, the character and its start mark.
The write pointer and the read pointer
are 4-bit binary counts (3 index bits and a wrap bit) kept with a 4-bit Gray
copy in a register of their own. The write side updates entry and Gray write
pointer at the same ``rxclk`` edge. The Gray write pointer is synchronized
into ``clk_core`` by two flip-flops, and the Gray read pointer into
``rxclk`` by two flip-flops. The buffer is full when the write pointer is
8 ahead of the synchronized read pointer. A character that finds the buffer
full is dropped. Because ``clk_core`` is at least 1.25 times faster than ``rxclk``
and the read side reads in every cycle in which the buffer is not empty,
this happens only when the core side is held in reset while the receiver
runs.

The read side compares the synchronized write pointer with its read pointer.
When they differ, the read register loads the entry at the read pointer and
the read pointer advances, at the same edge. At most one character is read
per ``clk_core`` cycle.

8b/10b decoder and hit assembly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder follows the standard 8b/10b code (IEEE 802.3 clause 36). A
character with the start mark, which is always the locking comma, is judged
at either running disparity. Every other character is judged against the
running disparity left by the character before it. A character in neither
column of the code table is a code error only. A character found only in
the column of the other running disparity is a disparity error.
After every character, one in error included, the running disparity follows
the sub-block rule of the standard. Each 6-bit and then each 4-bit sub-block
leaves it positive when the sub-block has more ones than zeros or is
``000111`` or ``0011``, negative when it has more zeros or is ``111000`` or
``1100``, and unchanged otherwise. The 6-bit sub-block of K28.5 is never
neutral, so the running disparity after a locking comma is that of the link.
Each error is counted once per character, in the lane's counters.

The assembly keeps a byte count from 0 to 3 and a framed flag, which the
lane reset clears. The link sends K28.5 as its only K character, so only
K28.5 frames hits. A K28.5 without an error sets the flag, sets the count
to 0 and discards the partial hit. A link error clears the flag, sets the
count to 0 and discards the partial hit. To the assembly a link error is a
code error, a disparity error or a K character other than K28.5. Such a K
without a code or disparity error is counted nowhere. While the flag is
set, a valid data character is shifted in, and the fourth one completes a
hit. While it is clear, data characters are discarded. After a link error
no hit is therefore assembled until the next K28.5, and the hits from the
error to that K28.5 are lost. Every lock writes its comma, so the framing
also restarts at each lock. The decoder and the assembly form one pipeline
stage.

The next stage adds the lane offset (0 to 8) to the crossing number and
compares the amplitude with the lane threshold. A hit whose amplitude is
below the threshold is discarded here and counted nowhere. This offset and
threshold register is on ``rst_n``, not on the lane reset, so a hit that is
in it when the lane is disabled still reaches the writer, which discards it.

Packet writer
~~~~~~~~~~~~~

The writer judges each hit against the crossing counter value ``x`` of the
cycle in which the hit is in the writer stage. With the corrected crossing
``c``, let ``ahead = (c - x) mod 4096``, taken as a signed number from
-2048 to 2047. The writer applies these rules in order.

#. If the open packet has ``ahead(o) <= -58`` for its crossing ``o``, the
   packet closes (timeout). The timeout is evaluated in every cycle, with
   or without a hit, against the same ``x`` as the hit.
#. A hit with ``ahead > 8`` is dropped as early.
#. A hit with ``ahead < -57`` is dropped as late.
#. A hit older than the open packet (``ahead(c) < ahead(o)``) is dropped.
   With no packet open, a hit whose crossing is not later than that of the
   newest packet in the queue is dropped too. This happens only after a
   disable has closed a packet, and it keeps one packet per crossing.
#. A hit of the open packet's crossing joins it, unless the packet holds 31
   hits, in which case it is dropped.
#. Any other hit closes the open packet, if there is one, and opens a new
   packet for ``c``, unless the descriptor queue at the start of the cycle
   and the open packet together hold 32 packets. The hit is then dropped
   and the open packet stays open.

While the lane is disabled, the writer closes its open packet and
discards every hit that reaches it, without counting or flagging it.

Every drop in rules 2 to 6 counts in the lane's drop counter. A drop sets
the lane's truncation flag for crossing ``c`` when ``c`` lies from
``x - 63`` to ``x + 8``, which covers every crossing that has not closed
yet. Early hits beyond ``x + 8`` and late hits of closed crossings are only
counted.

A packet opens with its header slot at the ring's write pointer and its
first hit in the next word. A packet takes an even number of ring words:
when its hit count is even, the word after its last hit stays unused. Every
lane header is therefore at an even ring word, in the even SRAM, and the
first hit of a packet is always odd. It closes on a timeout, on a hit of a later
crossing, or when the lane is disabled. At close the writer pushes the hit
count into the descriptor queue, marks the crossing in the packet map, and
queues the header write.

The ring is 256 words and needs no full check. The writer keeps a release
pointer, the start of the oldest packet that the merger has not taken. Every
packet between the release pointer and the write pointer received its hits
within the last 72 crossings (144 cycles), and the buffer delivers at most
one character per cycle, so the ring holds at most 36 hits, 36 headers and 36
unused words that are not released, 108 words of 256. A write therefore never lands on a
packet that the merger is still reading, which the merger takes at most 64
crossings before its release pointer. The limits of rules 5 and 6 cannot be
reached at the specified ``rxclk`` rate, at which a lane gives at most 27
hits for one crossing and 29 waiting packets. They keep the hit count and
the queue from overflowing when a lane clock runs faster.

.. list-table:: Lane header (ring header word)
   :header-rows: 1

   * - bits
     - field
   * - 31:27
     - lane number
   * - 26:24
     - zero
   * - 23:12
     - crossing number
   * - 11:5
     - zero
   * - 4:0
     - hit count (1 to 31)

Descriptor queue and maps
~~~~~~~~~~~~~~~~~~~~~~~~~

Each writer keeps a queue of 32 hit counts, one for each closed packet that
the merger has not taken, in crossing order. It also keeps two maps of 73
bits that move with the crossing counter. In a cycle with counter ``x``, bit
``j`` of each map stands for crossing ``x - 64 + j``, so bit 0 is the
crossing that closes in the first cycle of ``x``. Bit 0 is cleared at the
end of the first cycle of ``x``, once its crossing has closed. The packet
map marks the
crossings of closed packets in the queue, and the flag map marks crossings
in which the lane dropped a hit. When the counter steps, both maps move
down by one bit.

Thirty-two entries are enough for the link rate. A lane delivers at most one
hit per 2.5 crossings, and every packet in the queue received its hits within
the last 72 crossings (8 ahead of its crossing to 64 behind), so at most 29
packets wait at once.

Crossing counter and close
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing counter ``x`` is 12 bits. Cycle 0 of the core is the cycle
that begins at the second rising edge of ``clk_core`` after ``rst_n`` rises,
when the reset synchronizer releases the domain. The counter is 0 in cycles
0 and 1 and steps by one every second cycle, so one
crossing lasts exactly two core cycles. A signal marks the first cycle of
each counter value. The counter register feeds the writers and the merger
directly, so every unit sees the same ``x`` in the same cycle.

Crossing ``N`` closes in the first cycle in which ``x = N + 64`` (cycle 0
below). In that cycle every writer reads bit 0 of its maps and, when the
packet bit is set, pops the head of its queue. At the end of cycle 0 each
writer registers its close information (packet present, flag, hit count),
and it advances its release pointer by the packet's ring words. A crossing
whose lanes show neither a packet nor a flag is empty and gets no event.

Writers and merger start from ring word 0 at ``rst_n``, and both advance
their pointer of a lane by the same amounts at the same closes, so the
merger's read pointer of each lane always equals the writer's release
pointer.

Alignment correction
~~~~~~~~~~~~~~~~~~~~

Register ``XING_ADJ`` holds a 12-bit correction. While it is not zero, the
counter adds it at the first step at which the block is quiet: every lane is
disabled, and no writer has a hit in its offset stage, an open packet, a
pending write, a queued descriptor or a bit set in either map. The quiet
state is registered, so a step uses the quiet state of the cycle before
it. At that step ``x`` becomes
``x + 1 + correction`` and the register returns to zero. A write of
``XING_ADJ`` in the cycle of that step is kept and waits for the next quiet
step. The lane skew
register shows how far a lane's hits lie from the counter, so software can
measure the front ends' crossing phase, disable the lanes, write the
correction and enable the lanes again.

Memories and write slots
~~~~~~~~~~~~~~~~~~~~~~~~

The memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``elc_sram_512x32``. Quad ``q`` holds SRAM ``2q`` (even ring words) and
SRAM ``2q + 1`` (odd ring words). Word ``w`` of lane ``l``'s ring is at
address ``128 * (l mod 4) + floor(w / 2)`` in SRAM ``2q + (w mod 2)``.
Port 0 only writes. Port 1 only reads, for the merger. In shift mode both
ports are deselected. Each port's clock is gated on its select, so a port
sees a clock edge only in the cycles that select it, in the cycle after
each of them, while the core reset is asserted and in shift (see Clocks,
resets and modes).

The quad write arbiter gives lane ``l mod 4 = s`` both write ports in every
cycle ``k`` with ``k mod 4 = s``, counting core cycles from cycle 0 as
defined under the crossing counter. In its slot a lane writes its pending hit word into the
SRAM of the word's parity and its oldest queued header into the even SRAM
when the hit does not take it. Hits are at least four cycles apart, because
the buffer delivers at most one character per cycle, so a lane has at most
one pending hit. An even hit is never the first of its packet, so the hit
after it is odd, and a header waits behind at most one hit. At most two
headers are queued, and each is written within three slots.

Hit write latency
~~~~~~~~~~~~~~~~~

A hit word must be written within 12 core cycles of the rising edge of
``rxclk`` at which the input register holds the last bit of its last
character. One ``rxclk`` cycle is at most 1.25 core cycles. ``C1`` is the first
rising edge of ``clk_core`` after the Gray write pointer changes.

.. list-table:: Hit write latency
   :header-rows: 1

   * - register
     - edge
     - core cycles, worst case
   * - character written into the buffer, Gray pointer updated
     - next ``rxclk`` edge
     - 1.25
   * - first synchronizer stage, after at most 6 ns on the Gray bus
     - ``C1``
     - 1.48
   * - second synchronizer stage
     - ``C1 + 1``
     - 1
   * - buffer read register
     - ``C1 + 2``
     - 1
   * - decode and byte assembly register
     - ``C1 + 3``
     - 1
   * - offset and threshold register
     - ``C1 + 4``
     - 1
   * - writer stage (window, packet), pending word register
     - ``C1 + 5``
     - 1
   * - wait for the lane's slot
     - 
     - 3
   * - SRAM write edge
     - ``C1 + 6`` to ``C1 + 9``
     - 1
   * - total
     - 
     - 11.73

The counter value ``x`` that judges a hit is the one in the cycle that ends
at ``C1 + 5``.

Merger
~~~~~~

The merger holds one set of event slots: for each lane a packet bit, a flag
bit, the start pointer and the hit count, plus the event's crossing. In
cycle 1 it sees every writer's close information. When the crossing is not
empty, the slots take the new event at the end of cycle 1, and the read
pointer of each lane that has a packet advances past it. An empty crossing
leaves the slots and the event in progress alone.

Lane select runs in cycle 1, on the close information itself, and picks the
lowest lane with a packet. The read that the previous event makes in cycle
1 is discarded, so its last read is the one in cycle 0. From cycle 2 the
merger reads two consecutive ring words of one lane per cycle,
starting at the lane's start pointer, which points at the lane header. A
packet sends ``1 + count`` words and takes ``1 + count`` ring words rounded
up to an even number, which is how far the lane's read pointer advances. When a read reaches the last word of a
lane's packet, the next read, in the next cycle, is the first of the next
lane with a packet, so a lane change costs no cycle. The next lane and its
start pointer are chosen in the cycle of the read before, from the lane
that is being read. When no lane is left, reading stops.

Every read starts at an even ring word ``p``, so both SRAMs of quad ``q``
read address ``128 * (l mod 4) + p / 2`` and give words ``p`` and ``p + 1``
of lane ``l`` together.
Both SRAMs of the quad that is read have their read port selected in every
read cycle, also when only one word is valid, and the other quads are not
selected.

The SRAM latches the address at the end of the read cycle ``a`` and gives
data after the falling edge of cycle ``a + 1``. A register beside each SRAM
takes ``dout1`` at the end of cycle ``a + 1``, so only that short path has
half a cycle. The quad is selected in cycle ``a + 2``, and the read data
register holds both words in ring order at its end, with the number of
valid words (1 or 2), the lane, and whether the words end the lane's packet
and the event. The framer takes them in cycle ``a + 3``, so a word read in
cycle ``a`` is on ``up_data`` in cycle ``a + 4`` at the earliest.

Framer
~~~~~~

The framer packs the 32-bit words of an event (each lane's header and hits,
lanes in ascending order) into 64-bit words without gaps. The first word of
a pair goes in bits 63:32. An event that ends on an odd word sends its last
word with zero in bits 31:0 (a padded word). The framer holds at most one
word between cycles. A 64-bit word is sent in every cycle in which two
words are at hand, so the uplink idles only while the reads of an event
fall behind.

The event header of crossing ``N`` is loaded into the output register at the
end of cycle 4 and is on ``up_data`` in cycle 5, with ``up_sof`` high. The
first data word follows in cycle 6. The read in cycle 0 ends the previous event like the last read of its last
lane when a new event cuts it off, so an odd word that it leaves goes out
padded in cycle 4. The header always takes its cycle, so only a word of the
previous event that would have gone out in cycle 5 or later is dropped.

.. list-table:: Event header
   :header-rows: 1

   * - bits
     - field
   * - 63:52
     - crossing number of this event
   * - 51:40
     - crossing number of the previous non-empty event (0 after reset)
   * - 39:20
     - truncation flags of the previous event, lane ``l`` in bit ``20 + l``
       (0 after reset, and 0 for lanes at or above ``LANES``)
   * - 19:16
     - zero
   * - 15:0
     - CRC-16 of the previous event's data words (``0xFFFF`` after reset and
       for an event with no data words)

The CRC-16 uses the CCITT polynomial ``0x1021`` with initial value
``0xFFFF``, no reflection and no final XOR. It runs over every 64-bit data
word that the event sent, bit 63 first, padded words included. It restarts
with each event header.

A lane's truncation flag for an event is set when the lane dropped a hit of
that crossing (its flag bit at close), or when the lane had a packet in the
event and the last word of that packet was not on ``up_data`` before the
next event header.

Close and event timing
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Close path, from the timeout of a packet of crossing N
   :header-rows: 1

   * - step
     - cycle after the first cycle with ``x = N + 58``
   * - packet closes, header queued
     - 1
   * - last hit accepted before the timeout written
     - 5 at most
   * - header written, at most three slots later
     - 12 at most
   * - crossing N closes (``x = N + 64``)
     - 12
   * - close information seen by the merger, lane select
     - 13
   * - first read of the ring, lane header included
     - 14

.. list-table:: Event header timing (the cycle in which a register shows the step)
   :header-rows: 1

   * - step
     - cycle after close
   * - ``x`` reaches ``N + 64``, writers read their maps
     - 0
   * - close information registered in each writer
     - 1
   * - event slots and lane select registered, first read address (the
       previous event's last read was in cycle 0)
     - 2
   * - SRAM-side register holds the first read
     - 3
   * - read data register holds the first read
     - 4
   * - previous event's last word on ``up_data``
     - 4
   * - event header on ``up_data``, flags and CRC of the previous event final
     - 5
   * - first data word on ``up_data``
     - 6

The header leaves at a fixed 5 cycles after its crossing closes, within the
7 that the requirements allow. At the peak input the next non-empty crossing
closes two cycles later, so each event then carries exactly one data word,
the lane header and first hit of its lowest lane, and the uplink is busy in
every cycle.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock (SDC name)
     - port
     - period
     - source
   * - ``clk_core``
     - ``clk_core``
     - 12.475 ns
     - hub PLL
   * - ``rxclk_0`` to ``rxclk_15``
     - ``rxclk[0]`` to ``rxclk[15]``
     - 15.593 ns
     - PHY, one per lane, asynchronous to every other clock. A lane clock
       can run faster than 15.593 ns, as long as its period stays longer
       than that of ``clk_core``.
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - tester, shift mode only

Each functional clock enters through ``elc_clock_mux``, which selects
``scan_clk`` when ``scan_mode`` is 1. The clock gates are ``elc_clock_gate``,
built on ``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_en``, so
every gate is open in shift and every gated flip-flop stays in its scan
chain. Each lane gate's enable is the load condition of the same cycle, each
SRAM port gate's that of this cycle or the one before, and each gate is open
while the reset of what it clocks is asserted.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate (each)
     - clock
     - enable
     - open in reset
     - sinks
   * - ``g_lane[l].u_lane.u_rx_clock_gate``, lane
     - ``rxclk_l``
     - lane receive reset released (``rx_rst_n``)
     - core reset asserted, from ``u_rx_block_reset_sync``
     - 130 or 131 receiver and buffer write flip-flops
   * - ``g_lane[l].u_lane.u_core_clock_gate``, lane
     - ``clk_core``
     - lane receive reset released (``receive_rst_n``)
     - core reset asserted
     - 70 buffer read, decoder and assembly flip-flops
   * - ``g_sram[i].u_sram.u_write_clock_gate``, SRAM
     - ``clk_core``
     - write port selected (``write_enable`` and not ``scan_mode``) in
       this cycle or the one before
     - core reset asserted
     - the macro's ``clk0``
   * - ``g_sram[i].u_sram.u_read_clock_gate``, SRAM
     - ``clk_core``
     - read port selected (``read_enable`` and not ``scan_mode``) in this
       cycle or the one before
     - core reset asserted
     - the macro's ``clk1``

The macro registers each port's select at its clock edge and keeps that
port's word line and sense enables driven from it until the next edge, so
an SRAM port gate passes one deselecting edge after the port's last
access. A port is then never held selected while its clock is stopped. The
SRAM read data registers, the elastic buffer entries and every other
register group are not gated. The gates that were weighed and not taken,
with their estimated savings, are in the run record Release 1.3: clock
gating.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - timed clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``rxclk_*``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

``rst_n`` asserts asynchronously and is released through ``elc_reset_sync``
in each of the 17 domains, two flip-flops each. A cleared lane enable
asserts the lane's receive path reset asynchronously in both of its domains
through ``elc_reset_sync``, so it acts with the lane's ``rxclk`` stopped.
The receive path is the receiver and the buffer write side in ``rxclk``,
and the buffer read side, the decoder and the assembly in ``clk_core``.
Register bank, writer and merger state stay on ``rst_n`` alone.

Each receive path clock gate opens one edge after its reset synchronizer
releases, so no gated flip-flop sees a clock edge at the release. The gates
are also open while the core reset is asserted. The rxclk gate takes that
condition from a third reset synchronizer of the core reset in the lane's
``rxclk`` domain (``u_rx_block_reset_sync``). In silicon the asserted reset
clears the gated flip-flops by level. The open gate lets simulation clear them
too, because an event-driven simulator sees no reset edge on a reset net that
starts low.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - Gray write pointer, 4 bits (each lane)
     - rxclk to clk_core
     - two-flop synchronizer, 6 ns maximum delay, 1.5 ns bit spread
   * - Gray read pointer, 4 bits (each lane)
     - clk_core to rxclk
     - two-flop synchronizer, 10 ns maximum delay, 1.5 ns bit spread
   * - buffer entries, 8 x 11 bits (each lane)
     - rxclk to clk_core
     - qualified by the synchronized write pointer
   * - lane enable (each lane)
     - clk_core to rxclk
     - reset synchronizer, asynchronous assertion
   * - core reset (each lane)
     - clk_core to rxclk
     - reset synchronizer, opens the lane's rxclk gate during reset
   * - alignment state (each lane)
     - rxclk to clk_core
     - two-flop synchronizer on a level
   * - ``rst_n``
     - to every domain
     - reset synchronizer
   * - ``reg_req``
     - into clk_core
     - two-flop synchronizer
   * - ``reg_addr``, ``reg_wdata``, ``reg_write``
     - into clk_core
     - held while the request is high, 12.5 ns maximum delay
   * - ``reg_ack``, ``reg_rdata``
     - out of clk_core
     - from registers, 12.5 ns maximum delay

Floorplan and clocking
----------------------

Data flows west to east. The lane receivers sit against the west edge beside
their pins, lane 0 at the north. The lane cores and writers fill the band
east of them. The macro field follows, one row of two SRAMs per quad in R0,
quad 0 at the north, the even SRAM in the west column. The merger and framer
sit east of the macro field beside the east pins, and the register bank at
the north edge above the lane band.

The outline was sized at RTL freeze from the netlist after scan
replacement of placement runs 5 to 9 (commits ``058c431`` to ``dae924a``),
and it stays fixed. The flow settings give the die, and the core follows
from it. The macro rows, channels and bands below are derived again by the
floorplan script from the core.

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard cells after scan replacement
     - from the netlist
     - 515,896 um2
   * - SRAMs
     - 6 x 683.1 um x 416.54 um
     - 1,707,228 um2
   * - core area at 45% utilization
     - (cells + SRAMs) / 0.45
     - 4,940,276 um2
   * - die
     - west-east side 1.6 times the north-south side, under the die area
       goal of 5,053,260 um2
     - 2,843.2 um x 1,777.0 um (5,052,366 um2)
   * - core
     - the die less at least 10 um on every side, in whole 0.46 um sites
       and 2.72 um rows
     - 2,822.56 um x 1,754.40 um (4,951,899 um2)

The macro rows take 3 x 416.54 = 1,249.62 um of the core height. The
remaining 504.78 um is shared between the two inner channels and the two
edge channels in the ratio 55 to 40, because an inner channel carries the
buses of two rows and an edge channel those of one: 146.1 um inner and
106.3 um at the edges, less up to 6.9 um where a macro's top edge is moved
onto the 6.9 um grid that its pins need. The two SRAM columns are a whole
number of met4 strap pitches apart (31 x 27.14 um), which leaves a column
channel of 158.2 um, so every macro meets the core grid alike.

.. list-table:: Wires across the macro field, per quad row
   :header-rows: 1

   * - bus
     - wires
     - where it runs
   * - even SRAM write port (address, data, select)
     - 42
     - from the lane band to the west and south pins
   * - odd SRAM write port
     - 42
     - in the channel below the row, past the even SRAM
   * - even SRAM read data and address
     - 42
     - in the channel above the row, past the odd SRAM
   * - odd SRAM read data and address
     - 42
     - from the north and east pins to the east band
   * - close information (4 lanes x 7)
     - 28
     - from the lane band to the merger, in the channel above the row
   * - crossing counter and slot phase
     - 14
     - from the counter to the lane band (once, in the north channel)

An inner channel therefore carries about 42 + 42 + 28 = 112 wires past a
macro, and the north channel about 70, against about 430 horizontal tracks
on met1 and 215 on met3 in 147.7 um. Global routing of runs 5, 7, 8 and 9 found
no overflow on any layer. The east band, 166.5 um wide, holds the merger,
framer and output registers beside the east pins. The lane band, from the
west edge to the macro field at x = 1,135.28 um, holds the lane receivers
against the west pins, the lane cores and writers, and the register bank
at its north end.

Pins are placed by edge: the lane pins on the west edge in lane order from
lane 0 at the north, each lane's ``rxclk`` in the middle of its ten
``rxdata`` pins, the uplink on the east edge, the register port on the
north edge, and ``clk_core``, ``rst_n`` and the scan pins on the south edge.
Signals route on met1 to met4, and met5 carries the power grid, whose
horizontal straps are the supply pins, fed at their west and east ends.

``clk_core`` enters on the south edge below the middle of the lane band,
where most of its registers stand, and is distributed to the lane band,
every SRAM clock pin and the east band. Each ``rxclk`` enters beside its
lane's pins, so its tree spans only that lane's receiver and the write side
of its buffer.

Clock trees and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock mux is placed beside its clock pin, and every tree starts at its
mux. The lane trees are built by OpenROAD's tree builder from
``clkbuf_8`` and smaller buffers, with leaves of at most 30 sinks within
120 um. The core tree is laid out by the clock tree
stage itself from the map of its sinks, level by level from the registers
up, because the builder's own tree over this die took 7.1 ns at the slow
corner (sign-off run 1).

.. list-table:: Levels of the core clock tree
   :header-rows: 1

   * - level
     - cell
     - what it drives
   * - mux
     - ``sky130_fd_sc_hd__mux2_8``, beside the pin
     - the root
   * - root
     - ``sky130_fd_sc_hd__clkinv_16``, beside the mux
     - one branch driver for each upper trunk inverter
   * - branch driver
     - ``sky130_fd_sc_hd__clkbuf_16``, beside the mux
     - one upper trunk inverter, or the first repeater of its branch
   * - repeater
     - ``sky130_fd_sc_hd__clkbuf_16``
     - one for every 1,800 um of a branch's distance from the mux
   * - upper trunk
     - ``sky130_fd_sc_hd__clkinv_16``
     - up to 3 lower trunk inverters and clock gates
   * - clock gate, gate driver
     - ``sky130_fd_sc_hd__sdlclkp_4``, then a ``sky130_fd_sc_hd__clkbuf_16``
       beside it
     - the gate's leaves
   * - lower trunk
     - ``sky130_fd_sc_hd__clkinv_16``
     - up to 4 taps
   * - tap
     - ``sky130_fd_sc_hd__clkinv_8``
     - up to 8 leaves
   * - leaf
     - ``sky130_fd_sc_hd__clkbuf_16``
     - up to 26 register clock pins, or one SRAM clock pin behind its port
       gate

The registers are split into regions of about 500 and each region into
leaf clusters, and every upper level groups the nodes below it into groups
of nearly equal size around their centres, with a buffer at the centre.
Groups whose net would be longer than 350 um (leaves), 600 um (taps),
1,000 um (lower trunk) or 1,500 um (upper trunk), or that hold more than one
node over their level's fanout, are split, so the sparse macro field and
east band get lighter nets than the dense lane band. The four inverting
levels cancel, so every register and gate sees the clock's own phase. Each
lane core clock gate is placed at the centre of its registers, hangs on the
upper trunk and drives one ``clkbuf_16`` beside it, which drives the gate's
leaves, since the gate, its driver and its leaves take about as long as a
lower trunk inverter, a tap and a leaf. Each SRAM port gate is treated
the same way. It stands at the nearest free place outside its macro's
halo, with its driver and one leaf for the macro's clock pin, so the gate
is reached two levels ahead of the pin and the macro stays balanced with
the register leaves. Its clock gating check is timed against that earlier
clock.

The mux drives only the root beside it, and the root only the branch
drivers, whose inputs are small, so every branch starts on a net of its own
and no level above the trunk drives more than one long net. The trunk, the
branch drivers and repeaters, and the roots of the lane trees are routed
with a rule of double spacing at default width on met3 and met4, and the
default rule on li1 to met2, where the cells' clock pins are.

The tree is balanced at the slow corner on better wires at each stage: in
two rounds on placement estimates with the clock wires taken as met4, in two
rounds on the global routes, and once on the extracted wires of the routed
layout in the first ECO round. Each time every leaf is judged by the middle of its
sinks' arrivals. The target is the latest arrival that a leaf can reach once
its own delay buffers (``sky130_fd_sc_hd__clkbuf_2``, about 0.24 ns each)
are taken away, so the insertion delay is what the slowest branch needs.
Each leaf then gets the number of delay buffers that brings it nearest the
target from below, which may mean taking some of its own away. The delay
buffers that all leaves of a tap or gate driver need go ahead of it instead,
one for up to eight leaves.

The constraints are read again once the trees exist, so that the uplink
budget counts from the mean clock arrival, and setup and hold are then
repaired in functional mode and hold again in shift mode. On the routed
layout, an ECO round repairs hold in shift mode once more on the extracted
wires, with 0.08 ns, before the functional round. In shift mode every tree
hangs from ``scan_clk``, so the functional paths between the lane trees and
the core tree (pointers into their synchronizers, buffer entries into the
read register) are timed between trees. They capture in a scan test, so
they get delay cells rather than an exception.

The 8 scan chains are stitched from the placement. The flip-flops of each
clock tree are ordered along vertical strips (40 um for a lane tree, 100 um
for the core tree). The chains are of equal length, and the lane trees,
from lane 11 to lane 0, are shared out over the first three chains, four
lanes in the middle of each between two runs of core flip-flops. Every chain
therefore begins and ends on the core tree, so the scan ports see one tree
in shift mode. Where a
chain passes to another tree, a negative-level lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) on the launching flop's clock holds the bit
for half a scan period. No run of one tree ends on a synchronizer's first
stage, and every chain ends on a flip-flop with a reset, so ``scan_out`` is
known after reset in functional mode. Chain ``k`` runs from ``scan_in[k]``
to ``scan_out[k]``. In shift mode the SRAMs are deselected and every reset
synchronizer, its stages included, takes ``rst_n`` directly.
