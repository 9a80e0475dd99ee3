Release 1.3: lane decoding, SRAM port clocking and outline
==========================================================

Three faults of the design were mended after release run 4, each with a
failing case on the RTL of ``86ddd53``, and two flow rules were corrected.
The changes were laid out in release runs 5 and 6; release run 6 is the
release.

Lane decoding
-------------

The decoder's running disparity started negative at every lane reset, and
every character was judged against it, while the receiver wrote nothing in
a cycle that began in CHECK, the locking comma included. After an enable
or a relock the first written character was therefore judged against a
disparity that the link may not have had. About half of all enables
counted a false disparity error on a clean link, and the assembly, which
took the next data character as the first byte of a hit, framed a hit that
was never sent. After a code or disparity error amid back-to-back hits the
assembly restarted at the next data character, so every hit up to the next
K was framed across two hits.

Commit ``c85469a`` writes the locking comma with a start mark (11-bit
buffer entries), judges a marked character at either running disparity, and
gives the assembly a framed flag that an error clears and a K sets. Commit
``4213bc1`` brings the reference model to the mended rules and adds the
tests below. On the RTL of ``86ddd53`` four of the twelve bench runs fail
on them, and on the mended RTL every run passes (28 of 28 items, 3.9 s for
the twelve runs).

.. list-table:: Bench on the new cases
   :header-rows: 1

   * - run
     - RTL of ``86ddd53``
     - mended RTL
   * - ``lane_reset``
     - 164 errors: ``LANE_DISPARITY_ERRORS`` reads 1 on the lanes that
       locked on K28.5- (idle enable) and on the even lanes (enable while
       hit pairs stream), a false hit (``aeb84d1b``, bytes 3 and 4 of A and
       1 and 2 of B) dropped as early, and hits A and B lost
     - pass
   * - ``errors``
     - 693 errors, the first ``unexpected SRAM 1 write in cycle 204:
       0546b8b7``, and hits kept after a byte 4 error
     - pass
   * - ``scan_capture``
     - ``register 0x2c reads 0x0001, expected 0x0000`` (lane 5 locks on
       K28.5-)
     - pass
   * - ``registers``
     - two disparity errors counted at the first comma after an enable
     - pass
   * - the eight other runs
     - pass
     - pass

SRAM port clocking
------------------

Each SRAM port gate of release run 4 was enabled on the select of the same
cycle only. The kit's macro registers ``csb`` at its clock edge and drives
its word line, sense and write enables from the inverted clock and the
registered select, so after a port's last access the macro kept the port
selected and its row open with the clock stopped, in every idle cycle. No
view or model covers that state.

Commit ``ead5732`` enables each gate on the select of this cycle or the
one before, from a register on the ungated core clock, so every access is
followed by one edge at which the macro registers the port as deselected.
An assertion in ``elc_sram_512x32`` holds that the edge after a selected
edge is enabled. With that register and assertion added to the old enable,
11 of the 12 bench runs fail on it, every run that accesses an SRAM::

   %Error: elc_sram_512x32.sv:36: Assertion failed in elc_tb.dut.g_sram[1].u_sram: 'assert' failed.

The kit's typical Liberty view gives every ``internal_power`` group of
``clk0`` and ``clk1`` the same energy, selected or not, so the power that
sign-off reads for the macros follows the count of clock edges alone. A
deselected edge toggles only the macro's clock buffers, input registers and
address decoding, so the saving of the gates on that view is an upper
bound of the real saving, which no run has measured, and the power figure
is an estimate.

Outline and SRAM input drivers
------------------------------

The die was the core of 2,816.12 x 1,759.84 um with its margins, 2,836.36 x
1,781.60 um, a ratio of 1.592, while the floorplan check measured only the
core. Commit ``99b7199`` fixes the die at 2,843.2 x 1,777.0 um (1.600,
5,052,366 um2 against the die area goal of 5,053,260 um2), and the core
takes the most whole sites and rows inside a 10 um margin, 2,822.56 x
1,754.40 um. The floorplan check now measures the die's sides and ratio, and
its spoiled database, with the north die edge moved out by 4.6 um, fails
it::

   FAIL die is 2843.200 x 1781.600 um, expected 2843.200 x 1777.000 um
   FAIL die aspect ratio 1.59587, expected 1.60

The same commit takes the strength that ``flow/sram_inputs.tcl`` asks of a
driver already beside an SRAM pin from ``sram_input_buffer`` (``buf_4``),
where it had tested for strength 2.

Trial layout
------------

The flow of ``79cb190`` (the changes above) was laid out in a working
build, with the committed cases of the time, which still expected the old
decoding, so its bench and gate-level runs failed. Sign-off's layout checks
passed, and its two pending rows, setup and clock pin slew, failed only
because nothing under them failed.

At global route the worst setup path was again the one of release run 4,
from a lane's queue tail pointer to its queue entry loads (-0.196 ns at ss,
29 endpoints)::

   1.050    5.863 v _34962_/X (sky130_fd_sc_hd__maj3_1)
   0.999    6.862 v _34964_/X (sky130_fd_sc_hd__maj3_1)
   1.043    7.905 v _35704_/X (sky130_fd_sc_hd__maj3_1)
   0.934    8.840 v _35762_/X (sky130_fd_sc_hd__maj3_1)
   ...
   1.717   13.858 v _58663_/X (sky130_fd_sc_hd__or4_1)
  -0.196   slack (VIOLATED)

The four ``maj3`` cells, two XORs and an ``and4`` are the queue count
``tail - head``, the add of the open packet and the compare with 32, about
5 ns of the 10.6 ns data path ahead of the start and close decode. Commit
``af234b3`` finds a full queue by comparing the pointers: the queue holds 32
packets when they differ only in their wrap bit, and 31 when ``tail + 1``
does. The two forms are equal whenever ``tail - head`` is at most 32
(``yosys sat -prove`` on both expressions: SUCCESS, and a wrong open term
fails the proof), and an assertion holds that bound in every bench run. The
same commit's placement read +0.959 ns at ss with ideal clocks, against
+0.322 ns for the trial.

Commit ``05eca8e`` holds the core tree's leaf nets to 350 um. Release run 4's
leaf ``clkbuf_core_leaf_14_11`` had been built under the 380 um limit and
grew to an estimated 390 um on the final sink places, which gave 151.65 ps.

Release run 5
-------------

Release run 5 is ``make signoff`` on a clean clone of ``05eca8e``
(``/work/release5``, build folder on its own, 8 threads). Sign-off gave
SIGNOFF FAIL with 27 checks passed: slack and clocks failed only on their
pending rows, which nothing under them failed::

   fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row elc_top:slack:setup/func/ss_100C_1v60: remove the row
   fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row elc_top:clocks:slew/func/tt_025C_1v80: remove the row

Commit ``0e2bc3f`` removes the three rows and records the run's figures in
``runs/signoff.csv``. Of the project's checks, the floorplan check failed,
and every other one passed::

   FAIL the inner 1 channel holds 1 logic cells: _35265_ (sky130_fd_sc_hd__a222oi_1)

The read mux cell sat 5 um above SRAM 3 from placement on. The channel
clearing moves a cell to the nearest side of its channel and keeps its y
for the west and east exits, and that y lay within a macro's halo at both
ends of the channel, so every exit was blocked and the cell stayed at every
stage. Commit ``944d702`` first moved such cells in the ECO's first round on
the routed database. The clone was moved to that commit and its ECO rounds
were run again, but CI on the same commit failed, because its floorplan
check reads the stitched placement, where the cell still stood::

   FAIL the inner 1 channel holds 1 logic cells: _35265_ (sky130_fd_sc_hd__a222oi_1)
   make[2]: *** [Makefile:147: check-floorplan] Error 1

That run was stopped in its functional ECO round. Commit ``4db2d54`` mends
the clearing itself at every stage: both ends of the channel are also tried
with the cell's y moved clear of the halos, at the distance along the
channel plus that shift, so a cell that had an unblocked exit before takes
the same exit. On release run 5's placement it moves only ``_35265_``, to
(2661.72, 1099.00) at the east end of inner channel 1. The ECO step of
``944d702`` was taken out again.

Release run 6
-------------

Release run 6 is ``make signoff`` on a clean clone of ``4db2d54``
(``/work/release6``, build folder on its own, 8 threads). Its synthesis gave
the netlist of release run 5 (45,086 cells), and the stitched placement
passed the floorplan check with no logic cell in a channel::

   legalize: moved 3 cells out of the channels after legalizing, round 1
   SIGNOFF PASS elc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: every check passed

``signoff run --release`` on the same checkout then gave SIGNOFF PASS,
with 30 checks passed (the record check among them). CI
(``.ci/run`` with ``CI=true`` and an empty ``HOME``) passed on a clean clone
of ``4db2d54`` in 1,039 s, beside the release run.

.. list-table:: Release runs 4 to 6
   :header-rows: 1

   * - figure
     - release run 4 (``23a689a``)
     - release run 5 (``05eca8e``)
     - release run 6 (``4db2d54``)
   * - sign-off
     - FAIL: slack, clocks
     - FAIL on the pending rows only
     - PASS, 29 checks
   * - project checks
     - every one passed
     - floorplan check failed (one cell in a channel)
     - every one passed
   * - setup at ss
     - -0.380 ns
     - +0.155 ns
     - +0.199 ns
   * - worst hold, every mode and corner
     - +0.061 ns
     - +0.055 ns
     - +0.049 ns (shift, ff)
   * - uplink output hold at ff
     - +0.070 ns
     - +0.233 ns
     - +0.052 ns
   * - clock pin slew at tt
     - 151.65 ps
     - 134.62 ps
     - 136.17 ps
   * - ``clk_core`` insertion, skew at ss
     - 3.092 ns, 0.353 ns
     - not read
     - 3.181 ns, 0.304 ns
   * - power on the workload (estimate)
     - 128.02 mW
     - 133.27 mW
     - 133.18 mW
   * - SRAMs' Liberty power
     - 11.96 mW
     - not read
     - 16.24 mW
   * - IR drop
     - 0.35%
     - 0.38%
     - 0.38%
   * - placed cell area without fill and taps
     - 611,194 um2
     - 615,818 um2
     - 616,501 um2
   * - die
     - 2,836.36 x 1,781.60 um (1.592)
     - 2,843.2 x 1,777.0 um (1.600)
     - 2,843.2 x 1,777.0 um (1.600)

The SRAMs' Liberty power rose from 11.96 to 16.24 mW with the deselecting
edges, against 26.56 mW without gates (release run 3), so the gates' saving
on that view is at most 10.32 mW. Setup passes with +0.199 ns, and the
worst path is now the gate enable of an SRAM write port. The clock pin slew
is 136.17 ps at the worst leaf under the 350 um limit.

Two of the project's own margins are missed, though sign-off passes both.
The uplink output hold at ff is +0.052 ns against the +0.20 ns that
release 1.3 keeps (release run 5 had +0.233 ns on the same flow up to
routing); the flow repairs those outputs to sign-off's bound, so the margin
follows the layout. Shift-mode hold at ff is +0.049 ns, 1 ps under the
+0.05 ns margin, on the path from lane 11's buffer entry to its read
register.

Views and reports
~~~~~~~~~~~~~~~~~

``make views -j3`` on the same build wrote and loaded every view::

   views: every view in build/views loads and agrees with the pin order file

The timing models read ``rxdata`` up to 0.27 ns (ss), 0.14 ns (tt) and
0.10 ns (ff) better than flat timing, and the outputs within 0.001 ns.
``make gate-timing`` reads the SRAM port gate enables at +0.199 ns of setup
at ss (the worst path of the block) and +0.789 ns of hold at ff, and the
SRAM input pins at +1.277 ns and +0.584 ns. ``make budget`` counts 371 hold
delay cells, 110 of them in shift mode (55 from the tree stage and 55 from
the ECO's shift round). ``make shift-hold-need`` timed the layout without the
110 shift cells, put 90 back over 20 rounds, and stopped, exit 1, with one
endpoint still short of 0.05 ns, the 1 ps miss above, so it gives no count
for this layout::

   Error: shift_hold_need.tcl, 353 1 endpoints still short of 0.05 ns after 20 rounds

Not run or not read
~~~~~~~~~~~~~~~~~~~

* A route of the top to the LEF's pins and LVS of ``elc_top.pg.v`` against
  ``elc_top.gds`` were not run with the views.
* The uplink output hold margin and the 1 ps shift hold margin were not
  repaired.
* No run timed ``rxclk`` faster than 15.593 ns.
* The real saving of the SRAM port gates was not measured; the macro's
  typical view charges every clock edge alike.
