Release 1.4: hit framing
========================

One fault of the design was mended after release run 6, with failing input
on the RTL of ``df6090f``, and the change was laid out once, in release run
7, which is the release.

The fault
---------

The hit assembly set its framed flag on every K character without an error,
and the specification's rule was the same. The link sends K28.5 as its only
K, so any other K that reaches the assembly comes from an error, and the
four data characters after it were taken as a hit that the link never sent:

- After a bit slip amid back-to-back hits, every character at the locked
  offset is made of parts of two sent characters until the link next sends
  K28.5. The first garbled character was usually a code error, which
  cleared the flag, but about one garbled character in 200 decoded as a
  valid K other than K28.5 (K28.6, K27.7, K28.2 and others) and framed the
  next four as a hit.
- One bit error can turn a data byte into a K other than K28.5 of the same
  column (D.23.1 into K23.7 at negative running disparity). Where the four
  characters after it have the same code at both running disparities, the
  disparity error that the bit error causes shows only after them.

Those hits were written and sent where their crossing fell in the window,
or counted as drops with truncation flags where it did not, and their
crossing could drop the lane's next real hits as older (Packet writer,
rule 4).

Commit ``8772436`` frames hits on K28.5 only: a K other than K28.5 is a
link error to the assembly, which clears the framed flag and the partial
hit as a code error does, and is counted nowhere. The decoder's K flag
reaches no other unit, and the receiver locks on K28.5 alone. Commit
``5e8d16a`` brings the reference model and the specification to the rule
and adds two tests to the ``errors`` case (Bhiwandi-ELC verification, Locks
and link errors): a K other than K28.5 amid back-to-back hits on every lane,
seven of the eleven from a single bit error, and on every lane a bit slip of
300 characters amid back-to-back hits whose first garbled character is a
code error.

.. list-table:: Bench ``errors`` on the new case
   :header-rows: 1

   * - RTL
     - result
   * - ``df6090f``
     - fails: the first error is ``unexpected SRAM 5 write in cycle 250:
       06d912f4``, from the older K28.1 test inside a hit
   * - ``df6090f``, with that K28.1 test sending a comma instead (scratch
       case, not committed)
     - fails on ``LANE_DROPS`` of every lane (``register 0x06 reads 0x0003,
       expected 0x0000``): the hits made up in the new tests fall outside
       the window
   * - ``8772436``
     - passes; the bench passes 28 of 28 items

The model, run under the old rule on the committed case, makes up 45 hits:
12 from the K28.1 test, 17 from the K bursts and 16 from the long slips, on
every lane. On the mended RTL, coverage stayed at 100% of lines and
branches, and the mutants at 29 of 30 and 20 of 20, with the same
set-aside mutant and the same survivor as release run 6. The ``errors``
case grew from 2,067 to 2,558 core cycles.

Release run 7
-------------

Release run 7 is a clean clone of ``8772436`` (``/work/release7``, build
folder on its own, 8 threads) in which ``make gds build/flow/final.v`` built
the layout. The clone was then moved to ``5e8d16a``, which changes the
model, the cases, the documents and the comment of the locked limits file
and no input of the flow, and ``make signoff`` there found every stage up
to date and ran sign-off and the project's checks.

.. list-table:: Stages of release run 7 (setup of ``clk_core`` at ss)
   :header-rows: 1

   * - stage
     - release run 7
     - release run 6
   * - synthesis
     - 44,592 cells
     - 45,092 cells
   * - placement, ideal clocks
     - +0.335 ns
     - +0.959 ns
   * - clock tree
     - +0.159 ns
     - +0.099 ns
   * - global route
     - -0.154 ns, 32 endpoints, no overflow
     - +0.154 ns
   * - ECO input, extracted
     - -0.362 ns
     - -0.210 ns
   * - ECO setup round input, extracted
     - +0.022 ns
     - +0.201 ns

The worst path at the ECO's input was the enable of SRAM 1's write port
gate, from the crossing counter's phase register through a 73-load buffer
and an ``a41oi_4`` with a 1.21 ns slew, to a gate clocked from the trunk
1.4 ns ahead of the leaves (-0.387 ns in the functional round). The
functional round resized five cells and took it to +0.014 ns on the wire
model, and the setup round read +0.022 ns on the extracted wires, with the
worst path now into the uplink register ``up_data[53]``.

Sign-off gave SIGNOFF PASS, 29 checks passed::

   SIGNOFF PASS elc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the project's checks, cell-area failed and every other one passed::

   FAIL placed standard-cell area 617432.17 um2 is over the bound of 617057.11 um2
   signoff: not passed: cell-area

With the miss in ``signoff/pending`` (commit ``e8dc541``), ``signoff run
--release`` on the same build gave SIGNOFF PASS with 30 checks passed, the
record check among them::

   SIGNOFF PASS elc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The placed cell area is 375 um2 over the project's bound (release 1.2 less
3%). The K28.5 compare costs 12.5 um2 a lane in a synthesis of the hit
assembly alone, about 150 um2 over the twelve lanes; against release run 6
the logic grew by 1,053 um2 and the antenna diodes shrank by 623 um2, with
the new netlist's synthesis and repair. The miss stands in
``signoff/pending`` under a key of the project's own.

.. list-table:: Release runs 6 and 7
   :header-rows: 1

   * - figure
     - release run 6 (``4db2d54``)
     - release run 7 (``8772436``)
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - project checks
     - every one passed
     - cell-area failed, the others passed
   * - setup at ss
     - +0.199 ns
     - +0.025 ns (``u_merger.data_valid`` to ``up_data[53]``)
   * - worst hold, every mode and corner
     - +0.049 ns (shift, ff)
     - +0.053 ns (reset removal, ff); register hold +0.070 ns at ff in
       both modes
   * - uplink output hold at ff
     - +0.052 ns
     - +0.266 ns
   * - clock pin slew at tt
     - 136.17 ps
     - 134.92 ps
   * - ``clk_core`` insertion, skew at ss
     - 3.181 ns, 0.304 ns
     - 3.176 ns, 0.313 ns
   * - ``rxclk`` insertion, skew at ss
     - at most 2.602 ns, 0.164 ns
     - at most 2.654 ns, 0.196 ns
   * - Gray buses: spread, read delay, write delay
     - 0.425, 2.533, 2.345 ns
     - 1.335, 3.473, 2.331 ns
   * - power on the workload (estimate)
     - 133.18 mW
     - 133.66 mW
   * - IR drop
     - 0.38%
     - 0.38% (6.85 mV)
   * - placed cell area without fill and taps
     - 616,501 um2
     - 617,432 um2
   * - cells after synthesis (sign-off's count)
     - 45,086
     - 44,586

The setup margin of +0.10 ns that the project keeps is missed (+0.025 ns),
and the two hold margins that release run 6 missed are kept: reset removal
+0.053 ns and register hold +0.070 ns at ff, and uplink output hold +0.266
ns at ff against the +0.20 ns margin. The Gray bus spread rose to 1.335 ns
on lane 9's write pointer at ss, under its 1.5 ns limit.

Views and reports
~~~~~~~~~~~~~~~~~

``make views -j3`` on the same build wrote and loaded every view::

   views: every view in build/views loads and agrees with the pin order file

The pin order file equals that of release run 6. The timing models read
``rxdata`` up to 0.25 ns (ss), 0.13 ns (tt) and 0.08 ns (ff) better than
flat timing, and the outputs within 0.003 ns. ``make budget`` counts 369
hold delay cells, 78 of them in shift mode (45 from the tree stage and 33
from the ECO's shift round), and reads the SRAMs' Liberty power at
16.11 mW of the 133.66 mW.

Not run or not read
~~~~~~~~~~~~~~~~~~~

* The cell area was not recovered, and the setup margin was not repaired.
* A route of the top to the LEF's pins and LVS of ``elc_top.pg.v`` against
  ``elc_top.gds`` were not run with the views.
* ``make shift-hold-need`` and ``make gate-timing`` were not run on this
  layout.
* No run timed ``rxclk`` faster than 15.593 ns.
