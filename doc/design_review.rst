Bhiwandi-ELC design review
==========================

The plan was reviewed before design work by reading it against the
requirements, and a second reading of the plan found six more cases (S1 to
S6). Nothing in either review was simulated. Each finding below has its fix
in the specification and a test or run that covers it. The outcome column
names the run and what it showed. A finding stays open until that run
passes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - outcome
   * - R1
     - serious
     - Lane 0 has one-hit packets in crossings 100 and 101. With one head
       descriptor reloaded from the ring, 101 still shows 100 when it
       closes, is judged empty and its hit is lost without a flag.
     - Each writer queues the hit count of every closed packet and marks
       its crossing in a packet map, so every close sees the lane's packet
       for exactly that crossing. No descriptor goes through the ring.
     - bench ``consecutive``, and the truncation flags of ``workload``
       against the model
     - pass: ``consecutive`` and ``workload`` flags equal the model (commit ``058c431``)
   * - R2
     - serious
     - A lone hit times out at 58 behind and its header is fetched back
       after its crossing has closed, or a hit accepted late opens a
       packet after its own timeout.
     - Timeout at 58 behind, late drop at 58 behind, one counter sample for
       both. The header is written at most 12 cycles after the timeout and
       first read 15 cycles after it (specification, Close and event
       timing).
     - bench ``isolated`` (every lane, word parity, slot phase and counter
       phase, hits 57 and 58 behind)
     - pass: ``isolated`` (commit ``058c431``)
   * - R3
     - serious
     - Writing a disabled lane's offset is lost or hangs the handshake.
       Disabling a lane reset its writer while the merger kept its read
       pointer. A stopped rxclk keeps a synchronized enable from the
       receiver.
     - The enable resets only the receive path, asynchronously in both
       domains. Lane registers, counters, writer, queue and pointers stay
       on ``rst_n``. A disabled lane closes its open packet.
     - bench ``lane_reset``
     - pass: ``lane_reset`` (commit ``058c431``)
   * - R4
     - serious at 20 lanes
     - Five macro rows need 2,383 um of a 2,140 um core height at 20 lanes.
     - The floorplan follows ``LANES``. The outline and channels are
       derived from the synthesized area before ``LANES`` is chosen.
     - floorplan run at the chosen ``LANES`` and the floorplan check in CI
     - pass at placement: 12 lanes in three rows, floorplan check in CI
   * - R5
     - minor
     - Returning consumed read pointers on one shared bus falls behind at
       peak, and writers see full rings that are nearly empty.
     - No pointer returns. Each writer advances its own release pointer at
       the close of its packet, and the ring cannot fill (specification,
       Packet writer).
     - bench ``workload``: no drop other than by the window and order rules,
       checked against the model
     - pass: every SRAM write of ``workload`` equals the model, and no ring rule exists to drop a hit
   * - R6
     - minor
     - With 10 ns on the write-pointer Gray bus the hit latency is 12.06
       cycles.
     - The SDC holds the write-pointer buses to 6 ns, and the latency table
       counts it (11.73 cycles).
     - bench figure ``write_latency_max``, Gray-bus report after routing
     - pass: bench 11.25 cycles; Gray-bus report of the release run, write pointers at most 2.340 ns against 6 ns, spread at most 1.399 ns
   * - R7
     - minor
     - A late hit 58 to 63 behind was only counted, so the next header
       showed its lane untruncated.
     - Every drop of a crossing that has not closed sets that lane's flag
       bit for the crossing in its flag map, with or without a packet.
     - bench ``late``
     - pass: ``late`` (commit ``058c431``)
   * - R8
     - minor
     - ``addr1[8:7]`` of each SRAM sit on the south edge, inside the lane
       select path.
     - The floorplan names those pins, and the read address is timed to
       both corners of the macro.
     - placement run: the lane-select path in the timing report
     - pass at placement 9: the lane-select loop is the worst ``clk_core`` endpoint (+0.448 ns), and ``addr1[8]`` of ``g_sram[4]`` has 9.34 ns of slack. In the release run setup is met at every corner (worst +0.055 ns), with the SRAM clock pins on leaves balanced with the register leaves
   * - R9
     - minor
     - The input clock mux makes rxclk insertion about 1.4 ns against the
       1.0 ns minimum input delay.
     - Delay on the data inputs where hold needs it.
     - hold at ``rxdata`` after the clock tree and after routing
     - pass: release run, hold between registers met in both modes at every corner (worst +0.111 ns, at ``rxdata[69]`` at ss), with rxclk insertion at most 2.514 ns at ss and hold buffers on ``rxdata``
   * - R10
     - minor
     - Edge channels of 30 um carry 85 to 94 wires, 97% of their tracks.
     - Channels are derived with the close wires counted (S6).
     - global-route overflow map of the first placed design
     - pass: no overflow at global route of placement 9, of sign-off runs 1 and 2 and of the release run, and no router marker after detailed routing (the congestion picture in the run records)
   * - S1
     - serious
     - An overflowed packet's ring header is fetched before the writer has
       written it, so the merger reads the previous lap's header, loses the
       packet and misplaces every later one of that lane.
     - No header fetch remains (S3). The ring header is read only as part
       of its packet, after the close path has written it.
     - bench ``burst`` and ``consecutive``, whose lane headers the model
       checks word by word
     - pass: ``burst`` and ``consecutive``
   * - S2
     - serious
     - Lane 1 has packets in N and N+1. When N+1 closes the lane's oldest
       descriptor is still N, so N+1 is judged empty and never gets its
       header.
     - A close takes the lane's packet of exactly the closing crossing from
       the packet map and pops it at once, so older packets never block a
       later crossing.
     - bench ``consecutive`` (lane 0 with 12 hits in N, lane 1 in N and
       N+1)
     - pass: ``consecutive``
   * - S3
     - serious
     - With one hit per lane in each of 20 crossings, four descriptors a
       quad close every two cycles and the header fetches outrun the read
       port.
     - Thirty-two hit counts per lane in the writer, sized from the link
       rate, and no fetch.
     - bench ``burst``
     - pass: ``burst``, cells recounted (run record, First synthesis and lane count)
   * - S4
     - serious
     - The front ends are at crossing 2000 when ``rst_n`` ends, so every
       hit falls outside the window for ever.
     - ``LANE_SKEW`` shows each lane's distance from the counter, and
       ``XING_ADJ`` adds a correction while the block is quiet.
     - bench ``counter_align``
     - pass: ``counter_align``
   * - S5
     - serious
     - A late hit on a lane with no packet in its crossing has no carrier
       for its truncation flag.
     - The flag map in each writer (R7) sends the flag with the close
       information.
     - bench ``late``
     - pass: ``late`` and ``maps``
   * - S6
     - minor
     - Per-lane descriptor buses add about 480 wires to channels that hold
       about 1,073 tracks.
     - Close information is 7 wires per lane (packet, flag, five count
       bits), 84 in all at 12 lanes, and is counted in the channel budget.
     - global-route overflow map of the first placed design
     - pass: no overflow at global route of placement 9

Clock gating (release 1.3)
--------------------------

The SRAM port clock gates of release 1.3 were read against the plan for
breaks in ordinary operation, at reset, lane enable, stopped clocks and
scan, and against the timing and power budgets, before design work. The
RTL change was then read against the specification before its first
synthesis. It is a change after the freeze at ``5a1ef96``, and its reason
is the power table of release run 3, which put the SRAMs' 26.6 mW of
Liberty power on their clock pins, whether a port was selected or not (run
record Release 1.3: clock gating).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - outcome
   * - G1
     - serious
     - In a gate-level start where the core reset synchronizer begins at
       0, ``core_rst_n`` is low from time zero and never falls, so
       registers are cleared only by a clock edge during reset. A gate that
       opens only on a write or an event stays closed, and the first read
       after reset differs from the model.
     - Every new gate is open while the core reset is asserted, as the lane
       gates are.
     - sign-off's gate-level simulation of both netlists, every start, and
       the four-state reset simulation
     - pass: sign-off's gate-level simulation, 24 of 24 runs of both netlists
       and every start, and the four-state reset simulation (release runs 4
       and 6)
   * - G2
     - serious
     - A group of eight registers loaded in a quarter of the cycles saves
       about 20 uW of clock pin power, but its gate, driver and branch cost
       more and use clk_core balance.
     - A gate is taken only where its saving exceeds its whole cost, SRAM
       ports first.
     - table of candidates from release run 3, and power by group of the
       release layout
     - pass: the twelve SRAM port gates, 14.37 mW net on the estimate; on the
       trial layout the SRAMs' Liberty power fell by 14.74 mW for 0.29 mW of
       gates, drivers and leaves; no register group was gated
   * - G3
     - serious
     - An SRAM port gate beside the macro delays the macro's clock pin by
       most of a nanosecond at ss, against 0.1 ns of insertion and
       0.095 ns of skew margin, and takes the same delay from the
       half-cycle read from ``dout1``.
     - Each SRAM port gate hangs on the upper trunk, two levels ahead of
       its pin, and the balance and the clock report are judged at the SRAM
       pins.
     - clock report at ss and ff with the SRAM pins as sinks, and SRAM
       setup and hold in sign-off's timing at every corner
     - pass at the SRAM pins: clk_core 3.092 ns insertion and 0.353 ns skew at ss with
       the SRAM pins as sinks; SRAM inputs +0.320 ns setup at ss, +0.513 ns
       hold at ff; gate enables +0.347 ns setup at ss, +1.220 ns hold at ff
       (release run 4)
   * - G4
     - serious
     - Gating the elastic buffer entries adds a second gate level to each
       lane tree, about 1 ns at ss, for at most 1.5 mW.
     - The entries stay ungated.
     - clock report of every rxclk tree against release run 3
     - pass: every rxclk tree within 2.519 ns and 0.178 ns (release run 3: at most
       2.599 ns and 0.193 ns)

The reading of the RTL change found nothing serious. It noted that the
write port gates of SRAMs 1, 3 and 5, whose ``clk0`` faces the column
channel, are moved into the rows by legalization. It also noted that an idle
read port held its last word on ``dout1``. That was the held select of D3
below, and with the deselecting edge the kit's model drives ``dout1``
unknown again one cycle after the last read.

Lane decoding and SRAM port clocking
------------------------------------

Three faults were found in the design after release run 4, each with a
failing case on the RTL of ``86ddd53``. The specification was mended
(Lane receiver, Elastic buffer, 8b/10b decoder and hit assembly, Memories
and write slots, Clocks, resets and modes), and the mended rules were then
read against the requirements for breaks in ordinary operation, at lane
enable, relock, errors, reset and scan, and against the latency and
throughput bounds. Nothing in that reading was simulated. It found nothing
serious. Its minor findings are L1 to L5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - outcome
   * - D1
     - serious
     - A lane is enabled while its link sends hits, and the transmitter's
       running disparity before the first written character is positive.
       The decoder starts negative, counts a disparity error on a clean
       link and frames a hit from the wrong bytes (0x0940c009 was sent on
       the uplink). The same follows every relock.
     - The receiver writes its locking comma with a start mark, and the
       decoder judges a marked character at either running disparity.
     - ``lane_reset``: every lane enabled on an idle link and while hit
       pairs stream, at both running disparities; ``errors``: a relock
       after a bit slip while hits stream
     - pass: both runs fail on the RTL of ``86ddd53`` (164 and 693
       errors) and pass on the mended RTL, in RTL and in the gate-level
       runs of both netlists (release run 6)
   * - D2
     - serious
     - A code error in the first byte of one hit amid back-to-back hits
       restarts the byte count at its second byte, and every hit up to the
       next K is framed across two hits (0x120e00b6 was sent).
     - The assembly keeps a framed flag, cleared by a link error and set
       by K28.5 (F1), and takes data only while it is set.
     - ``errors``: a code error and a disparity error in place of the
       first, second and fourth byte of a hit amid back-to-back hits
     - pass: ``errors`` fails on the RTL of ``86ddd53`` and passes on the
       mended RTL, in RTL and in the gate-level runs (release run 6)
   * - D3
     - serious
     - After a port's last access its gate passes no further edge, so the
       macro keeps ``csb`` registered low and its word line open through
       every idle cycle, a state that no view or model covers. The saving
       that justified the gates rests on a Liberty view that gives every
       clock edge the same energy, selected or not.
     - Each gate is enabled on the select of this cycle or the one before,
       so every access is followed by one deselecting edge. The power
       figure is an estimate, and the gates' saving an upper bound.
     - an assertion in ``elc_sram_512x32`` that the edge after a selected
       edge is enabled, in every bench run and in the gate-level runs of
       both netlists
     - pass: with the old enable, 11 of the 12 bench runs fail on the
       assertion; with the mended enable every run passes (release run
       6). The power is reported as an estimate, and the gates' saving on
       the SRAMs' view, at most 10.32 mW, as an upper bound
   * - L1
     - minor
     - A single bit error turns a data byte into a valid K other than
       K28.5 (D.23.1 into K23.7). The K frames the next bytes, and where
       they are neutral in disparity a hit that was never sent can follow
       before an error shows.
     - Only K28.5 frames hits; any other K is a link error to the
       assembly (F1).
     - ``errors``: each K other than K28.5 amid back-to-back hits, seven
       of them from a single bit error (F1)
     - closed by F1
   * - L2
     - minor
     - The text had the locking comma written "at the locked offset" in the
       cycle in which the offset takes the candidate's value.
     - The text names the comma at the candidate offset.
     - ``errors``: the relock after a bit slip at a new offset
     - pass: the relocks of ``errors`` write the comma at the new offset
   * - L3
     - minor
     - A lane clock faster than 15.593 ns is allowed, but the constraints
       time every ``rxclk`` at 15.593 ns only.
     - none. The receiver's setup slack at 15.593 ns is the margin left.
     - none
     - open
   * - L4
     - minor
     - The characters between a bit slip and the loss of alignment are
       written at the old offset and can make up a hit that the link did
       not send, whose crossing then drops the lane's next hits as older.
     - From the first garbled character that is a link error, no hit is
       assembled until the next K28.5 (F1). Garbled characters before
       that error that decode as data can still make up a hit, which no
       receiver can refuse. The specification states it (Lane receiver).
     - ``errors``: a slip of 300 characters amid back-to-back hits whose
       first garbled character is a code error (F1)
     - closed by F1 after the first error; open before it
   * - L5
     - minor
     - The gate sink counts, the outline, the 1.25 ratio and the port clock
       edges of Memories and write slots were stale in the specification.
     - The specification was corrected.
     - none
     - closed by the text

Hit framing on K characters (release 1.4)
-----------------------------------------

One fault was found in the design after release run 6, with failing input
on the RTL of ``df6090f``. The specification was mended (Lane receiver,
8b/10b decoder and hit assembly). The decoder's K flag reaches no other
unit, and the receiver locks on K28.5 alone, so the assembly is the only
place where another K was taken as framing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - outcome
   * - F1
     - serious
     - After a link error, a K character other than K28.5 set the framed
       flag, and the next four data characters were taken as a hit that
       the link never sent. After a bit slip amid back-to-back hits, a
       garbled character decoded as such a K about once in 200; one bit
       error can turn a data byte into such a K (D.23.1 into K23.7) where
       the four characters after it show no disparity error. Such hits
       were written and sent, or counted as drops with truncation flags,
       and their crossing could drop the lane's next hits as older.
     - The link sends K28.5 as its only K, so only K28.5 frames hits. Any
       other K is a link error to the assembly: it clears the framed flag
       and discards the partial hit, as a code error does, and is counted
       nowhere.
     - ``errors``: each K other than K28.5 amid back-to-back hits with
       the four characters after it alike at both running disparities,
       seven from a single bit error and four sent whole; on every lane, a
       bit slip of 300 characters amid back-to-back hits whose first
       garbled character is a code error, with no hit made up
     - pass: ``errors`` fails on the RTL of ``df6090f`` and passes on the
       mended RTL, in RTL and in the gate-level runs of both netlists
       (release run 7)
